# vrf_quadrant, with its eight SRAMs as macros

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

export DESIGN_NAME = vrf_quadrant
export DESIGN_NICKNAME = vrf_quadrant

DESIGN_JSON ?= $(PROJECT_ROOT)/designs/vrf_quadrant.json
export VERILOG_FILES = $(call design_files,$(DESIGN_JSON))
export SDC_FILE = $(PROJECT_ROOT)/flow/sdc/vrf_quadrant_func.sdc
