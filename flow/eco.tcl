# Timing ECO on the routed block, one step of the round per session

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set step $::env(IPP_ECO_STEP)
set working $::env(RESULTS_DIR)/6_0_eco.odb
if { $step eq "prepare" } {
  read_db $::env(IPP_ECO_SOURCE)/6_final.odb
} else {
  read_db $working
}
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Nets, places and routing shared by the steps

# Inputs of the SRAMs other than their clocks
proc sram_input_nets { block } {
  set names {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { [$iterm isInputSignal] && $net ne "NULL" && [[$iterm getMTerm] getName] ne "A_CLK" } {
        lappend names [$net getName]
      }
    }
  }
  return $names
}

# Pins and places of every signal net, to find the nets that the repair touches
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

# Legalize the new and resized cells only, then take the wires off every net
# whose pins changed or moved, so that the incremental global route takes them
proc place_and_release { block masters before what } {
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
  set after [net_signatures $block]
  set touched 0
  dict for {name pins} $after {
    if { ![dict exists $before $name] || [dict get $before $name] ne $pins } {
      set wire [[$block findNet $name] getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
  }
  utl::info FLW 970 "$what touched $touched nets"
}

# Detailed route of the nets without wires, with antenna repair. Any violation
# that the router leaves stops the round.
proc route_changed_nets { drc_report antenna_report } {
  set route_report $::env(REPORTS_DIR)/$drc_report
  set route_args [list -output_drc $route_report -verbose 1]
  detailed_route {*}$route_args
  set rounds 0
  while { [check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
  }
  set handle [open $route_report]
  set violations [llength [regexp -all -inline -line {^\s*violation type} [read $handle]]]
  close $handle
  if { $violations > 0 } {
    utl::error FLW 973 "Detailed routing left $violations violations, listed in $route_report"
  }
  check_antennas -report_file $::env(REPORTS_DIR)/$antenna_report
}

# Start of the round
# The sign-off extracts the parasitics that the repair steps read from this
# variant's 6_final.odb, so the start is written there too. The final steps
# of the round replace it.
if { $step eq "prepare" } {
  # The tree builder names the nets and buffers of scan_clk[1] and scan_clk[2]
  # after the port bit, and the netlist writer then declares them as buses, so
  # the sign-off's extraction, timing and power runs could not match them. They
  # are renamed with an underscore, and the port nets keep their names.
  set renamed 0
  foreach net [$block getNets] {
    if { [regexp {^(.+scan_clk)\[([0-9])\](.*)$} [$net getName] -> head bit tail] } {
      $net rename "${head}_${bit}${tail}"
      incr renamed
    }
  }
  foreach inst [$block getInsts] {
    if { [regexp {^(.*scan_clk)\[([0-9])\](.*)$} [$inst getName] -> head bit tail] } {
      $inst rename "${head}_${bit}${tail}"
      incr renamed
    }
  }
  utl::info FLW 971 "Renamed $renamed scan clock tree nets and buffers"

  # The kit's LEF gives TopMetal1 tracks a pitch of 2.28 um, below its width
  # and spacing of 1.64 um each. The incremental router put a wire on the track
  # between two others there, which the kit's DRC flags as TM1.b and the router
  # did not. New wires take a 3.28 um grid instead.
  odb::dbTrackGrid_destroy [$block findTrackGrid [[ord::get_db_tech] findLayer TopMetal1]]
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

  remove_fillers

  # Weak drivers of long wires
  # repair_design and repair_timing rebuffer a net along the Steiner tree of
  # its pins. A net that global routing took round a full region has several
  # times that length, and on route-13 both left such nets at up to 503 fF and
  # 7.5 ns of slew at slow, the worst setup path among them (RSZ-0075 on their
  # drivers, for example u_lookup.addr_load with 2,145 um of wire in a 484 um
  # box). Each signal driver whose output slews over 1.5 ns at slow on the
  # flow's final extraction (60% of the kit's 2.51 ns limit, since the nets are
  # routed again) gets a buf_8 beside it that takes all its loads, as the cells
  # that drive these nets have no stronger size in the kit. The nets are routed
  # here, so that the sign-off's extraction for the repair steps has them: in
  # the repair session itself the old driver kept the wire's parasitics and the
  # next session saw none, which hid hold paths from the repair.
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(IPP_ECO_SOURCE)/6_final.spef
  }
  cd $::env(IPP_ROOT)
  set ::clock_tree_built 1
  read_sdc constraints/ipp_func.sdc
  set_propagated_clock [all_clocks]
  set sram_net_names [sram_input_nets $block]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set before [net_signatures $block]
  global_route -start_incremental
  set drive_nets {}
  foreach net [$block getNets] {
    set name [$net getName]
    if { [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [lsearch -exact $sram_net_names $name] >= 0 } {
      continue
    }
    set driver ""
    set clocked 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } elseif { [[$iterm getMTerm] getSigType] eq "CLOCK" } {
        set clocked 1
      }
    }
    if { $driver eq "" || $clocked || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set inst [$driver getInst]
    if { [[$inst getMaster] isBlock] || [regexp {^(clkbuf|delaybuf|clkload|u_test_clock_mux)} [$inst getName]] } {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$driver getMTerm] getName]"]
    if { $pin eq "" } {
      continue
    }
    set slew [get_property $pin slew_max]
    if { $slew > 1.5 } {
      lappend drive_nets [list $name [$inst getName] [$inst getLocation] $slew]
    }
  }
  set drive_count 0
  foreach entry $drive_nets {
    lassign $entry name driver location slew
    insert_buffer -buffer_cell sg13g2_buf_8 -net $name \
      -location [list [expr { [lindex $location 0] / double($dbu) }] [expr { [lindex $location 1] / double($dbu) }]] \
      -buffer_name eco_drive_$drive_count -net_name eco_drive_net_$drive_count
    utl::report [format "IPP drive buffer on %s (driver %s, %.2f ns)" $name $driver $slew]
    incr drive_count
  }
  utl::info FLW 974 "Buffered $drive_count weak drivers of long wires"
  place_and_release $block $masters $before "Drive buffering"
  global_route -end_incremental
  route_changed_nets 6_0_eco_drive_drc.rpt 6_0_eco_drive_antennas.log

  write_db $working
  write_db $::env(RESULTS_DIR)/6_final.odb
  exit
}

# Detailed route, antennas and fill
# The repair steps leave the nets that they changed without wires and with
# new guides. Any violation that the router leaves stops the round.
if { $step eq "route" } {
  route_changed_nets 5_route_drc.rpt 6_0_eco_antennas.log

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  cd $::env(IPP_ROOT)
  set ::clock_tree_built 1
  read_sdc $::env(IPP_SDC)
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

# Parasitics and one mode's constraints
# Every net that the round started with has the sign-off's extraction. A net
# that an earlier mode's repair made has none and counts as an ideal wire,
# slightly pessimistic for hold. Estimating those first leaves the resizer
# with mixed parasitics, which repair_design refuses (EST-0104).
proc load_mode { mode } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner [lindex [glob $::env(IPP_ECO_PARASITICS)/${corner}_*.spef] 0]
  }
  cd $::env(IPP_ROOT)
  set ::clock_tree_built 1
  read_sdc constraints/ipp_$mode.sdc
  set_propagated_clock [all_clocks]
}

proc report_mode { mode when } {
  utl::report "Mode $mode, $when"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
}

set mode $::env(IPP_MODE)
load_mode $mode
report_mode $mode "before [expr { $step eq "repair" ? "repair" : "routing" }]"
if { $step eq "check" } {
  exit
}

global_route -start_incremental
set before [net_signatures $block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set_dont_use $::env(DONT_USE_CELLS)

# SRAM inputs
# Their hold is met by the clock advance at the macro pins, so repair leaves
# their nets alone, and a miss there shows in the reports instead of as
# another chain of delay cells. The database keeps the mark, so it is taken
# off again before writing, or antenna repair could not add a diode there.
set sram_nets {}
foreach name [sram_input_nets $block] {
  lappend sram_nets {*}[get_nets $name]
}

set_dont_touch $sram_nets

# Slew and capacitance, then setup and hold at both corners
# The clock tree and its sinks keep their places, so registers keep their size.
# In a trial, upsized tree buffers and flops moved up to 73 and 155 um, and the
# rerouted clock nets made the capture clock of the ingress FIFO to lookup
# paths 0.18 ns later than the repair had seen. repair_design cannot buffer the
# nets of dont_touch registers (RSZ-3006), so its resizes of them are undone.
set registers [all_registers -cells]
if { $mode eq "func" } {
  repair_design_helper
  foreach register $registers {
    set start [dict get $masters [[sta::sta_to_db_inst $register] getName]]
    if { [get_property [get_lib_cells -of_objects $register] name] ne $start } {
      replace_cell $register $start
    }
  }
}
set_dont_touch $registers
repair_timing_helper -setup
unset_dont_touch $registers
repair_timing_helper -hold

# Only new and resized cells may move while the placement is legalized. The
# global route of this session then takes the nets whose pins changed or
# moved, and the routing step gives them wires.
unset_dont_touch $sram_nets
place_and_release $block $masters $before "Repair in $mode"
report_mode $mode "after repair"
global_route -end_incremental
write_db $working
