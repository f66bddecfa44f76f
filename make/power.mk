# Static drop and current density at 1.25 x each workload's power, fast corner. The check
# reads whatever layout is there and never starts the flow to make one.
POWER_DEF       ?= $(LAYOUT_DIR)/final.def
POWER_DIR       ?= $(BUILD)/power
POWER_SCALE     ?= 1.25
POWER_WORKLOADS := flood shift bist
TECH_LEF        := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

.PHONY: check-power-grid
check-power-grid:
	@test -f $(POWER_DEF) || { echo "check-power-grid: no layout at $(POWER_DEF)"; exit 1; }
	@mkdir -p $(POWER_DIR)
	@status=0; for workload in $(POWER_WORKLOADS); do \
	  mkdir -p $(POWER_DIR)/$$workload; \
	  WORKLOAD=$$workload DEF_FILE=$(POWER_DEF) OUT_DIR=$(POWER_DIR)/$$workload POWER_SCALE=$(POWER_SCALE) THREADS=4 \
	    openroad -no_splash -threads 4 -exit scripts/power_grid_check.tcl > $(POWER_DIR)/$$workload/check.log 2>&1 \
	    || status=1; \
	  grep -E '^(power|sources|ir) |^power_grid_check' $(POWER_DIR)/$$workload/check.log; \
	done; \
	python3 scripts/power_grid_density.py --lef $(TECH_LEF) --report $(POWER_DIR)/density.txt \
	  $(addprefix $(POWER_DIR)/,$(POWER_WORKLOADS)) > $(POWER_DIR)/density.log 2>&1 || status=1; \
	grep -v ' sram ' $(POWER_DIR)/density.log; \
	exit $$status

