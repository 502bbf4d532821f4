# Tool commands of the lane's clock tree, routing and GDS

ROUTE_THREADS := 8
PYTHON_EXE ?= python3
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7

# Keep the progress lines of a stage on the terminal, and the whole log beside its results
ROUTE_LOG = 2>&1 | tee $(BUILD)/$(1)/$(2).log | \
	{ grep -E '^(Tree|Repaired|CTS|Cells|Global route|Repair|Clock|Antennas|Detailed route|Save|Routed|Extraction|gds|Pictures|Error|\[ERROR)' || true; }

CTS_LANE_INPUTS = $(BUILD)/ekf_lane/3_place.odb constraints/ekf_lane.sdc $(LAYOUT_COMMON) flow/cts.tcl
ROUTE_LANE_INPUTS = $(BUILD)/ekf_lane/4_cts.odb constraints/ekf_lane.sdc $(LAYOUT_COMMON) flow/route.tcl
GDS_LANE_INPUTS = $(BUILD)/ekf_lane/5_route.def scripts/gds_merge.py flow/picture.tcl flow/settings.tcl

# Merge the kit's cells into the routed lane. The memory ships no GDS and stays an empty cell.
GDS_LANE = $(PYTHON_EXE) scripts/gds_merge.py --def $(BUILD)/ekf_lane/5_route.def \
	--tech $(ASAP7_DIR)/KLayout/asap7.lyt --tech-lef $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,--lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef \
	--gds $(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	--lef $(ASAP7_DIR)/lef/fakeregfile_64x64.lef --allow-empty 'fakeregfile*' --out $(BUILD)/ekf_lane/final.gds

.PHONY: cts-lane route-lane gds-lane

cts-lane: place-lane
	$(call stage,$@,$(BUILD)/ekf_lane/cts.sha256,$(CTS_LANE_INPUTS),$(LAYOUT_SETTINGS),\
	$(call LAYOUT_ENV,ekf_lane) $(PNR) flow/cts.tcl $(call ROUTE_LOG,ekf_lane,4_cts))

route-lane: cts-lane
	$(call stage,$@,$(BUILD)/ekf_lane/route.sha256,$(ROUTE_LANE_INPUTS),$(LAYOUT_SETTINGS) route threads $(ROUTE_THREADS),\
	$(call LAYOUT_ENV,ekf_lane) ROUTE_THREADS=$(ROUTE_THREADS) $(PNR) flow/route.tcl $(call ROUTE_LOG,ekf_lane,5_route))

gds-lane: route-lane
	$(call stage,$@,$(BUILD)/ekf_lane/gds.sha256,$(GDS_LANE_INPUTS),$(PYTHON_EXE) $(ASAP7_DIR),\
	$(GDS_LANE) $(call ROUTE_LOG,ekf_lane,6_gds) && cp $(BUILD)/ekf_lane/5_route.def $(BUILD)/ekf_lane/final.def && \
	$(call LAYOUT_ENV,ekf_lane) STAGE=5_route $(PICTURE) $(call ROUTE_LOG,ekf_lane,6_picture))

# The top's clock tree, routing and GDS, with the lane's views and GDS
CTS_TOP_INPUTS = $(BUILD)/ekf_tracker/3_place.odb $(LANE_VIEWS) constraints/ekf_tracker.sdc $(LAYOUT_COMMON) flow/cts.tcl
ROUTE_TOP_INPUTS = $(BUILD)/ekf_tracker/4_cts.odb $(LANE_VIEWS) constraints/ekf_tracker.sdc $(LAYOUT_COMMON) flow/route.tcl \
	flow/clock_leaves.tcl
GDS_TOP_INPUTS = $(BUILD)/ekf_tracker/5_route.def $(BUILD)/ekf_lane/final.gds $(BUILD)/ekf_lane/ekf_lane.lef \
	scripts/gds_merge.py flow/picture.tcl flow/settings.tcl

GDS_TOP = $(PYTHON_EXE) scripts/gds_merge.py --def $(BUILD)/ekf_tracker/5_route.def \
	--tech $(ASAP7_DIR)/KLayout/asap7.lyt --tech-lef $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,--lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef \
	--gds $(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	--lef $(BUILD)/ekf_lane/ekf_lane.lef --gds $(BUILD)/ekf_lane/final.gds --out $(BUILD)/ekf_tracker/final.gds

.PHONY: cts-top route-top gds-top

cts-top: place-top
	$(call stage,$@,$(BUILD)/ekf_tracker/cts.sha256,$(CTS_TOP_INPUTS),$(LAYOUT_SETTINGS),\
	$(call LAYOUT_ENV,ekf_tracker) $(PNR) flow/cts.tcl $(call ROUTE_LOG,ekf_tracker,4_cts))

route-top: cts-top
	$(call stage,$@,$(BUILD)/ekf_tracker/route.sha256,$(ROUTE_TOP_INPUTS),$(LAYOUT_SETTINGS) route threads $(ROUTE_THREADS),\
	$(call LAYOUT_ENV,ekf_tracker) ROUTE_THREADS=$(ROUTE_THREADS) $(PNR) flow/route.tcl $(call ROUTE_LOG,ekf_tracker,5_route))

gds-top: route-top gds-lane
	$(call stage,$@,$(BUILD)/ekf_tracker/gds.sha256,$(GDS_TOP_INPUTS),$(PYTHON_EXE) $(ASAP7_DIR),\
	$(GDS_TOP) $(call ROUTE_LOG,ekf_tracker,6_gds) && cp $(BUILD)/ekf_tracker/5_route.def $(BUILD)/ekf_tracker/final.def && \
	$(call LAYOUT_ENV,ekf_tracker) STAGE=5_route $(PICTURE) $(call ROUTE_LOG,ekf_tracker,6_picture))
