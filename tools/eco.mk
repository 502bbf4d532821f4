# Tool commands of the kit update ECO of both levels

# Write each level's ECO beside its closed results, in a folder named after the level with _eco. The top reads the
# lane's ECO views.
eco_paths = $(subst /ekf_tracker/,/ekf_tracker_eco/,$(subst /ekf_lane/,/ekf_lane_eco/,$(1)))
ECO_ENV = $(call LAYOUT_ENV,$(1)) RESULTS=$(BUILD)/$(1)_eco LANE_RESULTS=$(BUILD)/ekf_lane_eco CLOSED_RESULTS=$(BUILD)/$(1) \
	KIT_RC_SCRIPT=$(KIT)/setRC.tcl KIT_RC_RULES=$(KIT)/rcx_patterns.rules KIT_DONT_USE=$(KIT)/dont_use.tcl \
	ROUTE_THREADS=$(ROUTE_THREADS)
ECO_LOG = 2>&1 | tee $(BUILD)/$(1)/$(2).log | { grep -E '^(Banned|Before|Replaced|Repaired|Routed|After|Cells|Detailed route|Antennas|Save|ECO|Error|\[ERROR)' || true; }
ECO_INPUTS = $(KIT)/setRC.tcl $(KIT)/rcx_patterns.rules $(KIT)/dont_use.tcl $(LAYOUT_COMMON) flow/eco.tcl

ECO_LANE_INPUTS = $(BUILD)/ekf_lane/5_route.odb constraints/ekf_lane.sdc $(ECO_INPUTS)
ECO_TOP_INPUTS = $(BUILD)/ekf_tracker/5_route.odb $(call eco_paths,$(LANE_VIEWS)) constraints/ekf_tracker.sdc $(ECO_INPUTS)

.PHONY: eco eco-lane abstract-lane-eco gds-lane-eco eco-top gds-top-eco

eco: gds-top-eco abstract-lane-eco

eco-lane: route-lane kit-update
	$(call stage,$@,$(BUILD)/ekf_lane_eco/eco.sha256,$(ECO_LANE_INPUTS),$(LAYOUT_SETTINGS) route threads $(ROUTE_THREADS),\
	$(call ECO_ENV,ekf_lane) $(PNR) flow/eco.tcl $(call ECO_LOG,ekf_lane_eco,6_eco))

# Write each corner's timing view of the lane's ECO in a session of its own
abstract-lane-eco: eco-lane
	$(call stage,$@,$(BUILD)/ekf_lane_eco/abstract.sha256,$(call eco_paths,$(ABSTRACT_LANE_INPUTS)),$(LAYOUT_SETTINGS),\
	for corner in SS TT FF; do \
	$(call ECO_ENV,ekf_lane) CORNER=$$corner $(PNR) flow/lane_abstract.tcl $(call LAYOUT_LOG,ekf_lane_eco,abstract_$$corner) || exit 1; \
	done)

gds-lane-eco: eco-lane
	$(call stage,$@,$(BUILD)/ekf_lane_eco/gds.sha256,$(call eco_paths,$(GDS_LANE_INPUTS)),$(PYTHON_EXE) $(ASAP7_DIR),\
	$(call eco_paths,$(GDS_LANE)) $(call ROUTE_LOG,ekf_lane_eco,6_gds) && \
	cp $(BUILD)/ekf_lane_eco/5_route.def $(BUILD)/ekf_lane_eco/final.def && \
	$(call ECO_ENV,ekf_lane) STAGE=5_route $(PICTURE) $(call ROUTE_LOG,ekf_lane_eco,6_picture))

eco-top: route-top abstract-lane-eco kit-update
	$(call stage,$@,$(BUILD)/ekf_tracker_eco/eco.sha256,$(ECO_TOP_INPUTS),$(LAYOUT_SETTINGS) route threads $(ROUTE_THREADS),\
	$(call ECO_ENV,ekf_tracker) $(PNR) flow/eco.tcl $(call ECO_LOG,ekf_tracker_eco,6_eco))

gds-top-eco: eco-top gds-lane-eco
	$(call stage,$@,$(BUILD)/ekf_tracker_eco/gds.sha256,$(call eco_paths,$(GDS_TOP_INPUTS)),$(PYTHON_EXE) $(ASAP7_DIR),\
	$(call eco_paths,$(GDS_TOP)) $(call ROUTE_LOG,ekf_tracker_eco,6_gds) && \
	cp $(BUILD)/ekf_tracker_eco/5_route.def $(BUILD)/ekf_tracker_eco/final.def && \
	$(call ECO_ENV,ekf_tracker) STAGE=5_route $(PICTURE) $(call ROUTE_LOG,ekf_tracker_eco,6_picture))
