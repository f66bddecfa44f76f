# Flat generic gates of one release's RTL: gatesyn flat_gates.tcl TOP LANES OUT.gates.v THREADS LIBS FILES..

lassign $argv top lanes out threads libs
set files [lrange $argv 5 end]
# Only this suffix gives generic gates, any other name a different netlist
if {![string match *.gates.v $out]} {
    error "output '$out' must end in .gates.v"
}
set_thread_count $threads

foreach lib $libs {
    read_liberty $lib
}
read_rtl -top $top -parameter LANES=$lanes {*}$files

# Every register of the text under its own name
# The keep on the top's instances holds the bits that no output needs (the
# low product bits of the lane multiplier). Without it they are swept before
# the dump, and their twins in the reference find no partner.
set_register_policy keep
set_keep_registers
set_dont_touch [get_cells *]

synthesize -dump blast=$out -stop_after blast
