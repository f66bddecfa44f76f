# Neva-FEP build: RTL to GDS, sign-off and hand-off views
# The commands of synthesis, the router, the simulator and the equivalence
# checker are in tools/tools.mk.

TOP      := neva_fep
BUILD    := build
LANES    ?= 2
THREADS  ?= 8

RTL      := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")
SDC      := constraints/func.sdc constraints/shift.sdc constraints/bist.sdc

# Release that the hand-off views name
RELEASE := 2.3

# Synthesis and layout close at the 140 MHz grade, and the 115 MHz grade signs
# off the same layout (specification, section Releases)
FLOW_PERIOD_NS := 7.1427

.PHONY: all rtl bench synth floorplan place cts route eco finish gds views signoff ci clean scan-sim-final

# Release 2.0 holds every SRAM enable low in scan shift in its RTL, as 1.1
# did by a metal-only change, and the scan flush checks that.
SCAN_FLAGS     := --sram-enables-held
SIGNOFF_CONFIG := signoff/$(TOP)2.toml

all: gds views

include tools/tools.mk
include make/power.mk make/views.mk make/release.mk make/bench.mk tools/timed.mk tools/timed_scan.mk tools/sram_models.mk

# ---- GDS ----
BONDPAD_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2

$(LAYOUT_DIR)/merged.gds: $(LAYOUT_DIR)/final.odb scripts/gds_merge.py
	python3 scripts/gds_merge.py --def $(LAYOUT_DIR)/final.def --out $@ \
	  --lef $(BONDPAD_DIR)/lef/bondpad_70x70.lef --gds $(BONDPAD_DIR)/gds/bondpad_70x70.gds \
	  > $(LAYOUT_DIR)/gds_merge.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/gds_merge.log; exit 1; }

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/merged.gds scripts/seal_and_fill.py
	python3 scripts/seal_and_fill.py $< $@ --work $(LAYOUT_DIR)/finish --threads 4 \
	  > $(LAYOUT_DIR)/seal_and_fill.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/seal_and_fill.log; exit 1; }

gds: $(LAYOUT_DIR)/final.gds

# ---- pictures and own checks ----
# The README's picture is generated from the routed chip's picture and committed.
doc/layout.png: $(LAYOUT_DIR)/final.png
	convert $< -resize 640x -colors 64 -strip $@

check-tm2: $(LAYOUT_DIR)/final.gds
	python3 scripts/check_tm2_spacing.py $< --list $(LAYOUT_DIR)/tm2_spacing.txt

$(LAYOUT_DIR)/place.png: $(LAYOUT_DIR)/3_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DIR=$(LAYOUT_DIR) DEF_FILE=$< IMAGE_FILE=$@ \
	  openroad -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1

check-floorplan: $(LAYOUT_DIR)/3_place.def
	LAYOUT_DIR=$(LAYOUT_DIR) DEF_FILE=$< $(ROUTER) -exit scripts/check_floorplan.tcl

# Clock trees and utilization of the routed chip, read from final.def and its
# views as they are. Like the grid check they never start the flow.
.PHONY: check-clocks check-utilization
check-clocks:
	LAYOUT_DIR=$(LAYOUT_DIR) THREADS=2 $(ROUTER) -threads 2 -exit scripts/clock_report.tcl

# A copy of the routed chip with one macro's A_BIST_CLK moved to a nearby
# leaf of the register tree. Its clock report, in function mode, must fail on
# that port and on nothing that the chip's own report passes. Both reports
# run side by side on one thread each.
CLOCK_FAULT_DIR   ?= $(BUILD)/clock_report_fault
CLOCK_FAULT_MACRO ?= u_core.g_bias[1].u_bias.u_ram.u_ram
clock_fault_report = LAYOUT_DIR=$(1) REPORT_FILE=$(2).txt CLOCK_MODES='$(3)' THREADS=1 \
  $(ROUTER) -threads 1 -exit scripts/clock_report.tcl > $(2).log 2>&1

.PHONY: check-clocks-fault check-clocks-cut-fault
check-clocks-fault:
	rm -rf $(CLOCK_FAULT_DIR)
	mkdir -p $(CLOCK_FAULT_DIR)
	LAYOUT_DIR=$(LAYOUT_DIR) FAULT_DIR=$(CLOCK_FAULT_DIR)/layout FAULT_MACRO='$(CLOCK_FAULT_MACRO)' THREADS=2 \
	  $(ROUTER) -threads 2 -exit tests/clock_report/move_bist_clock.tcl > $(CLOCK_FAULT_DIR)/move.log 2>&1 \
	  || { tail -n 20 $(CLOCK_FAULT_DIR)/move.log; exit 1; }
	@grep '^move_bist_clock:' $(CLOCK_FAULT_DIR)/move.log
	@$(call clock_fault_report,$(LAYOUT_DIR),$(CLOCK_FAULT_DIR)/chip,func) & chip=$$!; \
	$(call clock_fault_report,$(CLOCK_FAULT_DIR)/layout,$(CLOCK_FAULT_DIR)/copy,func); copy=$$?; \
	wait $$chip; chip=$$?; \
	tclsh tests/clock_report/compare_failures.tcl check-clocks-fault 'the moved BIST clock pin fails its port alone' \
	  $(CLOCK_FAULT_DIR)/chip.txt $$chip $(CLOCK_FAULT_DIR)/copy.txt $$copy \
	  'sram $(CLOCK_FAULT_MACRO) A' '*BIST clock * apart*'

# A copy with one leaf register's CLK cut from its net, the routed wire left
# in place. Its clock report must fail on that pin in every mode and on
# nothing that the chip's own report passes. The name's dollar is doubled
# for make.
CLOCK_CUT_DIR      ?= $(BUILD)/clock_report_cut_fault
CLOCK_CUT_REGISTER ?= u_core.u_regs.drop_count[12]$$_DFF_PN0_
CLOCK_CUT_MODES    := func shift bist
clock_cut_pattern   = 1 reached by no clock: $(subst [,\[,$(subst ],\],$(CLOCK_CUT_REGISTER)))/CLK floating

check-clocks-cut-fault:
	rm -rf $(CLOCK_CUT_DIR)
	mkdir -p $(CLOCK_CUT_DIR)
	LAYOUT_DIR=$(LAYOUT_DIR) FAULT_DIR=$(CLOCK_CUT_DIR)/layout FAULT_REGISTER='$(CLOCK_CUT_REGISTER)' THREADS=1 \
	  $(ROUTER) -threads 1 -exit tests/clock_report/cut_register_clock.tcl > $(CLOCK_CUT_DIR)/cut.log 2>&1 \
	  || { tail -n 20 $(CLOCK_CUT_DIR)/cut.log; exit 1; }
	@grep '^cut_register_clock:' $(CLOCK_CUT_DIR)/cut.log
	@$(call clock_fault_report,$(LAYOUT_DIR),$(CLOCK_CUT_DIR)/chip,$(CLOCK_CUT_MODES)) & chip=$$!; \
	$(call clock_fault_report,$(CLOCK_CUT_DIR)/layout,$(CLOCK_CUT_DIR)/copy,$(CLOCK_CUT_MODES)); copy=$$?; \
	wait $$chip; chip=$$?; \
	tclsh tests/clock_report/compare_failures.tcl check-clocks-cut-fault 'the cut clock pin fails in every mode alone' \
	  $(CLOCK_CUT_DIR)/chip.txt $$chip $(CLOCK_CUT_DIR)/copy.txt $$copy \
	  $(foreach mode,$(CLOCK_CUT_MODES),'$(mode) clock pins' '$(clock_cut_pattern)')

check-utilization:
	@LAYOUT_DIR=$(LAYOUT_DIR) THREADS=2 $(ROUTER) -threads 2 -exit scripts/utilization.tcl \
	  > $(LAYOUT_DIR)/utilization.log 2>&1; status=$$?; \
	grep -E '^(core|cells|macros|left out|utilization)' $(LAYOUT_DIR)/utilization.log; exit $$status

# Pad ring and ports against release 1.1, which a drop-in 2.0 must match. The
# list was written from the 1.1 final.def by the command on its first line.
PINS_REFERENCE ?= doc/pads_1_1.csv

.PHONY: check-pins
check-pins:
	python3 scripts/pad_compare.py $(LAYOUT_DIR)/final.def --reference $(PINS_REFERENCE)

# The kit's antenna deck made stricter at run time, on the final GDS. It
# takes over half an hour, so it runs once a release, outside sign-off.
ANTENNA_THREADS ?= 8
.PHONY: check-antenna-strict
check-antenna-strict: $(LAYOUT_DIR)/final.gds scripts/antenna_strict.py
	@mkdir -p $(LAYOUT_DIR)/antenna
	python3 scripts/antenna_strict.py --out $(LAYOUT_DIR)/antenna/strict.drc
	klayout -b -r $(LAYOUT_DIR)/antenna/strict.drc -rd input=$(abspath $<) -rd topcell=$(TOP) \
	  -rd threads=$(ANTENNA_THREADS) -rd report=$(abspath $(LAYOUT_DIR))/antenna/strict.lyrdb \
	  > $(LAYOUT_DIR)/antenna/strict.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/antenna/strict.log; exit 1; }
	@python3 -c "import sys,xml.etree.ElementTree as t; r=t.parse(sys.argv[1]).getroot(); \
	  n=len(r.findall('./items/item')); print('antenna (strict deck):', n, 'markers'); sys.exit(n > 0)" \
	  $(LAYOUT_DIR)/antenna/strict.lyrdb

# ---- sign-off ----
# The sign-off command, then the project's own checks of what it does not
# measure, each on the routed chip. Every one runs; the target fails if any
# failed. `signoff` signs off the layout at both speed grades.
OWN_CHECKS := check-tm2 check-power-grid check-clocks check-clocks-fault check-clocks-cut-fault check-utilization check-reset scan-sim-final check-pins \
              check-views check-views-fault check-annotation check-annotation-fault sram-models sram-models-fault bist-kit-models \
              timed-bist timed-function timed-bist-fault timed-held-fault timed-function-fault timed-ingress-fault \
              timed-reader-fault reset-timed reset-timed-fault \
              scan-timed timed-ntc timed-ntc-fault

# The final netlist's flush, with one capture through the clock gates, and a
# copy with one closed gate's test enable tied high, which must fail.
SCAN_FINAL_DIR ?= $(BUILD)/scan_sim_final
scan-sim-final:
	$(MAKE) scan-sim SCAN_NETLIST=$(LAYOUT_DIR)/final.v SCAN_DIR=$(SCAN_FINAL_DIR) SCAN_FLAGS=$(SCAN_FLAGS) SCAN_FAULT=SCE

# SIGNOFF_FLAGS takes --record or --release for a run of record, one at a
# time: a release run compares its figures with the recorded ones. Both speed
# grades sign off the one layout, one run after the other.
SIGNOFF_FLAGS   ?=
# The timed scan and reset runs of a check go side by side, two threads each.
OWN_CHECK_JOBS  ?= 4
SIGNOFF_CONFIGS ?= $(SIGNOFF_CONFIG) $(GRADE_140_CONFIG)

.PHONY: signoff-run
signoff: gds views
	$(MAKE) signoff-run

signoff-run:
	@status=0; \
	for config in $(SIGNOFF_CONFIGS); do signoff run $$config $(SIGNOFF_FLAGS) || status=1; done; \
	for check in $(OWN_CHECKS); do start=$$(date +%s); \
	  $(MAKE) -j $(OWN_CHECK_JOBS) $$check || { echo "FAILED $$check"; status=1; }; \
	  echo "own check $$check: $$(( $$(date +%s) - start )) s"; done; \
	exit $$status

# ---- timed check on bad input ----
# The violations check of the BIST run at 6.22 ns read again with two copies
# of its log: one with every RESET_B net held high, where the data checks
# left out as held in reset must count again, and one without the RESET_B
# lines, which must fail.
TIMED_HELD_FAULT := $(TIMED_DIR)/held_fault

.PHONY: timed-held-fault
timed-held-fault:
	@rm -rf $(TIMED_HELD_FAULT); mkdir -p $(TIMED_HELD_FAULT); dir=$(TIMED_HELD_FAULT); \
	run=$(TIMED_DIR)/bist_demo_$(TIMED_DEMO_PERIOD); \
	for file in $$run/run.log $$run/timing_violations.tsv $$run/check.txt; do \
	  test -s $$file || { echo "timed-held-fault: no $$file (run timed-bist-fault first)"; exit 1; }; done; \
	held=$$(sed -nE 's/^  held in reset +([0-9]+) .*/\1/p' $$run/check.txt); \
	counted=$$(sed -nE 's/.*, not exempt ([0-9]+);.*/\1/p' $$run/check.txt); \
	test -n "$$counted" && test "$${held:-0}" -gt 0 \
	  || { echo "timed-held-fault: $$run/check.txt holds no data checks held in reset"; exit 1; }; \
	sed -E 's/^(TIMED RESET_B [^ ]+) 0 /\1 1 /' $$run/run.log > $$dir/high.log; \
	grep -v '^TIMED RESET_B ' $$run/run.log > $$dir/none.log; \
	status=0; \
	for copy in high none; do \
	  python3 scripts/timed_check.py --violations $$run/timing_violations.tsv --log $$dir/$$copy.log \
	    --sdf $(VIEWS_DIR)/$(TOP)_slow.sdf --corner $(call timed_corner,slow) --netlist $(TIMED_NETLIST) \
	    --mode bist --scope neva_fep_tb.dut --reset-pins > $$dir/$$copy.txt 2>&1; echo $$? > $$dir/$$copy.status; \
	done; \
	again=$$(sed -nE 's/.*, not exempt ([0-9]+);.*/\1/p' $$dir/high.txt); \
	if [ "$$(cat $$dir/high.status)" = 1 ] && [ "$$again" = $$((counted + held)) ] \
	   && grep -q '^  held in reset  *0 ' $$dir/high.txt; then \
	  echo "timed-held-fault: with RESET_B high, $$held data checks count again ($$counted not exempt before, $$again now)"; \
	else echo "timed-held-fault: with RESET_B high, not exempt $${again:-?}, not $$counted + $$held"; status=1; fi; \
	if [ "$$(cat $$dir/none.status)" = 1 ] && grep -q 'gives no RESET_B changes' $$dir/none.txt; then \
	  echo "timed-held-fault: without the RESET_B lines the check fails, as it must"; \
	else echo "timed-held-fault: without the RESET_B lines the check did not fail"; status=1; fi; \
	exit $$status

# ---- documents ----
# No @NAME@ placeholder may stay in the README, doc/ or runs/. The fault twin
# checks a copy of the README with one added and passes only when it fails.
PLACEHOLDER_FAULT_DIR ?= $(BUILD)/placeholders_fault

.PHONY: check-placeholders check-placeholders-fault
check-placeholders:
	python3 scripts/check_placeholders.py

check-placeholders-fault:
	rm -rf $(PLACEHOLDER_FAULT_DIR)
	mkdir -p $(PLACEHOLDER_FAULT_DIR)
	sed '0,/^Status$$/s//Status @FLOOD140@/' README.rst > $(PLACEHOLDER_FAULT_DIR)/README.rst
	@python3 scripts/check_placeholders.py $(PLACEHOLDER_FAULT_DIR)/README.rst; status=$$?; \
	if [ $$status = 1 ]; then echo "check-placeholders-fault: the copy with @FLOOD140@ fails, as it must"; \
	else echo "check-placeholders-fault: the copy with @FLOOD140@ was not caught"; exit 1; fi

# ---- continuous integration ----
# Function checks of both speed grades, the lane, ingress, regs and evt_tx benches on the RTL,
# equivalence of the RTL with releases 1.1 and 2.0 and their fault runs,
# the flow through placement with the scan flush and gated capture of its
# netlist, equivalence of the placed netlist, the early sign-off of its
# constraints and the floorplan targets.
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants

# The 140 MHz grade signs off the same layout: its design file is design.json
# with the core clock at its period, and its bench runs at that period.
GRADE_140_CONFIG := signoff/$(TOP)140.toml
GRADE_140_PERIOD := 7.1427

.PHONY: check-design-140
check-design-140:
	python3 scripts/design_grade.py --period $(GRADE_140_PERIOD) --out design_140.json --check

ci: check-design-140 check-placeholders check-placeholders-fault sram-models sram-models-fault
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CI_CHECKS)
	signoff run $(GRADE_140_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/$(TOP)140_function
	$(MAKE) lane-bench lane-bench-fault lane-bench-capture-fault ingress-bench ingress-bench-fault ingress-bench-reset-fault
	$(MAKE) regs-bench regs-bench-fault evt-tx-bench evt-tx-bench-fault
	$(MAKE) equivalence-1.1 equivalence-1.1-fault
	$(MAKE) equivalence-2.0 equivalence-2.0-fault
	$(MAKE) place check-floorplan
	$(MAKE) scan-sim SCAN_FLAGS=$(SCAN_FLAGS) SCAN_FAULT=SCE
	$(MAKE) equivalence EQ_NETLIST=$(LAYOUT_DIR)/3_place.v
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/3_place.def

clean:
	rm -rf $(BUILD)/*
