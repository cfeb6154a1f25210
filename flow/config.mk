export DESIGN_NAME = pasodoble_feq
export DESIGN_NICKNAME = pasodoble_feq
export PLATFORM = asap7

project := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
STREAMS ?= 3

# sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(addprefix $(project)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(project)/design.json))
export VERILOG_TOP_PARAMS = STREAMS $(STREAMS)
export SDC_FILE = $(project)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1240

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(project)/views/rflink_phy.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(project)/views/rflink_phy_ss.lib

# synthesis at the slow corner
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# the stock full- and half-adder map and the abc pass inside synth give adders
# and multipliers about 160 ps too slow for 1.24 ns, so both are left out
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# the twiddle octant table is a constant array of 512 words that maps to logic,
# which the memory guard would otherwise stop
export SYNTH_MEMORY_MAX_BITS = 16384
