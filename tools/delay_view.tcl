# Delay view of the routed chip at one corner, for timed simulation. The
# router's SDF writer leaves out the arcs that the constraints do not use,
# such as the reset and test mux arcs, unless -compute_unused_arcs asks for
# them, and a simulation takes them all.
source flow/settings.tcl

set corner $::env(VIEW_CORNER)
array set corner_spef {slow slow typ slow fast fast}
read_db $layout_dir/final.odb
define_corners $corner
foreach lib $lib_files($corner) { read_liberty -corner $corner $lib }
set ::clock_tree_built 1
read_constraints
read_spef -corner $corner $layout_dir/final_$corner_spef($corner).spef
write_sdf -corner $corner -divider . -digits 4 -compute_unused_arcs $::env(VIEW_FILE)
