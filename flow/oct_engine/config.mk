export DESIGN_NAME = oct_engine
export PLATFORM = asap7

# SOURCES
export VERILOG_FILES = $(OCT_ENGINE_RTL)
export VERILOG_INCLUDE_DIRS = rtl/common rtl/engine
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/oct_engine.sdc

# SRAMS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

# MAPPING
# The adder map is left empty and yosys's own ABC pass is skipped, because the
# stock settings give slower logic on this kit.
export CORNER = WC
export ASAP7_USE_VT = LVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000
