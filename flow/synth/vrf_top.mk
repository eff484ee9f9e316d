# vrf_top, with the texture SRAMs as macros and vrf_quadrant as a black box

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

export DESIGN_NAME = vrf_top
export DESIGN_NICKNAME = vrf_top

DESIGN_JSON ?= $(PROJECT_ROOT)/designs/vrf_top.json
export VERILOG_FILES = $(call design_files,$(DESIGN_JSON))
export SDC_FILE = $(PROJECT_ROOT)/flow/sdc/vrf_top_func.sdc

# Partition
# Synthesis takes the partition's ports from its RTL. Once the partition has its abstract, the
# views are read as well. The netlist ends at 1_2_yosys.v either way, and the floorplan links it.
export SYNTH_BLACKBOXES = vrf_quadrant
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth/canonicalize.tcl
QUADRANT_LEF ?= $(PROJECT_ROOT)/build/vrf_quadrant/vrf_quadrant.lef
QUADRANT_LIB ?= $(PROJECT_ROOT)/build/vrf_quadrant/vrf_quadrant_slow.lib
ifneq ($(wildcard $(QUADRANT_LEF) $(QUADRANT_LIB)),)
  export ADDITIONAL_LEFS += $(QUADRANT_LEF)
  export ADDITIONAL_LIBS += $(QUADRANT_LIB)
endif
