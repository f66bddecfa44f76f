# Router rules of the hand-off views, included by make/views.mk.

# Liberty view of a level at one corner: one router session that loads that
# corner alone and reads the level's function-mode SDC. The file opens with
# the release, level and corner.
define level_timing_view
$(VIEWS_DIR)/$(1)_%.lib: $(VIEWS_DIR)/$(1)_func.sdc $(LAYOUT_DIR)/final.odb flow/final.tcl flow/settings.tcl
	VIEW_CORNER=$$* VIEW_FILE=$$@.model VIEW_LIBRARY=$(1)_$$* SDC_FILES=$(VIEWS_DIR)/$(1)_func.sdc \
	  LAYOUT_DIR=$(LAYOUT_DIR) THREADS=4 $(ROUTER) -threads 4 -exit flow/final.tcl > $(LAYOUT_DIR)/$(1)_$$*.lib.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR)/$(1)_$$*.lib.log; exit 1; }
	{ printf '/* Neva-FEP release $(RELEASE), level $(1), corner %s, function mode.\n' '$$*'; \
	  printf '   Written by the router from final.odb, the extracted SPEF and $(1)_func.sdc; not to be edited. */\n'; \
	  cat $$@.model; } > $$@.tmp
	rm -f $$@.model
	mv $$@.tmp $$@
endef
$(foreach level,$(VIEW_LEVELS),$(eval $(call level_timing_view,$(level))))

# Delays of one corner as the router writes them, from the layout, the
# extraction and the project's constraints at the flow period, before the
# edit for the SRAM models
$(LAYOUT_DIR)/final_%.sdf: $(LAYOUT_DIR)/final.odb tools/delay_view.tcl flow/settings.tcl $(wildcard constraints/*.sdc)
	VIEW_CORNER=$* VIEW_FILE=$@ SDC_FILES=constraints/func.sdc CORE_PERIOD_NS=$(FLOW_PERIOD_NS) LAYOUT_DIR=$(LAYOUT_DIR) \
	  THREADS=4 $(ROUTER) -threads 4 -exit tools/delay_view.tcl > $(LAYOUT_DIR)/final_$*.sdf.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR)/final_$*.sdf.log; exit 1; }

# Views check: each level's SDC files read with the final netlist in the
# router, their clocks and maximum delays held to the specification, and the
# constraints as the router writes them back compared with those it writes
# from the project's constraints at the level's period. The fault twin runs
# the check on a copy of the 140 MHz function-mode file with the 115 MHz core
# period and passes only when that copy fails on clk and its constraints
# differ from the project's.
VIEWS_CHECK_DIR ?= $(BUILD)/views_check
views_clocks = $(3) NETLIST_FILE=$(LAYOUT_DIR)/final.v SDC_FILE=$(1) REPORT_FILE=$(2) THREADS=1 \
  $(ROUTER) -threads 1 -exit scripts/views_clocks.tcl > $(2).log 2>&1 || { tail -n 20 $(2).log; exit 1; }

# Level $(1), mode $(2): one shell line that sets status=1 on any failure
define view_check
{ $(call views_clocks,$(VIEWS_DIR)/$(1)_$(2).sdc,$(VIEWS_CHECK_DIR)/$(1)_$(2).tsv); \
  $(call views_clocks,constraints/$(2).sdc,$(VIEWS_CHECK_DIR)/project_$(1)_$(2).tsv,CORE_PERIOD_NS=$(call view_period,$(1))); \
  python3 scripts/check_views.py --level $(1) --mode $(2) --report $(VIEWS_CHECK_DIR)/$(1)_$(2).tsv \
    --sdc $(VIEWS_DIR)/$(1)_$(2).sdc > $(VIEWS_CHECK_DIR)/$(1)_$(2).txt || status=1; \
  grep -E '^(FAIL|views|maximum)' $(VIEWS_CHECK_DIR)/$(1)_$(2).txt; \
  if cmp -s $(VIEWS_CHECK_DIR)/$(1)_$(2).written.sdc $(VIEWS_CHECK_DIR)/project_$(1)_$(2).written.sdc; then \
    echo "views $(1) $(2): the router reads the same constraints as from the project's at $(call view_period,$(1)) ns"; \
  else echo "FAIL views $(1) $(2): the router reads other constraints than from the project's"; status=1; fi; };
endef

.PHONY: check-views check-views-fault
check-views: $(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(level)_$(mode).sdc))
	@rm -rf $(VIEWS_CHECK_DIR)
	@mkdir -p $(VIEWS_CHECK_DIR)
	@status=0; \
	$(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(call view_check,$(level),$(mode)))) \
	exit $$status

VIEWS_FAULT_FILE := $(VIEWS_CHECK_DIR)_fault/$(TOP)140_func.sdc
check-views-fault: $(VIEWS_DIR)/$(TOP)140_func.sdc
	@rm -rf $(VIEWS_CHECK_DIR)_fault
	@mkdir -p $(VIEWS_CHECK_DIR)_fault
	sed 's/^create_clock -name clk -period $(call view_period,$(TOP)140) /create_clock -name clk -period $(call view_period,$(TOP)2) /' \
	  $< > $(VIEWS_FAULT_FILE)
	@! cmp -s $< $(VIEWS_FAULT_FILE) || { echo "check-views-fault: the copy still has the 140 MHz period"; exit 1; }
	@$(call views_clocks,$(VIEWS_FAULT_FILE),$(VIEWS_CHECK_DIR)_fault/clocks.tsv)
	@python3 scripts/check_views.py --level $(TOP)140 --mode func --report $(VIEWS_CHECK_DIR)_fault/clocks.tsv \
	  --sdc $(VIEWS_FAULT_FILE) > $(VIEWS_CHECK_DIR)_fault/check.txt; status=$$?; cat $(VIEWS_CHECK_DIR)_fault/check.txt; \
	$(call views_clocks,constraints/func.sdc,$(VIEWS_CHECK_DIR)_fault/project.tsv,CORE_PERIOD_NS=$(call view_period,$(TOP)140)); \
	if cmp -s $(VIEWS_CHECK_DIR)_fault/clocks.written.sdc $(VIEWS_CHECK_DIR)_fault/project.written.sdc; then \
	  echo "check-views-fault: the router reads the copy as the project's constraints"; status=0; \
	else echo "check-views-fault: the router reads other constraints from the copy than from the project's"; fi; \
	if [ $$status = 1 ] && grep -q '^FAIL clock clk:' $(VIEWS_CHECK_DIR)_fault/check.txt; then \
	  echo "check-views-fault: the copy with the 115 MHz core period fails, as it must"; \
	else \
	  echo "check-views-fault: the copy with the 115 MHz core period was not caught"; exit 1; \
	fi
.SECONDARY: $(foreach corner,$(VIEW_DELAY_CORNERS),$(LAYOUT_DIR)/final_$(corner).sdf)
