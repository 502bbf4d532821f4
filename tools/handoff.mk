# Tool commands of the hand-off views

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_SETTINGS = $(LAYOUT_SETTINGS) corners $(HANDOFF_CORNERS) modes $(HANDOFF_MODES)

# Keep the progress lines of a step on the terminal, and its log in the work folder. Arguments: folder, step.
HANDOFF_LOG = 2>&1 | tee $(HANDOFF_WORK)/$(1)/$(2).log | { grep -E '^(Lane views|Top views|Hand-off|Netlist|Error|\[ERROR)' || true; }

# Copy a level's GDS and its parasitics under each corner's name, and write its netlist and each mode's constraints.
# Arguments: level, results, environment, hand-off folder name.
HANDOFF_LEVEL = mkdir -p $(HANDOFF)/$(4) $(HANDOFF_WORK)/$(4) && \
	cp $(2)/final.gds $(HANDOFF)/$(4)/$(1).gds && \
	for corner in $(HANDOFF_CORNERS); do cp $(2)/5_route.spef $(HANDOFF)/$(4)/$(1)_$$corner.spef; done && \
	$(3) NETLIST_OUT=$(HANDOFF)/$(4)/$(1).v $(PNR) flow/export_netlist.tcl $(call HANDOFF_LOG,$(4),netlist) && \
	for mode in $(HANDOFF_MODES); do \
	$(3) SIGNOFF_MODE=$$mode SDC_OUT=$(HANDOFF)/$(4)/$(1)_$$mode.sdc $(PNR) flow/handoff.tcl \
	$(call HANDOFF_LOG,$(4),sdc_$$mode) || exit 1; \
	done

# Copy a level's layout and timing views. Arguments: level, views folder, hand-off folder name.
HANDOFF_VIEWS = cp $(2)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(2)/$(1)_$(corner).lib) $(HANDOFF)/$(3)/

# Write the top's layout view and each corner's timing view in a session of its own, into the work folder.
# Arguments: environment, hand-off folder name.
HANDOFF_TOP_VIEWS = for corner in SS TT FF; do \
	$(1) CORNER=$$corner VIEWS=$(HANDOFF_WORK)/$(2) $(PNR) flow/lane_abstract.tcl \
	$(call HANDOFF_LOG,$(2),abstract_$$corner) || exit 1; \
	done

# Fail on a missing or empty view, and list the views with their sizes. Arguments: level, hand-off folder name.
HANDOFF_CHECK = for file in $(addprefix $(HANDOFF)/$(2)/,$(1).gds $(1).lef $(1).v \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc)); do \
	test -s $$file || { echo "Hand-off: $$file is missing or empty"; exit 1; }; \
	echo "Hand-off: $$(stat -c %s $$file) bytes $$file"; \
	done

HANDOFF_LANE_INPUTS = $(BUILD)/ekf_lane/final.gds $(BUILD)/ekf_lane/5_route.odb $(BUILD)/ekf_lane/5_route.spef \
	$(LANE_VIEWS) constraints/ekf_lane.sdc $(LAYOUT_COMMON) flow/export_netlist.tcl flow/handoff.tcl
HANDOFF_TOP_INPUTS = $(BUILD)/ekf_tracker/final.gds $(BUILD)/ekf_tracker/5_route.odb \
	$(BUILD)/ekf_tracker/5_route.spef $(LANE_VIEWS) constraints/ekf_tracker.sdc $(LAYOUT_COMMON) \
	flow/export_netlist.tcl flow/handoff.tcl flow/lane_abstract.tcl

.PHONY: handoff handoff-lane handoff-top handoff-lane-eco handoff-top-eco

handoff: handoff-lane handoff-top handoff-lane-eco handoff-top-eco

handoff-lane: gds-lane abstract-lane
	$(call stage,$@,$(HANDOFF_WORK)/ekf_lane/handoff.sha256,$(HANDOFF_LANE_INPUTS),$(HANDOFF_SETTINGS),\
	$(call HANDOFF_LEVEL,ekf_lane,$(BUILD)/ekf_lane,$(call LAYOUT_ENV,ekf_lane),ekf_lane) && \
	$(call HANDOFF_VIEWS,ekf_lane,$(BUILD)/ekf_lane,ekf_lane) && \
	$(call HANDOFF_CHECK,ekf_lane,ekf_lane))

handoff-top: gds-top abstract-lane
	$(call stage,$@,$(HANDOFF_WORK)/ekf_tracker/handoff.sha256,$(HANDOFF_TOP_INPUTS),$(HANDOFF_SETTINGS),\
	$(call HANDOFF_LEVEL,ekf_tracker,$(BUILD)/ekf_tracker,$(call LAYOUT_ENV,ekf_tracker),ekf_tracker) && \
	$(call HANDOFF_TOP_VIEWS,$(call LAYOUT_ENV,ekf_tracker),ekf_tracker) && \
	$(call HANDOFF_VIEWS,ekf_tracker,$(HANDOFF_WORK)/ekf_tracker,ekf_tracker) && \
	$(call HANDOFF_CHECK,ekf_tracker,ekf_tracker))

handoff-lane-eco: gds-lane-eco abstract-lane-eco
	$(call stage,$@,$(HANDOFF_WORK)/ekf_lane_eco/handoff.sha256,$(call eco_paths,$(HANDOFF_LANE_INPUTS)),\
	$(HANDOFF_SETTINGS),\
	$(call HANDOFF_LEVEL,ekf_lane,$(BUILD)/ekf_lane_eco,$(call ECO_ENV,ekf_lane),ekf_lane_eco) && \
	$(call HANDOFF_VIEWS,ekf_lane,$(BUILD)/ekf_lane_eco,ekf_lane_eco) && \
	$(call HANDOFF_CHECK,ekf_lane,ekf_lane_eco))

handoff-top-eco: gds-top-eco abstract-lane-eco
	$(call stage,$@,$(HANDOFF_WORK)/ekf_tracker_eco/handoff.sha256,$(call eco_paths,$(HANDOFF_TOP_INPUTS)),\
	$(HANDOFF_SETTINGS),\
	$(call HANDOFF_LEVEL,ekf_tracker,$(BUILD)/ekf_tracker_eco,$(call ECO_ENV,ekf_tracker),ekf_tracker_eco) && \
	$(call HANDOFF_TOP_VIEWS,$(call ECO_ENV,ekf_tracker),ekf_tracker_eco) && \
	$(call HANDOFF_VIEWS,ekf_tracker,$(HANDOFF_WORK)/ekf_tracker_eco,ekf_tracker_eco) && \
	$(call HANDOFF_CHECK,ekf_tracker,ekf_tracker_eco))
