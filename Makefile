# Ambanja-EKF build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := all

BUILD := build
THREADS := 4
NUM_LANES ?= 6

# Sources
COMMON_RTL := $(sort $(wildcard rtl/common/*.sv))
LANE_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/lane/*.sv))
TOP_RTL := $(COMMON_RTL) rtl/lane/ekf_lane.sv $(sort $(wildcard rtl/top/*.sv))

# Cells that no step may choose: the platform's smallest ones, flops without a scan twin, latches, and the scan
# flops and clock gates, which only the scan swap and the RTL place
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*

# Synthesis also keeps every flop in LVT
export SYNTH_DONT_USE := $(DONT_USE_CELLS) DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL

include tools/flow.mk
-include tools/sim.mk

# Run a stage only when the content of its inputs or settings has changed since it last passed.
# Arguments: name, stamp file, input files, settings, command.
define stage
	@mkdir -p $(dir $(2))
	@hash=$$( { echo '$(4)'; sha256sum $(3); } | sha256sum | cut -c1-64 ); \
	if [ -f $(2) ] && [ "$$(cat $(2))" = "$$hash" ]; then \
		echo "$(1): inputs unchanged"; \
	else \
		rm -f $(2); \
		echo "$(1): running"; \
		if ! ( $(5) ); then echo "$(1): failed"; exit 1; fi; \
		echo "$$hash" > $(2); \
		echo "$(1): done"; \
	fi
endef

.PHONY: all synth synth-lane synth-top equiv-lane signoff-ci early-lane early-top early-top8 ci clean

all: synth

# Synthesis

SYNTH_SETTINGS = $(SYNTH_VERSION) threads $(THREADS) lanes $(NUM_LANES) $(SYNTH_DONT_USE)
SYNTH_LANE_INPUTS = $(LANE_RTL) constraints/ekf_lane.sdc /opt/signoff/sdc.tcl tools/synth_ekf_lane.tcl tools/synth_counts.tcl
SYNTH_TOP_INPUTS = $(TOP_RTL) constraints/ekf_tracker.sdc /opt/signoff/sdc.tcl tools/synth_ekf_tracker.tcl tools/synth_counts.tcl

synth: synth-lane synth-top

synth-lane:
	$(call stage,$@,$(BUILD)/ekf_lane/synth.sha256,$(SYNTH_LANE_INPUTS),$(SYNTH_SETTINGS),$(SYNTH_LANE) && cp constraints/ekf_lane.sdc $(BUILD)/ekf_lane/synth.sdc)

synth-top:
	$(call stage,$@,$(BUILD)/ekf_tracker/synth.sha256,$(SYNTH_TOP_INPUTS),$(SYNTH_SETTINGS),$(SYNTH_TOP) && cp constraints/ekf_tracker.sdc $(BUILD)/ekf_tracker/synth.sdc)

# Floorplan, placement and routing

LANE_PLACED_NETLIST = $(BUILD)/ekf_lane/placed.v
LANE_PLACED_DEF = $(BUILD)/ekf_lane/3_place.def

# ---- Floorplan and placement -------------------------------------------------------------------------------

LAYOUT_ENV = LEVEL=$(1) RESULTS=$(BUILD)/$(1) LANE_RESULTS=$(BUILD)/ekf_lane NETLIST=$(BUILD)/$(1)/synth.v \
	SDC=constraints/$(1).sdc THREADS=$(THREADS) NUM_LANES=$(NUM_LANES)
LAYOUT_LOG = 2>&1 | tee $(BUILD)/$(1)/$(2).log | { grep -E '^(Lane|Top|South|Central|Spine|Regions|Scan|Placed|Cells|Pictures|Congestion|scan:|worst|tns|Error|\[ERROR)' || true; }
LAYOUT_SETTINGS = $(PNR_VERSION) threads $(THREADS) lanes $(NUM_LANES) $(DONT_USE_CELLS)
LANE_VIEWS = $(BUILD)/ekf_lane/ekf_lane.lef $(foreach corner,ss tt ff,$(BUILD)/ekf_lane/ekf_lane_$(corner).lib)
LAYOUT_COMMON = flow/settings.tcl /opt/signoff/sdc.tcl $(PNR_HOOK_FILES)
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_splash -no_init -exit flow/picture.tcl

FLOORPLAN_LANE_INPUTS = $(BUILD)/ekf_lane/synth.v constraints/ekf_lane.sdc $(LAYOUT_COMMON) flow/lane_floorplan.tcl flow/lane_pdn.tcl
PLACE_LANE_INPUTS = $(BUILD)/ekf_lane/2_floorplan.odb constraints/ekf_lane.sdc $(LAYOUT_COMMON) flow/place.tcl flow/scan_insert.tcl \
	flow/spares.tcl
ABSTRACT_LANE_INPUTS = $(BUILD)/ekf_lane/5_route.odb $(BUILD)/ekf_lane/5_route.spef constraints/ekf_lane.sdc $(LAYOUT_COMMON) \
	flow/lane_abstract.tcl
FLOORPLAN_TOP_INPUTS = $(BUILD)/ekf_tracker/synth.v $(LANE_VIEWS) \
	constraints/ekf_tracker.sdc $(LAYOUT_COMMON) flow/top_floorplan.tcl flow/top_pdn.tcl
PLACE_TOP_INPUTS = $(BUILD)/ekf_tracker/2_floorplan.odb $(LANE_VIEWS) \
	constraints/ekf_tracker.sdc $(LAYOUT_COMMON) flow/place.tcl flow/scan_insert.tcl flow/spares.tcl

.PHONY: floorplan-lane place-lane abstract-lane floorplan-top place-top picture-lane picture-top
.PHONY: check-floorplan check-floorplan-lane check-floorplan-top

floorplan-lane: synth-lane
	$(call stage,$@,$(BUILD)/ekf_lane/floorplan.sha256,$(FLOORPLAN_LANE_INPUTS),$(LAYOUT_SETTINGS),\
	$(call LAYOUT_ENV,ekf_lane) $(PNR) flow/lane_floorplan.tcl $(call LAYOUT_LOG,ekf_lane,2_floorplan))

place-lane: floorplan-lane
	$(call stage,$@,$(BUILD)/ekf_lane/place.sha256,$(PLACE_LANE_INPUTS),$(LAYOUT_SETTINGS),\
	$(call LAYOUT_ENV,ekf_lane) $(PNR) flow/place.tcl $(call LAYOUT_LOG,ekf_lane,3_place))

# Write each corner's timing view of the routed lane in a session of its own
abstract-lane: route-lane
	$(call stage,$@,$(BUILD)/ekf_lane/abstract.sha256,$(ABSTRACT_LANE_INPUTS),$(LAYOUT_SETTINGS),\
	for corner in SS TT FF; do \
	$(call LAYOUT_ENV,ekf_lane) CORNER=$$corner $(PNR) flow/lane_abstract.tcl $(call LAYOUT_LOG,ekf_lane,abstract_$$corner) || exit 1; \
	done)

floorplan-top: synth-top abstract-lane
	$(call stage,$@,$(BUILD)/ekf_tracker/floorplan.sha256,$(FLOORPLAN_TOP_INPUTS),$(LAYOUT_SETTINGS),\
	$(call LAYOUT_ENV,ekf_tracker) $(PNR) flow/top_floorplan.tcl $(call LAYOUT_LOG,ekf_tracker,2_floorplan))

place-top: floorplan-top
	$(call stage,$@,$(BUILD)/ekf_tracker/place.sha256,$(PLACE_TOP_INPUTS),$(LAYOUT_SETTINGS),\
	$(call LAYOUT_ENV,ekf_tracker) $(PNR) flow/place.tcl $(call LAYOUT_LOG,ekf_tracker,3_place))

picture-lane: place-lane
	$(call LAYOUT_ENV,ekf_lane) $(PICTURE) $(call LAYOUT_LOG,ekf_lane,picture)

picture-top: place-top
	$(call LAYOUT_ENV,ekf_tracker) $(PICTURE) $(call LAYOUT_LOG,ekf_tracker,picture)

check-floorplan: check-floorplan-lane check-floorplan-top

check-floorplan-lane: place-lane
	python3 scripts/check_floorplan.py ekf_lane $(BUILD)/ekf_lane/3_place.def --scan-def $(BUILD)/ekf_lane/3_0_place_scan.def

check-floorplan-top: place-top
	python3 scripts/check_floorplan.py ekf_tracker $(BUILD)/ekf_tracker/3_place.def --lef $(BUILD)/ekf_lane/ekf_lane.lef

# ---- End of floorplan and placement ------------------------------------------------------------------------

# Equivalence

EQUIV_LANE_INPUTS = $(LANE_PLACED_NETLIST) $(BUILD)/ekf_lane/synth.v $(LANE_RTL) tools/equiv.sh tools/equiv_job.yaml

equiv-lane: place-lane
	$(call stage,$@,$(BUILD)/ekf_lane/equiv.sha256,$(EQUIV_LANE_INPUTS),$(EQUIV_VERSION) $(SYNTH_VERSION),$(EQUIV_LANE))

# Checks

-include tools/checks.mk
-include tools/route.mk
-include tools/eco.mk
-include tools/handoff.mk
-include tools/tracker8.mk

# Cores for each sign-off run, which sets no layout result
SIGNOFF_THREADS ?= $(THREADS)
SIGNOFF = signoff run -j $(SIGNOFF_THREADS)

signoff-ci:
	$(SIGNOFF) signoff/ekf_tracker.toml --only lock,design,bench --out $(BUILD)/signoff/ekf_tracker.ci

early-lane: place-lane
	$(SIGNOFF) signoff/ekf_lane.toml --early $(LANE_PLACED_DEF) --out $(BUILD)/signoff/ekf_lane.early

early-top: place-top
	$(SIGNOFF) signoff/ekf_tracker.toml --early $(BUILD)/ekf_tracker/3_place.def --out $(BUILD)/signoff/ekf_tracker.early

early-top8: place-top8
	$(SIGNOFF) signoff/ekf_tracker8.toml --early $(BUILD)/ekf_tracker8/3_place.def --out $(BUILD)/signoff/ekf_tracker8.early

ci: signoff-ci early-top early-top8 early-lane equiv-lane

# Build both levels to GDS and through the kit update ECO, and the eight-lane top on the updated kit, run the project's
# own checks, sign off the lane and then the top, first closed and after the ECO, then the eight-lane top, and read the
# drops. Every step runs even if an earlier one fails, and the target fails if any did. SIGNOFF_FLAGS passes options to
# each sign-off run, such as --record.
.PHONY: signoff
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS = "$(MAKE) --no-print-directory checks check-floorplan check-bumps" \
	"$(SIGNOFF) signoff/ekf_lane.toml $(SIGNOFF_FLAGS)" "$(SIGNOFF) signoff/ekf_tracker.toml $(SIGNOFF_FLAGS)" \
	"$(MAKE) --no-print-directory ir-budget" \
	"$(MAKE) --no-print-directory checks-eco check-banned-lane check-banned-top" \
	"$(SIGNOFF) signoff/ekf_lane_eco.toml $(SIGNOFF_FLAGS)" "$(SIGNOFF) signoff/ekf_tracker_eco.toml $(SIGNOFF_FLAGS)" \
	"$(MAKE) --no-print-directory ir-budget-eco" \
	"$(MAKE) --no-print-directory checks-top8 check-floorplan-top8 check-bumps-top8 check-banned-top8" \
	"$(SIGNOFF) signoff/ekf_tracker8.toml $(SIGNOFF_FLAGS)" "$(MAKE) --no-print-directory ir-budget-top8"

signoff: gds-top abstract-lane eco gds-top8
	@failed=0; for step in $(SIGNOFF_STEPS); do \
		echo "signoff: $$step"; $$step || { failed=$$((failed + 1)); echo "signoff: failed: $$step"; }; \
	done; \
	echo "signoff: $$failed steps failed"; test $$failed -eq 0

# Write the bumps' feed points from the routed top, or check the committed copy against them
.PHONY: bumps check-bumps

bumps: route-top
	python3 scripts/bump_sources.py $(BUILD)/ekf_tracker/5_route.def --out signoff/ekf_tracker.bumps.toml

check-bumps: route-top
	python3 scripts/bump_sources.py $(BUILD)/ekf_tracker/5_route.def --out $(BUILD)/ekf_tracker/bumps.toml
	diff -q signoff/ekf_tracker.bumps.toml $(BUILD)/ekf_tracker/bumps.toml

clean:
	rm -rf $(BUILD)/ekf_lane $(BUILD)/ekf_tracker

# Kit update

KIT := $(BUILD)/kit
KIT_PLATFORM = $(FLOW_HOME)/platforms/asap7
KIT_INPUTS = scripts/kit_update.py scripts/liberty.py flow/settings.tcl flow/banned_cells.txt \
	$(KIT_PLATFORM)/setRC.tcl $(KIT_PLATFORM)/rcx_patterns.rules \
	$(sort $(wildcard $(KIT_PLATFORM)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_*_nldm_2*.lib*))

.PHONY: kit-update check-banned-lane check-banned-top

# Hold the committed banned list to the kit, and write the scaled RC, extraction rules and dont-use list
kit-update:
	$(call stage,$@,$(KIT)/kit.sha256,$(KIT_INPUTS),$(FLOW_HOME),python3 scripts/kit_update.py --out $(KIT))

# Count banned instances in the ECO databases
check-banned-lane:
	python3 scripts/banned_cells.py $(BUILD)/ekf_lane_eco/final.def

check-banned-top:
	python3 scripts/banned_cells.py $(BUILD)/ekf_tracker_eco/final.def

# Survivor replay
# Apply each listed mutant of a mutants check to a renamed copy of the RTL, run the bench's cases and seeded stress
# stimuli on the original and the copy side by side, and compare every output port in every cycle. The caught
# controls must differ. REPLAY_MUTANTS and REPLAY_CONTROLS take numbers or survivors, caught, auto, none.
REPLAY_CSV ?= $(BUILD)/signoff/ekf_tracker/mutants/mutants.csv
REPLAY_DESIGN ?= design.json
REPLAY_MUTANTS ?= survivors
REPLAY_CONTROLS ?= auto
REPLAY_STRESS ?= 8
REPLAY_CYCLES ?= 36000
REPLAY_JOBS ?= 4
REPLAY_OUT ?= $(BUILD)/replay/$(notdir $(patsubst %/mutants/mutants.csv,%,$(REPLAY_CSV)))
REPLAY_MODELS ?= rtl/macros/fakeregfile_64x64.v
REPLAY_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: mutant-replay

mutant-replay:
	python3 scripts/mutant_replay.py $(REPLAY_CSV) $(REPLAY_DESIGN) --out $(REPLAY_OUT) \
		--mutants $(REPLAY_MUTANTS) --controls $(REPLAY_CONTROLS) --stress $(REPLAY_STRESS) \
		--cycles $(REPLAY_CYCLES) --jobs $(REPLAY_JOBS) $(foreach model,$(REPLAY_MODELS),--model $(model)) \
		$(foreach cells,$(REPLAY_CELLS),-v $(cells))
