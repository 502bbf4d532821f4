# Cell counts by threshold voltage

proc write_vt_counts {level file estimate} {
    set counts [dict create L 0 R 0 SL 0 other 0]
    set macros 0
    foreach cell [get_cells *] {
        set name [get_property $cell ref_name]
        if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
            dict incr counts $vt
        } elseif {[get_property $cell is_macro] || ![string match *_ASAP7_75t_* $name]} {
            incr macros
        } else {
            dict incr counts other
        }
    }
    set cells 0
    foreach count [dict values $counts] {
        incr cells $count
    }
    set registers [llength [all_registers -cells]]
    set share [expr {$cells ? 100.0 * [dict get $counts SL] / $cells : 0.0}]
    set slack [worst_slack -max]

    # Take the estimate's slack, which counts the buffers that layout adds, from its latest paths
    set channel [open $estimate]
    set estimated [regexp -all -inline {slack (-?[0-9.]+)} [read $channel]]
    close $channel
    set estimated_slack nan
    if {[llength $estimated]} {
        set estimated_slack [tcl::mathfunc::min {*}[lmap {match value} $estimated { set value }]]
    }

    set lines {}
    lappend lines "level $level"
    lappend lines "cells $cells"
    lappend lines "registers $registers"
    lappend lines "macros $macros"
    foreach vt {L R SL other} {
        lappend lines [format "cells_%s %d" $vt [dict get $counts $vt]]
    }
    lappend lines [format "slvt_share_pct %.1f" $share]
    lappend lines [format "worst_slack_estimate_ps %.1f" $estimated_slack]
    lappend lines [format "worst_slack_unbuffered_ps %.1f" $slack]
    set out [open $file w]
    puts $out [join $lines \n]
    close $out
    puts "synth $level: [join $lines {, }]"

    # Warn at the SLVT limit
    if {$share > 25.0} {
        flow_warning [format "synth %s: SLVT is %.1f%% of the cells, over 25%%" $level $share]
    }
}
