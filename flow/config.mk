export DESIGN_NAME = dse
export DESIGN_NICKNAME = dse
export PLATFORM = asap7

export VERILOG_FILES = $(DSE_RTL)
export SDC_FILE = $(DSE_ROOT)/constraints/dse.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# CORNERS
# Synthesis maps at the slow corner, and the later stages time both ends.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# The first flavour gives the flops and the clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export SYNTH_REPEATABLE_BUILD = 1
export SKIP_REPORT_METRICS = 1

# The stock adder map gives slow FA and HA chains at this clock.
export ADDER_MAP_FILE =
