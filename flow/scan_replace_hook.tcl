# Scan flop replacement, after the floorplan and before the grid

set scan_script [file join [file dirname [info script]] scan_replace.tcl]
if { !$::env(IPP_SCAN) } {
  utl::warn FLW 730 "SCAN=0: this run has no scan flops and is a trial only."
} elseif { ![file exists $scan_script] } {
  utl::error FLW 731 "$scan_script is missing. Run with SCAN=0 for a trial without scan."
} else {
  source $scan_script
}
