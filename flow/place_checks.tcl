# Checks on the globally placed block

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if { [info exists ::env(IPP_ODB)] } {
  read_db $::env(IPP_ODB)
} else {
  read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
}
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Constraints that match nothing
# The flow's SDC is read afresh, because the copy in the results folder was
# written back by the tool and has lost whatever did not match.
utl::teeStringBegin
read_sdc $::env(IPP_SDC)
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
  if { [regexp {WARNING STA-\d+\].*(not found|no valid objects|matched no)} $line] } {
    lappend failures "SDC: $line"
  }
}

# Unclocked registers, loops and unconstrained endpoints
# Several clocks per register are expected, since the flow's SDC leaves
# test_mode free at the test clock muxes.
utl::teeStringBegin
check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks
set setup_log [string trim [utl::teeStringEnd]]
if { $setup_log ne "" } {
  lappend failures "check_setup:\n$setup_log"
}

# Macro placement
set grid [[ord::get_db_tech] getManufacturingGrid]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name $box]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED} } {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
    lappend failures "macro $name lies outside the die"
  }
  lassign [$inst getLocation] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    lappend failures "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    set first_box [lindex $first 1]
    set second_box [lindex $second 1]
    if { [lindex $first 0] < [lindex $second 0]
         && [$first_box xMin] < [$second_box xMax] && [$second_box xMin] < [$first_box xMax]
         && [$first_box yMin] < [$second_box yMax] && [$second_box yMin] < [$first_box yMax] } {
      lappend failures "macros [lindex $first 0] and [lindex $second 0] overlap"
    }
  }
}

# Supply connections
# Every supply pin must be on its net, and each net must reach a tap through
# the grid. Placed cells are left out of check_power_grid because global
# placement has not put them on rows yet.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net_name {VDD VSS} {
  if { [catch { check_power_grid -net $net_name -floorplanning } message] } {
    lappend failures "power grid $net_name: $message"
  }
}

if { [llength $failures] > 0 } {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  utl::error FLW 750 "[llength $failures] placement check(s) failed."
}
puts "Placement checks passed: SDC, check_setup, [llength $macros] macros, supply connections."
