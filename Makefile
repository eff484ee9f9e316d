# Moosebird-VRF build

FLOW_HOME ?= /opt/orfs/flow
BUILD := $(CURDIR)/build
export TMPDIR ?= /tmp

.PHONY: synth synth-quadrant synth-top

synth: synth-quadrant synth-top

# Synthesis
# ORFS keeps every work folder of a level under build/LEVEL. DONT_USE_CELLS goes on make's command
# line because the platform's config.mk overwrites it. DFFHQx4 has no scan twin, so flops must
# map to DFFHQN.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# ABC takes an SLVT cell wherever it has the same area as the LVT one. That made 40% of the
# partition's cells SLVT for 18 ps of slack, so the partition leaves SLVT to timing repair. The
# top's deep sequencer logic gained 155 ps from it, at 20% SLVT.
QUADRANT_DONT_USE = $(SYNTH_DONT_USE) *_ASAP7_75t_SL
TOP_DONT_USE = $(SYNTH_DONT_USE)

orfs = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/synth/$(1).mk \
	WORK_HOME=$(BUILD)/$(1) \
	RESULTS_DIR=$(BUILD)/$(1)/results \
	LOG_DIR=$(BUILD)/$(1)/logs \
	OBJECTS_DIR=$(BUILD)/$(1)/objects \
	REPORTS_DIR=$(BUILD)/$(1)/reports \
	NUM_CORES=4 \
	DONT_USE_CELLS="$(2)"

synth-quadrant:
	$(call orfs,vrf_quadrant,$(QUADRANT_DONT_USE)) synth
	cp -p $(BUILD)/vrf_quadrant/results/1_2_yosys.v $(BUILD)/vrf_quadrant/synth.v

synth-top:
	$(call orfs,vrf_top,$(TOP_DONT_USE)) $(BUILD)/vrf_top/results/1_2_yosys.v
	cp -p $(BUILD)/vrf_top/results/1_2_yosys.v $(BUILD)/vrf_top/synth.v

-include flow/Makefile.pnr
