# Neva-FEP scan shift and capture

source [file join [file dirname [info script]] core_period.sdc]

# Test mode: every clock mux selects clk and every clear comes from rst_n
set_case_analysis 1 [get_ports test_mode]

# Tester clock, which reaches every flop
set shift_period 40.0
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Ideal clocks until the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source [file join [file dirname [info script]] board.sdc]

# Tester ports at 20% of the period
# The port clocks carry no clock in test mode and are budgeted like data.
set tester_budget [expr {0.2 * $shift_period}]
# In test mode rst_n clears every flop directly, and the tester drives it
# like any other input.
set tester_inputs [get_ports {adc_clk adc_sync adc_data[*] spi_sck spi_cs_n spi_mosi scan_en rst_n}]
set tester_outputs [get_ports {ccd_clk ccd_phase[*] evt_clk evt_valid evt_data[*] spi_miso}]
set_input_delay -clock clk -max $tester_budget $tester_inputs
set_input_delay -clock clk -min 0.0 $tester_inputs
set_output_delay -clock clk -max $tester_budget $tester_outputs
set_output_delay -clock clk -min 0.0 $tester_outputs

source [file join [file dirname [info script]] asynchronous.sdc]
