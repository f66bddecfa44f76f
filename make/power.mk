# Static drop and current density at 1.25 x each workload's power, fast corner, at each
# speed grade. The check reads whatever layout is there and never starts the flow to
# make one. Its activity comes from netlist simulations of the final netlist, which it
# starts when they are missing or older than the netlist. The flood runs twice, at zero
# delay and timed with the SDF of the corner that the power figures take, so that its
# glitches are counted, and both runs must pass.
POWER_DEF       ?= $(LAYOUT_DIR)/final.def
POWER_SPEF      ?= $(LAYOUT_DIR)/final_fast.spef
POWER_NETLIST   ?= $(LAYOUT_DIR)/final.v
POWER_CHAINS    ?= $(LAYOUT_DIR)/scan_chains.txt
POWER_DIR       ?= $(BUILD)/power
POWER_SCALE     ?= 1.25
POWER_WORKLOADS := flood shift bist flood_timed
POWER_SDF       ?= $(VIEWS_DIR)/$(TOP)_fast.sdf
POWER_SDF_DELAY := min
TECH_LEF        := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
SRAM_MACROS     := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['macros']))")
SRAM_LIBS       := $(foreach macro,$(SRAM_MACROS),$(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)

# Speed grades by clock in MHz. The flood and BIST run clk at the period of the
# grade's design file, and scan shift at the 25 MHz of the shift constraints in
# every grade. check-power-grid runs each grade of POWER_GRADES in a folder of its
# own; the other targets take the one grade POWER_GRADE.
POWER_GRADES      ?= 140 115
POWER_GRADE       ?= 115
GRADE_DESIGN_115  := design.json
GRADE_DESIGN_140  := design_140.json
POWER_DESIGN      ?= $(GRADE_DESIGN_$(POWER_GRADE))
POWER_GRADE_DIR   ?= $(POWER_DIR)/$(POWER_GRADE)
ACTIVITY_DIR      ?= $(POWER_GRADE_DIR)/activity
ifeq ($(POWER_DESIGN),)
$(error no design file for the speed grade $(POWER_GRADE): give POWER_DESIGN)
endif
POWER_PERIOD      := $(shell python3 -c "import json;print(json.load(open('$(POWER_DESIGN)'))['clocks'][0]['period_ns'])")

# Sign-off's power of the same layout and grade, once a sign-off run has made it.
# The check compares its clock network with it and names the peak only then.
SIGNOFF_POWER_DIR_115 ?= $(wildcard $(BUILD)/signoff/$(TOP)2/power)
SIGNOFF_POWER_DIR_140 ?= $(wildcard $(BUILD)/signoff/$(TOP)140/power)
SIGNOFF_POWER_DIR     ?= $(SIGNOFF_POWER_DIR_$(POWER_GRADE))

# The layout's files are never prerequisites, since make would then rebuild the
# layout from them. A stamp with their checksums and the grade's design file stands
# in and changes only when one of them does.
ACTIVITY_INPUTS := $(ACTIVITY_DIR)/inputs.sha256 $(BENCH_SRC) $(filter tb/%,$(BENCH_MODELS)) $(POWER_DESIGN) \
                   constraints/shift.sdc tests/activity/sram_access.sv tests/activity/scan_activity_tb.sv \
                   scripts/activity_run.py

$(ACTIVITY_DIR)/inputs.sha256: FORCE
	@for file in $(POWER_NETLIST) $(POWER_CHAINS); do \
	  test -f $$file || { echo "check-power-grid: no layout file $$file"; exit 1; }; done
	@mkdir -p $(@D)
	@sha256sum $(POWER_NETLIST) $(POWER_CHAINS) $(POWER_DESIGN) | cmp -s - $@ \
	  || sha256sum $(POWER_NETLIST) $(POWER_CHAINS) $(POWER_DESIGN) > $@

$(ACTIVITY_DIR)/%/activity.saif: $(ACTIVITY_INPUTS)
	$(call activity_sim,$*,$(POWER_NETLIST),$(POWER_CHAINS),$(ACTIVITY_DIR),$(POWER_DESIGN))

# The SDF is written by the views, so it stands in a stamp like the layout.
$(ACTIVITY_DIR)/timed_inputs.sha256: FORCE
	@test -f $(POWER_SDF) || { echo "check-power-grid: no SDF $(POWER_SDF) for the timed flood"; exit 1; }
	@mkdir -p $(@D)
	@sha256sum $(POWER_SDF) | cmp -s - $@ || sha256sum $(POWER_SDF) > $@

$(ACTIVITY_DIR)/flood_timed/activity.saif: $(ACTIVITY_DIR)/flood/activity.saif $(ACTIVITY_DIR)/timed_inputs.sha256 \
                                           $(ACTIVITY_INPUTS) tools/timed_summary.py
	$(call activity_sim_timed,$(POWER_NETLIST),$(POWER_CHAINS),$(ACTIVITY_DIR),$(POWER_DESIGN),$(POWER_SDF),$(POWER_SDF_DELAY),$(ACTIVITY_DIR)/flood/activity.json)

$(ACTIVITY_DIR)/%/sram_power.tsv: $(ACTIVITY_DIR)/%/activity.saif scripts/activity_sram.py
	python3 scripts/activity_sram.py --counts $(@D)/sram_counts.tsv --saif $(@D)/nets.saif \
	  --scope $$(python3 -c "import json;print(json.load(open('$(@D)/activity.json'))['scope'])") \
	  --netlist $(POWER_NETLIST) $(addprefix --lib ,$(SRAM_LIBS)) --out $@

.PHONY: activity check-power-grid power-grid-grade power-record FORCE
.SECONDARY: $(foreach workload,$(POWER_WORKLOADS),$(ACTIVITY_DIR)/$(workload)/activity.saif)
activity: $(foreach workload,$(POWER_WORKLOADS),$(ACTIVITY_DIR)/$(workload)/sram_power.tsv)
FORCE:

# Every grade runs, side by side since the timed flood keeps one core busy
# for ten minutes, and the check fails if any grade failed.
check-power-grid:
	@mkdir -p $(POWER_DIR)
	@status=0; jobs=""; for grade in $(POWER_GRADES); do \
	  $(MAKE) --no-print-directory power-grid-grade POWER_GRADE=$$grade > $(POWER_DIR)/grade_$$grade.log 2>&1 & \
	  jobs="$$jobs $$!:$$grade"; \
	done; \
	for job in $$jobs; do wait $${job%:*} || { echo "FAILED grade $${job#*:}"; status=1; }; done; \
	for grade in $(POWER_GRADES); do cat $(POWER_DIR)/grade_$$grade.log; done; exit $$status

# One grade. Its folder is named by the clock in MHz, so the design file must
# give that clock. The four simulations and then the four grid analyses run
# side by side on one thread each, since the grid solver uses little more. The
# timed flood starts once the zero-delay flood has given it the window.
power-grid-grade:
	@python3 -c "import sys; sys.exit(round(1000 / $(POWER_PERIOD)) != $(POWER_GRADE))" \
	  || { echo "check-power-grid: $(POWER_DESIGN) runs clk at $(POWER_PERIOD) ns, not at $(POWER_GRADE) MHz"; exit 1; }
	@for file in $(POWER_DEF) $(POWER_SPEF) $(POWER_NETLIST) $(POWER_CHAINS); do \
	  test -f $$file || { echo "check-power-grid: no layout file $$file"; exit 1; }; done
	@echo "grade $(POWER_GRADE) MHz: clk $(POWER_PERIOD) ns from $(POWER_DESIGN), scan shift at the shift constraints' period"
	@$(MAKE) --no-print-directory -j 4 activity ACTIVITY_THREADS=1 TIMED_THREADS=1
	@status=0; jobs=""; for workload in $(POWER_WORKLOADS); do \
	  mkdir -p $(POWER_GRADE_DIR)/$$workload; \
	  scope=$$(python3 -c "import json;print(json.load(open('$(ACTIVITY_DIR)/'+'$$workload'+'/activity.json'))['scope'])") || exit 1; \
	  signoff=; test $$workload = flood && signoff=$(SIGNOFF_POWER_DIR); \
	  SIGNOFF_POWER_DIR=$$signoff CORE_PERIOD_NS=$(POWER_PERIOD) DESIGN_FILE=$(POWER_DESIGN) \
	  WORKLOAD=$$workload DEF_FILE=$(POWER_DEF) SPEF_FILE=$(POWER_SPEF) OUT_DIR=$(POWER_GRADE_DIR)/$$workload \
	    POWER_SCALE=$(POWER_SCALE) THREADS=1 ACTIVITY_FILE=$(ACTIVITY_DIR)/$$workload/activity.saif \
	    ACTIVITY_SCOPE=$$scope SRAM_POWER=$(ACTIVITY_DIR)/$$workload/sram_power.tsv \
	    $(POWER_GRID_TOOL) -threads 1 -exit scripts/power_grid_check.tcl > $(POWER_GRADE_DIR)/$$workload/check.log 2>&1 & \
	  jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	for workload in $(POWER_WORKLOADS); do \
	  grep -E '^(power|period|pads|annotated|sources|ir|timing view|clock pins|clock network) |^power_grid_check' \
	    $(POWER_GRADE_DIR)/$$workload/check.log; \
	done; \
	python3 scripts/power_grid_density.py --lef $(TECH_LEF) --report $(POWER_GRADE_DIR)/density.txt \
	  $(addprefix $(POWER_GRADE_DIR)/,$(POWER_WORKLOADS)) > $(POWER_GRADE_DIR)/density.log 2>&1 || status=1; \
	grep -v ' sram ' $(POWER_GRADE_DIR)/density.log; \
	python3 scripts/glitch_power.py --netlist $(POWER_NETLIST) $(addprefix --lib ,$(CELL_LIBS) $(SRAM_LIBS)) \
	  --grade $(POWER_GRADE) --zero-delay $(POWER_GRADE_DIR)/flood --timed $(POWER_GRADE_DIR)/flood_timed --activity $(ACTIVITY_DIR) \
	  --density $(POWER_GRADE_DIR)/density.txt --out $(POWER_GRADE_DIR)/glitch.tsv || status=1; \
	if [ $$status = 0 ] && grep -q "^clock network flood: .*sign-off's" $(POWER_GRADE_DIR)/flood/check.log; then \
	  for workload in $(POWER_WORKLOADS); do eval $$workload=$$(awk -F'\t' 'NR == 2 {print $$5}' $(POWER_GRADE_DIR)/$$workload/power.tsv); done; \
	  peak=$$(awk -v f=$$flood -v t=$$flood_timed -v s=$$shift -v b=$$bist 'BEGIN {p = "flood"; m = (t > f ? t : f); if (s > m) {p = "scan shift"; m = s}; if (b > m) p = "BIST"; print p}'); \
	  echo "peak $(POWER_GRADE) MHz: $$peak (flood $$flood mW, timed $$flood_timed mW, scan shift $$shift mW, BIST $$bist mW, each checked at $(POWER_SCALE) x)"; \
	else \
	  echo "peak $(POWER_GRADE) MHz: not named, the clock network was not compared with sign-off's or a check failed"; status=1; \
	fi; \
	commit=$$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- || echo ' with changes'); \
	echo "run: grade $(POWER_GRADE) MHz, commit $$commit, layout $(POWER_DEF) sha256 $$(sha256sum $(POWER_DEF) | cut -c1-16)," \
	  "timed flood SDF $(POWER_SDF) sha256 $$(cut -c1-16 $(ACTIVITY_DIR)/timed_inputs.sha256)" \
	  | tee $(POWER_GRADE_DIR)/run.txt; \
	exit $$status

# Flood power by group and unit, and the enable banks of the netlist, from a
# sign-off run of the layout in LAYOUT_DIR and the check's flood activity.
POWER_RECORD_DIR ?= $(BUILD)/power_record
ENABLE_BANKS_CSV ?= $(POWER_RECORD_DIR)/enable_banks.csv
CELL_LIBS        := $(addprefix $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2/lib/, \
                      sg13g2_stdcell_fast_1p32V_m40C.lib sg13g2_io_fast_1p32V_3p6V_m40C.lib)

power-record:
	@test -n "$(SIGNOFF_POWER_DIR)" || { echo "power-record: no sign-off power folder, give SIGNOFF_POWER_DIR"; exit 1; }
	@test -f $(POWER_NETLIST) || { echo "power-record: no layout netlist $(POWER_NETLIST)"; exit 1; }
	@$(MAKE) --no-print-directory $(ACTIVITY_DIR)/flood/activity.saif
	@mkdir -p $(POWER_RECORD_DIR)
	python3 scripts/power_groups.py --power $(SIGNOFF_POWER_DIR) --activity $(SIGNOFF_POWER_DIR)/../activity/activity.tcl \
	  --netlist $(POWER_NETLIST) $(addprefix --lib ,$(CELL_LIBS) $(SRAM_LIBS)) --out $(POWER_RECORD_DIR) \
	  > $(POWER_RECORD_DIR)/groups.txt; status=$$?; cat $(POWER_RECORD_DIR)/groups.txt; exit $$status
	python3 scripts/enable_banks.py --netlist $(POWER_NETLIST) $(addprefix --lib ,$(CELL_LIBS) $(SRAM_LIBS)) \
	  --saif $(ACTIVITY_DIR)/flood/nets.saif \
	  --scope $$(python3 -c "import json;print(json.load(open('$(ACTIVITY_DIR)/flood/activity.json'))['scope'])") \
	  --power $(SIGNOFF_POWER_DIR) --period-ns $(POWER_PERIOD) --csv $(ENABLE_BANKS_CSV) \
	  --summary $(POWER_RECORD_DIR)/enable_banks.txt

# SRAM enable counts of the flood, and the macros' power from counted edges
# against power from independent duty cycles (run record Power of release
# 2.0, section SRAM power against sign-off)
.PHONY: sram-enable-power
sram-enable-power: $(ACTIVITY_DIR)/flood/activity.saif
	python3 scripts/sram_enable_power.py --counts $(ACTIVITY_DIR)/flood/sram_counts.tsv \
	  --saif $(ACTIVITY_DIR)/flood/nets.saif \
	  --scope $$(python3 -c "import json;print(json.load(open('$(ACTIVITY_DIR)/flood/activity.json'))['scope'])") \
	  --netlist $(POWER_NETLIST) $(addprefix --lib ,$(SRAM_LIBS)) \
	  $(if $(SIGNOFF_POWER_DIR),--signoff $(SIGNOFF_POWER_DIR)/instances.tsv)

# Core VDD and pad IOVDD power and current for the flood and BIST of every
# grade: the flood from sign-off's instance powers, and both workloads from the
# check's own runs, with the pad cells' power split by their Liberty.
IO_FAST_LIB ?= $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib

.PHONY: power-supplies
power-supplies:
	@for grade in $(POWER_GRADES); do \
	  test -f $(POWER_DIR)/$$grade/run.txt || { echo "power-supplies: no check of grade $$grade in $(POWER_DIR), run make check-power-grid"; exit 1; }; \
	done
	@$(foreach grade,$(POWER_GRADES),test -n "$(SIGNOFF_POWER_DIR_$(grade))" \
	  || { echo "power-supplies: no sign-off power folder for grade $(grade), give SIGNOFF_POWER_DIR_$(grade)"; exit 1; };)
	python3 scripts/power_supplies.py --lib $(IO_FAST_LIB) --def $(POWER_DEF) --out $(POWER_DIR)/supplies.tsv \
	  $(foreach grade,$(POWER_GRADES),--grade $(grade) $(GRADE_DESIGN_$(grade)) $(SIGNOFF_POWER_DIR_$(grade)) $(POWER_DIR)/$(grade))
