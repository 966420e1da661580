# Timing and density of the globally placed block

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
read_sdc $::env(IPP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# 5% on-chip variation, as at sign-off
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set report_file $::env(REPORTS_DIR)/3_3_place_timing.rpt
set report [open $report_file w]

# Worst and total slack per path group
# A group is named after its capturing clock, except for the max-delay,
# recovery and clock-gating checks.
puts $report "Setup at slow and hold at fast, per path group (ns)"
puts $report [format "%-14s %9s %10s %10s %9s" group period wns tns hold]
foreach group [sta::path_group_names] {
  if { $group eq "unconstrained" } {
    continue
  }
  set clock [get_clocks -quiet $group]
  set period [expr { [llength $clock] ? [format %.4f [get_property $clock period]] : "" }]
  set wns ""
  foreach path [find_timing_paths -path_group [list $group] -path_delay max -corner slow -group_path_count 1] {
    set wns [format %.3f [get_property $path slack]]
  }
  set tns 0.0
  foreach path [find_timing_paths -path_group [list $group] -path_delay max -corner slow \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
    set tns [expr { $tns + [get_property $path slack] }]
  }
  set hold ""
  foreach path [find_timing_paths -path_group [list $group] -path_delay min -corner fast -group_path_count 1] {
    set hold [format %.3f [get_property $path slack]]
  }
  puts $report [format "%-14s %9s %10s %10.2f %9s" $group $period $wns $tns $hold]
}

# Worst setup paths with their logic depth
# Depth counts the cell arcs between launch and capture, buffers included.
puts $report "\nWorst setup endpoints at slow"
puts $report [format "%8s %5s  %-50s %s" slack depth startpoint endpoint]
set rows {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1] {
  set depth 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] eq "output" && ![get_property $pin is_port] } {
      incr depth
    }
  }
  lappend rows [list [get_property $path slack] [expr { $depth - 1 }] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
foreach row [lrange [lsort -real -index 0 $rows] 0 39] {
  puts $report [format "%8.3f %5d  %-50s %s" {*}$row]
}
puts $report ""
close $report
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 3 \
  >> $report_file

# Density map
# Cell area over row area in 100 um bins, in tenths: 0 is empty, 9 is 90% or
# more, a dot has no rows (macros and halos), north at the top.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set bin [expr { 100 * $dbu }]
set columns [expr { int(ceil([$die dx] / double($bin))) }]
set rows [expr { int(ceil([$die dy] / double($bin))) }]
proc add_area { array_name box bin columns rows } {
  upvar $array_name area
  for { set i [expr { [$box xMin] / $bin }] } { $i <= min($columns - 1, ([$box xMax] - 1) / $bin) } { incr i } {
    for { set j [expr { [$box yMin] / $bin }] } { $j <= min($rows - 1, ([$box yMax] - 1) / $bin) } { incr j } {
      set dx [expr { min([$box xMax], ($i + 1) * $bin) - max([$box xMin], $i * $bin) }]
      set dy [expr { min([$box yMax], ($j + 1) * $bin) - max([$box yMin], $j * $bin) }]
      if { $dx > 0 && $dy > 0 } {
        set key $i,$j
        if { ![info exists area($key)] } {
          set area($key) 0.0
        }
        set area($key) [expr { $area($key) + double($dx) * $dy }]
      }
    }
  }
}
array set row_area {}
array set cell_area {}
foreach row [$block getRows] {
  add_area row_area [$row getBBox] $bin $columns $rows
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isCore] } {
    add_area cell_area [$inst getBBox] $bin $columns $rows
  }
}
set map [open $::env(REPORTS_DIR)/3_3_place_density.txt w]
for { set j [expr { $rows - 1 }] } { $j >= 0 } { incr j -1 } {
  set line ""
  for { set i 0 } { $i < $columns } { incr i } {
    if { ![info exists row_area($i,$j)] || $row_area($i,$j) < 0.1 * $bin * $bin } {
      append line "."
    } else {
      set used [expr { [info exists cell_area($i,$j)] ? $cell_area($i,$j) : 0.0 }]
      append line [expr { min(9, int(10.0 * $used / $row_area($i,$j))) }]
    }
  }
  puts $map $line
}
close $map

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
