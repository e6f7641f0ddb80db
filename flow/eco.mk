# ECO 1: hold margin on the main flow's routed database
#
# The ECO reads the main flow's final database and writes its own views to ECO_DIR.

ECO_DIR ?= build/eco1
ECO_START_ODB ?= $(PNR_DIR)/final.odb
ECO_START_SPEF ?= $(PNR_DIR)/final.spef
ECO_SDC ?= $(PNR_SDC)
ECO_THREADS ?= 8
ECO_HOLD_TARGET ?= 9
ECO_SETUP_FLOOR ?= 10
# Shift pass: scan_en's hold to the SE pins, with the shift-mode constraints. Its target is the
# 6 ps goal, plus 4.1 ps because the flow's SDC and sign-off's put the port budget on different
# flops (at_mean_arrival on each one's own parasitics; 6.6 against 2.5 ps on scan_en in run 018),
# plus about 2 ps.
ECO_SHIFT_SDC ?= flow/constraints/lamoni_encap_shift.sdc
ECO_SHIFT_HOLD_TARGET ?= 12
# swap: threshold swaps on the hold paths, no new cell or wire (eco1_swap.tcl)
# insert: delay cells and an incremental route (eco1_hold.tcl), which needs a detailed route
# over the whole die; see runs/018-eco1.rst
ECO_METHOD ?= swap
ECO_SCRIPT = $(if $(filter insert,$(ECO_METHOD)),eco1_hold,eco1_swap)
ECO_NETLISTS = $(SYNTH_DIR)/lamoni_encap.v $(PNR_DIR)/8_place.v $(ECO_DIR)/final.v

export ECO_DIR ECO_START_ODB ECO_START_SPEF ECO_SDC ECO_HOLD_TARGET ECO_SETUP_FLOOR \
	ECO_SHIFT_SDC ECO_SHIFT_HOLD_TARGET

# Stage rule as in the main flow: name, output, inputs, settings. The stamp holds the settings too.
define eco_stage
$(ECO_DIR)/stamps/$(1).hash: $(3) flow/scripts/$(1).tcl $(PNR_COMMON) pnr-always
	@mkdir -p $$(@D) $(ECO_DIR)/logs
	@{ sha256sum $$(sort $(3) flow/scripts/$(1).tcl $(PNR_COMMON)); echo "threads $(ECO_THREADS)"; \
	   echo "$(4)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "eco: $(1) inputs changed"; fi

$(ECO_DIR)/$(2).odb: $(ECO_DIR)/stamps/$(1).hash
	@echo "eco: running $(1)"
	/usr/bin/time -v -o $(ECO_DIR)/logs/$(1).time \
	    openroad -exit -no_init -threads $(ECO_THREADS) -log $(ECO_DIR)/logs/$(1).log flow/scripts/$(1).tcl
	@grep "Maximum resident\|Elapsed (wall" $(ECO_DIR)/logs/$(1).time
endef

# The final stage writes its SPEF beside its database
$(PNR_DIR)/final.spef: $(PNR_DIR)/12_final.odb ;

ECO_TARGETS = hold target $(ECO_HOLD_TARGET) setup floor $(ECO_SETUP_FLOOR)
$(eval $(call eco_stage,$(ECO_SCRIPT),1_eco,$(ECO_START_ODB) $(ECO_START_SPEF) $(PNR_TIMING),$(ECO_TARGETS)))
$(eval $(call eco_stage,eco1_shift,2_eco,$(ECO_DIR)/1_eco.odb $(ECO_START_SPEF) $(ECO_SHIFT_SDC) $(PNR_TIMING),$(ECO_TARGETS) shift target $(ECO_SHIFT_HOLD_TARGET)))
$(eval $(call eco_stage,eco1_final,final,$(ECO_DIR)/2_eco.odb $(PNR_TIMING),$(ECO_TARGETS)))

$(ECO_DIR)/klayout.lyt: $(PNR_PLATFORM_DIR)/KLayout/asap7.lyt $(PNR_LEFS)
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(PNR_LEFS) --reference-dir $(ECO_DIR)

# Stream the GDS as the main flow does
$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb $(ECO_DIR)/klayout.lyt $(PNR_GDS)
	@echo "eco: streaming $@"
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=lamoni_encap \
	    -rd in_def=$(ECO_DIR)/final.def -rd in_files="$(PNR_GDS)" -rd seal_file= \
	    -rd out_file=$(ECO_DIR)/final.new.gds -rd tech_file=$(ECO_DIR)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(ECO_DIR)/logs/gds.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/logs/gds.log; echo "eco: GDS streaming failed"; exit 1; }
	@if grep -i "warn" $(ECO_DIR)/logs/gds.log | grep -v "GDS_ALLOW_EMPTY\|DEF UNITS does not match\|Joining path (or parts of it) because of short-edged begin or end segments"; then \
	    echo "eco: GDS streaming gave warnings, see $(ECO_DIR)/logs/gds.log"; exit 1; fi
	@echo "eco: KLayout joined $$(grep -c 'Joining path' $(ECO_DIR)/logs/gds.log) routed paths with short end segments"
	mv $(ECO_DIR)/final.new.gds $@

eco: $(ECO_DIR)/final.odb $(ECO_DIR)/final.gds

# The project's own checks on the ECO's views
eco-scan-shift: $(ECO_DIR)/final.odb
	bash scripts/scan_shift.sh $(ECO_DIR)/final.v $(PNR_DIR)/chains.txt build/scan/eco1

eco-fourstate: $(ECO_DIR)/final.odb
	bash scripts/fourstate.sh $(ECO_DIR)/final.v build/fourstate/eco1

eco-clock-report: $(ECO_DIR)/final.odb
	$(MAKE) --no-print-directory clock-report CLOCK_REPORT_ODB=$(ECO_DIR)/final.odb CLOCK_REPORT_DIR=$(ECO_DIR)/reports

eco-shift-report: $(ECO_DIR)/final.odb
	$(MAKE) --no-print-directory shift-report SHIFT_REPORT_ODB=$(ECO_DIR)/final.odb SHIFT_REPORT_DIR=$(ECO_DIR)/reports

eco-check-cells: $(ECO_DIR)/final.odb
	$(MAKE) --no-print-directory check-cells CHECK_NETLISTS="$(ECO_NETLISTS)"

ECO_CHECKS = eco-scan-shift eco-fourstate eco-clock-report eco-shift-report eco-check-cells

.PHONY: eco $(ECO_CHECKS)
