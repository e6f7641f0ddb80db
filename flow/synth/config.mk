# lamoni_encap synthesis settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
CELLLIST_DIR ?= $(PROJECT_DIR)/build/celllist

export DESIGN_NAME = lamoni_encap
export DESIGN_NICKNAME = lamoni_encap
export PLATFORM = asap7

# Sources
ifeq ($(strip $(VERILOG_FILES)),)
  $(error VERILOG_FILES is empty; run synthesis through flow/synth.mk, which reads design.json)
endif
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SLANG_ARGS = --threads $(NUM_CORES)
export SYNTH_REPEATABLE_BUILD = 1

# Constraints
export SDC_FILE = $(PROJECT_DIR)/flow/constraints/lamoni_encap_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Slow corner
export CORNER = WC

# Approved view
# The platform appends the kit's own Liberty files for every Vt after the first, so the list is set with override to keep only the approved view.
export ASAP7_USE_VT = LVT RVT SLVT
override export WC_NLDM_LIB_FILES = \
  $(CELLLIST_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib \
  $(CELLLIST_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib \
  $(CELLLIST_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib \
  $(CELLLIST_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(CELLLIST_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib \
  $(CELLLIST_DIR)/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib \
  $(CELLLIST_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib \
  $(CELLLIST_DIR)/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib \
  $(CELLLIST_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(CELLLIST_DIR)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib \
  $(CELLLIST_DIR)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib \
  $(CELLLIST_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib \
  $(CELLLIST_DIR)/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib \
  $(CELLLIST_DIR)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib
export DFF_LIB_FILE = $(CELLLIST_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# Cells never picked
# The platform assigns DONT_USE_CELLS after this file is read, so override keeps this list. DFFHQx4 and DFFLQx4 have no scan twin, so every flop must map to DFFHQN.
ifeq ($(wildcard $(CELLLIST_DIR)/dont_use.txt),)
  $(error $(CELLLIST_DIR)/dont_use.txt is missing; run make celllist first)
endif
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* $(file < $(CELLLIST_DIR)/dont_use.txt)

# Platform cells reset to the approved view
export MIN_BUF_CELL_AND_PORTS = BUFx3_ASAP7_75t_L A Y
export ABC_DRIVER_CELL = BUFx4_ASAP7_75t_R
export LATCH_MAP_FILE = $(PROJECT_DIR)/flow/synth/cells_latch.v
export CLKGATE_MAP_FILE =

# Mapping
# Drop the stock adder map (FAx1 and HAxp5 chains) and the early ABC pass, so that the final delay-driven ABC run maps the arithmetic.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# SRAM macros
export ADDITIONAL_LEFS = \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
  $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
