export DESIGN_NAME = rsm
export DESIGN_NICKNAME = rsm
export PLATFORM = ihp-sg13g2

RSM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export VERILOG_FILES ?= $(sort $(wildcard $(RSM_ROOT)/rtl/*.sv))
export SDC_FILE = $(RSM_ROOT)/constraints/rsm.sdc
export MODE = flow

# macros
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist \
        RM_IHPSG13_1P_512x32_c2_bm_bist \
        RM_IHPSG13_2P_512x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

# corners
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
# The slow corner maps the logic. The delay script of ABC gives slower logic on this kit,
# and its buffers are removed again at the floorplan.
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export SYNTH_ARGS = -booth
export ABC_CLOCK_PERIOD_IN_PS = 8510
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 1
# Units keep their hierarchy, so that cells can be counted by unit. The front end names
# every module instance apart (rsm_lane$rsm.g_lane[0].u_lane), so the modules are kept by
# size in NAND2 equivalents rather than by name, which flattens the synchronizers and
# clock gate wrappers into their units.
export SYNTH_MINIMUM_KEEP_SIZE = 250
export VERILOG_TOP_PARAMS ?= LANES 1
