# Scan insertion

# Swap every flop for its scan twin after the floorplan. The kit's twin has two more pins, so odb can't swap the
# master in place: each flop is made again under its own name, with its nets, place and status.
proc scan_swap {} {
    set db [ord::get_db]
    set block [[$db getChip] getBlock]
    set enable [[$block findBTerm scan_en] getNet]
    if {$enable eq "NULL"} {
        error "scan: scan_en drives nothing"
    }

    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {![regexp {^(DFF|SDF|DHL|DLL)} $name] || [string match SDFH* $name]} {
            continue
        }
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> size vt]} {
            error "scan: [$inst getName] is a $name, which has no scan twin"
        }
        set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]

        # Note the flop's nets and place
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set instance [$inst getName]
        lassign [$inst getLocation] x y
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]

        # Make the twin
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $instance]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable
        $scan setLocation $x $y
        $scan setOrient $orient
        $scan setPlacementStatus $status
        incr swapped
    }
    puts "scan: $swapped flops swapped for their scan twins"
}

# Order a chain's flops as a loop from the end of the group nearest its ports: through the southern half in columns
# towards the far end, and back through the northern half, so that both chain ends lie near the ports.
proc scan_order {flops home column} {
    set xs [lsort -integer [lmap flop $flops { lindex [$flop getLocation] 0 }]]
    set ys [lsort -integer [lmap flop $flops { lindex [$flop getLocation] 1 }]]
    set west [lindex $xs 0]
    set east [lindex $xs end]
    set middle [lindex $ys [expr {[llength $ys] / 2}]]

    # Number the columns from the end nearest the ports
    set south {}
    set north {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        if {abs($home - $west) <= abs($home - $east)} {
            set band [expr {($x - $west) / $column}]
        } else {
            set band [expr {($east - $x) / $column}]
        }
        if {$y < $middle} {
            lappend south [list $band $y $flop]
        } else {
            lappend north [list $band $y $flop]
        }
    }

    # Snake through the columns, outwards in the south and back in the north. The south starts upwards at the
    # ports, and the north ends downwards, so that both chain ends come near the southern edge.
    set chain {}
    foreach {half direction} [list $south -increasing $north -decreasing] {
        set columns {}
        set previous ""
        foreach item [lsort -integer $direction -index 0 [lsort -integer -index 1 $half]] {
            lassign $item band y flop
            if {$band ne $previous} {
                lappend columns {}
                set previous $band
            }
            lset columns end [linsert [lindex $columns end] end $flop]
        }
        set up [expr {$direction eq "-increasing" || [llength $columns] % 2 == 0}]
        foreach group $columns {
            if {!$up} {
                set group [lreverse $group]
            }
            lappend chain {*}$group
            set up [expr {!$up}]
        }
    }
    return $chain
}

# Order a chain's flops clock net by clock net, nearest group to the ports first, each group as a loop. A chain that
# wanders between the branches of the clock tree meets their skew at every step, and each such step needed hold
# buffers: at the top, whose registers of many clock gates share the band and the spine, they took 4,400 of its
# 7,500 hold buffers.
proc scan_order_by_clock {flops home column} {
    set groups [dict create]
    foreach flop $flops {
        dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set keyed {}
    dict for {name members} $groups {
        set sum 0
        foreach flop $members {
            incr sum [lindex [$flop getLocation] 0]
        }
        lappend keyed [list [expr {abs(double($sum) / [llength $members] - $home)}] $name $members]
    }
    set chain {}
    foreach item [lsort -real -index 0 [lsort -index 1 $keyed]] {
        lappend chain {*}[scan_order [lindex $item 2] $home $column]
    }
    return $chain
}

# Take the port's net off whatever tied it, and remove tie cells and buffers that are left without loads
proc scan_free_port {bterm} {
    set net [$bterm getNet]
    $bterm disconnect
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        set loads [expr {[llength [$net getITerms]] - ($driver ne "NULL")}]
        if {$loads > 0} {
            break
        }
        if {$driver eq "NULL"} {
            odb::dbNet_destroy $net
            break
        }
        set inst [$driver getInst]
        if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
            break
        }
        set input [$inst findITerm A]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

# Stitch the level's own two chains by location after global placement. They run from the last two bits of
# scan_in to the same bits of scan_out, since the chains of the lanes below keep the lower bits.
proc scan_stitch {{column 6.0}} {
    set db [ord::get_db]
    set block [[$db getChip] getBlock]
    set microns [$block getDbUnitsPerMicron]

    # Find the chain ends
    set bits {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
            lappend bits $bit
        }
    }
    set bits [lrange [lsort -integer $bits] end-1 end]
    if {[llength $bits] != 2} {
        error "scan: the level has no two scan_in bits of its own"
    }

    # Collect the level's own scan flops
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            if {![$inst isPlaced]} {
                error "scan: [$inst getName] is not placed"
            }
            lappend flops [list [lindex [$inst getLocation] 0] [$inst getName] $inst]
        }
    }
    if {[llength $flops] < 2} {
        error "scan: [llength $flops] scan flops found"
    }

    # Split them by x into two groups of equal size
    set flops [lmap item [lsort -integer -index 0 [lsort -index 1 $flops]] { lindex $item 2 }]
    set half [expr {([llength $flops] + 1) / 2}]
    set groups [list [lrange $flops 0 $half-1] [lrange $flops $half end]]

    # Find where each chain's ports lie, or take the middle of its group while they have no place
    set homes {}
    foreach bit $bits group $groups {
        set xs [lsort -integer [lmap flop $group { lindex [$flop getLocation] 0 }]]
        set home [lindex $xs [expr {[llength $xs] / 2}]]
        set places {}
        foreach name [list "scan_in\[$bit\]" "scan_out\[$bit\]"] {
            lassign [[$block findBTerm $name] getFirstPinLocation] placed x y
            if {$placed} {
                lappend places $x
            }
        }
        if {[llength $places] == 2} {
            set home [expr {([lindex $places 0] + [lindex $places 1]) / 2}]
        }
        lappend homes $home
    }

    # Give the western group to the chain whose ports lie further west
    if {[lindex $homes 0] > [lindex $homes 1]} {
        set bits [lreverse $bits]
        set homes [lreverse $homes]
    }

    foreach bit $bits group $groups home $homes {
        set input [$block findBTerm "scan_in\[$bit\]"]
        set output [$block findBTerm "scan_out\[$bit\]"]
        set chain [scan_order_by_clock $group $home [expr {round($column * $microns)}]]

        # Wire scan_in, each QN to the next SI, and the last QN to scan_out
        set net [$input getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$bit\]"]
            $input connect $net
        }
        foreach flop $chain {
            [$flop findITerm SI] connect $net
            set output_pin [$flop findITerm QN]
            set net [$output_pin getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$flop getName]_scan"]
                $output_pin connect $net
            }
        }
        scan_free_port $output
        $output connect $net
        puts "scan: chain $bit holds [llength $chain] flops"
    }
}
