# Neva-FEP memory BIST mode
# BIST_EN of the SRAMs is left free, so the paths from mbist to the BIST pins
# are timed at the core clock beside the functional ones.

# Test inputs are held at 0, as in function mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] mission.sdc]

# BIST_EN
# The macro views give BIST_EN no timing check, so this bound is its only one.
# mbist keeps every access a cycle away from a change, so a change must reach
# the macros before their next clock edge, which comes up to 0.75 ns before
# the registers' edge, with the clock uncertainty on top.
set_max_delay [format %.3f [expr {$core_period - 1.0}]] -ignore_clock_latency -from [get_cells {u_core.u_mbist.bist_en$*}] \
    -to [get_pins {u_core.*u_ram/A_BIST_EN u_core.u_fifo.u_ram/B_BIST_EN}]
