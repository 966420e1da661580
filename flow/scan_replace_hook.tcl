# Scan flop replacement, after the floorplan and before the grid

set scan_script [file join [file dirname [info script]] scan_replace.tcl]
if { !$::env(IPP_SCAN) } {
  utl::warn FLW 730 "SCAN=0: this run has no scan flops and is a trial only."
} elseif { ![file exists $scan_script] } {
  utl::error FLW 731 "$scan_script is missing. Run with SCAN=0 for a trial without scan."
} else {
  source $scan_script
}

# Cell area at the start
# Kept with the block, so that the floorplan check measures the utilization
# at the start on a later database, before placement adds its buffers.
set start_area 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isCore] } {
    set start_area [expr { $start_area + double([$master getWidth]) * [$master getHeight] }]
  }
}
odb::dbStringProperty_create [ord::get_db_block] ipp_start_cell_area [format %.0f $start_area]
