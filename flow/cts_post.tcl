# Leaf nets, branch balance, SRAM clock taps, port delays against the built tree, repair

# Midpoint of the early and late arrival of a clock's rising edge at a pin (ns)
# Arrivals are searched only when asked for, and a pin property starts it.
proc clock_arrival { pin clock corner } {
  get_property $pin arrival_max_rise
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner path_clock]
           && $path_corner eq $corner && $path_clock eq $clock } {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if { ![llength $times] } {
    return ""
  }
  return [expr { ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0 * 1e9 }]
}

proc mean_arrival { pins clock corner } {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [clock_arrival $pin $clock $corner]
    if { $arrival ne "" } {
      set sum [expr { $sum + $arrival }]
      incr count
    }
  }
  return [expr { $count ? $sum / $count : "" }]
}

proc sta_pin { iterm } {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc pin_location { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Nets of a branch down to its clock gates, with the register clock pins below.
# The SRAM clock buffers hang on the branch too but are no part of it.
proc branch_nets { net } {
  if { $net eq "NULL" } {
    return {}
  }
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]
         && ![regexp {_clock_(launch|buffer)$} [$inst getName]] } {
      lappend nets {*}[branch_nets [[$inst findITerm X] getNet]]
    }
  }
  return $nets
}

proc branch_registers { net } {
  set pins {}
  if { $net eq "NULL" } {
    return {}
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_buf_* $master] } {
      lappend pins {*}[branch_registers [[$inst findITerm X] getNet]]
    } elseif { $master eq "sg13g2_slgcp_1" } {
      lappend pins {*}[branch_registers [[$inst findITerm GCLK] getNet]]
    } elseif { [[$iterm getMTerm] getName] in {CLK GATE_N} } {
      lappend pins [sta_pin $iterm]
    }
  }
  return $pins
}

proc load_count { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}

# Clock pins of the edge-triggered registers of a clock, macros left out
proc register_pins { clock } {
  set pins {}
  foreach pin [get_pins -quiet [all_registers -clock $clock -edge_triggered -clock_pins]] {
    if { ![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] } {
      lappend pins $pin
    }
  }
  return $pins
}

# Buffers between an input pin and its net, stacked at the pin's cell
proc insert_chain { iterm count name first } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set inst [$iterm getInst]
  for { set i $first } { $i < $first + $count } { incr i } {
    set source [$iterm getNet]
    set buffer [odb::dbInst_create $block $master "${name}_$i"]
    set net [odb::dbNet_create $block "${name}_${i}_net"]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
  }
}

# Stages of a chain in the order of a walk from its source
# Legalized from one point, a chain's buffers stand in a cluster around the
# mux in no order, and each stage may drive a wire across the cluster. In run
# flow-b352dcd the 23 stages of the chain of u_test_clock_mux_aclk_2 spread
# over 130 by 46 um and took 3.44 ns at slow once routed, where they had been
# measured stacked, before legalization, at 2.16 ns; the 13 registers below
# were 0.84 ns later than the other aclk port registers. Here the chain's
# buffers, all of one master, take the legalized sites of the cluster in the
# order of a nearest-neighbour walk from the chain's source driver, so that
# every stage drives a short wire.
proc order_chain { name count } {
  set block [ord::get_db_block]
  set insts {}
  set sites {}
  for { set i 0 } { $i < $count } { incr i } {
    set inst [$block findInst "${name}_$i"]
    lappend insts $inst
    lappend sites [list {*}[$inst getLocation] [$inst getOrient]]
  }
  set source [[[[lindex $insts 0] findITerm A] getNet] getFirstOutput]
  lassign [pin_location $source] x y
  set walk {}
  while { [llength $sites] } {
    set best 0
    set best_distance ""
    for { set i 0 } { $i < [llength $sites] } { incr i } {
      lassign [lindex $sites $i] sx sy
      set distance [expr { abs($sx - $x) + abs($sy - $y) }]
      if { $best_distance eq "" || $distance < $best_distance } {
        set best $i
        set best_distance $distance
      }
    }
    set site [lindex $sites $best]
    lappend walk $site
    set sites [lreplace $sites $best $best]
    lassign $site x y
  }
  foreach inst $insts site $walk {
    lassign $site sx sy orient
    $inst setOrient $orient
    $inst setLocation $sx $sy
  }
}

# Delay at one mux input until the registers below reach the target (ns at
# slow). A stage is taken as 0.15 ns at first and then as measured, with the
# chain legalized and ordered.
proc balance_input { mux input clock target registers name } {
  set now [mean_arrival $registers $clock slow]
  set before $now
  set stages 0
  set stage_delay 0.15
  while { $target - $now > 0.05 && $stages < 40 } {
    set count [expr { min(40 - $stages, max(1, int(($target - $now) / $stage_delay))) }]
    insert_chain [$mux findITerm $input] $count $name $stages
    incr stages $count
    detailed_placement
    order_chain $name $stages
    estimate_parasitics -placement
    set later [mean_arrival $registers $clock slow]
    set stage_delay [expr { max(0.02, ($later - $now) / $count) }]
    set now $later
  }
  return [list $before $now $stages]
}

# Greedy clusters of pins, each within a square of the given side (dbu)
proc pin_clusters { pins side size } {
  set located {}
  foreach pin $pins {
    lappend located [list {*}[pin_location $pin] $pin]
  }
  set clusters {}
  foreach item [lsort -integer -index 0 $located] {
    lassign $item x y pin
    set placed 0
    for { set i 0 } { $i < [llength $clusters] } { incr i } {
      lassign [lindex $clusters $i] x0 y0 x1 y1 members
      set nx0 [expr { min($x0, $x) }]
      set ny0 [expr { min($y0, $y) }]
      set nx1 [expr { max($x1, $x) }]
      set ny1 [expr { max($y1, $y) }]
      if { [llength $members] < $size && $nx1 - $nx0 <= $side && $ny1 - $ny0 <= $side } {
        lappend members $pin
        lset clusters $i [list $nx0 $ny0 $nx1 $ny1 $members]
        set placed 1
        break
      }
    }
    if { !$placed } {
      lappend clusters [list $x $y $x $y [list $pin]]
    }
  }
  return $clusters
}

# Net of the branch whose driver gives the SRAM pin the wanted arrival. The
# delay of the two tap buffers and their wire is estimated from the distance,
# and a net is full at a fanout of 8.
proc choose_tap { branch wanted sram_x sram_y stub per_um dbu } {
  set best ""
  foreach net [branch_nets $branch] {
    if { [load_count $net] >= 8 } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    lassign [pin_location $driver] x y
    set arrival [clock_arrival [sta_pin $driver] core_clk slow]
    if { $arrival eq "" } {
      continue
    }
    set distance [expr { (abs($x - $sram_x) + abs($y - $sram_y)) / double($dbu) }]
    set cost [expr { abs($arrival + $stub + $per_um * $distance - $wanted) }]
    if { $best eq "" || $cost < [lindex $best 0] } {
      set best [list $cost $net $arrival $distance $x $y]
    }
  }
  return $best
}

# A point 10 um off an SRAM's clock pin, into the channel that its pin edge
# faces (dbu)
proc channel_point { inst sram_x sram_y dbu } {
  set box [$inst getBBox]
  if { $sram_y < ([$box yMin] + [$box yMax]) / 2 } {
    return [list $sram_x [expr { [$box yMin] - 10 * $dbu }]]
  }
  return [list $sram_x [expr { [$box yMax] + 10 * $dbu }]]
}

proc place_at { inst x y } {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set ::clock_tree_built 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Leaf nets
# The builder's sub-regions are laid over the SRAM rows, so the leaf drivers
# of scattered registers (ungated registers of a group, wide gated banks) can
# stand several hundred um from their sinks, across an SRAM row. Such wires
# detoured in the channels and gave up to 396 ps of clock-pin slew at typical
# (route-10). Where a sink lies farther than IPP_CLOCK_LEAF_REACH from its
# driver, or the estimated slew at slow is over IPP_CLOCK_LEAF_SLEW, the
# net's registers are clustered again and each cluster gets a buffer at its
# centre, so that the long wires end at buffer inputs only. The cluster
# buffers take the place of a leaf buffer where its parent net has room, to
# keep the depth of the tree.
set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
set reach [expr { $::env(IPP_CLOCK_LEAF_REACH) * $dbu }]
set side [expr { $::env(CTS_CLUSTER_DIAMETER) * $dbu }]
set leaf_nets [dict create]
set leaf_slew [dict create]
sta::worst_slack_cmd max
foreach pin [get_pins -quiet [all_registers -clock_pins]] {
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock] } {
    continue
  }
  set net [$iterm getNet]
  if { $net eq "NULL" || [$net getFirstOutput] eq "NULL" } {
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  set slew [expr { max([$vertex slew rise max], [$vertex slew fall max]) * 1e9 }]
  dict lappend leaf_nets [$net getName] $iterm
  if { ![dict exists $leaf_slew [$net getName]] || [dict get $leaf_slew [$net getName]] < $slew } {
    dict set leaf_slew [$net getName] $slew
  }
}
set split_nets 0
set split_buffers 0
dict for {name sinks} $leaf_nets {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  lassign [pin_location $driver] driver_x driver_y
  set far [expr { [dict get $leaf_slew $name] > $::env(IPP_CLOCK_LEAF_SLEW) }]
  foreach iterm $sinks {
    lassign [pin_location $iterm] x y
    if { abs($x - $driver_x) + abs($y - $driver_y) > $reach } {
      set far 1
    }
  }
  if { !$far } {
    continue
  }
  set clusters [pin_clusters $sinks $side $::env(CTS_CLUSTER_SIZE)]
  set source $net
  set leaf_buffer [$driver getInst]
  set dummies {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [string match clkload* [[$iterm getInst] getName]] } {
      lappend dummies [$iterm getInst]
    }
  }
  if { [string match sg13g2_buf_* [[$leaf_buffer getMaster] getName]]
       && [load_count $net] == [llength $sinks] + [llength $dummies] } {
    set parent [[$leaf_buffer findITerm A] getNet]
    if { $parent ne "NULL" && [load_count $parent] - 1 + [llength $clusters] <= 8 } {
      set source $parent
    }
  }
  foreach cluster $clusters {
    lassign $cluster x0 y0 x1 y1 members
    set buffer [odb::dbInst_create $block $leaf_master "clkbuf_leaf_split_$split_buffers"]
    set output [odb::dbNet_create $block "clknet_leaf_split_$split_buffers"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $output
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $output
    }
    place_at $buffer [expr { ($x0 + $x1 - [$leaf_master getWidth]) / 2 }] [expr { ($y0 + $y1) / 2 }]
    incr split_buffers
  }
  if { $source ne $net } {
    foreach inst [concat $dummies [list $leaf_buffer]] {
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
  incr split_nets
}

# Roots of gated trees beside their gates
# The builder places the root buffer of a gated net at the centre of its
# sinks, which may lie far from the clock gate. In run flow-b352dcd the
# root of u_lookup.result_clk stood 416 um from u_lookup.u_result_gate, and
# the gate's GCLK pin drove 315.1 fF once routed at slow, over its 300 fF
# limit. Where a clock gate drives one buffer farther than
# IPP_CLOCK_GATE_REACH (um), that buffer moves beside the gate, so that the
# long wire hangs on the buffer's output.
set gate_reach [expr { $::env(IPP_CLOCK_GATE_REACH) * $dbu }]
set moved_roots {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "sg13g2_slgcp_1" } {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if { $net eq "NULL" } {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] != 1 } {
    continue
  }
  set root [[lindex $loads 0] getInst]
  if { ![string match sg13g2_buf_* [[$root getMaster] getName]] } {
    continue
  }
  lassign [pin_location [$inst findITerm GCLK]] gate_x gate_y
  lassign [pin_location [lindex $loads 0]] root_x root_y
  set distance [expr { abs($gate_x - $root_x) + abs($gate_y - $root_y) }]
  if { $distance > $gate_reach } {
    place_at $root {*}[$inst getLocation]
    lappend moved_roots [list [$root getName] [$inst getName] [expr { $distance / double($dbu) }]]
  }
}
if { $split_buffers || [llength $moved_roots] } {
  detailed_placement
  estimate_parasitics -placement
}

set core_mean [mean_arrival [register_pins core_clk] core_clk slow]
if { $core_mean eq "" } {
  utl::error FLW 944 "no core_clk arrival at the registers"
}

# aclk branches level with core_clk
# aclk is core_clk divided by two and timed with it, but its branches hold
# about 50 registers against 3,300, so the builder makes them some 2 ns
# shorter at slow. A chain of buffers at the functional input (A0) of each
# aclk test clock mux makes up the difference in func only. The chip's source
# latency window of aclk is left out of this and comes back with the SDC below.
set_clock_latency -source 0 [get_clocks aclk]
set balance_report {}
foreach mux [$block getInsts] {
  if { ![regexp {^u_test_clock_mux_aclk_[0-9]+$} [$mux getName]] } {
    continue
  }
  set registers [branch_registers [[$mux findITerm X] getNet]]
  if { ![llength $registers] } {
    utl::error FLW 943 "no aclk register below [$mux getName]"
  }
  set result [balance_input $mux A0 aclk $core_mean $registers "[$mux getName]_func_delay"]
  lappend balance_report [list [$mux getName] aclk [llength $registers] $core_mean {*}$result]
}

# Branches of a group level in the test modes
# A group's scan clock reaches all of its test clock muxes at about the same
# time, but the branches below them differ in depth, and the core_clk branch
# is usually the deepest. A chain at the scan input (A1) of every other mux
# of the group brings its registers to the latest branch, so that the port
# registers of a group stay within the sign-off's 3% of the scan period.
set groups [dict create]
foreach mux [$block getInsts] {
  if { [regexp {^u_test_clock_mux_[a-z_]+_([0-9]+)$} [$mux getName] -> group] } {
    dict lappend groups $group $mux
  }
}
dict for {group muxes} $groups {
  set clock scan_clk$group
  set means [dict create]
  foreach mux $muxes {
    set mean [mean_arrival [branch_registers [[$mux findITerm X] getNet]] $clock slow]
    if { $mean ne "" } {
      dict set means $mux $mean
    }
  }
  if { [dict size $means] < 2 } {
    continue
  }
  set target [tcl::mathfunc::max {*}[dict values $means]]
  dict for {mux mean} $means {
    if { $target - $mean <= 0.05 } {
      continue
    }
    set registers [branch_registers [[$mux findITerm X] getNet]]
    set result [balance_input $mux A1 $clock $target $registers "[$mux getName]_test_delay"]
    lappend balance_report [list [$mux getName] $clock [llength $registers] $target {*}$result]
  }
}

# SRAM clock taps
# Each SRAM clock comes from its branch through two buffers: one at the tap
# driver, and one in the channel next to the SRAM clock pin. The tap is the
# branch net whose arrival gives the SRAM pin IPP_SRAM_CLOCK_ADVANCE ahead of
# the branch's mean register arrival. In channel B and the south band the
# branch reaches the SRAM only at its leaves, too late for the advance, so
# the tap may lie beyond an SRAM row, and the wire between the two buffers
# then crosses that row on TopMetal1. The buffers stand at the two ends of
# that wire and never halfway, as they did when the tap nets overflowed
# global routing over the SRAMs (run route-1). The first choice takes 0.25 ns
# plus 0.3 ns per mm for the two buffers and their wire, and the second uses
# what was measured.
set advance $::env(IPP_SRAM_CLOCK_ADVANCE)
set launch_master [[ord::get_db] findMaster sg13g2_buf_16]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend srams $inst
  }
}
set branch_mean [dict create]
foreach inst $srams {
  set branch [$block findNet [[odb::dbStringProperty_find $inst ipp_clock_branch] getValue]]
  if { ![dict exists $branch_mean [$branch getName]] } {
    dict set branch_mean [$branch getName] [mean_arrival [branch_registers $branch] core_clk slow]
  }
  set wanted [expr { [dict get $branch_mean [$branch getName]] - $advance }]
  set sram_pin [$inst findITerm A_CLK]
  lassign [pin_location $sram_pin] sram_x sram_y
  set best [choose_tap $branch $wanted $sram_x $sram_y 0.25 0.0003 $dbu]
  if { $best eq "" } {
    utl::error FLW 942 "no tap for the clock of SRAM [$inst getName] on [$branch getName]"
  }
  set launch [odb::dbInst_create $block $launch_master "[$inst getName]_clock_launch"]
  set feed [odb::dbNet_create $block "[$inst getName]_clock_feed"]
  set buffer [odb::dbInst_create $block $buffer_master "[$inst getName]_clock_buffer"]
  set output [odb::dbNet_create $block "[$inst getName]_clock"]
  foreach net [list $feed $output] {
    $net setSigType CLOCK
  }
  [$launch findITerm A] connect [lindex $best 1]
  [$launch findITerm X] connect $feed
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $output
  $sram_pin connect $output
  place_at $launch [lindex $best 4] [lindex $best 5]
  place_at $buffer {*}[channel_point $inst $sram_x $sram_y $dbu]
}
detailed_placement
estimate_parasitics -placement

# Delay of the tap buffers and wire, as measured: a line through the SRAMs'
# figures against distance
set points {}
foreach inst $srams {
  set launch [$block findInst "[$inst getName]_clock_launch"]
  set tap_driver [[[$launch findITerm A] getNet] getFirstOutput]
  lassign [pin_location $tap_driver] x y
  lassign [pin_location [$inst findITerm A_CLK]] sram_x sram_y
  set distance [expr { (abs($x - $sram_x) + abs($y - $sram_y)) / double($dbu) }]
  set stub [expr { [clock_arrival [sta_pin [$inst findITerm A_CLK]] core_clk slow] - [clock_arrival [sta_pin $tap_driver] core_clk slow] }]
  lappend points [list $distance $stub]
}
set count [llength $points]
set sum_d 0.0
set sum_s 0.0
foreach point $points {
  lassign $point distance stub
  set sum_d [expr { $sum_d + $distance }]
  set sum_s [expr { $sum_s + $stub }]
}
set mean_d [expr { $sum_d / $count }]
set mean_s [expr { $sum_s / $count }]
set sxx 0.0
set sxy 0.0
foreach point $points {
  lassign $point distance stub
  set sxx [expr { $sxx + ($distance - $mean_d) ** 2 }]
  set sxy [expr { $sxy + ($distance - $mean_d) * ($stub - $mean_s) }]
}
set per_um [expr { $sxx > 0 ? min(0.001, max(0.0, $sxy / $sxx)) : 0.0003 }]
set stub_base [expr { $mean_s - $per_um * $mean_d }]

set taps {}
foreach inst $srams {
  set branch [$block findNet [[odb::dbStringProperty_find $inst ipp_clock_branch] getValue]]
  set wanted [expr { [dict get $branch_mean [$branch getName]] - $advance }]
  set launch [$block findInst "[$inst getName]_clock_launch"]
  set input [$launch findITerm A]
  lassign [pin_location [$inst findITerm A_CLK]] sram_x sram_y
  set best [choose_tap $branch $wanted $sram_x $sram_y $stub_base $per_um $dbu]
  if { [lindex $best 1] ne [$input getNet] } {
    $input disconnect
    $input connect [lindex $best 1]
    place_at $launch [lindex $best 4] [lindex $best 5]
  }
  lappend taps [list $inst [[lindex $best 1] getName] [lindex $best 3] [$branch getName]]
}
detailed_placement

# Late port registers on an earlier net of their branch
# The sign-off holds the clock arrival at every register that meets a port
# other than a test port (a port register) within its port-skew limit
# (0.5 ns in func) of the mean of that clock's port registers. In run
# flow-b352dcd the leaf of u_mbist.fail_q, u_mbist.done_q and
# u_mbist.u_start_sync.stage[0] hung at the end of a branch whose nets
# crossed the south band, and they were 0.55 ns after the mean of the
# core_clk port registers here and 0.80 ns once routed. Where the port
# registers of one leaf net arrive more than IPP_PORT_REGISTER_LATE (ns)
# after their clock's mean at slow, they move to a new sg13g2_buf_8 at their
# centre, fed from the net above them in the same branch (never above a clock
# gate or a test clock mux) whose arrival, with the buffer and its wire taken
# as 0.15 ns plus 0.3 ns per mm, comes nearest the mean. The pass runs after
# the SRAM taps, whose buffers load the branch nets: in run flow-c098d8d,
# where it ran before them, the three registers read at most 0.28 ns from
# the mean there and 0.59 ns once routed, the only port skew over the limit.
proc test_port { port } {
  foreach pattern {test_mode scan_en scan_in* scan_out*} {
    if { [string match $pattern [get_full_name $port]] } {
      return 1
    }
  }
  return 0
}

proc port_register_pins {} {
  set inputs [lmap port [all_inputs -no_clocks] { if { [test_port $port] } continue; set port }]
  set outputs [lmap port [all_outputs] { if { [test_port $port] } continue; set port }]
  set insts {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if { ![$pin is_top_level_port] } {
      lappend insts [$pin instance]
    }
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if { ![$pin is_top_level_port] } {
      lappend insts [$pin instance]
    }
  }
  # Sorted by instance name: the handles are addresses, and their order
  # changed from run to run.
  set by_name [dict create]
  foreach inst $insts {
    dict set by_name [get_full_name $inst] $inst
  }
  set pins {}
  foreach name [lsort [dict keys $by_name]] {
    set inst [dict get $by_name $name]
    set pin [get_pins -quiet "$name/CLK"]
    if { $pin ne "" && ![[[sta::sta_to_db_inst $inst] getMaster] isBlock] } {
      lappend pins $pin
    }
  }
  return $pins
}

proc port_arrivals { pins } {
  set arrivals [dict create]
  foreach pin $pins {
    foreach clock {core_clk aclk line_clk} {
      set arrival [clock_arrival $pin $clock slow]
      if { $arrival ne "" } {
        dict lappend arrivals $clock [list $pin $arrival]
      }
    }
  }
  return $arrivals
}

proc port_skew_line { arrivals } {
  set line ""
  dict for {clock items} $arrivals {
    set values [lmap item $items { lindex $item 1 }]
    set mean [expr { [tcl::mathfunc::sum {*}$values] / [llength $values] }]
    set worst 0.0
    foreach value $values {
      set worst [expr { max($worst, abs($value - $mean)) }]
    }
    append line [format " %s %.3f (%d registers)" $clock $worst [llength $values]]
  }
  return $line
}

proc tcl::mathfunc::sum { args } {
  set total 0.0
  foreach value $args {
    set total [expr { $total + $value }]
  }
  return $total
}

estimate_parasitics -placement
set port_pins [port_register_pins]
set arrivals [port_arrivals $port_pins]
set port_skew_before [port_skew_line $arrivals]
set port_master [[ord::get_db] findMaster sg13g2_buf_8]
set port_taps {}
dict for {clock items} $arrivals {
  set values [lmap item $items { lindex $item 1 }]
  set mean [expr { [tcl::mathfunc::sum {*}$values] / [llength $values] }]
  set late [dict create]
  foreach item $items {
    lassign $item pin arrival
    if { $arrival - $mean > $::env(IPP_PORT_REGISTER_LATE) } {
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend late [[$iterm getNet] getName] [list $iterm $arrival]
    }
  }
  dict for {leaf_name members} $late {
    set leaf [$block findNet $leaf_name]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign [pin_location [lindex $member 0]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre_x [expr { $sum_x / [llength $members] }]
    set centre_y [expr { $sum_y / [llength $members] }]
    set best ""
    set net $leaf
    while { 1 } {
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
      if { $net eq "NULL" } {
        break
      }
      set upper [$net getFirstOutput]
      if { $upper eq "NULL" || [load_count $net] >= 8 } {
        continue
      }
      set arrival [clock_arrival [sta_pin $upper] $clock slow]
      if { $arrival eq "" } {
        continue
      }
      lassign [pin_location $upper] x y
      set distance [expr { (abs($x - $centre_x) + abs($y - $centre_y)) / double($dbu) }]
      set cost [expr { abs($arrival + 0.15 + 0.0003 * $distance - $mean) }]
      if { $best eq "" || $cost < [lindex $best 0] } {
        set best [list $cost $net $arrival]
      }
    }
    set now [expr { [tcl::mathfunc::sum {*}[lmap member $members { lindex $member 1 }]] / [llength $members] }]
    if { $best eq "" || [lindex $best 0] > $now - $mean - 0.1 } {
      continue
    }
    set name [llength $port_taps]
    set buffer [odb::dbInst_create $block $port_master "clkbuf_port_$name"]
    set output [odb::dbNet_create $block "clknet_port_$name"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [lindex $best 1]
    [$buffer findITerm X] connect $output
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $output
    }
    place_at $buffer [expr { $centre_x - [$port_master getWidth] / 2 }] $centre_y
    if { [load_count $leaf] == 0 } {
      set unloaded [[$leaf getFirstOutput] getInst]
      odb::dbInst_destroy $unloaded
      odb::dbNet_destroy $leaf
    }
    lappend port_taps [list $clock [llength $members] $leaf_name [[lindex $best 1] getName] [expr { $now - $mean }]]
  }
}
if { [llength $port_taps] } {
  detailed_placement
  estimate_parasitics -placement
}
set port_skew_after [port_skew_line [port_arrivals $port_pins]]

# Port delays from the mean register arrival
# SDC_FILE is gone at this stage, so the flow's SDC comes by a name of our own.
read_sdc $::env(IPP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/4_cts_sram_clock.rpt w]
puts $report "Leaf nets clustered again (a sink beyond $::env(IPP_CLOCK_LEAF_REACH) um or over $::env(IPP_CLOCK_LEAF_SLEW) ns at slow): $split_nets, with $split_buffers buffers"
puts $report "Port registers, worst distance from their clock's mean at slow (ns), before the taps:$port_skew_before"
puts $report "  after:$port_skew_after"
puts $report "Port registers moved to an earlier net (later than $::env(IPP_PORT_REGISTER_LATE) ns after the mean): [llength $port_taps] leaves"
foreach row $port_taps {
  puts $report [format "  %-9s %3d from %-44s to %-44s late %.3f" {*}$row]
}
puts $report "Roots of gated trees moved beside their gates (farther than $::env(IPP_CLOCK_GATE_REACH) um): [llength $moved_roots]"
foreach row $moved_roots {
  puts $report [format "  %-44s %-40s %6.0f um" {*}$row]
}
puts $report "\nBranches against the mean register arrival at slow (ns), chains of sg13g2_buf_2"
puts $report [format "%-28s %-10s %9s %8s %8s %8s %7s" mux clock registers target before after stages]
foreach row $balance_report {
  puts $report [format "%-28s %-10s %9d %8.3f %8.3f %8.3f %7d" {*}$row]
}
puts $report [format "\nSRAM clock advance on the mean core_clk register arrival of the branch (ns), tap stub %.3f ns + %.3f ns/mm" $stub_base [expr { 1000 * $per_um }]]
puts $report [format "%-32s %-44s %8s %8s %8s %8s" sram tap distance slow advance "at fast"]
foreach tap $taps {
  lassign $tap inst net_name distance branch
  set registers [branch_registers [$block findNet $branch]]
  set pin [sta::find_pin "[$inst getName]/A_CLK"]
  set slow [clock_arrival $pin core_clk slow]
  set fast [clock_arrival $pin core_clk fast]
  puts $report [format "%-32s %-44s %8.0f %8.3f %8.3f %8.3f" [$inst getName] $net_name $distance \
    $slow [expr { [mean_arrival $registers core_clk slow] - $slow }] [expr { [mean_arrival $registers core_clk fast] - $fast }]]
}
puts $report [format "mean core_clk register arrival: %.3f at slow, %.3f at fast" \
  [mean_arrival [register_pins core_clk] core_clk slow] [mean_arrival [register_pins core_clk] core_clk fast]]
close $report

# Setup and hold repair at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
