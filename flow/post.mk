# Physical flow from the placed database to the final views

PNR_FAST_CELL_LIBS ?= $(sort $(wildcard build/celllist/*FF*.lib))
PNR_FAST_LIBS ?= $(PNR_FAST_CELL_LIBS) $(PNR_MACROS:%=$(PNR_PLATFORM_DIR)/lib/NLDM/%.lib)
PNR_TYP_CELL_LIBS ?= $(sort $(wildcard build/celllist/*TT*.lib))
PNR_TYP_LIBS ?= $(PNR_TYP_CELL_LIBS) $(PNR_MACROS:%=$(PNR_PLATFORM_DIR)/lib/NLDM/%.lib)
PNR_GDS ?= $(foreach vt,R L SL,$(PNR_PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PNR_TIMING = $(PNR_LIBS) $(PNR_FAST_LIBS) $(PNR_SDC) $(PNR_SIGNOFF_SDC)
CLOCK_REPORT_ODB ?= $(PNR_DIR)/10_cts.odb
CLOCK_REPORT_DIR ?= $(PNR_DIR)/reports
SHIFT_REPORT_ODB ?= $(PNR_DIR)/12_final.odb
SHIFT_REPORT_SPEF ?= $(dir $(SHIFT_REPORT_ODB))final.spef
SHIFT_REPORT_DIR ?= $(PNR_DIR)/reports

export PNR_FAST_LIBS PNR_TYP_LIBS

$(eval $(call pnr_stage,scan_stitch,9_scan,$(PNR_DIR)/8_place.odb))
$(eval $(call pnr_stage,cts,10_cts,$(PNR_DIR)/9_scan.odb $(PNR_TIMING)))
$(eval $(call pnr_stage,grt,11_grt,$(PNR_DIR)/10_cts.odb $(PNR_TIMING)))
$(eval $(call pnr_stage,route,11_route,$(PNR_DIR)/11_grt.odb))
# Threshold-voltage swaps on the routed database: no new cell and no new wire
$(eval $(call pnr_stage,vt_eco,11_vt_eco,$(PNR_DIR)/11_route.odb $(PNR_TIMING) $(PNR_TYP_LIBS) flow/scripts/vt_eco_apply.tcl))
$(eval $(call pnr_stage,final,12_final,$(PNR_DIR)/11_vt_eco.odb $(PNR_TIMING)))

# KLayout finds the LEF files relative to the DEF's folder, and a DEF streamed from
# another folder loses its vias with only a warning, so the technology file is made there.
$(PNR_DIR)/klayout.lyt: $(PNR_PLATFORM_DIR)/KLayout/asap7.lyt $(PNR_LEFS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(PNR_LEFS) --reference-dir $(PNR_DIR)

# Stream the GDS with the kit's layer map; the SRAMs have no layout and stay empty.
# KLayout warns of the DEF's unit against its own 0.25 nm grid, which holds every DEF
# coordinate. It also warns where a routed path ends in a segment shorter than its end
# extension, such as the router's 3 nm M2 stub after a via in run 015, and then leaves that
# wire out of the GDS: sign-off's gds/wires listed all six of run 015 as missing. The stream
# goes on so that sign-off reports them, and the count is printed here; other warnings stop
# the build.
$(PNR_DIR)/final.gds: $(PNR_DIR)/12_final.odb $(PNR_DIR)/klayout.lyt $(PNR_GDS)
	@echo "pnr: streaming $@"
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=lamoni_encap \
	    -rd in_def=$(PNR_DIR)/final.def -rd in_files="$(PNR_GDS)" -rd seal_file= \
	    -rd out_file=$(PNR_DIR)/final.new.gds -rd tech_file=$(PNR_DIR)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(PNR_DIR)/logs/gds.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/logs/gds.log; echo "pnr: GDS streaming failed"; exit 1; }
	@if grep -i "warn" $(PNR_DIR)/logs/gds.log | grep -v "GDS_ALLOW_EMPTY\|DEF UNITS does not match\|Joining path (or parts of it) because of short-edged begin or end segments"; then \
	    echo "pnr: GDS streaming gave warnings, see $(PNR_DIR)/logs/gds.log"; exit 1; fi
	@echo "pnr: KLayout joined $$(grep -c 'Joining path' $(PNR_DIR)/logs/gds.log) routed paths with short end segments; sign-off's gds/wires lists any wire so lost"
	mv $(PNR_DIR)/final.new.gds $@

$(PNR_DIR)/final.odb: $(PNR_DIR)/12_final.odb
	cp $< $@

final: $(PNR_DIR)/final.odb $(PNR_DIR)/final.gds

# Clock skew and insertion at both corners, one corner a session
clock-report: $(CLOCK_REPORT_ODB)
	@mkdir -p $(CLOCK_REPORT_DIR)
	@for corner in slow fast; do \
	    CLOCK_REPORT_ODB=$(CLOCK_REPORT_ODB) CLOCK_REPORT_CORNER=$$corner \
	        $(PNR_OPENROAD) scripts/clock_report.tcl > $(CLOCK_REPORT_DIR)/clock_$$corner.log 2>&1 \
	        || { tail -5 $(CLOCK_REPORT_DIR)/clock_$$corner.log; exit 1; }; \
	    sed -n '/^Clock arrival/,$$p' $(CLOCK_REPORT_DIR)/clock_$$corner.log | tee $(CLOCK_REPORT_DIR)/clock_$$corner.rpt; \
	done

# Instances of the final database by origin, for the size make-up in the specification
instance-count: $(PNR_DIR)/final.odb
	@mkdir -p $(PNR_DIR)/reports
	INSTANCE_COUNT_ODB=$(PNR_DIR)/final.odb $(PNR_OPENROAD) scripts/instance_count.tcl > $(PNR_DIR)/reports/instance_count.log 2>&1 \
	    || { tail -5 $(PNR_DIR)/reports/instance_count.log; exit 1; }
	grep '^instance count:' $(PNR_DIR)/reports/instance_count.log | tee $(PNR_DIR)/reports/instance_count.rpt

# Shift-mode timing of the final views, with scan_en's paths to the SE pins, one corner a session.
# final.spef is the flow's own extraction; sign-off extracts its own wires.
shift-report: $(SHIFT_REPORT_ODB)
	@mkdir -p $(SHIFT_REPORT_DIR)
	@for corner in slow fast; do \
	    SHIFT_REPORT_ODB=$(SHIFT_REPORT_ODB) SHIFT_REPORT_SPEF=$(SHIFT_REPORT_SPEF) \
	    SHIFT_REPORT_CORNER=$$corner SHIFT_REPORT_SDC=flow/constraints/lamoni_encap_shift.sdc \
	        $(PNR_OPENROAD) scripts/shift_report.tcl > $(SHIFT_REPORT_DIR)/shift_$$corner.log 2>&1 \
	        || { tail -5 $(SHIFT_REPORT_DIR)/shift_$$corner.log; exit 1; }; \
	    sed -n '/^Shift mode at/,$$p' $(SHIFT_REPORT_DIR)/shift_$$corner.log > $(SHIFT_REPORT_DIR)/shift_$$corner.rpt; \
	    grep "^Shift mode at" $(SHIFT_REPORT_DIR)/shift_$$corner.rpt || { echo "shift-report: no summary line"; exit 1; }; \
	done

# Shift simulation of every chain on the final netlist
scan-shift: $(PNR_DIR)/12_final.odb
	bash scripts/scan_shift.sh $(PNR_DIR)/final.v $(PNR_DIR)/chains.txt

# The shift simulation must fail on every broken chain
scan-shift-cases: $(PNR_DIR)/12_final.odb
	@mkdir -p $(PNR_DIR)/cases
	@for case in tests/cases/scan/broken_*.tcl; do \
	    name=$$(basename $$case .tcl); \
	    PNR_CASE_ODB=$(PNR_DIR)/12_final.odb PNR_CASE_NETLIST=$(PNR_DIR)/cases/$$name.v \
	        $(PNR_OPENROAD) $$case > $(PNR_DIR)/cases/$$name.log 2>&1 \
	        || { echo "pnr: case $$name could not be built"; exit 1; }; \
	    scripts/celllist/expect_failure.sh "SCAN FAIL" bash scripts/scan_shift.sh \
	        $(PNR_DIR)/cases/$$name.v $(PNR_DIR)/chains.txt build/scan/$$name || exit 1; \
	done

# The stitching stage must refuse a clock gate whose SE is not on scan_en
scan-stitch-cases: $(PNR_DIR)/8_place.odb
	@mkdir -p $(PNR_DIR)/cases
	@for case in tests/cases/scan/gate_*.tcl; do \
	    name=$$(basename $$case .tcl); \
	    PNR_CASE_ODB=$(PNR_DIR)/8_place.odb PNR_CASE_STAGE=$(PNR_DIR)/cases/$$name/8_place.odb \
	        $(PNR_OPENROAD) $$case > $(PNR_DIR)/cases/$$name.log 2>&1 \
	        || { echo "pnr: case $$name could not be built"; exit 1; }; \
	    PNR_DIR=$(PNR_DIR)/cases/$$name scripts/celllist/expect_failure.sh "not scan_en" \
	        $(PNR_OPENROAD) flow/scripts/scan_stitch.tcl || exit 1; \
	done

.PHONY: scan_stitch cts grt route final clock-report instance-count shift-report scan-shift scan-shift-cases scan-stitch-cases
