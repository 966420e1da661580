# Timing ECO on the routed block: repair, incremental routing, fill

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source_results $::env(IPP_ECO_SOURCE)
read_db $source_results/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(IPP_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source_results/6_final.spef
}
set block [ord::get_db_block]

# Pins and places of every signal net, to find the nets that the ECO touches
proc net_signatures { block } {
  set signatures [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

remove_fillers
global_route -start_incremental
set before [net_signatures $block]

# Repair what sign-off left
# Only new and resized cells may move, so the rest are locked while the
# placement is legalized.
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
       && [dict get $masters $name] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Rip up the nets whose pins changed or moved
set after [net_signatures $block]
set touched 0
dict for {name pins} $after {
  if { ![dict exists $before $name] || [dict get $before $name] ne $pins } {
    set net [$block findNet $name]
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
utl::info FLW 970 "ECO touched $touched nets"
global_route -end_incremental

# Detailed route and antennas
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
detailed_route {*}$route_args
set rounds 0
while { [check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
