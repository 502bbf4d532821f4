# Project checks

CHECKS := $(BUILD)/checks
CHECK_THREADS ?= 3
CHECK_SEED ?= 1
CHECK_RTL ?= rtl/macros/fakeregfile_64x64.v $(wildcard rtl/common/*.sv) $(wildcard rtl/lane/*.sv) \
	$(wildcard rtl/top/*.sv)
CHECK_KIT_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RESET_CYCLES ?= 8

# The routed levels that the layout checks read: the first closed ones unless the ECO's are named
LANE_DIR ?= $(BUILD)/ekf_lane
TOP_DIR ?= $(BUILD)/ekf_tracker
LANE_REPORT ?= $(BUILD)/signoff/ekf_lane/report.json
TOP_REPORT ?= $(BUILD)/signoff/ekf_tracker/report.json

LANE_NETLIST ?= $(CHECKS)/flat/ekf_lane.v
TOP_NETLIST ?= $(CHECKS)/flat/ekf_tracker.v
LANE_SYNTH_NETLIST ?= $(BUILD)/ekf_lane/synth.v
TOP_SYNTH_NETLIST ?= $(BUILD)/ekf_tracker/synth.v

.PHONY: checks checks-eco ir-budget-eco scan-flush-lane scan-flush-top reset-x slvt-lane slvt-top ir-budget

checks: flat-timing slvt-lane slvt-top reset-x scan-flush-lane scan-flush-top

# The same checks on the ECO's databases, in a folder of their own. The ECO leaves the RTL as it is, so the four-state
# reset simulation of the RTL is run again as it stands.
ECO_CHECKS = CHECKS=$(BUILD)/checks_eco LANE_DIR=$(BUILD)/ekf_lane_eco TOP_DIR=$(BUILD)/ekf_tracker_eco \
	LANE_REPORT=$(BUILD)/signoff/ekf_lane_eco/report.json TOP_REPORT=$(BUILD)/signoff/ekf_tracker_eco/report.json

checks-eco:
	$(MAKE) --no-print-directory checks $(ECO_CHECKS)

ir-budget-eco:
	$(MAKE) --no-print-directory ir-budget $(ECO_CHECKS)

# Shift patterns through every chain of a routed netlist, which flat timing writes
scan-flush-lane:
	python3 scripts/scan_flush.py ekf_lane $(LANE_NETLIST) --build $(CHECKS) --threads $(CHECK_THREADS) \
		--seed $(CHECK_SEED)

scan-flush-top:
	python3 scripts/scan_flush.py ekf_tracker $(TOP_NETLIST) --lane-netlist $(LANE_NETLIST) --build $(CHECKS) \
		--threads $(CHECK_THREADS) --seed $(CHECK_SEED)

# Simulate the RTL in four states from an unknown start
reset-x:
	@mkdir -p $(CHECKS)/reset
	@echo "reset-x: simulating in four states, log $(CHECKS)/reset/reset_x.log"
	poppy sim --top reset_x_tb -GNUM_LANES=$(NUM_LANES) --threads $(CHECK_THREADS) \
		--build-threads $(CHECK_THREADS) --cache $(CHECKS)/reset/cache --seed $(CHECK_SEED) \
		tests/reset/reset_x_tb.sv $(CHECK_RTL) -v $(CHECK_KIT_CELLS) +reset_cycles=$(RESET_CYCLES) \
		2>&1 | tee $(CHECKS)/reset/reset_x.log | grep -E '^(reset-x|.*(Error|error|ERROR))'; \
	grep -q '^reset-x: PASS' $(CHECKS)/reset/reset_x.log

# Count cells by threshold flavour
slvt-lane:
	python3 scripts/slvt_share.py ekf_lane $(LANE_SYNTH_NETLIST) $(LANE_NETLIST) --build $(CHECKS)

slvt-top:
	python3 scripts/slvt_share.py ekf_tracker $(TOP_SYNTH_NETLIST) $(TOP_NETLIST) --build $(CHECKS)

# Time both routed levels flat, each lane with its own parasitics, at the slow and fast corners in both modes, and
# check insertion, skew and the port registers' clock arrival
FLAT := $(CHECKS)/flat
FLAT_ENV = LEVEL=ekf_tracker RESULTS=$(TOP_DIR) LANE_RESULTS=$(LANE_DIR) FLAT_RESULTS=$(FLAT) THREADS=$(THREADS)

.PHONY: flat-timing

flat-timing:
	@mkdir -p $(FLAT)
	@for level in ekf_lane ekf_tracker; do \
		LEVEL=$$level RESULTS=$$(if [ $$level = ekf_lane ]; then echo $(LANE_DIR); else echo $(TOP_DIR); fi) \
			LANE_RESULTS=$(LANE_DIR) NETLIST_OUT=$(FLAT)/$$level.v \
			$(PNR) flow/export_netlist.tcl > $(FLAT)/$$level.export.log 2>&1 || { tail -5 $(FLAT)/$$level.export.log; exit 1; }; \
	done
	@failed=0; for corner in SS FF; do for mode in func shift; do \
		$(FLAT_ENV) CORNER=$$corner SIGNOFF_MODE=$$mode $(PNR) flow/flat_timing.tcl > $(FLAT)/$$corner.$$mode.log 2>&1 \
			|| failed=$$((failed + 1)); \
		grep '^flat:' $(FLAT)/$$corner.$$mode.log || { tail -3 $(FLAT)/$$corner.$$mode.log; failed=$$((failed + 1)); }; \
	done; done; \
	echo "flat-timing: $$failed of 4 sessions failed"; test $$failed -eq 0

# Check the lane's and the top's static drop, read from their sign-off reports, against their shares
ir-budget:
	python3 scripts/ir_budget.py --lane $(LANE_REPORT) --top $(TOP_REPORT)
