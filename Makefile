# Neva-FEP build: RTL to GDS, sign-off and hand-off views
# The commands of synthesis, the router, the simulator and the equivalence
# checker are in tools/tools.mk.

TOP      := neva_fep
BUILD    := build
LANES    ?= 2
THREADS  ?= 8

RTL      := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")
SDC      := constraints/func.sdc constraints/shift.sdc constraints/bist.sdc

.PHONY: all rtl bench synth floorplan place cts route eco finish gds views signoff ci clean scan-sim-final

# Release 1.1 is the 1.0 layout with every SRAM enable held low in scan
# shift, made in metal only (eco/). The 1.0 database is built as before and
# is the base of the ECO. A make run with RELEASE=1.1 builds the 1.1 layout,
# views and checks in $(BUILD)/eco by the same rules, with the ECO stages in
# place of the flow's stages.
RELEASE ?= 1.0
ifeq ($(RELEASE),1.1)
LAYOUT_DIR     := $(BUILD)/eco/layout
VIEWS_DIR      := $(BUILD)/eco/views
POWER_DIR      := $(BUILD)/eco/power
RESET_DIR      := $(BUILD)/eco/reset_sim
SCAN_FINAL_DIR := $(BUILD)/eco/scan_sim_final
SCAN_FLAGS     := --sram-enables-held
SIGNOFF_CONFIG := signoff/$(TOP)_eco.toml
OWN_EXTRA      := check-masks
else ifneq ($(RELEASE),1.0)
$(error RELEASE is 1.0 or 1.1, not $(RELEASE))
endif
ECO_MAKE := $(MAKE) --no-print-directory RELEASE=1.1

# The 1.0 layout first, since it is the ECO's base
all: gds views eco-synth
	$(ECO_MAKE) gds views

include tools/tools.mk
include make/power.mk make/views.mk
include tools/eco_bench.mk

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
	LAYOUT_DIR=$(LAYOUT_DIR) DEF_FILE=$< openroad -no_splash -exit scripts/check_floorplan.tcl

# Clock trees and utilization of the routed chip, read from final.def and its
# views as they are. Like the grid check they never start the flow.
.PHONY: check-clocks check-utilization
check-clocks:
	LAYOUT_DIR=$(LAYOUT_DIR) THREADS=2 openroad -no_splash -threads 2 -exit scripts/clock_report.tcl

check-utilization:
	@LAYOUT_DIR=$(LAYOUT_DIR) THREADS=2 openroad -no_splash -threads 2 -exit scripts/utilization.tcl \
	  > $(LAYOUT_DIR)/utilization.log 2>&1; status=$$?; \
	grep -E '^(core|cells|macros|left out|utilization)' $(LAYOUT_DIR)/utilization.log; exit $$status

# The 1.1 masks against 1.0: only Metal1 to Metal4 and their vias may differ,
# and every front-end layer, Via4 and the metals above must be equal.
.PHONY: check-masks
check-masks: $(LAYOUT_DIR)/final.gds
	python3 scripts/gds_layer_compare.py $(BUILD)/layout/final.gds $< --upper-metals --equal Via4

# ---- sign-off ----
# The sign-off command, then the project's own checks of what it does not
# measure, each on the routed chip. Every one runs; the target fails if any
# failed. `signoff` signs off release 1.1; `signoff-1.0` runs the 1.0
# configuration on its own layout.
OWN_CHECKS := check-tm2 check-power-grid check-clocks check-utilization check-reset scan-sim-final $(OWN_EXTRA)

SCAN_FINAL_DIR ?= $(BUILD)/scan_sim_final
scan-sim-final:
	$(MAKE) scan-sim SCAN_NETLIST=$(LAYOUT_DIR)/final.v SCAN_DIR=$(SCAN_FINAL_DIR) SCAN_FLAGS=$(SCAN_FLAGS)

# SIGNOFF_FLAGS takes --record or --release for a run of record, one at a
# time: a release run compares its figures with the recorded ones.
SIGNOFF_FLAGS  ?=
SIGNOFF_CONFIG ?= signoff/$(TOP).toml

.PHONY: signoff-1.0 signoff-run
signoff: all
	$(ECO_MAKE) signoff-run

signoff-1.0: gds
	$(MAKE) signoff-run

signoff-run:
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || { echo "FAILED $$check"; status=1; }; done; \
	exit $$status

# ---- continuous integration ----
# Function checks of both releases (the 1.1 ones on the patched copy), lane
# bench on the RTL, the flow through placement, equivalence of the placed
# netlist, the early sign-off of its constraints and the floorplan targets.
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants

ci:
	signoff run signoff/$(TOP).toml --only $(SIGNOFF_CI_CHECKS)
	$(MAKE) eco-src
	signoff run signoff/$(TOP)_eco.toml --only $(SIGNOFF_CI_CHECKS)
	$(MAKE) lane-bench
	$(MAKE) place check-floorplan
	$(MAKE) equivalence EQ_NETLIST=$(LAYOUT_DIR)/3_place.v
	signoff run signoff/$(TOP).toml --early $(LAYOUT_DIR)/3_place.def

clean:
	rm -rf $(BUILD)/*
