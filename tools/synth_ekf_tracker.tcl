# Top synthesis

lassign $argv out_dir threads sdc_file top lanes
set sources [lrange $argv 5 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set kit $platform/lib/NLDM
puts "synth $top: [llength $sources] sources, $lanes lanes, $threads threads, results in $out_dir"

# Read the slow corner, LVT first, then RVT and SLVT, and the SRAM last
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $kit/asap7sc7p5t_${group}_${vt}_SS_nldm_*]
    }
}
read_liberty $kit/fakeregfile_64x64.lib

# Read the layout views for wire estimates
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform/lef/fakeregfile_64x64.lef]
if {[info exists ::env(KIT_RC_SCRIPT)]} {
    flow_source $::env(KIT_RC_SCRIPT)
} else {
    flow_source $platform/setRC.tcl
}

# Bar the cells that the Makefile lists, so that flops map to LVT DFFHQN for the swap to SDFH
set_dont_use $::env(SYNTH_DONT_USE)

# Bar the cells that the kit update bans, where the level is built on the updated kit
if {[info exists ::env(KIT_DONT_USE)]} {
    source $::env(KIT_DONT_USE)
    set_dont_use $kit_banned_cells
    puts "synth $top: [llength $kit_banned_cells] cells of the kit update barred"
}

# Free the clock gate that the RTL places, which the platform bars only against inference
unset_dont_use ICGx1_ASAP7_75t_R

# Tie constants with LVT cells, one for each port, so that scan stitching can free the tied scan outputs
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Keep every register of the RTL, as it stores it
set_thread_count $threads
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs rst_n

# Read the RTL with the lanes as black boxes, so that they stay instances for the hardened partition
# The eight-lane top sets its lane count in its own RTL
if {$top eq "ekf_tracker"} {
    read_rtl -top $top -blackbox ekf_lane -parameter NUM_LANES=$lanes $sources
} else {
    read_rtl -top $top -blackbox ekf_lane $sources
}
read_sdc -read_dir /opt/signoff $sdc_file

# Time the ports from the registers' clock edge, because the port budgets count from the mean clock arrival
set_clock_latency 0 [all_clocks]

# Keep the clock gates, also those that are always open
set gates {}
set registers [all_registers -cells]
foreach cell [get_cells -hierarchical *] {
    if {$cell ni $registers && [get_property $cell ref_name] eq "ICGx1_ASAP7_75t_R"} {
        lappend gates $cell
    }
}
puts "synth $top: [llength $gates] clock gates kept"
if {[llength $gates]} {
    set_dont_touch $gates
}

# Price leakage at a fifth of the area, which keeps SLVT well under its limit of a quarter of the cells
set_layout_estimate -figures {leak_price 0.2 input_buffer BUFx2_ASAP7_75t_L output_buffer BUFx2_ASAP7_75t_L}

# Build
synthesize -stages $out_dir/stages
report_results
report_results > $out_dir/synth_results.rpt
report_estimate > $out_dir/synth_estimate.rpt
report_checks -path_count 20 > $out_dir/synth_paths.rpt
report_cell_usage > $out_dir/synth_cells.rpt
write_netlist $out_dir/synth.v

# Count cells by threshold voltage
source [file dirname [info script]]/synth_counts.tcl
write_vt_counts $top $out_dir/synth_counts.rpt $out_dir/synth_estimate.rpt
