# Hand-off views for chip integration

HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= $(HANDOFF_DIR)_work
HANDOFF_SOURCE ?= $(ECO_DIR)
HANDOFF_THREADS ?= 3
HANDOFF_CORNERS = SS TT FF
HANDOFF_FUNC_SDC = flow/constraints/lamoni_encap_func.sdc
HANDOFF_SHIFT_SDC = flow/constraints/lamoni_encap_shift.sdc
HANDOFF_TECH_LEF = $(PNR_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
HANDOFF_OPENROAD = openroad -exit -no_init -threads $(HANDOFF_THREADS)
HANDOFF_COPIES = lamoni_encap.gds lamoni_encap.v lamoni_encap_func.sdc lamoni_encap_shift.sdc \
	build_celllist.py runs.rst
HANDOFF_FILES = $(HANDOFF_COPIES) lamoni_encap.lef lamoni_encap_pins.csv \
	$(foreach corner,$(HANDOFF_CORNERS),lamoni_encap_$(corner).lib lamoni_encap_$(corner).spef)

# Each session reads one corner's cells and the SRAM views, so no view mixes corners
handoff_libs = $(sort $(wildcard $(CELLLIST_DIR)/*_$(1)_*.lib)) \
	$(PNR_MACROS:%=$(PNR_PLATFORM_DIR)/lib/NLDM/%.lib)
handoff_env = HANDOFF_ODB=$(HANDOFF_SOURCE)/final.odb HANDOFF_DEF=$(HANDOFF_SOURCE)/final.def \
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_CORNER=$(1) \
	HANDOFF_LIBS="$(call handoff_libs,$(1))" HANDOFF_VIEW_SDC=$(HANDOFF_WORK)/view.sdc \
	HANDOFF_BLOCK_SDC=$(HANDOFF_WORK)/block.sdc \
	HANDOFF_RCX_RULES=$(PNR_PLATFORM_DIR)/rcx_patterns.rules HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) \
	HANDOFF_FILES="$(HANDOFF_FILES)" HANDOFF_REFERENCE=$(HANDOFF_WORK)/block_$(1).txt

.PHONY: handoff handoff-views handoff-check handoff-cases

handoff: handoff-views handoff-check

handoff-views: $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/views_%.done) $(HANDOFF_COPIES:%=$(HANDOFF_DIR)/%) \
	$(HANDOFF_DIR)/lamoni_encap_pins.csv

# Leave set_driving_cell out of the block's constraints
# write_timing_model would count the driving cell into every arc from an input, the clock's too.
$(HANDOFF_WORK)/block.sdc: $(HANDOFF_FUNC_SDC)
	@mkdir -p $(@D)
	@grep -q '^[[:space:]]*set_driving_cell' $< || { echo "handoff: FAIL: no set_driving_cell line in $<"; exit 1; }
	{ echo "# $(notdir $<) without set_driving_cell"; \
	  sed '/^[[:space:]]*set_driving_cell/d' $<; } > $@
	@if grep -q '^[[:space:]]*set_driving_cell' $@; then rm $@; echo "handoff: FAIL: set_driving_cell left in $@"; exit 1; fi

# Leave the output load out of the view constraints as well
# write_timing_model adds its clock-to-output tables to an arrival that already drives the
# constraints' load, so a top that applies the same load would count it twice (20 ps at FF).
$(HANDOFF_WORK)/view.sdc: $(HANDOFF_WORK)/block.sdc
	@grep -q '^[[:space:]]*set_load' $< || { echo "handoff: FAIL: no set_load line in $<"; exit 1; }
	{ echo "# $(notdir $(HANDOFF_FUNC_SDC)) without set_driving_cell and set_load, for the timing views"; \
	  sed -e '1d' -e '/^[[:space:]]*set_load/d' $<; } > $@

# Write the parasitics and timing view of one corner, and the abstract with the slow one
$(HANDOFF_WORK)/views_%.done: $(HANDOFF_SOURCE)/final.odb $(HANDOFF_WORK)/view.sdc scripts/handoff_views.tcl
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	@test -n "$(wildcard $(CELLLIST_DIR)/*_$*_*.lib)" || { echo "handoff: FAIL: no $* cells in $(CELLLIST_DIR)"; exit 1; }
	@echo "handoff: views of corner $*"
	@start=$$(date +%s); \
	$(call handoff_env,$*) $(HANDOFF_OPENROAD) scripts/handoff_views.tcl > $(HANDOFF_WORK)/views_$*.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/views_$*.log; echo "handoff: FAIL: views of corner $*"; exit 1; }; \
	grep '^handoff:' $(HANDOFF_WORK)/views_$*.log; \
	echo "handoff: views of corner $* took $$(( $$(date +%s) - start )) s"
	@touch $@

# Copy the layout, netlist, constraints, cell-list script and runs table
$(HANDOFF_DIR)/lamoni_encap.gds: $(HANDOFF_SOURCE)/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/lamoni_encap.v: $(HANDOFF_SOURCE)/final.odb
	@mkdir -p $(@D)
	cp $(HANDOFF_SOURCE)/final.v $@
$(HANDOFF_DIR)/%.sdc: flow/constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/build_celllist.py: scripts/celllist/build_celllist.py
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/runs.rst: runs/runs.rst
	@mkdir -p $(@D)
	cp $< $@

# Write the pin order from the routed database, for the hand-off and for doc/
$(HANDOFF_DIR)/lamoni_encap_pins.csv doc/pin_order.rst &: $(HANDOFF_SOURCE)/final.odb scripts/pin_order.tcl
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	@start=$$(date +%s); \
	PIN_ORDER_ODB=$(HANDOFF_SOURCE)/final.odb PIN_ORDER_CSV=$(HANDOFF_DIR)/lamoni_encap_pins.csv \
	PIN_ORDER_RST=doc/pin_order.rst $(HANDOFF_OPENROAD) scripts/pin_order.tcl > $(HANDOFF_WORK)/pin_order.log 2>&1 \
	    || { tail -5 $(HANDOFF_WORK)/pin_order.log; echo "handoff: FAIL: pin order"; exit 1; }; \
	grep '^pin order:' $(HANDOFF_WORK)/pin_order.log; \
	echo "handoff: pin order took $$(( $$(date +%s) - start )) s"

# Time the block at each corner with the handed-off parasitics
$(HANDOFF_WORK)/block_%.txt: $(HANDOFF_WORK)/views_%.done $(HANDOFF_WORK)/block.sdc scripts/check_handoff.tcl
	@echo "handoff: block timing at corner $*"
	@start=$$(date +%s); \
	$(call handoff_env,$*) HANDOFF_CHECK_STEP=block $(HANDOFF_OPENROAD) scripts/check_handoff.tcl \
	    > $(HANDOFF_WORK)/block_$*.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/block_$*.log; echo "handoff: FAIL: block timing at corner $*"; exit 1; }; \
	grep '^check:' $(HANDOFF_WORK)/block_$*.log; \
	echo "handoff: block timing at corner $* took $$(( $$(date +%s) - start )) s"

# Read every view back and compare it with the netlist, the die and the block's timing
handoff-check: handoff-views $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/block_%.txt)
	@failed=""; \
	for corner in $(HANDOFF_CORNERS); do \
	    start=$$(date +%s); \
	    HANDOFF_ODB=$(HANDOFF_SOURCE)/final.odb HANDOFF_DEF=$(HANDOFF_SOURCE)/final.def \
	    HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_CORNER=$$corner \
	    HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) HANDOFF_FILES="$(HANDOFF_FILES)" \
	    HANDOFF_REFERENCE=$(HANDOFF_WORK)/block_$$corner.txt HANDOFF_CHECK_STEP=views \
	        $(HANDOFF_OPENROAD) scripts/check_handoff.tcl > $(HANDOFF_WORK)/check_$$corner.log 2>&1 \
	        || failed="$$failed $$corner"; \
	    grep '^check:\|^HANDOFF' $(HANDOFF_WORK)/check_$$corner.log \
	        || { echo "handoff: FAIL: the check of corner $$corner stopped"; tail -5 $(HANDOFF_WORK)/check_$$corner.log; failed="$$failed $$corner"; }; \
	    echo "handoff: check of corner $$corner took $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff: FAIL at corners:$$failed"; exit 1; fi
	@echo "handoff: views in $(HANDOFF_DIR) read back and checked"

# The check must fail on every damaged copy of the views
handoff-cases: handoff-views $(HANDOFF_WORK)/block_SS.txt
	@for case in tests/cases/handoff/*.sh; do \
	    name=$$(basename $$case .sh); \
	    copy=$(HANDOFF_WORK)/cases/$$name; \
	    rm -rf $$copy; mkdir -p $$copy; \
	    for file in $(abspath $(HANDOFF_DIR))/* $(abspath $(HANDOFF_WORK))/block_SS.txt; do ln -s $$file $$copy/; done; \
	    sh $$case $$copy > $$copy.log 2>&1 || { cat $$copy.log; echo "handoff: case $$name could not be built"; exit 1; }; \
	    HANDOFF_DEF=$(HANDOFF_SOURCE)/final.def HANDOFF_DIR=$$copy HANDOFF_WORK=$$copy HANDOFF_CORNER=SS \
	    HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) HANDOFF_FILES="$(HANDOFF_FILES)" \
	    HANDOFF_REFERENCE=$$copy/block_SS.txt HANDOFF_CHECK_STEP=views \
	        scripts/celllist/expect_failure.sh "HANDOFF FAIL" sh -c \
	        '$(HANDOFF_OPENROAD) scripts/check_handoff.tcl > "$$0" 2>&1; status=$$?; cat "$$0"; exit $$status' \
	        $$copy.check.log || exit 1; \
	    grep "^HANDOFF FAIL" $$copy.check.log; \
	done
