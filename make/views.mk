# ---- hand-off views ----
# Every view is copied, written or checked from the signed-off layout in
# LAYOUT_DIR. The timing views' rule runs the router and is in tools/.
VIEWS_DIR    ?= $(BUILD)/views
VIEW_CORNERS := slow typ fast
VIEW_MODES   := func shift bist
VIEW_FILES   := $(TOP).gds $(TOP).lef $(TOP).v $(TOP)_pads.csv $(TOP)_scan.txt \
                $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib $(TOP)_$(corner).spef) \
                $(foreach mode,$(VIEW_MODES),$(TOP)_$(mode).sdc)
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

$(VIEWS_DIR)/$(TOP)_%.lib: $(LAYOUT_DIR)/final_%.lib | $(VIEWS_DIR)
	cp $< $@

.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(LAYOUT_DIR)/final_$(corner).lib)

# The kit's extraction rules hold one model, so every corner's SPEF is the
# same extraction and the typical one is a copy of the slow one.
$(VIEWS_DIR)/$(TOP)_%.spef: $(LAYOUT_DIR)/final_%.spef | $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(TOP)_typ.spef: $(LAYOUT_DIR)/final_slow.spef | $(VIEWS_DIR)
	cp $< $@

# Each mode's constraints as sign-off reads them, from the project's root with
# the clock trees built, and every file they source written in its place.
$(VIEWS_DIR)/$(TOP)_%.sdc: constraints/%.sdc $(wildcard constraints/*.sdc) | $(VIEWS_DIR)
	@printf '# $(TOP) $* mode, with propagated clocks\nset ::clock_tree_built 1\n\n' > $@.tmp
	awk 'function put(file,    line, status, name) { \
	    while ((status = (getline line < file)) > 0) { \
	      if (line ~ /^source \[file join \[file dirname \[info script\]\] [a-z_]+\.sdc\]$$/) { \
	        name = line; sub(/.* /, "", name); sub(/\]$$/, "", name); put("constraints/" name) \
	      } else print line \
	    } \
	    if (status < 0) { print "views: cannot read " file > "/dev/stderr"; exit 1 } \
	    close(file) \
	  } \
	  BEGIN { put(ARGV[1]); exit }' $< >> $@.tmp
	@! grep -n '^[[:space:]]*source ' $@.tmp || { echo "views: $@ still sources a file"; exit 1; }
	mv $@.tmp $@

# pad list and scan description, each held to the documents
$(VIEWS_DIR)/$(TOP)_pads.csv: $(LAYOUT_DIR)/final.def scripts/pad_list.py doc/floorplan.rst doc/interface.rst | $(VIEWS_DIR)
	python3 scripts/pad_list.py --def $< --lef $(PAD_LEFS) --out $@

$(VIEWS_DIR)/$(TOP)_scan.txt: $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/scan_chains.txt scripts/scan_description.py \
                              doc/interface.rst constraints/shift.sdc | $(VIEWS_DIR)
	python3 scripts/scan_description.py --netlist $< --chains $(LAYOUT_DIR)/scan_chains.txt --out $@
