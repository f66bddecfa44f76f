# ---- bench comparison ----
# The bench of release 2.0 against tb/, run by run at the sign-off period:
# register writes, sequencer tables, ADC stimulus, packets and figures must
# be equal (tests/bench_compare/README.rst).
BENCH_VERILATOR     := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-ASSIGNIN $(BENCH_ARGS)
BENCH_COMPARE_REV   ?= b508794
BENCH_COMPARE_DIR   ?= $(BUILD)/bench_compare
BENCH_COMPARE_FAULT ?= $(BUILD)/bench_compare_fault
BENCH_COMPARE_PATCH ?= tests/bench_compare/ingress_read_reset.patch tests/bench_compare/saturated_row_1023.patch
BENCH_COMPARE       := tests/bench_compare/compare --reference $(BENCH_COMPARE_REV) \
                       $(addprefix --reference-patch ,$(BENCH_COMPARE_PATCH)) --period $(BENCH_PERIOD) --jobs 4

.PHONY: bench-compare bench-compare-fault
bench-compare:
	$(BENCH_COMPARE) --out $(BENCH_COMPARE_DIR) -- $(BENCH_VERILATOR) -j 4

# One flipped ADC sample in a copy of the bench must show in run 3 alone
bench-compare-fault:
	rm -rf $(BENCH_COMPARE_FAULT)
	mkdir -p $(BENCH_COMPARE_FAULT)
	cp -r tb $(BENCH_COMPARE_FAULT)/tb
	patch -d $(BENCH_COMPARE_FAULT) -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch --reject-file=- \
	  < tests/bench_compare/one_adc_sample.patch
	@status=0; $(BENCH_COMPARE) --candidate $(BENCH_COMPARE_FAULT)/tb --out $(BENCH_COMPARE_FAULT)/out \
	  -- $(BENCH_VERILATOR) -j 4 || status=$$?; \
	test $$status = 1 && test "$$(grep -cE '^[ 0-9][0-9] .* differs ' $(BENCH_COMPARE_FAULT)/out/summary.txt)" = 1 \
	  && grep -qE '^ 3 .* differs ' $(BENCH_COMPARE_FAULT)/out/summary.txt \
	  || { echo "the flipped ADC sample was not seen in run 3 alone"; exit 1; }

# ---- ingress bench ----
# ingress alone, between a model of the ADC side and the sequencer's mark
# steps, at both core periods and several seeds (tests/ingress/ingress_tb.sv).
# A run passes when it exits 0 and its last line is INGRESS PASS.
INGRESS_DIR     ?= $(BUILD)/ingress_bench
INGRESS_FAULT   ?= $(BUILD)/ingress_bench_fault
INGRESS_SEEDS   ?= 1 2 3 4
INGRESS_PERIODS := 8.6955 7.1427
INGRESS_RUNS     = $(words $(foreach period,$(INGRESS_PERIODS),$(INGRESS_SEEDS)))
INGRESS_SRC     := tests/ingress/ingress_tb.sv
INGRESS_MODELS  := $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                   $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
ingress_rtl      = $(1)/clock_gate.sv $(1)/sync_2ff.sv $(1)/ingress.sv

# Bench in folder $(1) on the RTL in folder $(2)
define ingress_build
	@mkdir -p $(1)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY $(BENCH_ARGS) \
	  --top-module ingress_tb $(INGRESS_MODELS) $(call ingress_rtl,$(2)) $(INGRESS_SRC) -Mdir $(1)/obj -j 4 \
	  > $(1)/build.log 2>&1 || { grep -A4 '%Error' $(1)/build.log | head -n 40; exit 1; }
endef

# Every period and seed with the bench in folder $(1), one verdict a run in
# $(1)/verdicts: pass, fail (the bench's own FAIL summary and a non-zero
# exit) or broken (anything else, such as a crash or the watchdog)
define ingress_runs
	@rm -f $(1)/verdicts; \
	for period in $(INGRESS_PERIODS); do for seed in $(INGRESS_SEEDS); do \
	  log=$(1)/period$$period.seed$$seed.log; \
	  $(1)/obj/Vingress_tb +period_ns=$$period +seed=$$seed > $$log 2>&1; rc=$$?; \
	  last=$$(grep -v -e '^[[:space:]]*$$' -e '^- ' $$log | tail -n 1); \
	  if [ $$rc -eq 0 ] && [ "$$last" = "INGRESS PASS" ]; then verdict=pass; \
	  elif [ $$rc -ne 0 ] && grep -qE '^INGRESS FAIL [0-9]+ errors$$' $$log; then verdict=fail; \
	  else verdict=broken; fi; \
	  echo $$verdict >> $(1)/verdicts; \
	  printf '%-6s %s ns  seed %s  %s, %s\n' $$verdict $$period $$seed \
	    "$$(grep -m1 -o 'at most [0-9]* steps waiting' $$log)" "$$(grep -m1 -o '[0-9]* of 8 entries filled' $$log)"; \
	  grep -m3 '^INGRESS FAIL .* ns: ' $$log | cut -c1-160 | sed 's/^/       /'; \
	done; done
endef

$(INGRESS_DIR)/obj/Vingress_tb: $(INGRESS_SRC) $(call ingress_rtl,rtl)
	$(call ingress_build,$(INGRESS_DIR),rtl)

.PHONY: ingress-bench ingress-bench-fault
ingress-bench: $(INGRESS_DIR)/obj/Vingress_tb
	$(call ingress_runs,$(INGRESS_DIR))
	@test "$$(grep -c '^pass$$' $(INGRESS_DIR)/verdicts)" = $(INGRESS_RUNS) \
	  && echo "INGRESS PASS" || { echo "ingress bench failed, logs in $(INGRESS_DIR)"; exit 1; }

# The same runs on a copy of rtl/ whose ingress keeps one pending flag per
# kind of mark. Every run must fail by the bench's own checks.
ingress-bench-fault:
	rm -rf $(INGRESS_FAULT)
	mkdir -p $(INGRESS_FAULT)
	cp -r rtl $(INGRESS_FAULT)/rtl
	patch -d $(INGRESS_FAULT) -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch --reject-file=- \
	  < tests/ingress/pending_flags.patch
	$(call ingress_build,$(INGRESS_FAULT),$(INGRESS_FAULT)/rtl)
	$(call ingress_runs,$(INGRESS_FAULT))
	@test "$$(grep -c '^fail$$' $(INGRESS_FAULT)/verdicts)" = $(INGRESS_RUNS) \
	  && echo "ingress-bench-fault: every run fails with one pending flag per kind of mark, as it must" \
	  || { echo "ingress-bench-fault: the bench did not fail every run on the pending flags"; exit 1; }
