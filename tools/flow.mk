# Tool commands of the flow

SYNTH_VERSION := $(shell gatesyn --version 2>&1)
PNR_VERSION := $(shell laypnr --version 2>&1)
EQUIV_VERSION := $(shell eqcheck --version 2>&1)

# Run a layout script, with the hooks that hold this tool's own commands
PNR = laypnr -threads $(THREADS) -no_splash -exit
export PNR_HOOKS := tools/hooks
PNR_HOOK_FILES := $(sort $(wildcard tools/hooks/*.tcl))

# Synthesize the lane flat
SYNTH_LANE = gatesyn tools/synth_ekf_lane.tcl $(BUILD)/ekf_lane $(THREADS) constraints/ekf_lane.sdc \
	$(LANE_RTL) 2>&1 | tee $(BUILD)/ekf_lane/synth.log | grep -E '^(synth |Warning|ERROR|Note: \[FLOW-04[02]\])'

# Synthesize the top with the lanes as black boxes
SYNTH_TOP = gatesyn tools/synth_ekf_tracker.tcl $(BUILD)/ekf_tracker $(THREADS) constraints/ekf_tracker.sdc \
	ekf_tracker $(NUM_LANES) $(TOP_RTL) 2>&1 | tee $(BUILD)/ekf_tracker/synth.log | grep -E '^(synth |Warning|ERROR|Note: \[FLOW-04[02]\])'

# Prove the lane's placed scan netlist equal to its RTL
EQUIV_LANE = bash tools/equiv.sh ekf_lane $(BUILD)/ekf_lane $(LANE_PLACED_NETLIST) $(THREADS) $(LANE_RTL)
