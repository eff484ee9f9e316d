# Synthesis settings shared by the partition and the top

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7

# RTL from the level's design description
# ORFS expands every variable when it starts, this one without an argument too.
design_files = $(if $(1),$(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))))

export SYNTH_HDL_FRONTEND = slang

# Libraries
# Synthesis maps at the slow corner. The first flavour gives the flops and the clock buffers.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_HOME)/asap7/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_HOME)/asap7/lib/NLDM/fakeram7_64x256.lib

# Mapping
# The stock adder map (FAx1, HAxp5) and ABC's generic pass give slow logic at 1 GHz, so both are
# off and the final ABC run maps for delay against the 1 ns cycle.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Hierarchy
# Synthesis is flat. Kept hierarchy cost the partition 3,400 cells, mostly inverters behind flop
# outputs that leave a module, and the top 200 ps on paths from the sequencer into the texture
# buffer. Only the wrappers that a level names in KEEP_MODULES keep theirs (canonicalize.tcl).
export SYNTH_HIERARCHICAL = 0
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth/canonicalize.tcl
