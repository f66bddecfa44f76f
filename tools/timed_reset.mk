# Timed reset runs of the final netlist, included by tools/tools.mk
# Each run sweeps the releases of rst_n and of the soft reset in 50 ps steps
# with the kit's cell and SRAM models, their timing checks and the corner's
# SDF, at one grade's clk period. A run passes when the bench ends with RESET
# PASS and every timing check violation is exempt.
RESET_TIMED_DIR     ?= $(BUILD)/reset_timed
RESET_TIMED_NETLIST ?= $(LAYOUT_DIR)/final.v
RESET_SDF_SLOW      ?= $(VIEWS_DIR)/$(TOP)_slow.sdf
RESET_SDF_FAST      ?= $(VIEWS_DIR)/$(TOP)_fast.sdf
RESET_TIMED_THREADS ?= 2

RESET_PERIOD_115 := $(shell python3 -c "import json;print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
RESET_PERIOD_140 := $(shell python3 -c "import json;print(json.load(open('design_140.json'))['clocks'][0]['period_ns'])")

RESET_PLATFORM := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2
RESET_LIBERTY  := $(RESET_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(RESET_PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                  $(BENCH_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
                  $(BENCH_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
RESET_MODELS   := $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                  $(BENCH_KIT)/sg13g2_io/verilog/sg13g2_io.v \
                  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
RESET_SYNCS    := u_core.u_clk_reset u_core.u_adc_reset u_core.u_evt_reset u_core.u_ccd_reset
RESET_SYNC_2FF := u_core.u_regs.u_adc_ack_sync u_core.u_regs.u_request_sync u_core.u_seq.u_frame_sync \
                  u_core.u_ingress.u_write_sync u_core.u_adc.u_read_sync

# One run: $(1) directory, $(2) SDF corner (min or max), $(3) SDF, $(4) clk
# period, $(5) driver options, $(6) bench plusargs
define reset_timed_run
	@mkdir -p $(1)
	scripts/reset_timed_check --netlist $(RESET_TIMED_NETLIST) --out $(1) --sdf $(3) --corner $(2) \
	  --timing-report $(1)/timing_checks.tsv --reader "$(TIMED_READER)" \
	  $(foreach file,$(RESET_LIBERTY),--liberty $(file)) $(foreach sync,$(RESET_SYNCS),--reset-sync $(sync)) \
	  $(foreach sync,$(RESET_SYNC_2FF),--sync-2ff $(sync)) $(5) -- \
	  poppy sim --timescale-override 1ns/10fs --top reset_timed_tb --seed 1 --threads $(RESET_TIMED_THREADS) \
	  -sdf $(2):reset_timed_tb.dut=$(3) -tchk_report $(1)/timing_checks.tsv $(RESET_MODELS) +period_ns=$(4) $(6)
	@grep -h '^\[sdf\]' $(1)/run.log | sed 's/; /\n  /g' | head -n 4
	@grep -h '^\[tchk\]' $(1)/run.log
endef

RESET_TIMED_RUNS := 115_slow 115_fast 140_slow 140_fast

.PHONY: reset-timed reset-timed-fault $(addprefix reset-timed-,$(RESET_TIMED_RUNS))
reset-timed: $(addprefix reset-timed-,$(RESET_TIMED_RUNS))

reset-timed-115_slow:
	$(call reset_timed_run,$(RESET_TIMED_DIR)/115_slow,max,$(RESET_SDF_SLOW),$(RESET_PERIOD_115))
reset-timed-115_fast:
	$(call reset_timed_run,$(RESET_TIMED_DIR)/115_fast,min,$(RESET_SDF_FAST),$(RESET_PERIOD_115))
reset-timed-140_slow:
	$(call reset_timed_run,$(RESET_TIMED_DIR)/140_slow,max,$(RESET_SDF_SLOW),$(RESET_PERIOD_140))
reset-timed-140_fast:
	$(call reset_timed_run,$(RESET_TIMED_DIR)/140_fast,min,$(RESET_SDF_FAST),$(RESET_PERIOD_140))

# Copies that break the release, on the rst_n sweep across clk at 115 MHz
# and the slow corner. A register never reset must fail the X check, and the
# clk domain released around its reset_sync must fail the timing checks. The
# target passes only when both copies fail.
reset-timed-fault:
	$(call reset_timed_run,$(RESET_TIMED_DIR)/fault_unreset,max,$(RESET_SDF_SLOW),$(RESET_PERIOD_115),--fault unreset,+sweeps=clk)
	$(call reset_timed_run,$(RESET_TIMED_DIR)/fault_bypass,max,$(RESET_SDF_SLOW),$(RESET_PERIOD_115),--fault bypass,+sweeps=clk)
