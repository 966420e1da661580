# Antenna diodes beside the SRAM pins, on the routed ECO database
#
# The kit's antenna rules weigh the metal that joins a gate against the
# gate's area, layer by layer, and a diffusion protects the gate only once the
# same metal or a lower one joins it. An SRAM input has a small gate inside
# the macro and brings the macro's own wire to it, which the flow's antenna
# check does not see; the gates that an SRAM output drives are joined to
# their driver, inside the macro, only where the route reaches the macro's
# pin. So every signal input of an SRAM, and every cell input that an SRAM
# output drives, gets a sg13g2_antennanp of its own on the free sites nearest
# the pin, whatever the route of the moment, since a new route would move the
# faults to other nets. The step then takes the wires off the nets that it
# changed, for the route step of flow/eco.tcl.
#
# A pin that already has a diode of the step on its net within
# IPP_DIODE_REACH um keeps it, so the step can run again after a later step
# has buffered some of the nets. It reads RESULTS_DIR/6_1_fill.odb, writes
# RESULTS_DIR/6_0_eco.odb, and lists each pin's diode with its distance from
# the pin in IPP_DIODE_REPORT. It stops if a new diode lands more than
# IPP_DIODE_REACH um from its pin.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] diode_lib.tcl]
read_db $::env(RESULTS_DIR)/6_1_fill.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_antennanp]
if { $master eq "NULL" } {
  utl::error FLW 980 "The library has no sg13g2_antennanp"
}
set reach $::env(IPP_DIODE_REACH)
# New diodes start 1 um outside the halo that the floorplan keeps free round
# each SRAM (MACRO_PLACE_HALO, flow/config.mk).
set targets [diode_targets $block [expr { [lindex $::env(MACRO_PLACE_HALO) 0] + 1.0 }]]
set macro_inputs 0
foreach target $targets {
  if { [lindex $target 6] eq "sram" } {
    incr macro_inputs
  }
}
if { $macro_inputs == 0 } {
  utl::error FLW 981 "No SRAM input found"
}
utl::info FLW 982 "Diodes for $macro_inputs SRAM inputs and [expr { [llength $targets] - $macro_inputs }] cell inputs driven by SRAM outputs"

remove_fillers
global_route -start_incremental

set count 0
foreach inst [$block getInsts] {
  if { [regexp $::diode_pattern [$inst getName] -> index] } {
    set count [expr { max($count, $index + 1) }]
  }
}
set first $count

# The cells already placed stay where they are; only the new diodes move, each
# to the free sites nearest its start.
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set changed [dict create]
set diodes {}
foreach entry [claim_diodes $targets [step_diodes $block] $reach] {
  lassign $entry target diode
  lassign $target pin net x y tx ty
  if { $diode eq "" } {
    set diode [odb::dbInst_create $block $master "ipp_sram_diode_$count"]
    [$diode findITerm A] connect $net
    $diode setOrient R0
    $diode setLocation [expr { $tx - [[$diode getBBox] getDX] / 2 }] [expr { $ty - [[$diode getBBox] getDY] / 2 }]
    $diode setPlacementStatus PLACED
    dict set changed [$net getName] $net
    incr count
  }
  lappend diodes [list $diode $pin $x $y]
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Each pin's diode and its distance from the pin, centre to centre
set out [open $::env(IPP_DIODE_REPORT) w]
puts $out "# diode pin distance_um"
set far 0
set worst 0.0
set total 0.0
foreach entry $diodes {
  lassign $entry diode pin x y
  set distance [distance_um $diode $x $y]
  puts $out [format "%s %s %.2f" [$diode getName] $pin $distance]
  set total [expr { $total + $distance }]
  set worst [expr { max($worst, $distance) }]
  if { $distance > $reach } {
    incr far
  }
}
close $out
utl::info FLW 983 [format "%d pins kept their diodes and %d got new ones, %.2f um from their pins on average, %.2f um at most" \
  [expr { [llength $diodes] - ($count - $first) }] [expr { $count - $first }] \
  [expr { $total / [llength $diodes] }] $worst]
if { $far > 0 } {
  utl::error FLW 984 "$far diodes landed more than $reach um from their pins ($::env(IPP_DIODE_REPORT))"
}

# The wires come off the nets that gained a diode, for the route step.
dict for {name net} $changed {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
check_placement -verbose
utl::info FLW 986 "Took the wires off [dict size $changed] nets"
global_route -end_incremental -allow_congestion
write_db $::env(RESULTS_DIR)/6_0_eco.odb
