# Lane partition constraints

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

# The SRAM has a typical view only, so its own delays get 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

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

# Every input but clk and scan_en meets a register at the pin, and every output leaves one, so the lane keeps a third of the period at its edge and the top's wires get the rest.
if {$mode eq "shift"} {
    set input_budget 5000
    set output_budget 5000
} else {
    set input_budget 600
    set output_budget 600
}

# Time symbols and block control from the south band
set_input_delay {*}$outside -max $input_budget [get_ports {rst_n sym_valid sym_data* cfg_*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n sym_valid sym_data* cfg_*}]

# Time the Jones matrix from the spine
set_input_delay {*}$outside -max $input_budget [get_ports {jm_valid jm_go jm_data*}]
set_input_delay {*}$outside -min 0 [get_ports {jm_valid jm_go jm_data*}]

# Time the sums to the spine
set_output_delay {*}$outside -max $output_budget [get_ports acc_*]
set_output_delay {*}$outside -min 0 [get_ports acc_*]

# Time the counters to the south band
set_output_delay {*}$outside -max $output_budget [get_ports stat_*]
set_output_delay {*}$outside -min 0 [get_ports stat_*]

# Time the scan ports
set_input_delay {*}$outside -max $input_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $output_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# In the flow's copy scan_en is a timed input. It changes only between shift bursts of the 10 ns scan clock, so its paths get eleven core periods for setup and keep their hold check at the launch edge.
if {$signoff_mode eq ""} {
    set_multicycle_path -setup 11 -from [get_ports scan_en]
    set_multicycle_path -hold 10 -from [get_ports scan_en]
}
