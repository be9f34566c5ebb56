# rbd synthesis settings

# Design
export DESIGN_NAME = rbd
export DESIGN_NICKNAME = rbd
export PLATFORM = ihp-sg13g2
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = constraints/rbd_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 7142

# SystemVerilog front end, which reads the RTL's immediate assertions and drops them
export SYNTH_HDL_FRONTEND = slang

# Hierarchy kept down to the smallest unit, so that every cell keeps its instance path
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_HIER_SEPARATOR = /

# Map for delay; the speed script gives slower logic on this kit
export ABC_AREA = 1

# Kit SRAMs as black boxes
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(master).lef)

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(master)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(master)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)
