# Antenna diodes of the SRAM pins: every signal input of an SRAM, and every
# cell input that an SRAM output drives, has a diode of the flow's diode step
# (flow/antenna_diodes.tcl) of its own on its net within the reach. Prints the
# counts and the farthest diode, and fails on a pin without one, a missing
# setting or database, or a block without SRAMs.
# usage: CHECK_DIODES_DB=... CHECK_DIODES_REACH=<um> openroad -exit scripts/check_diodes.tcl

source [file join [file dirname [info script]] check_lib.tcl]

foreach name {CHECK_DIODES_DB CHECK_DIODES_REACH} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
set database $::env(CHECK_DIODES_DB)
set reach $::env(CHECK_DIODES_REACH)
if { ![string is double -strict $reach] || $reach <= 0 } {
  fail "CHECK_DIODES_REACH is not a distance: $reach"
}
set block [read_block $database]
source [file join [file dirname [info script]] .. flow diode_lib.tcl]

set targets [diode_targets $block 0.0]
set sram 0
foreach target $targets {
  if { [lindex $target 6] eq "sram" } {
    incr sram
  }
}
if { $sram == 0 } {
  fail "no SRAM input in $database"
}
set missing 0
set worst 0.0
set worst_pin ""
foreach entry [claim_diodes $targets [step_diodes $block] $reach] {
  lassign $entry target diode
  lassign $target pin net x y
  if { $diode eq "" } {
    puts "missing $pin (net [$net getName])"
    incr missing
    continue
  }
  set distance [distance_um $diode $x $y]
  if { $distance > $worst } {
    set worst $distance
    set worst_pin $pin
  }
}
puts "sram_inputs $sram"
puts "driven_inputs [expr { [llength $targets] - $sram }]"
puts "without_diode $missing"
puts [format "farthest %.2f um (%s), reach %s um" $worst $worst_pin $reach]
puts "result [expr { $missing > 0 ? "FAIL" : "PASS" }]"
exit [expr { $missing > 0 }]
