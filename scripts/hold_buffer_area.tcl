# Hold buffer area of ipp as a share of its standard-cell area
set limit_pct 8.0

source [file join [file dirname [info script]] check_lib.tcl]

if {![info exists ::env(HOLD_AREA_DB)] || $::env(HOLD_AREA_DB) eq ""} {
    fail "HOLD_AREA_DB is not set"
}
set database $::env(HOLD_AREA_DB)
set block [read_block $database]
set micron [$block getDbUnitsPerMicron]

# standard cells and hold buffers
# repair_timing -hold names its buffers hold<N> and takes delay cells on this
# kit. An ECO may insert delay cells under other names, so both rules count.
set cell_area 0.0
set hold_area {}
set tree_buffers 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set type [$master getType]
    if {[string match clkbuf* $name]} {
        incr tree_buffers
    }
    if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* $name] || [string match sg13g2_dlygate* [$master getName]]} {
        dict set hold_area $name $area
    }
}
if {$cell_area <= 0.0} {
    fail "no standard cells in $database"
}

# A database from before the tree has no hold repair, and its zero would pass.
if {$tree_buffers == 0} {
    fail "no clock tree buffer (clkbuf*) in $database"
}

# A buffer counts for the SRAMs when it, or a chain of hold buffers after it,
# drives a macro input.
proc feeds_macro {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        foreach load [$net getITerms] {
            set other [$load getInst]
            if {![$load isInputSignal] || $other eq $inst} {
                continue
            }
            if {[[$other getMaster] isBlock]} {
                return 1
            }
            if {[dict exists $::hold_area [$other getName]] && [feeds_macro $other]} {
                return 1
            }
        }
    }
    return 0
}

set hold_total 0.0
set sram_total 0.0
set sram_count 0
dict for {name area} $hold_area {
    set hold_total [expr {$hold_total + $area}]
    if {[feeds_macro [$block findInst $name]]} {
        set sram_total [expr {$sram_total + $area}]
        incr sram_count
    }
}

# report
set hold_pct [expr {100.0 * $hold_total / $cell_area}]
puts "database $database"
puts [format "std_cell_area_um2 %.1f" $cell_area]
puts "hold_buffers [dict size $hold_area]"
puts [format "hold_buffer_area_um2 %.1f" $hold_total]
puts [format "hold_buffer_pct %.2f" $hold_pct]
puts "sram_hold_buffers $sram_count"
puts [format "sram_hold_buffer_area_um2 %.1f" $sram_total]
puts [format "sram_hold_buffer_pct %.2f" [expr {100.0 * $sram_total / $cell_area}]]
puts [format "limit_pct %.1f" $limit_pct]
if {$hold_pct > $limit_pct} {
    puts "result FAIL"
    exit 1
}
puts "result PASS"
