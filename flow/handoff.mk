# Hand-off views for chip integration

HANDOFF_DIR ?= build/handoff
HANDOFF_ODB ?= $(PNR_DIR)/final.odb

.PHONY: handoff

handoff: $(PNR_DIR)/final.odb $(PNR_DIR)/final.gds
	@mkdir -p $(HANDOFF_DIR)
	@for corner in SS TT FF; do \
	    echo "handoff: views of corner $$corner"; \
	    HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$$corner \
	    HANDOFF_SDC=flow/constraints/lamoni_encap_func.sdc \
	    HANDOFF_LIBS="$$(ls $(CELLLIST_DIR)/*_$${corner}_*.lib) $(PNR_MACROS:%=$(PNR_PLATFORM_DIR)/lib/NLDM/%.lib)" \
	        $(PNR_OPENROAD) scripts/handoff_views.tcl > $(HANDOFF_DIR)/views_$$corner.log 2>&1 \
	        || { tail -5 $(HANDOFF_DIR)/views_$$corner.log; echo "handoff: FAIL at corner $$corner"; exit 1; }; \
	done
	cp $(PNR_DIR)/final.gds $(HANDOFF_DIR)/lamoni_encap.gds
	cp $(PNR_DIR)/final.v $(HANDOFF_DIR)/lamoni_encap.v
	cp $(PNR_DIR)/final.def $(HANDOFF_DIR)/lamoni_encap.def
	cp flow/constraints/lamoni_encap_func.sdc flow/constraints/lamoni_encap_shift.sdc $(HANDOFF_DIR)/
	cp flow/scripts/pins.tcl scripts/celllist/build_celllist.py runs/runs.rst $(HANDOFF_DIR)/
	@echo "handoff: views in $(HANDOFF_DIR)"
