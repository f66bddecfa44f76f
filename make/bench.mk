# ---- bench comparison ----
# The bench of release 2.0 against tb/, run by run at the sign-off period:
# register writes, sequencer tables, ADC stimulus, packets and figures must
# be equal (tests/bench_compare/README.rst).
BENCH_VERILATOR     := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-ASSIGNIN $(BENCH_ARGS)
BENCH_COMPARE_REV   ?= b508794
BENCH_COMPARE_DIR   ?= $(BUILD)/bench_compare
BENCH_COMPARE_FAULT ?= $(BUILD)/bench_compare_fault
BENCH_COMPARE_PATCH ?= tests/bench_compare/ingress_read_reset.patch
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
