# Die, core and region sizes of the ipp floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Synthesis buffers are removed before any area is counted.
remove_buffers

# Scan flop area
# scan_replace runs later in this stage, so every flop is counted at the area
# of its scan twin to keep the 56% true once the chains are in.
proc scan_area { master dbu } {
  set name [$master getName]
  if { [regsub {^sg13g2_df} $name {sg13g2_sdf} scan_name] } {
    set scan_master [[ord::get_db] findMaster $scan_name]
    if { $scan_master ne "NULL" } {
      set master $scan_master
    }
  }
  return [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

# Cell areas by region
set macro_area 0.0
set cell_area 0.0
set west_area 0.0
set east_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "BLOCK" } {
    set macro_area [expr { $macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
    continue
  }
  set area [scan_area $master $dbu]
  set cell_area [expr { $cell_area + $area }]
  set name [$inst getName]
  if { [regexp {^(u_lane_rx|u_delineate|u_ingress_fifo)\.|^u_lookup\..*hash} $name] } {
    set west_area [expr { $west_area + $area }]
  } elseif { [string match "u_fabric_tx.*" $name] } {
    set east_area [expr { $east_area + $area }]
  }
}
set utilization $::env(IPP_TARGET_UTILIZATION)
set ratio $::env(IPP_ASPECT_RATIO)
set margin $::env(CORE_MARGIN)
set row_height 3.78
set site_width 0.48

# Die from the 56% definition
# The core is the macro area plus the cell area at 56%, and the die is 1.6:1
# around it. A frozen outline comes in through IPP_DIE_WIDTH and IPP_DIE_HEIGHT.
if { $::env(IPP_DIE_WIDTH) ne "" && $::env(IPP_DIE_HEIGHT) ne "" } {
  set die_width $::env(IPP_DIE_WIDTH)
  set die_height $::env(IPP_DIE_HEIGHT)
} else {
  set core_area [expr { $macro_area + $cell_area / $utilization }]
  set b [expr { 2.0 * $margin * (1.0 + $ratio) }]
  set c [expr { 4.0 * $margin * $margin - $core_area }]
  set die_height [expr { ($b + sqrt($b * $b - 4.0 * $ratio * $c)) / (2.0 * $ratio) }]
  set die_width [expr { $ratio * $die_height }]
}
set core_width [expr { floor(($die_width - 2 * $margin) / $site_width) * $site_width }]
set core_height [expr { round(($die_height - 2 * $margin) / $row_height) * $row_height }]
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr { $margin + $core_width }] [expr { $margin + $core_height }]]

# Macro stack heights
set big_width 784.48
set big_height 191.34
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set back_gap 3.78
set spare [expr { $core_height - 5 * $big_height - 2 * $back_gap }]
set band_height [expr { $spare * 100.0 / 270.0 }]
set channel_height [expr { $spare * 85.0 / 270.0 }]

# Column widths from the units' areas
# Each side column gets its units' area at 56% over the full core height, and
# the spine takes the rest. A column is at least 80 um wide so that it holds a
# pair of TopMetal1 straps to feed its rails.
proc column_width { area height utilization } {
  return [expr { max(80.0, $area / $utilization / $height) }]
}
set west_width [column_width $west_area $core_height $utilization]
set east_width [column_width $east_area $core_height $utilization]
set spine_width [expr { $core_width - $west_width - $east_width - 2 * $big_width - 4 * $halo }]
if { $spine_width < 30.0 } {
  utl::error FLW 701 "Spine of [format %.1f $spine_width] um: the side columns do not fit beside the macros."
}
if { $band_height < 60.0 || $channel_height < 60.0 } {
  utl::error FLW 702 "Band [format %.1f $band_height] um, channels [format %.1f $channel_height] um: the core is too low for the macro stack."
}

# Keep the geometry with the block for the later stages and the floorplan check
foreach {key value} [list \
  west_width $west_width east_width $east_width spine_width $spine_width \
  band_height $band_height channel_height $channel_height back_gap $back_gap halo $halo] {
  odb::dbStringProperty_create $block ipp_$key [format %.3f $value]
}

puts [format "IPP outline: die %.2f x %.2f um (%.3f:1), core %.2f x %.2f um" \
  $die_width $die_height [expr { $die_width / $die_height }] $core_width $core_height]
puts [format "IPP areas: macros %.0f um2, cells with scan %.0f um2 (west %.0f, east %.0f)" \
  $macro_area $cell_area $west_area $east_area]
puts [format "IPP utilization at start %.1f%%" \
  [expr { 100.0 * $cell_area / ($core_width * $core_height - $macro_area) }]]
puts [format "IPP regions: west %.1f, east %.1f, spine %.1f, band %.1f, channels %.1f um" \
  $west_width $east_width $spine_width $band_height $channel_height]
