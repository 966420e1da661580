# Shift groups, test clock muxes and scan chains, run after global placement
source [file join [file dirname [info script]] scan_lib.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set domains {line_clk core_clk aclk}
set description [expr {[info exists ::env(SCAN_DESCRIPTION)] ? $::env(SCAN_DESCRIPTION) : "$::env(RESULTS_DIR)/ipp_scan.txt"}]

# Clock sinks of each domain
# A unit is what moves to a test clock mux as a whole: a clock gate with its
# registers, a register on the root net, or the clock pins of one macro.
set units {}
foreach domain $domains {
    set root [scan_port_net $block $domain]
    foreach unit [scan_clock_units $root] {
        lappend units [linsert $unit 0 $domain]
    }
}

set scan_flops {}
set domain_of [dict create]
foreach unit $units {
    lassign $unit domain kind inst pins flops
    foreach flop $flops {
        dict set domain_of [$flop getName] $domain
        if {[scan_is_scan_flop $flop]} { lappend scan_flops $flop }
    }
}

set unclocked {}
foreach inst [$block getInsts] {
    if {[scan_is_scan_flop $inst] && ![dict exists $domain_of [$inst getName]]} {
        lappend unclocked [$inst getName]
    }
}
if {[llength $unclocked]} {
    utl::error FLW 911 "scan flops on no functional clock: [lrange $unclocked 0 9]"
}

# Shift groups, cut along x by cumulative register count
# Units are laid out west to east by the centre of their scan flops, and the
# flops are counted off in that order, so a cut splits one unit at most.
set total [llength $scan_flops]
set ordered {}
foreach unit $units {
    set scanned {}
    foreach flop [lindex $unit 4] {
        if {[scan_is_scan_flop $flop]} { lappend scanned [list [scan_center_x $flop] [$flop getName]] }
    }
    if {![llength $scanned]} continue
    set x [expr {[tcl::mathop::+ {*}[lmap item $scanned { lindex $item 0 }]] / double([llength $scanned])}]
    lappend ordered [list $x [[lindex $unit 2] getName] [lsort -real -index 0 $scanned]]
}
lassign [scan_core_x $block] core_left core_right
set cuts [list $core_left]
set group_of [dict create]
set position 0
set previous_x $core_left
foreach item [lsort -real -index 0 [lsort -index 1 $ordered]] {
    lassign $item x name scanned
    foreach flop $scanned {
        set group [expr {$position * 4 / $total}]
        if {$group == [llength $cuts]} {
            lappend cuts [expr {($previous_x + $x) / 2.0}]
        }
        dict set group_of [lindex $flop 1] $group
        set previous_x $x
        incr position
    }
}
lappend cuts $core_right

# A clock gate whose registers straddle a cut gets a clone for the smaller part,
# so that every gate's registers shift in one group.
set gate_master [$db findMaster sg13g2_slgcp_1]
set members [dict create]
set clones 0
foreach unit $units {
    lassign $unit domain kind inst pins flops
    set parts [dict create]
    foreach flop $flops {
        set name [$flop getName]
        dict lappend parts [expr {[dict exists $group_of $name] ? [dict get $group_of $name] : [scan_group_at $cuts [scan_center_x $flop]]}] $flop
    }
    if {![dict size $parts]} {
        dict lappend members [scan_group_at $cuts [scan_center_x $inst]] $unit
        continue
    }
    set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 [dict map {group part} $parts { llength $part }]] 0]
    dict for {group part} $parts {
        if {$group == $largest} {
            dict lappend members $group [list $domain $kind $inst $pins $part]
            continue
        }
        set clone [odb::dbInst_create $block $gate_master "[$inst getName]_group$group"]
        set clock [odb::dbNet_create $block "[$inst getName]_group${group}_clock"]
        foreach pin {CLK GATE SCE} {
            [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        [$clone findITerm GCLK] connect $clock
        set xs {}
        set ys {}
        foreach flop $part {
            [$flop findITerm CLK] disconnect
            [$flop findITerm CLK] connect $clock
            lassign [scan_center $flop] x y
            lappend xs $x
            lappend ys $y
        }
        scan_place $block $clone [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        dict lappend members $group [list $domain gate $clone [list [$clone findITerm CLK]] $part]
        utl::info FLW 917 "clock gate [$inst getName] cloned for [llength $part] registers of group $group"
        incr clones
    }
}

# Test clock muxes at the root of each group's branch
set mux_master [$db findMaster sg13g2_mux2_2]
set test_mode [scan_inner_net [scan_port_net $block test_mode]]
set muxes {}
set macros {}
set holds {}
foreach group {0 1 2 3} {
    set scan_clock [scan_port_net $block "scan_clk\[$group\]"]
    foreach domain $domains {
        set branch_units {}
        foreach unit [dict get $members $group] {
            if {[lindex $unit 0] eq $domain} { lappend branch_units $unit }
        }
        if {![llength $branch_units]} continue

        set name "u_test_clock_mux_${domain}_$group"
        set mux [odb::dbInst_create $block $mux_master $name]
        set branch [odb::dbNet_create $block "test_clock_${domain}_$group"]
        set source ""
        set xs {}
        set ys {}
        foreach unit $branch_units {
            lassign $unit domain kind inst pins flops
            foreach pin $pins {
                set net [$pin getNet]
                if {$source eq ""} {
                    set source $net
                } elseif {$net ne $source} {
                    utl::error FLW 912 "$domain sinks of group $group hang on [$source getName] and [$net getName]"
                }
                $pin disconnect
                $pin connect $branch
                lassign [scan_center $pin] x y
                lappend xs $x
                lappend ys $y
            }
            if {$kind eq "macro"} {
                lappend macros [list $group [$inst getName]]
            }
            foreach flop $flops {
                if {![scan_is_scan_flop $flop]} {
                    lappend holds [list $group [$flop getName]]
                }
            }
        }
        [$mux findITerm A0] connect $source
        [$mux findITerm A1] connect $scan_clock
        [$mux findITerm S] connect $test_mode
        [$mux findITerm X] connect $branch
        scan_place $block $mux [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        lappend muxes [list $group $domain $name [llength $branch_units]]
    }
}

# Chains: two per group, by domain and then along a serpentine of 40 um bands
set chains {}
set group_flops [dict create]
foreach group {0 1 2 3} {
    set first {}
    set second {}
    set extra 0
    set count 0
    foreach domain $domains {
        set flops {}
        foreach unit [dict get $members $group] {
            lassign $unit unit_domain kind inst pins unit_flops
            if {$unit_domain ne $domain} continue
            foreach flop $unit_flops {
                if {[scan_is_scan_flop $flop]} { lappend flops $flop }
            }
        }
        set flops [scan_serpentine $flops 40.0]

        # Synchronizer first stages go to the front of their domain, so that
        # only a domain of synchronizers alone can leave one on a segment end.
        # A domain of a few flops stays in one chain for the same reason.
        set early {}
        set others {}
        foreach flop $flops {
            if {[scan_is_early_stage [$flop getName]]} { lappend early $flop } else { lappend others $flop }
        }
        set half [expr {[llength $flops] / 2}]
        if {[llength $flops] < 8 || [llength $others] < 2} {
            set half [expr {[llength $first] <= [llength $second] ? [llength $flops] : 0}]
        } elseif {[llength $flops] % 2} {
            incr half $extra
            set extra [expr {1 - $extra}]
        }

        # Each half takes its share of the first stages ahead of at least one
        # other flop, so that neither half ends on a first stage.
        set domain_count [llength $flops]
        set others_count [llength $others]
        if {$half == $domain_count || $half == 0} {
            set others_first [expr {$half == 0 ? 0 : $others_count}]
        } else {
            set others_first [expr {max(1, min($others_count - 1, $half - [llength $early] * $half / $domain_count))}]
        }
        set early_first [expr {max(0, min([llength $early], $half - $others_first))}]
        lappend first {*}[lrange $early 0 [expr {$early_first - 1}]] {*}[lrange $others 0 [expr {$others_first - 1}]]
        lappend second {*}[lrange $early $early_first end] {*}[lrange $others $others_first end]
        incr count [llength $flops]
    }
    dict set group_flops $group $count
    lappend chains [list [expr {2 * $group}] $group $first]
    lappend chains [list [expr {2 * $group + 1}] $group $second]
}

# Keep synchronizer stages off the chain ends and off the lockup latch inputs,
# where their output would feed something other than the next stage.
set stitched {}
foreach chain $chains {
    lassign $chain index group flops
    set last [expr {[llength $flops] - 1}]
    for {set i 0} {$i <= $last} {incr i} {
        set flop [lindex $flops $i]
        set exposed [expr {$i == $last || [dict get $domain_of [$flop getName]] ne [dict get $domain_of [[lindex $flops [expr {$i + 1}]] getName]]}]
        if {!$exposed || ![scan_is_early_stage [$flop getName]]} continue
        set j [expr {$i - 1}]
        while {$j >= 0 && ([scan_is_early_stage [[lindex $flops $j] getName]] || [dict get $domain_of [[lindex $flops $j] getName]] ne [dict get $domain_of [$flop getName]])} {
            incr j -1
        }
        if {$j < 0} {
            utl::error FLW 913 "chain $index: no flop can take the place of [$flop getName]"
        }
        lset flops $i [lindex $flops $j]
        lset flops $j $flop
    }
    lappend stitched [list $index $group $flops]
}

# Stitch, with a lockup latch wherever the clock tree changes
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set listing {}
set latch_count 0
foreach chain $stitched {
    lassign $chain index group flops
    set previous [scan_input_net $block $index]
    set previous_domain ""
    set previous_flop ""
    set cells {}
    set latches 0
    foreach flop $flops {
        set domain [dict get $domain_of [$flop getName]]
        if {$previous_flop ne "" && $domain ne $previous_domain} {
            set name "u_scan_lockup_${index}_$latches"
            set latch [odb::dbInst_create $block $latch_master $name]
            set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
            set high [odb::dbNet_create $block "${name}_high"]
            set output [odb::dbNet_create $block "${name}_q"]
            [$tie findITerm L_HI] connect $high
            [$latch findITerm RESET_B] connect $high
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
            [$latch findITerm Q] connect $output
            lassign [scan_center [$previous_flop findITerm CLK]] x y
            scan_place $block $latch $x $y
            scan_place $block $tie $x $y
            lappend cells [list latch $name $previous_domain]
            set previous $output
            incr latches
        }
        set scan_data [$flop findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        lappend cells [list flop [$flop getName] $domain]
        set previous [[$flop findITerm Q] getNet]
        set previous_domain $domain
        set previous_flop $flop
    }
    scan_drive_output $block $index $previous
    incr latch_count $latches
    lappend listing [list $index $group [llength $flops] $latches $cells]
}

# Legalize the new cells with the rest
detailed_placement

# Chain and shift-group description
set out [open $description w]
puts $out "# Catfish-IPP scan chains and shift groups"
puts $out "design [$block getName]"
puts $out "flops $total"
foreach group {0 1 2 3} {
    puts $out [format "group %d scan_clk\[%d\] %.2f %.2f %d" $group $group [lindex $cuts $group] [lindex $cuts [expr {$group + 1}]] [dict get $group_flops $group]]
}
foreach mux $muxes {
    lassign $mux group domain name units
    puts $out "mux $group $domain $name"
}
foreach macro $macros {
    puts $out "macro [join $macro { }]"
}
foreach hold $holds {
    puts $out "hold [join $hold { }]"
}
foreach chain $listing {
    lassign $chain index group length latches cells
    puts $out "chain $index $group scan_in\[$index\] scan_out\[$index\] $length $latches"
    set position 0
    foreach cell $cells {
        puts $out "cell $index $position [join $cell { }]"
        incr position
    }
}
close $out

foreach group {0 1 2 3} {
    utl::info FLW 914 [format "scan group %d: %d flops, x %.1f to %.1f um" $group [dict get $group_flops $group] [lindex $cuts $group] [lindex $cuts [expr {$group + 1}]]]
}
foreach chain $listing {
    utl::info FLW 915 "scan chain [lindex $chain 0]: [lindex $chain 2] flops, [lindex $chain 3] lockup latches"
}
utl::info FLW 916 "scan insert: [llength $muxes] test clock muxes, $clones clock gate clones, $latch_count lockup latches, description in $description"
