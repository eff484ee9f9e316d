# vrf_top, with the texture SRAMs as macros and vrf_quadrant as a black box

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

export DESIGN_NAME = vrf_top
export DESIGN_NICKNAME = vrf_top

DESIGN_JSON ?= $(PROJECT_ROOT)/designs/vrf_top.json
export VERILOG_FILES = $(call design_files,$(DESIGN_JSON))
export SDC_FILE = $(PROJECT_ROOT)/flow/sdc/vrf_top_func.sdc

# Clock muxes, synchronizers and command registers stay whole. Flat, the four command register
# sets are equal and were merged into one, which would leave three quadrants without the register
# that the floorplan places above them. Each synchronizer keeps its instance name, by which the
# layout stages find its two stages, keep them off the scan chains and place them side by side.
export KEEP_MODULES = vrf_clock_mux vrf_reset_sync vrf_synchronizer vrf_command_register

# Partition
# Synthesis takes the partition's ports from its RTL, also once the partition has an abstract:
# with the abstract's Liberty read as well, the slang frontend's black box fails to link. The
# netlist ends at 1_2_yosys.v, and the floorplan links it against the abstract.
export SYNTH_BLACKBOXES = vrf_quadrant
