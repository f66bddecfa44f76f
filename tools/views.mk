# Liberty view of the finished chip, one router session a corner. The final
# stage writes every corner's view itself; this rule redoes one that is
# missing or older than the database, without the rest of the stage.
$(LAYOUT_DIR)/final_%.lib: $(LAYOUT_DIR)/final.odb flow/final.tcl flow/settings.tcl $(wildcard constraints/*.sdc)
	VIEW_CORNER=$* LAYOUT_DIR=$(LAYOUT_DIR) SDC_FILES="$(LAYOUT_SDC)" THREADS=4 CORE_PERIOD_NS=$(FLOW_PERIOD_NS) \
	  laypnr -no_splash -threads 4 -exit flow/final.tcl > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }
