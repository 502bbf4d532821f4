# Tool commands of the eight-lane derivative

# The derivative is built on the updated kit from its first synthesis, with the lane's views after its ECO, and
# times against the released top's constraints, whose ports it shares
TOP8 := ekf_tracker8
TOP8_DIR := $(BUILD)/$(TOP8)
TOP8_LANES := 8
TOP8_RTL := $(TOP_RTL) rtl/tracker8/ekf_tracker8.sv
TOP8_SDC := constraints/ekf_tracker.sdc
TOP8_KIT = $(KIT)/setRC.tcl $(KIT)/rcx_patterns.rules $(KIT)/dont_use.tcl
TOP8_LANE_VIEWS = $(call eco_paths,$(LANE_VIEWS))

TOP8_ENV = LEVEL=$(TOP8) RESULTS=$(TOP8_DIR) LANE_RESULTS=$(BUILD)/ekf_lane_eco NETLIST=$(TOP8_DIR)/synth.v \
	SDC=$(TOP8_SDC) THREADS=$(THREADS) NUM_LANES=$(TOP8_LANES) ROUTE_THREADS=$(ROUTE_THREADS) \
	KIT_RC_SCRIPT=$(KIT)/setRC.tcl KIT_RC_RULES=$(KIT)/rcx_patterns.rules KIT_DONT_USE=$(KIT)/dont_use.tcl

# Synthesize the derivative with the lanes as black boxes, on the updated kit
SYNTH_TOP8_INPUTS = $(TOP8_RTL) $(TOP8_SDC) /opt/signoff/sdc.tcl tools/synth_ekf_tracker.tcl tools/synth_counts.tcl \
	$(TOP8_KIT)
SYNTH_TOP8 = KIT_RC_SCRIPT=$(KIT)/setRC.tcl KIT_DONT_USE=$(KIT)/dont_use.tcl \
	gatesyn tools/synth_ekf_tracker.tcl $(TOP8_DIR) $(THREADS) $(TOP8_SDC) $(TOP8) $(TOP8_LANES) $(TOP8_RTL) \
	2>&1 | tee $(TOP8_DIR)/synth.log | grep -E '^(synth |Warning|ERROR|Note: \[FLOW-04[02]\])'

.PHONY: synth-top8

synth-top8: kit-update
	$(call stage,$@,$(TOP8_DIR)/synth.sha256,$(SYNTH_TOP8_INPUTS),$(SYNTH_SETTINGS),\
	$(SYNTH_TOP8) && cp $(TOP8_SDC) $(TOP8_DIR)/synth.sdc)

# Floorplan, placement, clock tree, routing and GDS of the derivative, each stage saving its database
TOP8_COMMON = $(TOP8_LANE_VIEWS) $(TOP8_SDC) $(TOP8_KIT) $(LAYOUT_COMMON)
FLOORPLAN_TOP8_INPUTS = $(TOP8_DIR)/synth.v $(TOP8_COMMON) flow/top_floorplan.tcl flow/top_pdn.tcl
PLACE_TOP8_INPUTS = $(TOP8_DIR)/2_floorplan.odb $(TOP8_COMMON) flow/place.tcl flow/scan_insert.tcl flow/spares.tcl
CTS_TOP8_INPUTS = $(TOP8_DIR)/3_place.odb $(TOP8_COMMON) flow/cts.tcl flow/clock_trunk.tcl
ROUTE_TOP8_INPUTS = $(TOP8_DIR)/4_cts.odb $(TOP8_COMMON) flow/route.tcl
BALANCE_TOP8_INPUTS = $(TOP8_DIR)/5_route.odb $(TOP8_DIR)/5_route.spef $(TOP8_COMMON) flow/clock_balance.tcl flow/slew_split.tcl
GDS_TOP8_INPUTS = $(TOP8_FINAL)/5_route.def $(BUILD)/ekf_lane_eco/final.gds $(BUILD)/ekf_lane_eco/ekf_lane.lef \
	scripts/gds_merge.py flow/picture.tcl flow/settings.tcl

# The routed top's clock is balanced by a scripted stage on the routed database, whose results stand in a folder of
# their own like an ECO's; every later step reads them
TOP8_FINAL := $(BUILD)/$(TOP8)_balanced
TOP8_FINAL_ENV = $(TOP8_ENV) RESULTS=$(TOP8_FINAL) ROUTED_RESULTS=$(TOP8_DIR)

GDS_TOP8 = $(PYTHON_EXE) scripts/gds_merge.py --def $(TOP8_FINAL)/5_route.def \
	--tech $(ASAP7_DIR)/KLayout/asap7.lyt --tech-lef $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,--lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef \
	--gds $(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	--lef $(BUILD)/ekf_lane_eco/ekf_lane.lef --gds $(BUILD)/ekf_lane_eco/final.gds --out $(TOP8_FINAL)/final.gds

.PHONY: floorplan-top8 place-top8 cts-top8 route-top8 balance-top8 gds-top8 picture-top8
BALANCE_LOG = 2>&1 | tee $(BUILD)/$(1)/$(2).log | { grep -E '^(Routed|Balance|Balanced|Slew split|Final|Detailed route|Antennas|Save|Error|\[ERROR)' || true; }

floorplan-top8: synth-top8 abstract-lane-eco
	$(call stage,$@,$(TOP8_DIR)/floorplan.sha256,$(FLOORPLAN_TOP8_INPUTS),$(LAYOUT_SETTINGS),\
	$(TOP8_ENV) $(PNR) flow/top_floorplan.tcl $(call LAYOUT_LOG,$(TOP8),2_floorplan))

place-top8: floorplan-top8
	$(call stage,$@,$(TOP8_DIR)/place.sha256,$(PLACE_TOP8_INPUTS),$(LAYOUT_SETTINGS),\
	$(TOP8_ENV) $(PNR) flow/place.tcl $(call LAYOUT_LOG,$(TOP8),3_place))

cts-top8: place-top8
	$(call stage,$@,$(TOP8_DIR)/cts.sha256,$(CTS_TOP8_INPUTS),$(LAYOUT_SETTINGS),\
	$(TOP8_ENV) $(PNR) flow/cts.tcl $(call ROUTE_LOG,$(TOP8),4_cts))

route-top8: cts-top8
	$(call stage,$@,$(TOP8_DIR)/route.sha256,$(ROUTE_TOP8_INPUTS),$(LAYOUT_SETTINGS) route threads $(ROUTE_THREADS),\
	$(TOP8_ENV) $(PNR) flow/route.tcl $(call ROUTE_LOG,$(TOP8),5_route))

balance-top8: route-top8
	@mkdir -p $(TOP8_FINAL)
	$(call stage,$@,$(TOP8_FINAL)/balance.sha256,$(BALANCE_TOP8_INPUTS),$(LAYOUT_SETTINGS) route threads $(ROUTE_THREADS),\
	$(TOP8_FINAL_ENV) $(PNR) flow/clock_balance.tcl $(call BALANCE_LOG,$(TOP8)_balanced,6_balance))

gds-top8: balance-top8 gds-lane-eco
	$(call stage,$@,$(TOP8_FINAL)/gds.sha256,$(GDS_TOP8_INPUTS),$(PYTHON_EXE) $(ASAP7_DIR),\
	$(GDS_TOP8) $(call ROUTE_LOG,$(TOP8)_balanced,6_gds) && cp $(TOP8_FINAL)/5_route.def $(TOP8_FINAL)/final.def && \
	$(TOP8_FINAL_ENV) STAGE=5_route $(PICTURE) $(call ROUTE_LOG,$(TOP8)_balanced,6_picture))

picture-top8: place-top8
	$(TOP8_ENV) $(PICTURE) $(call LAYOUT_LOG,$(TOP8),picture)

# Hand-off views of the derivative, with the lane's views after its ECO
HANDOFF_TOP8_INPUTS = $(TOP8_FINAL)/final.gds $(TOP8_FINAL)/5_route.odb $(TOP8_FINAL)/5_route.spef $(TOP8_COMMON) \
	flow/export_netlist.tcl flow/handoff.tcl flow/lane_abstract.tcl

.PHONY: handoff-top8

handoff: handoff-top8

handoff-top8: gds-top8 abstract-lane-eco
	$(call stage,$@,$(HANDOFF_WORK)/$(TOP8)/handoff.sha256,$(HANDOFF_TOP8_INPUTS),$(HANDOFF_SETTINGS),\
	$(call HANDOFF_LEVEL,$(TOP8),$(TOP8_FINAL),$(TOP8_FINAL_ENV),$(TOP8)) && \
	$(call HANDOFF_TOP_VIEWS,$(TOP8_FINAL_ENV),$(TOP8)) && \
	$(call HANDOFF_VIEWS,$(TOP8),$(HANDOFF_WORK)/$(TOP8),$(TOP8)) && \
	$(call HANDOFF_CHECK,$(TOP8),$(TOP8)))
