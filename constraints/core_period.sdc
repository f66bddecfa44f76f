# Core clock period of the speed grade

# The core period is the one variable of these constraints. A grade other than
# 115 MHz sets CORE_PERIOD_NS in the environment (sign-off takes it from the
# mode's vars); without it they are the 115 MHz grade's, the drop-in part.
# 8.6955 and 7.1427 ns rather than 8.696 and 7.143, so that the divided clocks
# stay within their own limits.
if {[info exists ::env(CORE_PERIOD_NS)] && $::env(CORE_PERIOD_NS) ne ""} {
    set core_period $::env(CORE_PERIOD_NS)
} else {
    set core_period 8.6955
}

# Crossings and asynchronous inputs are bounded at one core period, rounded
# up to the ps, which is each grade's limit (8.696 and 7.143 ns).
set crossing_bound [format %.3f [expr {ceil($core_period * 1000.0 - 1e-6) / 1000.0}]]
