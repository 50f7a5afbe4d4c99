PROJECT_ROOT := $(realpath $(dir $(DESIGN_CONFIG))/../..)

export PLATFORM = asap7
export DESIGN_NAME = trg_tile
export DESIGN_NICKNAME = trg_tile

export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell jq -r '.files[]' $(PROJECT_ROOT)/designs/trg_tile.json))
export SDC_FILE = $(PROJECT_ROOT)/constraints/trg_tile.sdc
export SYNTH_HDL_FRONTEND = slang

# Unpacked arrays stay registers. As a memory, the delay line is packed into
# two 128-bit words whose flops take the names of other stages, and the RTL
# check at sign-off then pairs the wrong flops.
export SYNTH_SLANG_ARGS = --no-implicit-memories

# SYNTHESIS
# LVT comes first, so flops and clock buffers are LVT. RVT stays loaded for
# the clock gate wrapper and the port driver in the SDC.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 889

# Adders are left to ABC's speed script: the stock adder map (FAx1, HAxp5)
# builds ripple carries that are too slow at this clock.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_REPEATABLE_BUILD = 1
