# Approved cell view and synthesis

PYTHON ?= python3
CELLLIST_DIR ?= build/celllist
SYNTH_DIR ?= build/synth
DESIGN_JSON ?= design.json
SYNTH_THREADS ?= 4
SYNTH_MACROS = fakeram_256x64 fakeram7_256x256 fakeram7_64x256
CHECK_NETLISTS ?= $(SYNTH_DIR)/lamoni_encap.v
ORFS_RESULTS = $(SYNTH_DIR)/orfs/results/asap7/lamoni_encap/base

.PHONY: celllist synth check-cells

# Approved cell view
celllist: $(CELLLIST_DIR)/removed.txt

$(CELLLIST_DIR)/removed.txt: scripts/celllist/build_celllist.py
	$(PYTHON) scripts/celllist/build_celllist.py --out $(CELLLIST_DIR)

# Synthesis inputs by content
# The stamp is rewritten only when the hash of the inputs changes, so a touched but unchanged file starts no new run.
# Sources are listed relative to the checkout, so a clone elsewhere with the same files starts none either.
$(SYNTH_DIR)/inputs.sha256: $(CELLLIST_DIR)/removed.txt FORCE
	@mkdir -p $(@D)
	@sources=$$($(PYTHON) flow/synth/design_files.py $(DESIGN_JSON) files) || exit 1; \
	{ \
	  sha256sum $(DESIGN_JSON) $$(echo "$$sources" | sed "s|$(CURDIR)/||g"); \
	  sha256sum flow/synth.mk flow/synth/config.mk flow/synth/cells_latch.v flow/constraints/lamoni_encap_func.sdc; \
	  sha256sum $(CELLLIST_DIR)/*_SS_*.lib $(CELLLIST_DIR)/dont_use.txt; \
	  for macro in $(SYNTH_MACROS); do \
	    sha256sum $$FLOW_HOME/platforms/asap7/lib/NLDM/$$macro.lib $$FLOW_HOME/platforms/asap7/lef/$$macro.lef; \
	  done; \
	  yosys -V; \
	  openroad -version; \
	} > $@.new || { rm -f $@.new; echo "synth: cannot hash the synthesis inputs"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; echo "synth: inputs unchanged"; else mv $@.new $@; echo "synth: inputs changed"; fi

FORCE:

# ORFS synthesis
# ORFS runs Yosys with -v 3, which hides the front end's messages, so the RTL is elaborated once on its own first. That run also counts the RTL's clock gates for the report.
$(SYNTH_DIR)/lamoni_encap.v: $(SYNTH_DIR)/inputs.sha256
	rm -rf $@ $(SYNTH_DIR)/orfs
	@echo "synth: elaborating the RTL"
	@sources=$$($(PYTHON) flow/synth/design_files.py $(DESIGN_JSON) files) || exit 1; \
	includes=$$($(PYTHON) flow/synth/design_files.py $(DESIGN_JSON) inc) || exit 1; \
	defines=$$($(PYTHON) flow/synth/design_files.py $(DESIGN_JSON) defines) || exit 1; \
	yosys -q -l $(SYNTH_DIR)/elaborate.log -p "read_liberty -lib $(CELLLIST_DIR)/*_SS_*.lib \
	  $(foreach macro,$(SYNTH_MACROS),$$FLOW_HOME/platforms/asap7/lib/NLDM/$(macro).lib); \
	  read_slang -D SYNTHESIS --threads $(SYNTH_THREADS) --top lamoni_encap \
	  $$(for dir in $$includes; do printf -- '-I%s ' $$dir; done) \
	  $$(for define in $$defines; do printf -- '-D%s ' $$define; done) $$sources; \
	  hierarchy -top lamoni_encap; flatten; tee -q -o $(SYNTH_DIR)/rtl_clock_gates.txt select -count t:ICG*" \
	  || { grep -A3 "error:" $(SYNTH_DIR)/elaborate.log; echo "synth: FAIL: the RTL does not elaborate, see $(SYNTH_DIR)/elaborate.log"; exit 1; }
	@echo "synth: running ORFS synthesis with $(SYNTH_THREADS) threads"
	sources=$$($(PYTHON) flow/synth/design_files.py $(DESIGN_JSON) files) || exit 1; \
	includes=$$($(PYTHON) flow/synth/design_files.py $(DESIGN_JSON) inc) || exit 1; \
	defines=$$($(PYTHON) flow/synth/design_files.py $(DESIGN_JSON) defines) || exit 1; \
	start=$$(date +%s); \
	$(MAKE) --no-print-directory -C $$FLOW_HOME \
	  DESIGN_CONFIG=$(abspath flow/synth/config.mk) \
	  WORK_HOME=$(abspath $(SYNTH_DIR)/orfs) \
	  CELLLIST_DIR=$(abspath $(CELLLIST_DIR)) \
	  VERILOG_FILES="$$sources" \
	  VERILOG_INCLUDE_DIRS="$$includes" \
	  VERILOG_DEFINES="$$(for define in $$defines; do printf -- '-D%s ' $$define; done)" \
	  NUM_CORES=$(SYNTH_THREADS) \
	  synth || exit 1; \
	echo "runtime_s	$$(( $$(date +%s) - start ))" > $(SYNTH_DIR)/runtime.txt
	cp $(ORFS_RESULTS)/1_synth.odb $(ORFS_RESULTS)/1_synth.sdc $(SYNTH_DIR)/
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	@echo "synth: wrote $@"

# Synthesis report
# The report is written even when the cell check fails, and the done stamp only when it passes.
$(SYNTH_DIR)/synth.done: $(SYNTH_DIR)/lamoni_encap.v flow/synth/report_synth.tcl scripts/celllist/check_netlist.py
	rm -f $@ $(SYNTH_DIR)/synth_report.txt.new
	$(PYTHON) scripts/celllist/check_netlist.py $< --view $(CELLLIST_DIR) $(addprefix --macro ,$(SYNTH_MACROS)) \
	  --report $(SYNTH_DIR)/cells.txt; echo $$? > $(SYNTH_DIR)/cells.status
	SYNTH_DIR=$(SYNTH_DIR) CELLLIST_DIR=$(CELLLIST_DIR) \
	  openroad -exit -no_init -threads $(SYNTH_THREADS) flow/synth/report_synth.tcl 2>&1 | tee $(SYNTH_DIR)/report.log
	@test -s $(SYNTH_DIR)/synth_report.txt.new || { echo "synth: the report script stopped early, see $(SYNTH_DIR)/report.log"; exit 1; }
	mv $(SYNTH_DIR)/synth_report.txt.new $(SYNTH_DIR)/synth_report.txt
	@test "$$(cat $(SYNTH_DIR)/cells.status)" = 0 || { echo "synth: FAIL: the netlist fails the cell check, see $(SYNTH_DIR)/cells.txt"; exit 1; }
	touch $@

synth: $(SYNTH_DIR)/synth.done
	@cat $(SYNTH_DIR)/synth_report.txt

# Cell checks
# Each bad case must fail with its own message, which shows that the checks can fail.
check-cells: $(CELLLIST_DIR)/removed.txt
	@for netlist in $(CHECK_NETLISTS); do \
	  $(PYTHON) scripts/celllist/check_netlist.py $$netlist --view $(CELLLIST_DIR) $(addprefix --macro ,$(SYNTH_MACROS)) || exit 1; \
	done
	$(PYTHON) scripts/celllist/check_netlist.py tests/cases/celllist/clean.v --view $(CELLLIST_DIR)
	scripts/celllist/expect_failure.sh "removed cell BUFx2_ASAP7_75t_R" \
	  $(PYTHON) scripts/celllist/check_netlist.py tests/cases/celllist/removed_cell.v --view $(CELLLIST_DIR)
	scripts/celllist/expect_failure.sh "SLVT share 50.0% is above 32%" \
	  $(PYTHON) scripts/celllist/check_netlist.py tests/cases/celllist/slvt_heavy.v --view $(CELLLIST_DIR)
	scripts/celllist/expect_failure.sh "not in the approved view" \
	  $(PYTHON) scripts/celllist/check_netlist.py tests/cases/celllist/unknown_cell.v --view $(CELLLIST_DIR)
	scripts/celllist/expect_failure.sh "cannot parse statement starting with 'always'" \
	  $(PYTHON) scripts/celllist/check_netlist.py tests/cases/celllist/behavioural.v --view $(CELLLIST_DIR)
	scripts/celllist/expect_failure.sh "missing netlist" \
	  $(PYTHON) scripts/celllist/check_netlist.py tests/cases/celllist/absent.v --view $(CELLLIST_DIR)
	scripts/celllist/expect_failure.sh "has no drive suffix" \
	  $(PYTHON) scripts/celllist/build_celllist.py --lib-dir tests/cases/celllist/liberty_no_drive \
	  --out $(CELLLIST_DIR)/cases --corners SS --flavours R --groups SEQ
	scripts/celllist/expect_failure.sh "left open at the end of the file" \
	  $(PYTHON) scripts/celllist/build_celllist.py --lib-dir tests/cases/celllist/liberty_open_group \
	  --out $(CELLLIST_DIR)/cases --corners SS --flavours R --groups SEQ
	scripts/celllist/expect_failure.sh "missing input file" \
	  $(PYTHON) scripts/celllist/build_celllist.py --lib-dir tests/cases/celllist/absent \
	  --out $(CELLLIST_DIR)/cases --corners SS --flavours R --groups SEQ
	@echo "check-cells: PASS"
