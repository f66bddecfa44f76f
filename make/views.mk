# ---- hand-off views ----
VIEWS_DIR := $(BUILD)/views

views: $(LAYOUT_DIR)/final.gds
	mkdir -p $(VIEWS_DIR)
	cp $(LAYOUT_DIR)/final.gds $(VIEWS_DIR)/$(TOP).gds
	cp $(LAYOUT_DIR)/final.lef $(VIEWS_DIR)/$(TOP).lef
	cp $(LAYOUT_DIR)/final.v $(VIEWS_DIR)/$(TOP).v
	for corner in slow fast; do \
	  cp $(LAYOUT_DIR)/final_$$corner.lib $(VIEWS_DIR)/$(TOP)_$$corner.lib; \
	  cp $(LAYOUT_DIR)/final_$$corner.spef $(VIEWS_DIR)/$(TOP)_$$corner.spef; \
	done
	for mode in func shift bist; do cp $(LAYOUT_DIR)/final_$$mode.sdc $(VIEWS_DIR)/$(TOP)_$$mode.sdc; done

