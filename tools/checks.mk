# Project checks

CHECKS := $(BUILD)/checks
CHECK_THREADS ?= 3
CHECK_SEED ?= 1
CHECK_RTL ?= rtl/macros/fakeregfile_64x64.v $(wildcard rtl/common/*.sv) $(wildcard rtl/lane/*.sv) \
	$(wildcard rtl/top/*.sv)
CHECK_KIT_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RESET_CYCLES ?= 8

# The routed levels that the layout checks read: the first closed ones unless the ECO's or another top are named
TOP_LEVEL ?= ekf_tracker
TOP_SDC ?= constraints/ekf_tracker.sdc
LANE_DIR ?= $(BUILD)/ekf_lane
TOP_DIR ?= $(BUILD)/ekf_tracker
LANE_REPORT ?= $(BUILD)/signoff/ekf_lane/report.json
TOP_REPORT ?= $(BUILD)/signoff/ekf_tracker/report.json

LANE_NETLIST ?= $(CHECKS)/flat/ekf_lane.v
TOP_NETLIST ?= $(CHECKS)/flat/$(TOP_LEVEL).v
LANE_SYNTH_NETLIST ?= $(BUILD)/ekf_lane/synth.v
TOP_SYNTH_NETLIST ?= $(BUILD)/ekf_tracker/synth.v

# Two scan chains in every lane and two of the top's own
TOP_CHAINS ?= $(shell expr 2 \* $(NUM_LANES) + 2)

# Simulate the reset of the top at NUM_LANES, or of the wrapper that RESET_WRAPPER names, which sets its own count
RESET_WRAPPER ?=
RESET_RTL = $(strip $(CHECK_RTL) $(if $(RESET_WRAPPER),-DTRACKER_WRAPPER=$(RESET_WRAPPER) $(wildcard rtl/*/$(RESET_WRAPPER).sv)))

.PHONY: checks checks-eco ir-budget-eco scan-flush-lane scan-flush-top reset-x slvt-lane slvt-top ir-budget flat-netlists
.PHONY: checks-top8 ir-budget-top8 check-floorplan-top8 bumps-top8 check-bumps-top8 check-banned-top8

checks: flat-timing slvt-lane slvt-top reset-x scan-flush-lane scan-flush-top

# The same checks on the ECO's databases, in a folder of their own. The ECO leaves the RTL as it is, so the four-state
# reset simulation of the RTL is run again as it stands.
ECO_CHECKS = CHECKS=$(BUILD)/checks_eco LANE_DIR=$(BUILD)/ekf_lane_eco TOP_DIR=$(BUILD)/ekf_tracker_eco \
	LANE_REPORT=$(BUILD)/signoff/ekf_lane_eco/report.json TOP_REPORT=$(BUILD)/signoff/ekf_tracker_eco/report.json

checks-eco:
	$(MAKE) --no-print-directory checks $(ECO_CHECKS)

ir-budget-eco:
	$(MAKE) --no-print-directory ir-budget $(ECO_CHECKS)

# The eight-lane derivative's checks, with the lane after its ECO, whose own checks are those of checks-eco
CHECKS_TOP8 = $(BUILD)/checks_top8
TOP8_CHECKS = CHECKS=$(CHECKS_TOP8) TOP_LEVEL=$(TOP8) TOP_DIR=$(TOP8_FINAL) TOP_SDC=$(TOP8_SDC) \
	NUM_LANES=$(TOP8_LANES) RESET_WRAPPER=$(TOP8) TOP_SYNTH_NETLIST=$(TOP8_DIR)/synth.v LANE_DIR=$(BUILD)/ekf_lane_eco \
	LANE_REPORT=$(BUILD)/signoff/ekf_lane_eco/report.json TOP_REPORT=$(BUILD)/signoff/$(TOP8)/report.json

checks-top8:
	$(MAKE) --no-print-directory flat-timing scan-flush-top reset-x slvt-top $(TOP8_CHECKS)

ir-budget-top8:
	$(MAKE) --no-print-directory ir-budget $(TOP8_CHECKS)

# Shift patterns through every chain of a routed netlist, which flat timing writes
scan-flush-lane: flat-netlists
	python3 scripts/scan_flush.py ekf_lane $(LANE_NETLIST) --build $(CHECKS) --threads $(CHECK_THREADS) \
		--seed $(CHECK_SEED)

scan-flush-top: flat-netlists
	python3 scripts/scan_flush.py $(TOP_LEVEL) $(TOP_NETLIST) --lane-netlist $(LANE_NETLIST) --build $(CHECKS) \
		--chains $(TOP_CHAINS) --threads $(CHECK_THREADS) --seed $(CHECK_SEED)

# Simulate the RTL in four states from an unknown start
reset-x:
	@mkdir -p $(CHECKS)/reset
	@echo "reset-x: simulating in four states, log $(CHECKS)/reset/reset_x.log"
	poppy sim --top reset_x_tb -GNUM_LANES=$(NUM_LANES) --threads $(CHECK_THREADS) \
		--build-threads $(CHECK_THREADS) --cache $(CHECKS)/reset/cache --seed $(CHECK_SEED) \
		tests/reset/reset_x_tb.sv $(RESET_RTL) -v $(CHECK_KIT_CELLS) +reset_cycles=$(RESET_CYCLES) \
		2>&1 | tee $(CHECKS)/reset/reset_x.log | grep -E '^(reset-x|.*(Error|error|ERROR))'; \
	grep -q '^reset-x: PASS' $(CHECKS)/reset/reset_x.log

# Count cells by threshold flavour
slvt-lane: flat-netlists
	python3 scripts/slvt_share.py ekf_lane $(LANE_SYNTH_NETLIST) $(LANE_NETLIST) --build $(CHECKS)

slvt-top: flat-netlists
	python3 scripts/slvt_share.py $(TOP_LEVEL) $(TOP_SYNTH_NETLIST) $(TOP_NETLIST) --build $(CHECKS)

# Time both routed levels flat, each lane with its own parasitics, at the slow and fast corners in both modes, and
# check insertion, skew and the port registers' clock arrival
FLAT := $(CHECKS)/flat
FLAT_ENV = LEVEL=$(TOP_LEVEL) RESULTS=$(TOP_DIR) LANE_RESULTS=$(LANE_DIR) FLAT_RESULTS=$(FLAT) THREADS=$(THREADS) \
	SDC=$(TOP_SDC) NUM_LANES=$(NUM_LANES)

.PHONY: flat-timing

# Write both routed netlists, which flat timing, the scan flush and the SLVT count read, before any of them starts
flat-netlists:
	@mkdir -p $(FLAT)
	@for level in ekf_lane $(TOP_LEVEL); do \
		LEVEL=$$level RESULTS=$$(if [ $$level = ekf_lane ]; then echo $(LANE_DIR); else echo $(TOP_DIR); fi) \
			LANE_RESULTS=$(LANE_DIR) NETLIST_OUT=$(FLAT)/$$level.v \
			$(PNR) flow/export_netlist.tcl > $(FLAT)/$$level.export.log 2>&1 || { tail -5 $(FLAT)/$$level.export.log; exit 1; }; \
	done

flat-timing: flat-netlists
	@failed=0; for corner in SS FF; do for mode in func shift; do \
		status=0; \
		$(FLAT_ENV) CORNER=$$corner SIGNOFF_MODE=$$mode $(PNR) flow/flat_timing.tcl > $(FLAT)/$$corner.$$mode.log 2>&1 \
			|| status=1; \
		grep '^flat:' $(FLAT)/$$corner.$$mode.log || { tail -3 $(FLAT)/$$corner.$$mode.log; status=1; }; \
		failed=$$((failed + status)); \
	done; done; \
	echo "flat-timing: $$failed of 4 sessions failed"; test $$failed -eq 0

# Check the lane's and the top's static drop, read from their sign-off reports, against their shares
ir-budget:
	python3 scripts/ir_budget.py --lane $(LANE_REPORT) --top $(TOP_REPORT)

# Hold the placed derivative to the floorplan and scan targets
check-floorplan-top8: place-top8
	python3 scripts/check_floorplan.py $(TOP8) $(TOP8_DIR)/3_place.def --lef $(BUILD)/ekf_lane_eco/ekf_lane.lef \
		--lanes $(TOP8_LANES) --aspect 7

# Write the derivative's bump feed points from its routed database, or check the committed copy against them
bumps-top8: balance-top8
	python3 scripts/bump_sources.py $(TOP8_FINAL)/5_route.def --out signoff/$(TOP8).bumps.toml

check-bumps-top8: balance-top8
	@mkdir -p $(CHECKS_TOP8)
	python3 scripts/bump_sources.py $(TOP8_FINAL)/5_route.def --out $(CHECKS_TOP8)/$(TOP8).bumps.toml
	diff -q signoff/$(TOP8).bumps.toml $(CHECKS_TOP8)/$(TOP8).bumps.toml

# Count banned instances in the derivative's database
check-banned-top8: gds-top8
	python3 scripts/banned_cells.py $(TOP8_FINAL)/final.def
