# Timed scan flush and gated capture of the final netlist, with the kit's
# cell models and their timing checks, and the router's SDF of each corner.
# The SRAMs stay the bench's stand-ins, which the simulator times at their
# pins only.
SCAN_TIMED_DIR     ?= $(BUILD)/scan_timed
SCAN_TIMED_NETLIST ?= $(LAYOUT_DIR)/final.v
SCAN_TIMED_THREADS ?= 2
TIMED_SDF_DIR      ?= $(VIEWS_DIR)
SDF_LONGEST        ?= python3 scripts/sdf_longest.py
TIMED_CHECK        ?= python3 scripts/timed_check.py

# Shift at the shift constraints' period, and capture a second time at each
# grade's core period
SCAN_SHIFT_PERIOD := $(shell sed -n 's/^set shift_period //p' constraints/shift.sdc)
SCAN_CAPTURE_115  := $(shell python3 -c "import json;print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
SCAN_CAPTURE_140  := $(shell python3 -c "import json;print(json.load(open('design_140.json'))['clocks'][0]['period_ns'])")

SCAN_TIMED_RUNS := scan-timed-slow-115 scan-timed-slow-140 scan-timed-fast-115 scan-timed-fast-140
SRAM_ENABLE_PINS := '*.A_MEN' '*.B_MEN' '*.A_BIST_MEN' '*.B_BIST_MEN'

scan_timed_corner = $(word 1,$(subst -, ,$*))
scan_timed_grade  = $(word 2,$(subst -, ,$*))
scan_timed_values = $(if $(filter fast,$(scan_timed_corner)),min,max)
scan_timed_sdf    = $(TIMED_SDF_DIR)/$(TOP)_$(scan_timed_corner).sdf
scan_timed_out    = $(SCAN_TIMED_DIR)/$(scan_timed_corner)_$(scan_timed_grade)

# The run's one summary of the annotation: every cell matched and every path
# applied, and every timing check but those of the SRAMs, whose conditions
# name nets of the kit's SRAM model that the stand-ins lack. $(1) is the
# log, $(2) the SDF.
scan_timed_annotation = \
  summary=$$(grep '^\[sdf\] ' $(1)); \
  sram_checks=$$(awk '/CELLTYPE/ { sram = /"RM_IHPSG13_/ } \
    sram && /^ *\((SETUP|HOLD|WIDTH|RECOVERY|REMOVAL|PERIOD) / { count++ } END { print count + 0 }' $(2)); \
  set -- $$(echo "$$summary" | sed -nE 's/.* TIMINGCHECK ([0-9]+) \(([0-9]+) applied\).*macro shells: [0-9]+\/[0-9]+ matched \(IOPATH [0-9]+ applied, TIMINGCHECK ([0-9]+),.*/\1 \2 \3/p'); \
  if [ $$(grep -c '^\[sdf\] ' $(1)) -eq 1 ] && [ $$\# -eq 3 ] && [ $$(($$1 - $$2)) -eq $$(($$sram_checks - $$3)) ] \
    && echo "$$summary" | grep -Eq 'cells ([0-9]+)/\1 matched \(0 not found, 0 CELLTYPE mismatch\)' \
    && echo "$$summary" | grep -Eq ' IOPATH ([0-9]+) \(\1 applied\)' \
    && echo "$$summary" | grep -q 'parse errors 0' && grep -q '^\[tchk\] ' $(1); then \
    echo "annotation: $$2 of $$1 timing checks applied, $$(($$1 - $$2)) of the $$sram_checks on the SRAM stand-ins not"; \
  else \
    echo "scan-timed: $(1) lacks a full annotation of $(2) or the timing checks' count"; false; \
  fi

.PHONY: scan-timed $(SCAN_TIMED_RUNS)
scan-timed: $(SCAN_TIMED_RUNS)

# The bench counts SRAM enable edges only after the largest annotated delay
# from scan_en to an enable pin. Each run also runs the fault copy, and then
# its own timing checks are held against the exemption list.
$(SCAN_TIMED_RUNS): scan-timed-%:
	@mkdir -p $(scan_timed_out)
	$(SDF_LONGEST) $(scan_timed_sdf) --corner $(scan_timed_values) --from scan_en --to $(SRAM_ENABLE_PINS) \
	  > $(scan_timed_out)/enable_settle.txt
	@cat $(scan_timed_out)/enable_settle.txt
	@status=0; \
	scripts/scan_shift_sim $(SCAN_FLAGS) --fault SCE --shift-period $(SCAN_SHIFT_PERIOD) \
	  --capture-period $(SCAN_CAPTURE_$(scan_timed_grade)) --enable-settle $$(cut -d' ' -f1 $(scan_timed_out)/enable_settle.txt) \
	  --netlist $(SCAN_TIMED_NETLIST) --chains $(SCAN_CHAINS) --out $(scan_timed_out) -- \
	  poppy sim --timescale-override 1ns/10fs --top scan_shift_tb --seed 1 --threads $(SCAN_TIMED_THREADS) \
	  -sdf $(scan_timed_values):scan_shift_tb.dut=$(scan_timed_sdf) -tchk_report {out}/timing_checks.tsv $(SCAN_MODELS) \
	  || status=1; \
	$(call scan_timed_annotation,$(scan_timed_out)/scan_shift.log,$(scan_timed_sdf)) || status=1; \
	{ $(TIMED_READER) violations $(scan_timed_out)/timing_checks.tsv $(scan_timed_out)/scan_shift.log \
	  > $(scan_timed_out)/timing_violations.tsv || rm -f $(scan_timed_out)/timing_violations.tsv; } ; \
	$(TIMED_CHECK) --violations $(scan_timed_out)/timing_violations.tsv --log $(scan_timed_out)/scan_shift.log \
	  --sdf $(scan_timed_sdf) --corner $(scan_timed_values) --netlist $(SCAN_TIMED_NETLIST) --mode shift \
	  --scope scan_shift_tb.dut --summary $(scan_timed_out)/timing_checks.txt || status=1; \
	exit $$status
