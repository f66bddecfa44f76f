# Release 1.1 layout: the metal-only ECO on the 1.0 database, included by
# tools.mk in a make run with RELEASE=1.1. The router patches and routes it,
# then the unchanged final stage and GDS rules finish it in its own folder.

ECO_BASE_DIR   ?= $(BUILD)/layout
ECO_LAYOUT_DIR ?= $(BUILD)/eco/layout
ECO_ENV         = BASE_DIR=$(ECO_BASE_DIR) LAYOUT_DIR=$(ECO_LAYOUT_DIR) SDC_FILES="$(LAYOUT_SDC)" THREADS=$(THREADS)

.PHONY: eco-patch eco-route eco-slack

# Spare cells connected as the scan-shift gates. The script stops unless the
# base is the 1.0 layout (eco/base.sha256). The base is not a prerequisite,
# so that this rule never starts the 1.0 flow. The scan chains are those of
# 1.0.
$(ECO_LAYOUT_DIR)/1_patch.odb: eco/scan_gate.tcl eco/wires.tcl eco/base.sha256 flow/settings.tcl
	@mkdir -p $(@D)
	cp $(ECO_BASE_DIR)/scan_chains.txt $(ECO_LAYOUT_DIR)/scan_chains.txt
	$(ECO_ENV) laypnr -no_splash -threads $(THREADS) -exit eco/scan_gate.tcl > $(ECO_LAYOUT_DIR)/1_patch.log 2>&1 \
	  || { tail -n 30 $(ECO_LAYOUT_DIR)/1_patch.log; exit 1; }
	@sed -n '/^pin /,/^scan_gate: [0-9]* gates/p' $(ECO_LAYOUT_DIR)/1_patch.log

# The router only warns where new metal comes inside a clock net's
# non-default spacing (DRT-9801), so the log is searched for it.
$(ECO_LAYOUT_DIR)/6_eco.odb: $(ECO_LAYOUT_DIR)/1_patch.odb eco/route.tcl eco/route_scratch.tcl eco/wires.tcl
	$(ECO_ENV) laypnr -no_splash -threads $(THREADS) -exit eco/route.tcl > $(ECO_LAYOUT_DIR)/6_eco.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(ECO_LAYOUT_DIR)/6_eco.log; exit 1; }
	@if grep -h 'DRT-9801' $(ECO_LAYOUT_DIR)/6_eco.log $(ECO_LAYOUT_DIR)/6_eco_scratch.log; then rm -f $@; exit 1; fi
	@sed -n '/^route/p; /^pin /,/^total/p; /^new wire by layer/,/^stage time/p; /^stage 6_eco/,/^Design area/p' \
	  $(ECO_LAYOUT_DIR)/6_eco.log

# Slack at the SRAM enable pins in each mode and corner, 1.0 and 1.1
$(ECO_LAYOUT_DIR)/enable_slack.txt: $(ECO_LAYOUT_DIR)/final.odb eco/enable_slack.tcl
	$(ECO_ENV) laypnr -no_splash -threads $(THREADS) -exit eco/enable_slack.tcl > $(ECO_LAYOUT_DIR)/enable_slack.log 2>&1 \
	  || { tail -n 30 $(ECO_LAYOUT_DIR)/enable_slack.log; exit 1; }

$(ECO_LAYOUT_DIR)/enable_slack_1.0.txt: eco/enable_slack.tcl
	@mkdir -p $(@D)
	LAYOUT_DIR=$(ECO_BASE_DIR) REPORT_FILE=$@ THREADS=$(THREADS) \
	  laypnr -no_splash -threads $(THREADS) -exit eco/enable_slack.tcl > $(ECO_LAYOUT_DIR)/enable_slack_1.0.log 2>&1 \
	  || { tail -n 30 $(ECO_LAYOUT_DIR)/enable_slack_1.0.log; exit 1; }

eco-patch: $(ECO_LAYOUT_DIR)/1_patch.odb
eco-route: $(ECO_LAYOUT_DIR)/6_eco.odb
eco-slack: $(ECO_LAYOUT_DIR)/enable_slack_1.0.txt $(ECO_LAYOUT_DIR)/enable_slack.txt
	@for report in $^; do echo "$$report"; sed -n '1p; /^worst/p' $$report; done
