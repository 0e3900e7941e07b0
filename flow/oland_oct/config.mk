export DESIGN_NAME = oland_oct
export PLATFORM = asap7

# SOURCES
# The engine is a black box here. slang still elaborates the whole engine RTL,
# so the SRAM views are given for their ports only.
export VERILOG_FILES = $(OLAND_OCT_RTL)
export VERILOG_INCLUDE_DIRS = rtl/common rtl/engine rtl/top
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = oct_engine
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib
export SYNTH_CANONICALIZE_TCL = flow/oland_oct/synth_blackbox.tcl
export SDC_FILE = constraints/oland_oct.sdc

# MAPPING
# The adder map is left empty and yosys's own ABC pass is skipped, because the
# stock settings give slower logic on this kit.
export CORNER = WC
export ASAP7_USE_VT = LVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000
