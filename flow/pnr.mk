# Physical flow from the synthesized netlist to the placed database

PNR_DIR ?= build/pnr
PNR_THREADS ?= 8
PNR_PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PNR_NETLIST ?= build/synth/lamoni_encap.v
PNR_SDC ?= flow/constraints/lamoni_encap_func.sdc
PNR_SIGNOFF_SDC ?= /opt/signoff/sdc.tcl
PNR_CELL_LIBS ?= $(sort $(wildcard build/celllist/*SS*.lib))

# Build the cell view before the rest is read, because the stage stamps list its Liberty
# files by wildcard. make restarts once the included file has been made.
ifeq ($(filter clean,$(MAKECMDGOALS)),)
include build/celllist/view.mk
endif
build/celllist/view.mk: build/celllist/removed.txt
	@echo "# Written by flow/pnr.mk once the approved cell view is built" > $@
PNR_MACROS := fakeram_256x64 fakeram7_256x256 fakeram7_64x256
PNR_LIBS ?= $(PNR_CELL_LIBS) $(PNR_MACROS:%=$(PNR_PLATFORM_DIR)/lib/NLDM/%.lib)
PNR_LEFS ?= $(PNR_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PNR_PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PNR_MACROS:%=$(PNR_PLATFORM_DIR)/lef/%.lef)
PNR_CHECK_ODB ?= $(PNR_DIR)/7_global_place.odb
PNR_SETTINGS ?= flow/scripts/settings.tcl

# save_image renders without a display
export QT_QPA_PLATFORM = offscreen
export PNR_DIR PNR_PLATFORM_DIR PNR_NETLIST PNR_SDC PNR_LIBS PNR_LEFS PNR_SETTINGS

PNR_OPENROAD = openroad -exit -no_init -threads $(PNR_THREADS)
# A stage may run at a thread count of its own, PNR_THREADS_<stage> (the detailed router
# scales with threads, the other stages hardly). The count is part of the stage's stamp,
# because a run repeats exactly only at the same count.
pnr_threads = $(or $(PNR_THREADS_$(1)),$(PNR_THREADS))
PNR_COMMON = flow/scripts/common.tcl flow/scripts/settings.tcl

# Stage rule: name, output, inputs.
# The stamp changes only when the content of the inputs changes, so a stage reruns
# only then, however the files' times move.
define pnr_stage
$(PNR_DIR)/stamps/$(1).hash: $(3) flow/scripts/$(1).tcl $(PNR_COMMON) pnr-always
	@mkdir -p $$(@D) $(PNR_DIR)/logs
	@{ sha256sum $$(sort $(3) flow/scripts/$(1).tcl $(PNR_COMMON)); echo "threads $(call pnr_threads,$(1))"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "pnr: $(1) inputs changed"; fi

$(PNR_DIR)/$(2).odb: $(PNR_DIR)/stamps/$(1).hash
	@echo "pnr: running $(1)"
	openroad -exit -no_init -threads $(call pnr_threads,$(1)) -log $(PNR_DIR)/logs/$(1).log flow/scripts/$(1).tcl

$(1): $(PNR_DIR)/$(2).odb
endef

PNR_KIT = $(PNR_LIBS) $(PNR_LEFS)

$(eval $(call pnr_stage,floorplan,1_floorplan,$(PNR_NETLIST) $(PNR_KIT) $(PNR_PLATFORM_DIR)/openRoad/make_tracks.tcl))
$(eval $(call pnr_stage,pins,2_pins,$(PNR_DIR)/1_floorplan.odb))
$(eval $(call pnr_stage,macros,3_macros,$(PNR_DIR)/2_pins.odb))
$(eval $(call pnr_stage,taps,4_taps,$(PNR_DIR)/3_macros.odb))
$(eval $(call pnr_stage,pdn,5_pdn,$(PNR_DIR)/4_taps.odb))
$(eval $(call pnr_stage,scan,6_scan,$(PNR_DIR)/5_pdn.odb $(PNR_LIBS)))
$(eval $(call pnr_stage,global_place,7_global_place,$(PNR_DIR)/6_scan.odb $(PNR_LIBS) $(PNR_SDC) $(PNR_SIGNOFF_SDC)))
$(eval $(call pnr_stage,place,8_place,$(PNR_DIR)/7_global_place.odb $(PNR_LIBS) $(PNR_SDC) $(PNR_SIGNOFF_SDC)))

# Floorplan check on the placed database
check-floorplan: $(PNR_CHECK_ODB)
	PNR_CHECK_ODB=$(PNR_CHECK_ODB) $(PNR_OPENROAD) scripts/check_floorplan.tcl

# The check must fail on every bad case: database edits (.tcl) and settings (.settings)
check-floorplan-cases: $(PNR_CHECK_ODB)
	@mkdir -p $(PNR_DIR)/cases
	@for case in tests/cases/floorplan/*.tcl tests/cases/floorplan/*.settings; do \
	    name=$$(basename $$case); \
	    odb=$(PNR_CHECK_ODB); settings=$(PNR_SETTINGS); \
	    case $$case in \
	    *.tcl) odb=$(PNR_DIR)/cases/$$name.odb; \
	        PNR_CASE_ODB=$$odb PNR_CHECK_ODB=$(PNR_CHECK_ODB) $(PNR_OPENROAD) $$case \
	            > $(PNR_DIR)/cases/$$name.log 2>&1 || { echo "pnr: case $$name could not be built"; exit 1; } ;; \
	    *) settings=$$case ;; \
	    esac; \
	    if PNR_CHECK_ODB=$$odb PNR_SETTINGS=$$settings $(PNR_OPENROAD) scripts/check_floorplan.tcl \
	        >> $(PNR_DIR)/cases/$$name.log 2>&1; then \
	        echo "pnr: case $$name passed the floorplan check, expected a failure"; exit 1; \
	    fi; \
	    echo "pnr: case $$name failed the check as expected:"; \
	    grep "^FAIL" $(PNR_DIR)/cases/$$name.log || { echo "pnr: case $$name failed without a FAIL line"; exit 1; }; \
	done

ci-flow: global_place check-floorplan

.PHONY: pnr-always floorplan pins macros taps pdn scan global_place place \
	check-floorplan check-floorplan-cases ci-flow
