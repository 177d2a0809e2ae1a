# synthesis only; the later stages are the project's own Tcl

ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)

export DESIGN_NAME = ssbs
export DESIGN_NICKNAME = ssbs
export PLATFORM = asap7

export VERILOG_FILES ?= $(addprefix $(ROOT)/,$(shell jq -r '.files[]' $(ROOT)/design.json))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(ROOT)/constraints/ssbs_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 813.8

# corner and threshold voltages
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# keep module names, so the accumulator file can be fenced and reported
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# the stock full adder map and yosys's own abc pass give slow adders at this clock
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
