# Copy of the routed chip with one register's clock pin cut from its net (router, -exit)
set root [file normalize [file dirname [info script]]/../..]
source $root/flow/settings.tcl
set register [setting FAULT_REGISTER {u_core.u_regs.drop_count[12]$_DFF_PN0_}]
set pin_name [setting FAULT_PIN CLK]
set out_dir $::env(FAULT_DIR)
file mkdir $out_dir

foreach lef $lef_files { read_lef $lef }
define_corners slow
foreach lib $lib_files(slow) { read_liberty -corner slow $lib }
read_def $layout_dir/final.def
read_sdc $layout_dir/final_func.sdc
report_worst_slack -max

# a register on a leaf of the tree, reached by clk from a clock buffer
set cell [get_cells -quiet $register]
if {![llength $cell]} { error "cut_register_clock: no instance $register" }
if {[get_property $cell ref_name] in $sram_masters} { error "cut_register_clock: $register is a macro" }
set pin [get_pins -quiet $register/$pin_name]
if {[get_full_name $pin] ni [lmap item [all_registers -clock_pins] { get_full_name $item }]} {
    error "cut_register_clock: $register/$pin_name is no register clock pin"
}
if {"clk" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} {
    error "cut_register_clock: clk does not reach $register/$pin_name"
}
set net [get_nets -of_objects $pin]
set driver [get_pins -of_objects $net -filter "direction==output"]
if {[llength $driver] != 1 || ![string match sg13g2_buf_* [get_property [get_cells -of_objects $driver] ref_name]]} {
    error "cut_register_clock: $register/$pin_name is not on a leaf of the tree"
}
set loads [llength [get_pins -of_objects $net -filter "direction==input"]]
puts [format "cut_register_clock: %s/%s cut from %s of clk, one of the %d loads of %s (%s)" \
          $register $pin_name [get_full_name $net] $loads [get_full_name $driver] \
          [get_property [get_cells -of_objects $driver] ref_name]]

[[sta::sta_to_db_inst $cell] findITerm $pin_name] disconnect
write_def $out_dir/final.def

# The routed wire stays, as at an open via, so the copy links to the chip's
# own extraction and constraints. The timer warns that the extraction still
# names the cut pin and leaves that pin out.
foreach name {final_slow.spef final_fast.spef final_func.sdc final_shift.sdc final_bist.sdc} {
    file delete $out_dir/$name
    file link -symbolic $out_dir/$name [file normalize $layout_dir/$name]
}
