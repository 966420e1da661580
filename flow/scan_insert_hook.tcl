# Scan chains, test clock muxes and lockup latches, after global placement

# Placement fences off
# Detailed placement would push every later clock and repair buffer out of a
# fence, so the fences hold for global placement only.
set block [ord::get_db_block]
foreach members [$block getGroups] {
  odb::dbGroup_destroy $members
}
foreach fence [$block getRegions] {
  odb::dbRegion_destroy $fence
}

# Global placement's buf_1 fanout buffers at buf_2
source [file join [file dirname [info script]] weak_buffers.tcl]

# The scan_en tree goes in first, so that the legalization at the end of the
# scan step places its buffers too.
source [file join [file dirname [info script]] fanout_tree.tcl]

set scan_script [file join [file dirname [info script]] scan_insert.tcl]
if { !$::env(IPP_SCAN) } {
  utl::warn FLW 732 "SCAN=0: this run has no scan chains and is a trial only."
} elseif { ![file exists $scan_script] } {
  utl::error FLW 733 "$scan_script is missing. Run with SCAN=0 for a trial without scan."
} else {
  source $scan_script
}

# Supply pins of the cells that placement and scan added
global_connect
