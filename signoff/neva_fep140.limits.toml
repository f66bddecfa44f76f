# Neva-FEP 140 MHz speed grade sign-off limits, from the specification: the limits of
# release 2.0 with the core clock at 140 MHz, the divided clocks and the crossing bound
# following it, the port budgets unchanged in ns, and a flood power goal for the grade

kind = "block"
kit = "ihp-sg13g2"

# Planned 33,000 cells; the bar is twice that, since synthesis settings alone move the count by half
cells = 66000

# Slow corner for setup, fast corner for hold
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# Static drop is at most 2% of the supply at 1.25 times peak power. Drop is linear in current,
# so at the measured peak (the flood workload) it is at most 2% / 1.25 = 1.6%.
[limits]
ir_drop_pct = 1.6

# Drop and current are taken at the corner that draws the most current. Power is
# that of the bench's flood workload, from its flood start to its flood end.
[power]
corner = "fast_1p32V_m40C"
workload = "test=workload"
from_ns = "flood_start_ns"
to_ns = "flood_end_ns"

# All seven metals are open; TopMetal2 carries supply only
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# The chip is filled
[decks]
density = true

# Crossings and asynchronous inputs are bounded at one core clock period
[timing]
max_delay_ns = 7.143

# Scan shift and capture at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "evt_clk"
modes = ["shift"]
optional = true
period_ns = 80.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "ccd_clk"
modes = ["shift"]
optional = true
period_ns = 160.0
uncertainty_ns = [0.05, 0.25]

# Core clock, 140 MHz, in function and memory BIST
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 7.143
uncertainty_ns = [0.05, 0.25]

# ADC port clock, 100 MHz, asynchronous to clk
[[timing.clock]]
name = "adc_clk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.25]

# SPI clock, 10 MHz, asynchronous to clk
[[timing.clock]]
name = "spi_sck"
modes = ["func", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]

# Event port clock, forwarded at half the core clock
[[timing.clock]]
name = "evt_clk"
modes = ["func", "bist"]
period_ns = 14.286
uncertainty_ns = [0.05, 0.25]

# CCD phase clock, forwarded at a quarter of the core clock
[[timing.clock]]
name = "ccd_clk"
modes = ["func", "bist"]
period_ns = 28.572
uncertainty_ns = [0.05, 0.25]

# Board drivers and loads, every port and mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000.0

# ADC port, against adc_clk at the pins
[[timing.port]]
name = ["adc_sync", "adc_data*"]
modes = ["func", "bist"]
input_ns = [1.0, 4.5]
against = "pin"

# SPI, against spi_sck at the pins
[[timing.port]]
name = ["spi_cs_n", "spi_mosi"]
modes = ["func", "bist"]
input_ns = [0.0, 45.0]
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func", "bist"]
output_ns = [0.0, 40.0]
against = "pin"

# Event port, against the forwarded evt_clk
[[timing.port]]
name = ["evt_valid", "evt_data*"]
modes = ["func", "bist"]
output_ns = [0.0, 7.0]
against = "pin"

# CCD phases, against the forwarded ccd_clk
[[timing.port]]
name = "ccd_phase*"
modes = ["func", "bist"]
output_ns = [0.0, 14.0]
against = "pin"

# Scan shift and capture: every port at 20% of the period
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
against = "pin"

# Any other synchronous port in function or BIST: half its clock's period
[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
against = "pin"

# Throughput, from the bench's flood workload
[[goal]]
figure = "bench_pixel_rate_mpix"
min = 6.25

[[goal]]
figure = "bench_event_cycles"
max = 48.0

# Outline fixed at RTL freeze: die 3,400 x 2,090 um, which gives 52% core
# utilization with the south pad row setting the width
[[goal]]
figure = "die_area_um2"
max = 7106000.0

# Flood power at the fast corner at 140 MHz, core and pads together, as sign-off reports
# it for the flood window of the workload run: no more than release 1.x drew at 115 MHz
# (63.85 mW). It bounds the sum, not each supply.
[[goal]]
figure = "power_mw"
max = 63.8
