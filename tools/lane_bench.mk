# Lane-level testbench of the accumulate and mean arithmetic
# It instantiates the lane alone and runs in Verilator in a few seconds. It
# passes when the simulator exits 0 and its last line is LANE PASS.
LANE_DIR    ?= $(BUILD)/lane_bench
LANE_SEED   ?= 1
LANE_SRC    := tests/lane/lane_tb.sv
LANE_RTL    := rtl/clock_gate.sv rtl/sram_1p.sv rtl/lane.sv
LANE_MODELS := $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               tb/RM_IHPSG13_1P_512x32_c2_bm_bist.v
LANE_BINARY := $(LANE_DIR)/obj/Vlane_tb

$(LANE_BINARY): $(LANE_SRC) $(LANE_RTL) tb/RM_IHPSG13_1P_512x32_c2_bm_bist.v
	@mkdir -p $(LANE_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY $(BENCH_ARGS) \
	  --top-module lane_tb $(LANE_MODELS) $(LANE_RTL) $(LANE_SRC) -Mdir $(LANE_DIR)/obj -j 4 \
	  > $(LANE_DIR)/build.log 2>&1 || { grep -A4 '%Error' $(LANE_DIR)/build.log | head -n 40; exit 1; }

.PHONY: lane-bench
lane-bench: $(LANE_BINARY)
	@$(LANE_BINARY) +seed=$(LANE_SEED) > $(LANE_DIR)/lane.log 2>&1; rc=$$?; \
	last=$$(grep -v -e '^[[:space:]]*$$' -e '^- ' $(LANE_DIR)/lane.log | tail -n 1); \
	grep -e '^lane ' -e 'pixels shown' -e 'FAIL' $(LANE_DIR)/lane.log | head -n 20; \
	if [ $$rc -eq 0 ] && [ "$$last" = "LANE PASS" ]; then echo "LANE PASS"; \
	else echo "lane bench failed, log in $(LANE_DIR)/lane.log"; exit 1; fi
