# Supply taps and sign-off power sources

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer TopMetal1]
set chip_strap_pitch $::env(IPP_CHIP_STRAP_PITCH)
set vdd_line [expr { round([$die dy] / 2.0 / $dbu / 0.01) * 0.01 }]

proc strap_at { block net_name layer x } {
  set best {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [$box getTechLayer] ne $layer } {
        continue
      }
      set distance [expr { max(0, [$box xMin] - $x) }]
      if { [$box xMax] >= $x && ($best eq "" || $distance < [lindex $best 0]) } {
        set best [list $distance [$box xMin] [$box xMax]]
      }
    }
  }
  if { $best eq "" } {
    utl::error FLW 740 "No $net_name strap on [$layer getName] at or east of x = [expr { $x / double([$block getDbUnitsPerMicron]) }] um."
  }
  return [lrange $best 1 2]
}

# Taps
# The ten taps are the block's only supply pins. The VDD taps sit on the
# centre line and the VSS taps one chip TopMetal2 strap pitch north of it. Each
# is a square of one strap width on the strap at x = (i + 1/2) W/5, or for VSS
# on the strap beside it.
set sources [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} line [list $vdd_line [expr { $vdd_line + $chip_strap_pitch }]] {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial
  for { set i 0 } { $i < 5 } { incr i } {
    set x [expr { round(($i + 0.5) * [$die dx] / 5.0) }]
    lassign [strap_at $block $net_name $layer $x] strap_lx strap_ux
    set half_width [expr { ($strap_ux - $strap_lx) / 2 }]
    set center_x [expr { ($strap_lx + $strap_ux) / 2 }]
    set center_y [expr { round($line * $dbu) }]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $strap_lx [expr { $center_y - $half_width }] $strap_ux [expr { $center_y + $half_width }]
    $bpin setPlacementStatus FIRM
    dict lappend sources $net_name [format {["TopMetal1", %.3f, %.3f]} \
      [expr { $center_x / double($dbu) }] [expr { $center_y / double($dbu) }]]
  }
}

# Sign-off power sources
set toml_file $::env(RESULTS_DIR)/ipp_power_sources.toml
set toml [open $toml_file w]
puts $toml "# Supply taps of ipp on TopMetal1, um from the die origin"
puts $toml "\[power\]"
foreach net_name {VDD VSS} {
  puts $toml "sources.$net_name = \[[join [dict get $sources $net_name] {, }]\]"
}
close $toml
puts "IPP supply taps in $toml_file"

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
}
