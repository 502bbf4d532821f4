# Top constraints

# Pick the mode
set signoff_mode ""
if {[info exists ::SIGNOFF_MODE]} {
    set signoff_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set signoff_mode $::env(SIGNOFF_MODE)
}
set mode [expr {$signoff_mode eq "" ? "func" : $signoff_mode}]

# Create the clock
if {$mode eq "shift"} {
    create_clock -name scan_clk -period 10000 [get_ports clk]
    set clock scan_clk
} else {
    create_clock -name core_clk -period 909 [get_ports clk]
    set clock core_clk
}
set_clock_uncertainty -setup 27 [get_clocks $clock]
set_clock_uncertainty -hold 8 [get_clocks $clock]

# Derate cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drive the inputs and the clock
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# Hold the sign-off modes. In func scan_en is held at 0. In shift the scan flops' SE pins are held at 1 and scan_en
# itself stays free, since a clock gate whose SE is held at 1 has no clock arc in the timer and the registers behind it
# would go untimed. The flow's copy leaves scan_en free, so that shift paths through the clock gates are timed and
# their hold is repaired.
if {$signoff_mode eq "shift"} {
    set scan_enables {}
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"] {
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] eq "SE"} {
                lappend scan_enables $pin
            }
        }
    }
    if {[llength $scan_enables] > 0} {
        set_case_analysis 1 $scan_enables
    }
} elseif {$signoff_mode ne ""} {
    set_case_analysis 0 [get_ports scan_en]
}

# Load the outputs
set_load 10 [all_outputs]

# Count budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock]

# Set the budgets of the mode
if {$mode eq "shift"} {
    set bus_budget 5000
    set sideband_budget 5000
    set state_budget 5000
    set scan_budget 5000
} else {
    set bus_budget 320
    set sideband_budget 410
    set state_budget 360
    set scan_budget 320
}

# Time the symbol bus and reset from the equalizer
set_input_delay {*}$outside -max $bus_budget [get_ports {rst_n sym_valid sym_data*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n sym_valid sym_data*}]

# Time the sideband flag
set_input_delay {*}$outside -max $sideband_budget [get_ports sb_cfg]
set_input_delay {*}$outside -min 0 [get_ports sb_cfg]

# Time the state word to the derotator
set_output_delay {*}$outside -max $state_budget [get_ports {st_valid st_data*}]
set_output_delay {*}$outside -min 0 [get_ports {st_valid st_data*}]

# Time the scan ports
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $state_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# In the flow's copy scan_en is a timed input. It changes only between shift bursts of the 10 ns scan clock, so its paths get eleven core periods for setup and keep their hold check at the launch edge.
if {$signoff_mode eq ""} {
    set_multicycle_path -setup 11 -from [get_ports scan_en]
    set_multicycle_path -hold 10 -from [get_ports scan_en]
}
