# Timed simulations of the routed chip: the final netlist with the kit's
# cell, pad and SRAM models, their specify blocks on, and the SDF of a
# corner. The simulator reports timing check violations without turning
# them into X, and each run judges them with the exemption list.
TIMED_DIR     ?= $(BUILD)/timed
TIMED_THREADS ?= 4
TIMED_NETLIST ?= $(LAYOUT_DIR)/final.v
TIMED_KIT     := $(BENCH_KIT)/sg13g2_sram/verilog
TIMED_MODELS  := $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(BENCH_KIT)/sg13g2_io/verilog/sg13g2_io.v \
                 $(TIMED_KIT)/RM_IHPSG13_1P_512x32_c2_bm_bist.v $(TIMED_KIT)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                 $(TIMED_KIT)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(TIMED_KIT)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
TIMED_SIM      = poppy sim --timescale-override 1ns/10fs --seed 1 --threads $(TIMED_THREADS) \
                 -f @FILES@ --top @TOP@ -sdf @SDF@ -tchk_report @REPORT@ $(TIMED_MODELS)
# SDF values of a corner: min for fast, max otherwise. The corner is often a
# shell variable of a recipe loop, so the choice is made by the shell.
timed_corner   = $$(test "$(1)" = fast && echo min || echo max)
TIMED_READER  := python3 tools/timed_reader.py

# ---- annotation ----
# Each corner's SDF read on the netlist alone; the simulator's summary, read
# into JSON, the instances and every SRAM's entries against its model's
# specify block.
TIMED_ANNOTATION := $(TIMED_DIR)/annotation
annotation_run = mkdir -p $(TIMED_ANNOTATION); \
  printf '%s\n' $(abspath $(TIMED_NETLIST)) $(abspath tests/timed/annotation_tb.sv) > $(TIMED_ANNOTATION)/$(2).f; \
  poppy sim --timescale-override 1ns/10fs --seed 1 --threads 2 -f $(TIMED_ANNOTATION)/$(2).f --top annotation_tb \
    -sdf $(call timed_corner,$(3)):annotation_tb.dut=$(1) $(TIMED_MODELS) > $(TIMED_ANNOTATION)/$(2).log 2>&1; \
  rm -f $(TIMED_ANNOTATION)/$(2).json; \
  $(TIMED_READER) annotation $(TIMED_ANNOTATION)/$(2).log > $(TIMED_ANNOTATION)/$(2).json; \
  python3 scripts/check_annotation.py --sdf $(1) --annotation $(TIMED_ANNOTATION)/$(2).json --netlist $(TIMED_NETLIST) \
    --models $(filter-out %udp.v %behavioral_bm_bist.v %ideal.v,$(TIMED_MODELS)) > $(TIMED_ANNOTATION)/$(2).txt

.PHONY: check-annotation check-annotation-fault timed-bist timed-function timed-bist-fault timed-function-fault \
        timed-ingress-fault
check-annotation: $(foreach corner,$(VIEW_DELAY_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).sdf)
	@status=0; for corner in $(VIEW_DELAY_CORNERS); do \
	  { $(call annotation_run,$(VIEWS_DIR)/$(TOP)_$$corner.sdf,$$corner,$$corner); } || status=1; \
	  tail -n 4 $(TIMED_ANNOTATION)/$$corner.txt; done; exit $$status

# The slow SDF written again with one rewrite of the table left out, the
# first BIST read path, must fail the check.
ANNOTATION_FAULT_ROW ?= $(shell grep -n 'path	A_BIST_CLK' scripts/sdf_rewrites.tsv | head -n 1 | cut -d: -f1)
check-annotation-fault: $(LAYOUT_DIR)/final_slow.sdf
	@mkdir -p $(TIMED_ANNOTATION)
	python3 scripts/sdf_edit.py $< --rewrites scripts/sdf_rewrites.tsv --leave-out $(ANNOTATION_FAULT_ROW) \
	  --out $(TIMED_ANNOTATION)/fault.sdf
	@{ $(call annotation_run,$(TIMED_ANNOTATION)/fault.sdf,fault,slow); }; status=$$?; \
	grep -c '^FAIL' $(TIMED_ANNOTATION)/fault.txt | sed 's/^/check-annotation-fault: failures /'; \
	if [ $$status != 0 ] && grep -q 'path rows at default' $(TIMED_ANNOTATION)/fault.txt \
	   && grep -q "IOPATH', 'A_BIST_CLK'" $(TIMED_ANNOTATION)/fault.txt; then \
	  echo "check-annotation-fault: the SDF without row $(ANNOTATION_FAULT_ROW) fails, as it must"; \
	else echo "check-annotation-fault: the SDF without row $(ANNOTATION_FAULT_ROW) was not caught"; exit 1; fi

# ---- runs ----
# $(call timed_run,name,corner,mode,plusargs,expect)
timed_run = python3 scripts/timed_run.py --name $(1) --netlist $(TIMED_NETLIST) --sdf $(VIEWS_DIR)/$(TOP)_$(2).sdf \
  --corner $(call timed_corner,$(2)) --mode $(3) --plusargs "$(4)" --out $(TIMED_DIR) --expect $(5) \
  --reader "$(TIMED_READER)" -- $(TIMED_SIM)

TIMED_PERIOD_115 := $(call view_period,$(TOP)2)
TIMED_PERIOD_140 := $(call view_period,$(TOP)140)

timed-bist: $(VIEWS_DIR)/$(TOP)_slow.sdf $(VIEWS_DIR)/$(TOP)_fast.sdf
	@status=0; \
	for run in 115:slow 115:fast 140:slow 140:fast; do grade=$${run%:*}; corner=$${run#*:}; \
	  period=$$(test $$grade = 115 && echo $(TIMED_PERIOD_115) || echo $(TIMED_PERIOD_140)); \
	  $(call timed_run,bist_$${grade}_$$corner,$$corner,bist,+test=bist +seed=1 +period_ns=$$period,pass) || status=1; \
	done; exit $$status

# The shortest bench run that takes events through the packetizer to the
# port and checks their bytes and CRC
TIMED_FUNCTION := +test=workload
timed-function: $(VIEWS_DIR)/$(TOP)_slow.sdf $(VIEWS_DIR)/$(TOP)_fast.sdf
	@status=0; \
	for run in 115:slow 140:slow 115:fast; do grade=$${run%:*}; corner=$${run#*:}; \
	  period=$$(test $$grade = 115 && echo $(TIMED_PERIOD_115) || echo $(TIMED_PERIOD_140)); \
	  $(call timed_run,function_$${grade}_$$corner,$$corner,func,$(TIMED_FUNCTION) +period_ns=$$period,pass) || status=1; \
	done; exit $$status

# BIST at the slow corner with clk between the period at which the SRAM
# reads fail and that of the next path class (run record Timed simulations
# of release 2.1.2, section Failing runs): it must fail at the read data
# capture flops and nowhere else.
TIMED_DEMO_PERIOD ?= 6.22
timed-bist-fault: $(VIEWS_DIR)/$(TOP)_slow.sdf
	@$(call timed_run,bist_demo_$(TIMED_DEMO_PERIOD),slow,bist,+test=bist +seed=1 +period_ns=$(TIMED_DEMO_PERIOD),read-capture)

# The function run at the same period: the event FIFO's reads must fail at
# their capture flops, and nowhere else.
timed-function-fault: $(VIEWS_DIR)/$(TOP)_slow.sdf
	@$(call timed_run,function_demo_$(TIMED_DEMO_PERIOD),slow,func,$(TIMED_FUNCTION) +period_ns=$(TIMED_DEMO_PERIOD),read-capture)

# The 115 MHz BIST run at the slow corner, whose ADC traffic gives the
# ingress registers samples of changing data, with out_sample_valid forced
# high in the cycle after the first: the monitor must fail.
timed-ingress-fault: $(VIEWS_DIR)/$(TOP)_slow.sdf
	@$(call timed_run,ingress_fault,slow,bist,+test=bist +seed=1 +period_ns=$(TIMED_PERIOD_115) +timed_fault_ingress,ingress)

# ---- negative timing checks of the SRAMs ----
# One macro of each kind moved pin by pin just inside and just outside each
# SDF setup and hold window of its address pins, with DIN[0] as a control:
# every change inside a window must be flagged, and every clean change must
# give the value that the window says (run record Timed simulations of
# release 2.1.2, section Negative timing checks of the SRAMs).
TIMED_NTC := $(TIMED_DIR)/ntc
NTC_SIM    = poppy sim --timescale-override 1ns/10fs --seed 1 --threads 1 -f @FILES@ --top @TOP@ -sdf @SDF@ \
             -tchk_report @REPORT@ $(filter $(TIMED_KIT)/%,$(TIMED_MODELS))
NTC_BIAS  := u_core.g_bias[0].u_bias.u_ram.u_ram
NTC_FIFO  := u_core.u_fifo.u_ram
# $(call ntc_probe,name,corner,instance,probe options,simulator options)
ntc_probe = python3 scripts/ntc_probe.py --sdf $(VIEWS_DIR)/$(TOP)_$(2).sdf --corner $(call timed_corner,$(2)) \
  --instance "$(3)" --out $(TIMED_NTC)/$(1) --reader "$(TIMED_READER)" $(4) -- $(NTC_SIM) $(5)

.PHONY: timed-ntc timed-ntc-fault timed-reader-fault
timed-ntc: $(VIEWS_DIR)/$(TOP)_slow.sdf $(VIEWS_DIR)/$(TOP)_fast.sdf
	@mkdir -p $(TIMED_NTC); status=0; \
	for run in bias_slow:slow:$(NTC_BIAS) fifo_slow:slow:$(NTC_FIFO) bias_fast:fast:$(NTC_BIAS) \
	           fifo_fast:fast:$(NTC_FIFO); do name=$${run%%:*}; rest=$${run#*:}; corner=$${rest%%:*}; \
	  instance=$${rest#*:}; \
	  $(call ntc_probe,$$name,$$corner,$$instance) > $(TIMED_NTC)_$$name.txt 2>&1 || status=1; \
	  grep -E '^(placements|ntc_probe):' $(TIMED_NTC)_$$name.txt || tail -n 3 $(TIMED_NTC)_$$name.txt; \
	done; exit $$status

# The same run with the timing checks off must come out looser than the SDF.
timed-ntc-fault: $(VIEWS_DIR)/$(TOP)_slow.sdf
	@mkdir -p $(TIMED_NTC); $(call ntc_probe,fault,slow,$(NTC_BIAS),--expect looser,+notimingchecks) > $(TIMED_NTC)_fault.txt 2>&1; \
	status=$$?; grep -E '^(placements|ntc_probe):' $(TIMED_NTC)_fault.txt || tail -n 3 $(TIMED_NTC)_fault.txt; \
	exit $$status

# ---- the reader on bad input ----
# Copies of a real annotation log and violation report, each with one line
# the reader must refuse: a summary section renamed, a report row cut short,
# and a report one row shorter than the log's count. Each copy must fail.
TIMED_READER_FAULT := $(TIMED_DIR)/reader_fault
timed-reader-fault:
	@rm -rf $(TIMED_READER_FAULT); mkdir -p $(TIMED_READER_FAULT); dir=$(TIMED_READER_FAULT); \
	log=$(TIMED_ANNOTATION)/slow.log; run=$(TIMED_DIR)/bist_115_slow; \
	for file in $$log $$run/timing_checks.tsv $$run/run.log; do \
	  test -s $$file || { echo "timed-reader-fault: no $$file (run check-annotation and timed-bist first)"; exit 1; }; done; \
	sed 's/parse errors/parse faults/' $$log > $$dir/renamed.log; \
	awk -F'\t' -v OFS='\t' 'NR == 2 { NF = 7 } { print }' $$run/timing_checks.tsv > $$dir/short_row.tsv; \
	sed '2d' $$run/timing_checks.tsv > $$dir/missing_row.tsv; \
	status=0; \
	for case in "annotation $$dir/renamed.log" "violations $$dir/short_row.tsv $$run/run.log" \
	            "violations $$dir/missing_row.tsv $$run/run.log"; do \
	  if $(TIMED_READER) $$case > /dev/null 2> $$dir/message.txt; then \
	    echo "timed-reader-fault: $$case was read, it must fail"; status=1; \
	  else echo "timed-reader-fault: $$case refused: $$(cat $$dir/message.txt)"; fi; \
	done; exit $$status
