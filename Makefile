# Moosebird-VRF build

FLOW_HOME ?= /opt/orfs/flow
BUILD := $(CURDIR)/build
export TMPDIR ?= /tmp

# A kept build folder is judged by the content of the committed inputs, not by their dates,
# since a fresh checkout dates every file anew (scripts/input_times.py).
INPUT_TIMES := $(shell python3 scripts/input_times.py $(BUILD) 2>&1 || echo INPUT_TIMES_FAILED)
ifneq ($(findstring INPUT_TIMES_FAILED,$(INPUT_TIMES)),)
$(error $(INPUT_TIMES))
endif

.PHONY: synth synth-quadrant synth-top

synth: synth-quadrant synth-top

# Synthesis
# ORFS keeps every work folder of a level under build/LEVEL. DONT_USE_CELLS goes on make's command
# line because the platform's config.mk overwrites it. DFFHQx4 has no scan twin, so flops must
# map to DFFHQN.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# ABC takes an SLVT cell wherever it has the same area as the LVT one. That made 36% of the
# partition's cells SLVT, over the 35% limit, for slack that it does not need, so the partition
# leaves SLVT to timing repair. The top keeps it, at 16% of its cells.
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

# A level is synthesized again when its RTL, configuration or constraints change. ORFS itself
# only watches the RTL, so its results are cleared first.
design_rtl = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
SYNTH_INPUTS = flow/synth/common.mk flow/synth/canonicalize.tcl flow/sdc/vrf_common.sdc

# synth.stamp records the run; synth.v is replaced only when the netlist differs, so a change of
# the synthesis scripts that leaves a level's netlist as it was does not lay that level out again.
$(BUILD)/vrf_quadrant/synth.stamp: designs/vrf_quadrant.json $(call design_rtl,designs/vrf_quadrant.json) \
		flow/synth/vrf_quadrant.mk flow/sdc/vrf_quadrant_func.sdc $(SYNTH_INPUTS)
	rm -f $(BUILD)/vrf_quadrant/results/1_*
	$(call orfs,vrf_quadrant,$(QUADRANT_DONT_USE)) synth
	cmp -s $(BUILD)/vrf_quadrant/results/1_2_yosys.v $(BUILD)/vrf_quadrant/synth.v \
		|| cp $(BUILD)/vrf_quadrant/results/1_2_yosys.v $(BUILD)/vrf_quadrant/synth.v
	touch $@

$(BUILD)/vrf_top/synth.stamp: designs/vrf_top.json $(call design_rtl,designs/vrf_top.json) \
		flow/synth/vrf_top.mk flow/sdc/vrf_top_func.sdc flow/sdc/vrf_top_core_ports.sdc $(SYNTH_INPUTS)
	rm -f $(BUILD)/vrf_top/results/1_*
	$(call orfs,vrf_top,$(TOP_DONT_USE)) $(BUILD)/vrf_top/results/1_2_yosys.v
	cmp -s $(BUILD)/vrf_top/results/1_2_yosys.v $(BUILD)/vrf_top/synth.v \
		|| cp $(BUILD)/vrf_top/results/1_2_yosys.v $(BUILD)/vrf_top/synth.v
	touch $@

# make looks at synth.v's date again after this empty recipe, so the stages after it run only
# when the netlist was replaced.
$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	@test -f $@

synth-quadrant: $(BUILD)/vrf_quadrant/synth.v
synth-top: $(BUILD)/vrf_top/synth.v

-include flow/Makefile.pnr
-include flow/Makefile.handoff

# Continuous integration
.PHONY: ci
ci:
	bash scripts/ci.sh

# Sign-off: both levels to GDS, the signoff command in every workload, and the project's own checks
.PHONY: signoff
signoff:
	bash scripts/signoff.sh
