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

# Bench in folder $(1) on the RTL in folder $(2), with defines $(3)
define ingress_build
	@mkdir -p $(1)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY $(BENCH_ARGS) $(3) \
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
	  $(1)/obj/Vingress_tb +period_ns=$$period +seed=$$seed +verilator+rand+reset+2 +verilator+seed+$$seed \
	    > $$log 2>&1; rc=$$?; \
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

# The same runs on a copy of rtl/ in folder $(1) with patch $(2) applied,
# built with defines $(4). Every run must fail by the bench's own checks;
# $(3) names the fault.
define ingress_fault
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl $(1)/rtl
	patch -d $(1) -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch --reject-file=- < $(2)
	$(call ingress_build,$(1),$(1)/rtl,$(4))
	$(call ingress_runs,$(1))
	@test "$$(grep -c '^fail$$' $(1)/verdicts)" = $(INGRESS_RUNS) \
	  && echo "every run fails with $(3), as it must" \
	  || { echo "the bench did not fail every run with $(3)"; exit 1; }
endef

# One pending flag per kind of mark, sent together
ingress-bench-fault:
	$(call ingress_fault,$(INGRESS_FAULT),tests/ingress/pending_flags.patch,one pending flag per kind of mark,-DNO_MARK_QUEUE)

# Queue entries never reset (sign-off's mutant 7 of the full draw)
.PHONY: ingress-bench-reset-fault
ingress-bench-reset-fault:
	$(call ingress_fault,$(INGRESS_FAULT)_reset,tests/ingress/queue_not_reset.patch,queue entries never reset)

# ---- regs bench ----
# The hot-pixel compare of regs while an entry in use is rewritten, at both
# core periods and two seeds (tests/regs/regs_tb.sv). A run passes when it
# exits 0 and its last line is REGS PASS.
REGS_DIR     ?= $(BUILD)/regs_bench
REGS_FAULT   ?= $(BUILD)/regs_bench_fault
REGS_PATCH   ?= tests/regs/registered_match.patch
REGS_SEEDS   ?= 1 2
REGS_PERIODS := 8.6955 7.1427
REGS_RUNS     = $(words $(foreach period,$(REGS_PERIODS),$(REGS_SEEDS)))
REGS_SRC     := tests/regs/regs_tb.sv
REGS_MODELS  := $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
regs_rtl      = $(1)/clock_gate.sv $(1)/sync_2ff.sv $(1)/regs.sv

# Bench in folder $(1) on the RTL in folder $(2)
define regs_build
	@mkdir -p $(1)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY $(BENCH_ARGS) \
	  --top-module regs_tb $(REGS_MODELS) $(call regs_rtl,$(2)) $(REGS_SRC) -Mdir $(1)/obj -j 4 \
	  > $(1)/build.log 2>&1 || { grep -A4 '%Error' $(1)/build.log | head -n 40; exit 1; }
endef

# Every period and seed with the bench in folder $(1), one verdict a run in
# $(1)/verdicts: pass, fail (the bench's own FAIL summary and a non-zero
# exit) or broken (anything else, such as a crash or the watchdog)
define regs_runs
	@rm -f $(1)/verdicts; \
	for period in $(REGS_PERIODS); do for seed in $(REGS_SEEDS); do \
	  log=$(1)/period$$period.seed$$seed.log; \
	  $(1)/obj/Vregs_tb +period_ns=$$period +seed=$$seed +verilator+rand+reset+2 +verilator+seed+$$seed \
	    > $$log 2>&1; rc=$$?; \
	  last=$$(grep -v -e '^[[:space:]]*$$' -e '^- ' $$log | tail -n 1); \
	  if [ $$rc -eq 0 ] && [ "$$last" = "REGS PASS" ]; then verdict=pass; \
	  elif [ $$rc -ne 0 ] && grep -qE '^REGS FAIL [0-9]+ errors$$' $$log; then verdict=fail; \
	  else verdict=broken; fi; \
	  echo $$verdict >> $(1)/verdicts; \
	  printf '%-6s %s ns  seed %s  %s\n' $$verdict $$period $$seed \
	    "$$(grep -m1 -o '[0-9]* offsets in [0-9]* scenarios, [0-9]* with a miss' $$log)"; \
	  grep -m3 '^REGS FAIL .* ns: ' $$log | cut -c1-160 | sed 's/^/       /'; \
	done; done
endef

$(REGS_DIR)/obj/Vregs_tb: $(REGS_SRC) $(call regs_rtl,rtl)
	$(call regs_build,$(REGS_DIR),rtl)

.PHONY: regs-bench regs-bench-fault
regs-bench: $(REGS_DIR)/obj/Vregs_tb
	$(call regs_runs,$(REGS_DIR))
	@test "$$(grep -c '^pass$$' $(REGS_DIR)/verdicts)" = $(REGS_RUNS) \
	  && echo "REGS PASS" || { echo "regs bench failed, logs in $(REGS_DIR)"; exit 1; }

# The compare of release 2.2, whose registered match is decoded with the
# channel of the next cycle. Every run must fail by the bench's own checks.
regs-bench-fault:
	rm -rf $(REGS_FAULT)
	mkdir -p $(REGS_FAULT)
	cp -r rtl $(REGS_FAULT)/rtl
	patch -d $(REGS_FAULT) -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch --reject-file=- < $(REGS_PATCH)
	$(call regs_build,$(REGS_FAULT),$(REGS_FAULT)/rtl)
	$(call regs_runs,$(REGS_FAULT))
	@test "$$(grep -c '^fail$$' $(REGS_FAULT)/verdicts)" = $(REGS_RUNS) \
	  && echo "regs-bench-fault: every run fails with the registered match, as it must" \
	  || { echo "regs-bench-fault: the bench did not fail every run with the registered match"; exit 1; }

# ---- lane bench fault ----
# The lane bench on a copy of the lane whose pixel mark never sets
# column_past (sign-off's mutant 90 of the control draw, which the top-level
# testbench cannot see). It must fail on a wrong first event word.
LANE_FAULT ?= $(BUILD)/lane_bench_fault

.PHONY: lane-bench-fault
lane-bench-fault:
	rm -rf $(LANE_FAULT)
	mkdir -p $(LANE_FAULT)
	cp -r rtl $(LANE_FAULT)/rtl
	patch -d $(LANE_FAULT) -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch --reject-file=- \
	  < tests/lane/column_past_stuck.patch
	@if $(MAKE) --no-print-directory lane-bench LANE_DIR=$(LANE_FAULT)/bench \
	    LANE_RTL="rtl/clock_gate.sv rtl/sram_1p.sv $(LANE_FAULT)/rtl/lane.sv" > $(LANE_FAULT)/make.log 2>&1; then \
	  echo "lane-bench-fault: the lane bench passed with column_past never set"; exit 1; fi
	@grep -m 3 '^LANE FAIL .* word 0: ' $(LANE_FAULT)/bench/lane.log \
	  && echo "lane-bench-fault: the lane bench fails with column_past never set, as it must" \
	  || { echo "lane-bench-fault: the lane bench did not fail on an event word, see $(LANE_FAULT)"; exit 1; }

# The lane bench on a copy of the lane whose schedule checks are held off
# only while scan_en is 1, as in release 2.2. A capture after shift is then
# checked on the shifted state, and every seed must stop on a schedule check.
LANE_CAPTURE_FAULT ?= $(BUILD)/lane_bench_capture_fault
LANE_CAPTURE_SEEDS ?= 1 2 3 4
LANE_CHECKS        := lane [0-9]+: (pixel mark before the previous pixel is finished|event found while the previous one is pending)

.PHONY: lane-bench-capture-fault
lane-bench-capture-fault:
	rm -rf $(LANE_CAPTURE_FAULT)
	mkdir -p $(LANE_CAPTURE_FAULT)
	cp -r rtl $(LANE_CAPTURE_FAULT)/rtl
	patch -d $(LANE_CAPTURE_FAULT) -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch --reject-file=- \
	  < tests/lane/checks_in_capture.patch
	@for seed in $(LANE_CAPTURE_SEEDS); do \
	  if $(MAKE) --no-print-directory lane-bench LANE_SEED=$$seed LANE_DIR=$(LANE_CAPTURE_FAULT)/bench \
	      LANE_RTL="rtl/clock_gate.sv rtl/sram_1p.sv $(LANE_CAPTURE_FAULT)/rtl/lane.sv" \
	      > $(LANE_CAPTURE_FAULT)/make.seed$$seed.log 2>&1; then \
	    echo "lane-bench-capture-fault: seed $$seed passed with the checks on in capture"; exit 1; fi; \
	  cp $(LANE_CAPTURE_FAULT)/bench/lane.log $(LANE_CAPTURE_FAULT)/lane.seed$$seed.log 2>/dev/null; \
	  grep -m 1 -E '$(LANE_CHECKS)' $(LANE_CAPTURE_FAULT)/lane.seed$$seed.log | sed "s/^/seed $$seed: /" | grep . \
	    || { echo "lane-bench-capture-fault: seed $$seed failed but not on a schedule check, see $(LANE_CAPTURE_FAULT)"; exit 1; }; \
	done; \
	echo "lane-bench-capture-fault: every seed stops on a schedule check in capture, as it must"

# ---- evt_tx bench ----
# evt_tx alone, with the core's clock divider and reset synchronizers, the
# event FIFO and a model of the packetizer, at several seeds
# (tests/evt_tx/evt_tx_tb.sv). A run passes when it exits 0 and its last
# line is EVT_TX PASS.
EVT_TX_DIR    ?= $(BUILD)/evt_tx_bench
EVT_TX_FAULT  ?= $(BUILD)/evt_tx_bench_fault
EVT_TX_SEEDS  ?= 1 2 3 4
EVT_TX_SRC    := tests/evt_tx/evt_tx_tb.sv
EVT_TX_MODELS := $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 tb/RM_IHPSG13_2P_512x32_c2_bm_bist.v
evt_tx_rtl     = $(addprefix $(1)/,clock_gate.sv clock_mux.sv test_mux.sv reset_sync.sv clock_divider.sv sram_2p.sv evt_tx.sv)

# Bench in folder $(1) on the RTL in folder $(2)
define evt_tx_build
	@mkdir -p $(1)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY $(BENCH_ARGS) \
	  --top-module evt_tx_tb $(EVT_TX_MODELS) $(call evt_tx_rtl,$(2)) $(EVT_TX_SRC) -Mdir $(1)/obj -j 4 \
	  > $(1)/build.log 2>&1 || { grep -A4 '%Error' $(1)/build.log | head -n 40; exit 1; }
endef

# Every seed with the bench in folder $(1), one verdict a run in
# $(1)/verdicts: pass, fail (a non-zero exit on the check of evt_tx that a
# packet word is fetched in time) or broken (anything else)
define evt_tx_runs
	@rm -f $(1)/verdicts; \
	for seed in $(EVT_TX_SEEDS); do \
	  log=$(1)/seed$$seed.log; \
	  $(1)/obj/Vevt_tx_tb +seed=$$seed > $$log 2>&1; rc=$$?; \
	  last=$$(grep -v -e '^[[:space:]]*$$' -e '^- ' $$log | tail -n 1); \
	  if [ $$rc -eq 0 ] && [ "$$last" = "EVT_TX PASS" ]; then verdict=pass; \
	  elif [ $$rc -ne 0 ] && grep -q 'evt_tx: packet word not fetched in time' $$log; then verdict=fail; \
	  else verdict=broken; fi; \
	  echo $$verdict >> $(1)/verdicts; \
	  printf '%-6s seed %s  %s\n' $$verdict $$seed "$$(grep -m1 -o '[0-9]* packets sent.*scan tests' $$log)"; \
	  grep -m3 -e '^EVT_TX FAIL' -e 'not fetched in time' $$log | cut -c1-160 | sed 's/^/       /'; \
	done
endef

$(EVT_TX_DIR)/obj/Vevt_tx_tb: $(EVT_TX_SRC) $(call evt_tx_rtl,rtl) tb/RM_IHPSG13_2P_512x32_c2_bm_bist.v
	$(call evt_tx_build,$(EVT_TX_DIR),rtl)

.PHONY: evt-tx-bench evt-tx-bench-fault
evt-tx-bench: $(EVT_TX_DIR)/obj/Vevt_tx_tb
	$(call evt_tx_runs,$(EVT_TX_DIR))
	@test "$$(grep -c '^pass$$' $(EVT_TX_DIR)/verdicts)" = $(words $(EVT_TX_SEEDS)) \
	  && echo "EVT_TX PASS" || { echo "evt_tx bench failed, logs in $(EVT_TX_DIR)"; exit 1; }

# The same runs on a copy of evt_tx whose check is held off only while
# scan_en is 1, as in release 2.2. Every seed must stop on that check in a
# capture.
evt-tx-bench-fault:
	rm -rf $(EVT_TX_FAULT)
	mkdir -p $(EVT_TX_FAULT)
	cp -r rtl $(EVT_TX_FAULT)/rtl
	patch -d $(EVT_TX_FAULT) -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch --reject-file=- \
	  < tests/evt_tx/checks_in_capture.patch
	$(call evt_tx_build,$(EVT_TX_FAULT),$(EVT_TX_FAULT)/rtl)
	$(call evt_tx_runs,$(EVT_TX_FAULT))
	@test "$$(grep -c '^fail$$' $(EVT_TX_FAULT)/verdicts)" = $(words $(EVT_TX_SEEDS)) \
	  && echo "evt-tx-bench-fault: every seed stops on the word check in capture, as it must" \
	  || { echo "evt-tx-bench-fault: the bench did not stop every seed on the word check"; exit 1; }
