# The project's SRAM models against the kit's, and BIST on the kit's models
SRAM_MODELS_DIR    ?= $(BUILD)/sram_models
SRAM_MODELS_SEED   ?= 1
SRAM_MODELS_CYCLES ?= 4000
SRAM_KIT_REF       := $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
SRAM_KIT_MODELS    := $(SRAM_KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                      $(SRAM_KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                      $(SRAM_KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                      $(SRAM_KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SRAM_OWN_1P        := tb/RM_IHPSG13_1P_512x32_c2_bm_bist.v
SRAM_OWN_2P        := tb/RM_IHPSG13_2P_512x32_c2_bm_bist.v
SRAM_FAULT_PATCH   ?= tests/sram_models/write_through_unmasked.patch

# Both models run side by side in the kit's functional view, which the
# zero-delay netlist runs also read (-DFUNCTIONAL in BENCH_ARGS).
SRAM_COMPARE = python3 scripts/sram_models_check.py --seed $(SRAM_MODELS_SEED) --cycles $(SRAM_MODELS_CYCLES) \
  --bench tests/sram_models/sram_models_tb.sv $(1) -- \
  poppy sim --timescale 1ns/10fs -DFUNCTIONAL --seed 1 --threads 1 $(SRAM_KIT_MODELS)

.PHONY: sram-models sram-models-fault bist-kit-models
sram-models:
	@$(call SRAM_COMPARE,--own-1p $(SRAM_OWN_1P) --own-2p $(SRAM_OWN_2P) --out $(SRAM_MODELS_DIR)/compare)

# The 1P copy with the patch must show differences, or the target fails
sram-models-fault:
	@rm -rf $(SRAM_MODELS_DIR)/fault
	@mkdir -p $(SRAM_MODELS_DIR)/fault/tb
	@cp $(SRAM_OWN_1P) $(SRAM_MODELS_DIR)/fault/tb/
	@patch -d $(SRAM_MODELS_DIR)/fault -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch --reject-file=- \
	  --quiet < $(SRAM_FAULT_PATCH) || { echo "FAIL  1P fault copy: $(SRAM_FAULT_PATCH) does not apply"; exit 1; }
	@$(call SRAM_COMPARE,--own-1p $(SRAM_MODELS_DIR)/fault/$(SRAM_OWN_1P) --macros 1P --expect-differences \
	  --out $(SRAM_MODELS_DIR)/fault/compare)

# The bench's BIST run on the final netlist with the kit's SRAM models, at the
# core period of each grade, from X and without timing as check-reset runs
KIT_BIST_NETLIST ?= $(LAYOUT_DIR)/final.v
KIT_BIST_GRADES  := design.json design_140.json
KIT_BIST_THREADS ?= 2
KIT_BIST_ARGS    ?= +test=bist +seed=1
KIT_BIST_TEST    := $(patsubst +test=%,%,$(firstword $(filter +test=%,$(KIT_BIST_ARGS))))
KIT_BIST_DIR     := $(SRAM_MODELS_DIR)/bist
KIT_BIST_CELLS   := $(SRAM_KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                    $(SRAM_KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                    $(SRAM_KIT_REF)/sg13g2_io/verilog/sg13g2_io.v

bist-kit-models:
	@test -f $(KIT_BIST_NETLIST) || { echo "FAIL  bist-kit-models: no netlist $(KIT_BIST_NETLIST)"; exit 1; }
	@mkdir -p $(KIT_BIST_DIR)
	@printf '%s\n' $(abspath $(KIT_BIST_NETLIST)) $(KIT_BIST_CELLS) $(SRAM_KIT_MODELS) $(BENCH_SRC) > $(KIT_BIST_DIR)/files.f
	@failed=0; for design in $(KIT_BIST_GRADES); do \
	  period=$$(python3 -c "import json,sys;print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" $$design) \
	    || { echo "FAIL  $(KIT_BIST_TEST): no core period in $$design"; failed=1; continue; }; \
	  log=$(KIT_BIST_DIR)/$(KIT_BIST_TEST)_$$period.log; \
	  start=$$(date +%s.%N); \
	  poppy sim -nospecify $(BENCH_ARGS) -f $(KIT_BIST_DIR)/files.f --top $(BENCH_TOP) --seed 1 \
	    --threads $(KIT_BIST_THREADS) $(KIT_BIST_ARGS) +period_ns=$$period > $$log 2>&1; rc=$$?; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  last=$$(grep -v -e '^[[:space:]]*$$' -e '^- ' $$log | tail -n 1); \
	  if [ $$rc -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    printf 'pass  $(KIT_BIST_TEST), kit SRAM models, %s ns  %6.1f s\n' $$period $$seconds; \
	  else \
	    printf 'FAIL  $(KIT_BIST_TEST), kit SRAM models, %s ns  %6.1f s  exit %s  %s\n' $$period $$seconds $$rc $$log; \
	    failed=1; \
	  fi; \
	done; exit $$failed
