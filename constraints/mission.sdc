# Clocks, ports and crossings of function and memory BIST

source [file join [file dirname [info script]] core_period.sdc]

# Core clock
create_clock -name clk -period $core_period [get_ports clk]

# ADC port clock, asynchronous to clk
create_clock -name adc_clk -period 10.0 [get_ports adc_clk]

# SPI clock, asynchronous to clk
create_clock -name spi_sck -period 100.0 [get_ports spi_sck]

# Divided clocks
# Each is created on the clock mux after its divider register, where its tree
# starts. The divider flops themselves carry no clock, because the tree
# builder fails on a generated clock at a register output.
create_generated_clock -name evt_clk -source [get_ports clk] -divide_by 2 \
    [get_pins u_core.u_clocks.u_evt_mux.u_mux/X]
create_generated_clock -name ccd_clk -source [get_ports clk] -divide_by 4 \
    [get_pins u_core.u_clocks.u_ccd_mux.u_mux/X]

# Forwarded clocks at their pads, which the event and CCD ports are timed against
create_generated_clock -name evt_clk_out -source [get_pins u_core.u_clocks.u_evt_mux.u_mux/X] \
    -master_clock evt_clk -divide_by 1 -combinational [get_ports evt_clk]
create_generated_clock -name ccd_clk_out -source [get_pins u_core.u_clocks.u_ccd_mux.u_mux/X] \
    -master_clock ccd_clk -divide_by 1 -combinational [get_ports ccd_clk]

# Margins
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Ideal clocks until the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source [file join [file dirname [info script]] board.sdc]

# ADC port
set adc_inputs [get_ports {adc_sync adc_data[*]}]
set_input_delay -clock adc_clk -max 4.5 $adc_inputs
set_input_delay -clock adc_clk -min 1.0 $adc_inputs

# SPI port
# spi_cs_n also clears the frame logic, so its delay sets a recovery check
# against spi_sck as well.
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sck -max 45.0 $spi_inputs
set_input_delay -clock spi_sck -min 0.0 $spi_inputs
set_output_delay -clock spi_sck -max 40.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# Event port
set event_outputs [get_ports {evt_valid evt_data[*]}]
set_output_delay -clock evt_clk_out -max 7.0 $event_outputs
set_output_delay -clock evt_clk_out -min 0.0 $event_outputs

# CCD port
set_output_delay -clock ccd_clk_out -max 14.0 [get_ports {ccd_phase[*]}]
set_output_delay -clock ccd_clk_out -min 0.0 [get_ports {ccd_phase[*]}]

source [file join [file dirname [info script]] asynchronous.sdc]

# Chip reset
# rst_n is asynchronous. It clears the reset synchronizers and the SPI frame
# logic at once, and the domains are released through reset_sync. Its spread
# is bounded, and the hold check is dropped because it has no edge to refer to.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Crossings
# Every transfer between clk and the two port clocks is bounded at one core
# clock period from launch to capture, clock latency aside. Hold has no
# meaning between asynchronous clocks and is dropped on these paths only.

# Ingress FIFO write pointer, Gray coded, into clk
set write_pointer_sync [get_pins u_core.u_ingress.u_write_sync.stage1_reg*/D]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks adc_clk] -to $write_pointer_sync
set_false_path -hold -from [get_clocks adc_clk] -to $write_pointer_sync

# Ingress FIFO entries, read in clk only after the write pointer that covers
# them has passed its synchronizer
set fifo_entries [get_cells u_core.u_adc.fifo_entries*]
set_max_delay $crossing_bound -ignore_clock_latency -from $fifo_entries -to [get_clocks clk]
set_false_path -hold -from $fifo_entries -to [get_clocks clk]

# Ingress FIFO read pointer, Gray coded, into adc_clk
set read_pointer_sync [get_pins u_core.u_adc.u_read_sync.stage1_reg*/D]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $read_pointer_sync
set_false_path -hold -from [get_clocks clk] -to $read_pointer_sync

# Soft reset into adc_clk. It clears the ADC domain's reset_sync at once, and
# synthesis builds the test bypass of that reset_sync from gates, which also
# lead the request straight to every clear of the ADC domain.
set adc_reset_clear [get_pins {u_core.u_adc_reset.stage*_reg*/RESET_B u_core.u_adc.*/RESET_B}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $adc_reset_clear
set_false_path -hold -from [get_clocks clk] -to $adc_reset_clear

# ADC acknowledge of the soft reset, back into clk
set adc_ack_sync [get_pins u_core.u_regs.u_adc_ack_sync.stage1_reg*/D]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks adc_clk] -to $adc_ack_sync
set_false_path -hold -from [get_clocks adc_clk] -to $adc_ack_sync

# SPI request toggle into clk
set request_sync [get_pins u_core.u_regs.u_request_sync.stage1_reg*/D]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks spi_sck] -to $request_sync
set_false_path -hold -from [get_clocks spi_sck] -to $request_sync

# SPI request held data, taken in clk one cycle after the synchronized toggle.
# It stays unchanged for the rest of the SPI word.
set request_data [get_cells {u_core.u_spi.request_write* u_core.u_spi.request_address* u_core.u_spi.request_wdata*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $request_data -to [get_clocks clk]
set_false_path -hold -from $request_data -to [get_clocks clk]

# Register read data into spi_sck, held in clk until the SPI shift register
# loads it several spi_sck periods later
set read_data_load [get_pins u_core.u_spi.shift_out*/D]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $read_data_load
set_false_path -hold -from [get_clocks clk] -to $read_data_load

# Scan data
# A scan flop takes D while SCE is 0, and scan_en holds every SCE at 0 by case
# analysis here, so the value at SCD never reaches Q. The equivalence check of
# the placed and routed netlists against the RTL, with scan_en at 0, proves
# it. The chain links between flops keep the crossing bound, which the links
# between domains need, and their hold check is dropped. Each chain starts on
# an adc_clk flop, so the scan input from its adc_data pin stays an ordinary
# adc_clk path. The shift mode times all of these in full.
set scan_data_pins [get_pins -quiet */SCD]
if {[llength $scan_data_pins]} {
    set scan_launch [all_registers -clock_pins]
    set_max_delay $crossing_bound -ignore_clock_latency -from $scan_launch -to $scan_data_pins
    set_false_path -hold -from $scan_launch -to $scan_data_pins
}
