# tansy_ecc flow settings, by stage

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# Design
export DESIGN_NAME = tansy_ecc
export DESIGN_NICKNAME = tansy_ecc
export PLATFORM = asap7
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))'))
export SDC_FILE = $(PROJECT_DIR)/flow/constraints/func.sdc

# Macros
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
                         $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x34.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib \
                         $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x34.lib
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
# LVT comes first so that flops and clock buffers are LVT, and the clock gate wrapper's ICGx1_ASAP7_75t_L exists.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
# No stock adder cells and no ABC pass inside Yosys's synth, so ORFS's speed script maps all logic for the clock.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Floorplan
# Outline at RTL freeze, 2:1 and 52% starting utilization for the frozen netlist
export DIE_WIDTH = 232.20
export DIE_HEIGHT = 116.10
export CORE_MARGIN = 2.16
export KEEPOUT_FRACTION = 0.2
export KEEPOUT_LAYERS = M1 M2 M3 M4 M5 M6 M7
export MACRO_CHANNEL = 8
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# Placement
export PLACE_DENSITY = 0.62
