# Release 1.1: the 1.0 layout with every SRAM enable held low in scan shift,
# made in metal only. The 1.0 limits apply unchanged.
include = ["signoff/neva_fep.limits.toml", "signoff/decks_$decks.toml"]
name = "neva_fep-eco"
design = "eco/design.json"
patience = 4

# routine: the main DRC rules; full: the extra rules too (signoff/decks_full.toml)
[vars]
decks = "routine"

[files]
synth = "build/eco/synth/neva_fep.v"
def = "build/eco/layout/final.def"
gds = "build/eco/layout/final.gds"

# Only spare cells' connections and the wires of the gated nets may change.
[frozen]
start = "build/layout/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "metal-only change on the release 1.0 layout, routed on Metal1 to Metal4"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Pad cells' timing views
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# The kit's cells with its pads and bond pad, which the layout holds
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/RM_IHPSG13_1P_512x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/RM_IHPSG13_2P_512x32_c2_bm_bist.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[power]
workload = "test=workload"
from_ns = "flood_start_ns"
to_ns = "flood_end_ns"
# Each supply enters at its five core supply pads, where the pad's own pin
# meets the stub or ring connection.
sources.VDD = [["TopMetal2", 849.0, 289.0], ["TopMetal2", 2466.0, 289.0], ["TopMetal2", 289.0, 1045.0], ["TopMetal2", 3111.0, 1168.0], ["TopMetal2", 1929.0, 1801.0]]
sources.VSS = [["TopMetal1", 930.0, 309.0], ["TopMetal1", 2550.0, 309.0], ["TopMetal2", 309.0, 1182.655], ["TopMetal2", 3091.0, 1412.655], ["TopMetal1", 2074.0, 1781.0]]

# The board's drive and 10 pF load lie beyond the pad cells' own Liberty
# limits at their bond pad pins; those pins are held to their tables' range.
[[timing.macro_pin]]
name = ["u_pads.u_pad_*/pad"]
reason = "board drive (sg13g2_buf_4) and 10 pF load at the bond pads, outside the pad cells' Liberty limits"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "scan chains are stitched in the layout flow; test mode and shift are checked by the scan shift simulation"

# Crossings, as the specification lists them

# The SPI frame logic has no synchronizer: rst_n clears it, spi_cs_n falling
# releases it, and spi_sck runs only inside a frame that starts at least
# 100 ns after rst_n rises.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
reason = "SPI frame logic cleared by rst_n and released by spi_cs_n; spi_sck only runs inside a frame (interface, Resets)"

# In test mode every clear comes straight from the rst_n pad.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n"]
reason = "test mode takes every clear from the rst_n pad, which the tester holds high through shift and capture"

[[crossing]]
scheme = "reset"
modes = ["func", "bist"]
from = ["rst_n", "u_core.u_regs.reset_released"]
reason = "chip reset and the soft reset request enter each domain through reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["frame_sync", "u_core.u_adc.write_gray", "u_core.u_ingress.read_gray", "u_core.u_spi.request_toggle", "u_core.u_adc.running"]
reason = "outside pin, Gray pointers of the ingress FIFO, SPI request toggle and the ADC side's reset acknowledge, each into sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_adc.fifo_entries"]
reason = "ingress FIFO words, read only once the synchronized write pointer covers them"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.request_write", "u_core.u_spi.request_address", "u_core.u_spi.request_wdata"]
reason = "SPI request held for the rest of the word, taken in clk after the synchronized request toggle"

[[crossing]]
scheme = "other"
from = ["u_core.u_regs.spi_read_data"]
to = ["u_core.u_spi.shift_out"]
reason = "read data held in clk from its request until the next word; spi_sck loads it at least eight periods later (interface, SPI)"
