# ---- hand-off views ----
# Every view is copied, written or checked from the signed-off layout in
# LAYOUT_DIR. Layout, abstract, netlist, parasitics, delays, pad list and scan
# description serve both speed grades. Constraints and timing models are
# written for each level at its core period, from its design file, and named
# by the level. The timing views' and the views check's rules run the router
# and are in tools/.
VIEWS_DIR    ?= $(BUILD)/views
VIEW_CORNERS := slow typ fast
VIEW_DELAY_CORNERS := slow typ fast
VIEW_DELAY_NAME_slow := slow_1p08V_125C
VIEW_DELAY_NAME_typ  := typ_1p20V_25C
VIEW_DELAY_NAME_fast := fast_1p32V_m40C (SRAMs fast_1p32V_m55C)
VIEW_MODES   := func shift bist
VIEW_LEVELS  := $(TOP)2 $(TOP)140
VIEW_DESIGN_$(TOP)2   := design.json
VIEW_DESIGN_$(TOP)140 := design_140.json
view_period   = $(shell python3 -c "import json;print(json.load(open('$(VIEW_DESIGN_$(1))'))['clocks'][0]['period_ns'])")
VIEW_FILES   := $(TOP).gds $(TOP).lef $(TOP).v $(TOP)_pads.csv $(TOP)_scan.txt \
                $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).spef) \
                $(foreach corner,$(VIEW_DELAY_CORNERS),$(TOP)_$(corner).sdf) \
                $(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(level)_$(mode).sdc) \
                  $(foreach corner,$(VIEW_CORNERS),$(level)_$(corner).lib))
PAD_LEFS     := $(addprefix $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2/lef/,sg13g2_io.lef bondpad_70x70.lef)

include tools/views.mk

views: $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES))

# The final stage writes these beside its database, and the chain list
# comes from the scan stitch before it.
$(addprefix $(LAYOUT_DIR)/,final.lef final.v final_slow.spef final_fast.spef scan_chains.txt): $(LAYOUT_DIR)/final.odb ;

$(VIEWS_DIR):
	mkdir -p $@

# layout, abstract and netlist
$(VIEWS_DIR)/$(TOP).%: $(LAYOUT_DIR)/final.% | $(VIEWS_DIR)
	cp $< $@

# The kit's extraction rules hold one model, so every corner's SPEF is the
# same extraction and the typical one is a copy of the slow one.
$(VIEWS_DIR)/$(TOP)_%.spef: $(LAYOUT_DIR)/final_%.spef | $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(TOP)_typ.spef: $(LAYOUT_DIR)/final_slow.spef | $(VIEWS_DIR)
	cp $< $@

# Delays of a corner for timed simulation: the router's SDF edited for the
# kit's SRAM models by the table of rewrites (run record Timed simulations of
# release 2.1.2, section SDF rewrites).
$(VIEWS_DIR)/$(TOP)_%.sdf: $(LAYOUT_DIR)/final_%.sdf scripts/sdf_edit.py scripts/sdf_rewrites.tsv $(VIEWS_DIR)/release \
                          | $(VIEWS_DIR)
	python3 scripts/sdf_edit.py $< --rewrites scripts/sdf_rewrites.tsv --out $@ \
	  --header 'Neva-FEP release $(RELEASE), corner $(VIEW_DELAY_NAME_$*). Written by the router from final.v, the extracted SPEF and the corner'"'"'s Liberty, edited by scripts/sdf_edit.py; not to be edited.'

# Each level's constraints of a mode as plain SDC: the project's constraints
# run at the level's core period with the clock trees built, every value
# written as a number. A new period in the level's design file or a new
# release name writes them again.
$(VIEWS_DIR)/release: FORCE | $(VIEWS_DIR)
	@echo $(RELEASE) $(foreach level,$(VIEW_LEVELS),$(level)=$(call view_period,$(level))) | cmp -s - $@ \
	  || echo $(RELEASE) $(foreach level,$(VIEW_LEVELS),$(level)=$(call view_period,$(level))) > $@

define level_constraints
$(VIEWS_DIR)/$(1)_%.sdc: constraints/%.sdc $(wildcard constraints/*.sdc) scripts/grade_sdc.tcl $(VIEW_DESIGN_$(1)) \
                         $(VIEWS_DIR)/release | $(VIEWS_DIR)
	tclsh scripts/grade_sdc.tcl $$* $$(call view_period,$(1)) $(1) $(RELEASE) $$@
endef
$(foreach level,$(VIEW_LEVELS),$(eval $(call level_constraints,$(level))))

# pad list and scan description, each held to the documents
$(VIEWS_DIR)/$(TOP)_pads.csv: $(LAYOUT_DIR)/final.def scripts/pad_list.py doc/floorplan.rst doc/interface.rst | $(VIEWS_DIR)
	python3 scripts/pad_list.py --def $< --lef $(PAD_LEFS) --out $@

$(VIEWS_DIR)/$(TOP)_scan.txt: $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/scan_chains.txt scripts/scan_description.py \
                              doc/interface.rst constraints/shift.sdc | $(VIEWS_DIR)
	python3 scripts/scan_description.py --netlist $< --chains $(LAYOUT_DIR)/scan_chains.txt --out $@
