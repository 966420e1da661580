# Timing ECO on the routed block, one step of the round per session

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set step $::env(IPP_ECO_STEP)
# Rounds after the first start from the last round's electrical fix, and
# name their buffers after the round.
set round [expr { [info exists ::env(IPP_ECO_ROUND)] ? $::env(IPP_ECO_ROUND) : 1 }]
set working $::env(RESULTS_DIR)/6_0_eco.odb
if { $step eq "prepare" } {
  read_db $::env(IPP_ECO_SOURCE)/6_final.odb
} elseif { $step eq "electrical" } {
  read_db $::env(RESULTS_DIR)/6_1_fill.odb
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
# whose pins changed or moved, so that the incremental global route takes them.
# The incremental global route and antenna repair run with -allow_congestion.
# Without it, global routing resolves the overflow that the new nets make by
# taking the wires off every net that crosses an overflowing gcell and routing
# those nets again: from the flow's final database, the drive buffering of the
# prepare step released 350 nets and global routing took the wires off 445
# more, and the prepare step's result had 1,211 nets with unchanged pins but
# new wires, 23 mm longer in all (u_multicast.copy_entry[39] from 779 to
# 2,272 um). Their extraction, which the repair steps read, no longer held.
# With it, the same step leaves those wires alone and 70 gcell edges over
# capacity for detailed routing to resolve; the prepare step then took 19
# minutes instead of 115, and 442 nets with unchanged pins got new wires,
# 637 um longer in all, from detailed routing's repair of its violations.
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
    repair_antennas -allow_congestion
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
  # The tree builder names nets and buffers of the scan_clk[3:0] trees after
  # the port bit, and the netlist writer then declares them as buses, so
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
  global_route -end_incremental -allow_congestion
  route_changed_nets 6_0_eco_drive_drc.rpt 6_0_eco_drive_antennas.log

  write_db $working
  write_db $::env(RESULTS_DIR)/6_final.odb
  exit
}

# Detailed route, antennas and fill
# The repair steps leave the nets that they changed without wires and with
# new guides. Any violation that the router leaves stops the round.
# The database and the flow's SDC, which the round's last steps read. A
# session that has read a mode's SDC must not write it: read_sdc adds to the
# constraints that it holds, and ORFS's final report crashed in its power
# analysis on the written mixture.
proc write_filled { { sdc_read 0 } } {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  if { !$sdc_read } {
    cd $::env(IPP_ROOT)
    set ::clock_tree_built 1
    read_sdc $::env(IPP_SDC)
  }
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
}

if { $step eq "route" } {
  route_changed_nets 5_route_drc.rpt 6_0_eco_antennas.log
  write_filled
  exit
}

# Parasitics and one mode's constraints
# Every net that the round started with has the sign-off's extraction. A net
# that an earlier mode's repair made has none and counts as an ideal wire,
# slightly pessimistic for hold. Estimating those first leaves the resizer
# with mixed parasitics, which repair_design refuses (EST-0104).
# Without a parasitics source the resizer also counts the nets that it makes
# or changes in this session as ideal wires. In a trial of the func repair on
# the flow's final database and SPEF, its buf_1 fanout buffers saw at most
# 22 fF, the pins alone, and at flow-29be75d one of them drove 197 fF once
# routed, on the worst setup path. With the placement source the resizer
# estimates each net that it changes from its Steiner tree (in the same trial
# the largest fanout net then counts 242 fF, and setup repair added 7
# buffers), and every other net keeps the sign-off's extraction.
proc load_mode { mode } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner [lindex [glob $::env(IPP_ECO_PARASITICS)/${corner}_*.spef] 0]
  }
  cd $::env(IPP_ROOT)
  set ::clock_tree_built 1
  read_sdc constraints/ipp_$mode.sdc
  set_propagated_clock [all_clocks]
  est::set_parasitics_src placement
}

proc report_mode { mode when } {
  utl::report "Mode $mode, $when"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
}

# Electrical fix on the routed round
# The repair steps read the sign-off's extraction of the round's start, where
# the nets that they make count as ideal wires. On route-14 the fanout
# buffers of repair_design then drove up to 425 fF of routed wire at slow;
# registers, whose resizes the round undoes, kept nets of up to 478 fF (the
# lockup latch u_scan_lockup_2_1 drove 300 fF with 1.9 ns of slew into the one
# setup miss); and the SRAM nets, which the repair leaves alone, had 42 input
# pins over the macros' 0.595 ns slew limit and 10 outputs over their 64 fF
# load limit. This step reads the sign-off's extraction of the routed round
# at slow, where all of these are largest, and buffers each net within 5% of
# a limit: a buf_8 beside a standard-cell driver, a buf_4 beside an SRAM
# output, and a buf_4 beside the pins of each SRAM whose inputs on the net
# slew too much. Only these nets are routed again, so the others keep the
# extraction that the step read.
# The limits are the tightest in the slow views: the standard cells' defaults
# and the macros' pin limits.
proc liberty_limit { file attribute } {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set limit ""
  foreach {- value} [regexp -all -inline "${attribute}\\s*:\\s*\"?(\[0-9.\]+)" $text] {
    if { $limit eq "" || $value < $limit } {
      set limit $value
    }
  }
  if { $limit eq "" } {
    utl::error FLW 976 "No $attribute in $file"
  }
  return $limit
}

# Load limits of the standard cells: a cell's own max_capacitance where its
# view gives one (sizes 2 and up), the library's default elsewhere
proc cell_cap_limits { file } {
  set limits [dict create]
  set cell ""
  set handle [open $file]
  while { [gets $handle line] >= 0 } {
    if { [regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name] } {
      set cell $name
    } elseif { $cell ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.]+)} $line -> value] } {
      if { ![dict exists $limits $cell] || $value < [dict get $limits $cell] } {
        dict set limits $cell $value
      }
    }
  }
  close $handle
  return $limits
}

# Where a buffer beside an SRAM pin goes: just outside the macro's edge that
# is nearest to the pins' centre.
proc outside_macro { inst x y } {
  set box [$inst getBBox]
  set gap [expr { 2.0 * [[ord::get_db_block] getDbUnitsPerMicron] }]
  set edges [list \
    [list [expr { $x - [$box xMin] }] [expr { [$box xMin] - $gap }] $y] \
    [list [expr { [$box xMax] - $x }] [expr { [$box xMax] + $gap }] $y] \
    [list [expr { $y - [$box yMin] }] $x [expr { [$box yMin] - $gap }]] \
    [list [expr { [$box yMax] - $y }] $x [expr { [$box yMax] + $gap }]]]
  lassign [lindex [lsort -real -index 0 $edges] 0] - bx by
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { $bx / double($dbu) }] [expr { $by / double($dbu) }]]
}

if { $step eq "electrical" } {
  # The flow's SDC leaves scan_en and test_mode free, so the nets that a mode
  # holds constant have their slews too.
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner [lindex [glob $::env(IPP_ECO_ROUTED_PARASITICS)/${corner}_*.spef] 0]
  }
  cd $::env(IPP_ROOT)
  set ::clock_tree_built 1
  read_sdc $::env(IPP_SDC)
  set_propagated_clock [all_clocks]
  report_mode flow "before the electrical fix"
  set scene [sta::find_scene slow]
  set std_lib [lindex $::env(SLOW_LIB_FILES) 0]
  set std_slew [expr { 0.95 * [liberty_limit $std_lib default_max_transition] }]
  set std_cap [liberty_limit $std_lib default_max_capacitance]
  set cell_caps [cell_cap_limits $std_lib]
  set macro_slew ""
  set macro_cap ""
  foreach file $::env(ADDITIONAL_SLOW_LIBS) {
    foreach {var attribute} {macro_slew max_transition macro_cap max_capacitance} {
      set limit [liberty_limit $file $attribute]
      if { [set $var] eq "" || $limit < [set $var] } {
        set $var $limit
      }
    }
  }
  set macro_slew [expr { 0.95 * $macro_slew }]
  set macro_cap [expr { 0.95e-12 * $macro_cap }]
  utl::report [format "IPP electrical thresholds: cells %.3f ns and 95%% of their load limit (%.0f fF by default); SRAM inputs %.3f ns, outputs %.1f fF" \
    $std_slew [expr { 0.95e3 * $std_cap }] $macro_slew [expr { $macro_cap * 1e15 }]]

  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  remove_fillers
  set before [net_signatures $block]
  global_route -start_incremental
  set driver_fixes {}
  set sram_fixes {}
  foreach net [$block getNets] {
    set name [$net getName]
    if { [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set driver ""
    set clocked 0
    set sram_loads [dict create]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } elseif { [[$iterm getMTerm] getSigType] eq "CLOCK" } {
        set clocked 1
      } elseif { [[[$iterm getInst] getMaster] isBlock] } {
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if { $pin ne "" && [get_property $pin slew_max] > $macro_slew } {
          dict lappend sram_loads [[$iterm getInst] getName] $iterm
        }
      }
    }
    if { $driver eq "" || $clocked } {
      continue
    }
    set inst [$driver getInst]
    if { [regexp {^(clkbuf|delaybuf|clkload|u_test_clock_mux)} [$inst getName]] } {
      continue
    }
    set sta_net [get_nets -quiet $name]
    if { $sta_net eq "" } {
      continue
    }
    set cap [$sta_net capacitance $scene max]
    if { [[$inst getMaster] isBlock] } {
      if { $cap > $macro_cap } {
        lassign [$driver getAvgXY] - x y
        lappend driver_fixes [list $name [$inst getName] sg13g2_buf_4 [outside_macro $inst $x $y] \
          [format "%.1f fF" [expr { $cap * 1e15 }]]]
      }
    } else {
      set slew 0.0
      foreach pin [get_pins -quiet -of_objects $sta_net] {
        set slew [expr { max($slew, [get_property $pin slew_max]) }]
      }
      set master [[$inst getMaster] getName]
      set cap_limit [expr { 0.95e-12 * ([dict exists $cell_caps $master] ? [dict get $cell_caps $master] : $std_cap) }]
      if { $slew > $std_slew || $cap > $cap_limit } {
        set location [$inst getLocation]
        lappend driver_fixes [list $name [$inst getName] sg13g2_buf_8 \
          [list [expr { [lindex $location 0] / double($dbu) }] [expr { [lindex $location 1] / double($dbu) }]] \
          [format "%.2f ns, %.0f fF" $slew [expr { $cap * 1e15 }]]]
      }
    }
    dict for {macro iterms} $sram_loads {
      set sx 0.0
      set sy 0.0
      set pins {}
      foreach iterm $iterms {
        lassign [$iterm getAvgXY] - x y
        set sx [expr { $sx + $x }]
        set sy [expr { $sy + $y }]
        lappend pins "$macro/[[$iterm getMTerm] getName]"
      }
      set count [llength $iterms]
      lappend sram_fixes [list $name $pins \
        [outside_macro [$block findInst $macro] [expr { $sx / $count }] [expr { $sy / $count }]]]
    }
  }

  # Loads first: a driver's buffer then takes the net with the SRAM's buffer
  # on it.
  set count 0
  foreach fix $sram_fixes {
    lassign $fix name pins location
    set loads {}
    foreach pin $pins {
      lappend loads [get_pins $pin]
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -net $name -load_pins $loads -location $location \
      -buffer_name eco_sram_r${round}_$count -net_name eco_sram_net_r${round}_$count
    utl::report "IPP SRAM input buffer on $name ([join $pins {, }])"
    incr count
  }
  foreach fix $driver_fixes {
    lassign $fix name driver cell location why
    insert_buffer -buffer_cell $cell -net $name -location $location \
      -buffer_name eco_elec_r${round}_$count -net_name eco_elec_net_r${round}_$count
    utl::report "IPP drive buffer on $name (driver $driver, $why)"
    incr count
  }
  utl::info FLW 975 "Electrical fix: [llength $sram_fixes] SRAM input groups and [llength $driver_fixes] drivers buffered"
  place_and_release $block $masters $before "Electrical fix"
  global_route -end_incremental -allow_congestion
  route_changed_nets 6_0_eco_electrical_drc.rpt 6_0_eco_electrical_antennas.log
  write_filled 1
  exit
}

set mode $::env(IPP_MODE)
load_mode $mode
report_mode $mode "before [expr { $step eq "check" ? "routing" : $step }]"
if { $step eq "check" } {
  exit
}

# A later round starts from the filled database of the last electrical fix.
remove_fillers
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

# Upsizes that no repair of the flow can make
# The kit gives sg13g2_nand2b_1 and sg13g2_nand2b_2 footprints of their own
# (nand2b1 and nand2b2), where every other family shares one footprint across
# its drive strengths, and the platform has the resizer match footprints, so
# no repair of the flow can upsize a nand2b_1. In run flow-a851793 the one
# setup miss after the two rounds (-0.064 ns at slow in func) ended in a
# nand2b_1 that drove 141.7 fF with 1.33 ns of slew; as a nand2b_2 on the same
# extraction the path met setup with +0.24 ns. This step follows the rounds
# and reads the sign-off's extraction of their result: each nand2b_1 that
# drives a pin of a path that misses setup becomes a nand2b_2, and the swap is
# kept where it raises the path's slack and leaves the mode's worst hold slack
# no lower.
proc endpoint_slack { name } {
  set ends [find_timing_paths -path_delay max -to $name]
  if { [llength $ends] == 0 } {
    utl::error FLW 976 "No setup path ends at $name"
  }
  return [get_property [lindex $ends 0] slack]
}

proc upsize_on_failing_paths { mode } {
  # The paths are read first, since a swap updates the timing that they hold.
  set candidates {}
  foreach end [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    set end_name [get_full_name [get_property $end endpoint]]
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if { [sta::pin_direction $pin] ne "output" || [catch { get_cells -of_objects $pin } cell] || $cell eq ""
           || [get_property $cell ref_name] ne "sg13g2_nand2b_1" } {
        continue
      }
      lappend candidates [list [get_full_name $cell] $end_name]
    }
  }
  set swapped 0
  foreach candidate $candidates {
    lassign $candidate cell_name end_name
    set cell [get_cells $cell_name]
    if { [get_property $cell ref_name] ne "sg13g2_nand2b_1" } {
      continue
    }
    set setup [endpoint_slack $end_name]
    set hold [sta::worst_slack_cmd min]
    replace_cell $cell sg13g2_nand2b_2
    set upsized [endpoint_slack $end_name]
    if { $upsized > $setup && [sta::worst_slack_cmd min] >= $hold } {
      utl::report "Upsized $cell_name to sg13g2_nand2b_2: [format %.3f $setup] to [format %.3f $upsized] ns at $end_name"
      incr swapped
    } else {
      replace_cell $cell sg13g2_nand2b_1
    }
  }
  utl::info FLW 977 "Upsized $swapped of [llength $candidates] sg13g2_nand2b_1 on setup misses in $mode"
}

if { $step eq "upsize" } {
  upsize_on_failing_paths $mode
  unset_dont_touch $sram_nets
  place_and_release $block $masters $before "Upsizing in $mode"
  report_mode $mode "after upsizing"
  global_route -end_incremental -allow_congestion
  write_db $working
  exit
}

# Slew and capacitance, then setup and hold at both corners
# The clock tree and its sinks keep their places, so registers keep their size.
# In a trial, upsized tree buffers and flops moved up to 73 and 155 um, and the
# rerouted clock nets made the capture clock of the ingress FIFO to lookup
# paths 0.18 ns later than the repair had seen. repair_design cannot buffer the
# nets of dont_touch registers (RSZ-3006), so its resizes of them are undone.
set registers [all_registers -cells]
# Design and setup repair buffer with buf_2 and up. The repair's Steiner
# estimate of a net is far shorter than its routed wire here, and in trial
# eco-r the buf_1 fanout buffers and rebuffers of the repair drove 143 to
# 155 fF once routed, on all three setup misses. Without buf_1 (trial eco-s)
# the sign-off's extraction of the first round's result read -0.021 ns in
# func instead of -0.659. Hold repair may still use it.
set weak_buffers [get_lib_cells */sg13g2_buf_1]
set_dont_use $weak_buffers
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
# The resizer builds a net's buffer tree from its global route, and for a net
# whose route it cannot walk it stops the session (RSZ-0074). In run
# flow-b73e52b the second round's func repair stopped so on _00331_, the net of
# the nand2b_1 _24477_ on the worst path, whose route from the first round's
# electrical fix runs from Metal1 up to TopMetal1 and back and, as
# grt::write_segments lists it, reaches all three loads. The repair then runs
# again without buffering, on the design as the stopped run left it; a repair
# that never meets the error is unchanged.
if { [catch { repair_timing_helper -setup } message] } {
  if { ![string match "*RSZ-0074*" $message] } {
    error $message $::errorInfo
  }
  utl::warn FLW 978 "Setup repair stopped on a global route that the resizer could not walk (RSZ-0074); it runs again without buffering"
  repair_timing_helper -setup -skip_buffering
}
unset_dont_touch $registers
unset_dont_use $weak_buffers
repair_timing_helper -hold

# Only new and resized cells may move while the placement is legalized. The
# global route of this session then takes the nets whose pins changed or
# moved, and the routing step gives them wires.
unset_dont_touch $sram_nets
place_and_release $block $masters $before "Repair in $mode"
report_mode $mode "after repair"
global_route -end_incremental -allow_congestion
write_db $working
