# aclk balance, SRAM clock taps, port delays against the built tree, repair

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
         && ![string match *_clock_buffer [$inst getName]] } {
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

# Net of the branch whose driver arrival at slow comes nearest the wanted
# time. Only drivers in the channel that the SRAM pins face are taken,
# because a clock wire across an SRAM row has only TopMetal1 and overflowed
# global routing by 300 tracks a gcell (run route-1). A net costs 0.05 ns per
# 200 um from the SRAM, and leaf nets are full at a fanout of 8.
proc choose_tap { branch wanted sram_x sram_y low high dbu } {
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
    if { $y < $low || $y > $high } {
      continue
    }
    set arrival [clock_arrival [sta_pin $driver] core_clk slow]
    if { $arrival eq "" } {
      continue
    }
    set distance [expr { (abs($x - $sram_x) + abs($y - $sram_y)) / double($dbu) }]
    set cost [expr { abs($arrival - $wanted) + 0.05 * $distance / 200.0 }]
    if { $best eq "" || $cost < [lindex $best 0] } {
      set best [list $cost $net $arrival $distance $x $y]
    }
  }
  return $best
}

# The channel that an SRAM's pin edge faces, as a band of y (dbu)
proc pin_channel { inst sram_y dbu } {
  set box [$inst getBBox]
  if { $sram_y < ([$box yMin] + [$box yMax]) / 2 } {
    return [list [expr { [$box yMin] - 100 * $dbu }] [$box yMin]]
  }
  return [list [$box yMax] [expr { [$box yMax] + 100 * $dbu }]]
}

proc place_between { buffer tap sram_x sram_y } {
  lassign $tap cost net arrival distance x y
  $buffer setLocation [expr { ($x + $sram_x) / 2 }] [expr { ($y + $sram_y) / 2 }]
  $buffer setPlacementStatus PLACED
}

set ::clock_tree_built 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set core_registers [get_pins -quiet [all_registers -clock core_clk -edge_triggered -clock_pins]]
set core_mean [mean_arrival $core_registers core_clk slow]
if { $core_mean eq "" } {
  utl::error FLW 944 "no core_clk arrival at the registers"
}

# aclk branches level with core_clk
# aclk is core_clk divided by two and timed with it, but its branches hold
# about 20 registers against 4,000, so the builder makes them some 2 ns
# shorter at slow. A chain of buffers at each aclk test clock mux output makes
# up the difference, in every mode. The chip's source latency window of aclk
# is left out of this and comes back with the SDC below.
set_clock_latency -source 0 [get_clocks aclk]
set chain_master [[ord::get_db] findMaster sg13g2_buf_2]
set balance_report {}
foreach mux [$block getInsts] {
  if { ![string match u_test_clock_mux_aclk_* [$mux getName]] } {
    continue
  }
  set output [$mux findITerm X]
  set registers [branch_registers [$output getNet]]
  set before [mean_arrival $registers aclk slow]
  if { $before eq "" } {
    utl::error FLW 943 "no aclk register below [$mux getName]"
  }
  set now $before
  set stages 0
  set stage_delay 1.0
  while { $core_mean - $now > 0.05 && $stages < 40 } {
    set count [expr { min(40 - $stages, max(1, int(($core_mean - $now) / $stage_delay))) }]
    for { set i 0 } { $i < $count } { incr i } {
      set branch [$output getNet]
      set buffer [odb::dbInst_create $block $chain_master "[$mux getName]_delay_$stages"]
      set net [odb::dbNet_create $block "[$mux getName]_delay_${stages}_net"]
      $output disconnect
      $output connect $net
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      $buffer setLocation {*}[$mux getLocation]
      $buffer setPlacementStatus PLACED
      incr stages
    }
    estimate_parasitics -placement
    set later [mean_arrival $registers aclk slow]
    set stage_delay [expr { max(0.02, ($later - $now) / $count) }]
    set now $later
  }
  lappend balance_report [list [$mux getName] [llength $registers] $before [mean_arrival $registers aclk slow] $stages]
}

# SRAM clock taps
# Each SRAM gets a buffer halfway between its clock pin and the driver of the
# branch net that gives the advance, so that neither wire is long. The first
# choice assumes 0.15 ns through the buffer and its wires. The second uses the
# delay measured at the pin and moves the tap if another net fits better.
set advance $::env(IPP_SRAM_CLOCK_ADVANCE)
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend srams $inst
  }
}
foreach inst $srams {
  set branch [$block findNet [[odb::dbStringProperty_find $inst ipp_clock_branch] getValue]]
  set sram_pin [$inst findITerm A_CLK]
  lassign [pin_location $sram_pin] sram_x sram_y
  lassign [pin_channel $inst $sram_y $dbu] low high
  set best [choose_tap $branch [expr { $core_mean - $advance - 0.15 }] $sram_x $sram_y $low $high $dbu]
  if { $best eq "" } {
    set best [choose_tap $branch [expr { $core_mean - $advance - 0.15 }] $sram_x $sram_y 0 [[$block getDieArea] yMax] $dbu]
  }
  if { $best eq "" } {
    utl::error FLW 942 "no tap for the clock of SRAM [$inst getName] on [$branch getName]"
  }
  set buffer [odb::dbInst_create $block $buffer_master "[$inst getName]_clock_buffer"]
  set output [odb::dbNet_create $block "[$inst getName]_clock"]
  [$buffer findITerm A] connect [lindex $best 1]
  [$buffer findITerm X] connect $output
  $sram_pin connect $output
  place_between $buffer $best $sram_x $sram_y
}
detailed_placement
estimate_parasitics -placement

set taps {}
foreach inst $srams {
  set branch [$block findNet [[odb::dbStringProperty_find $inst ipp_clock_branch] getValue]]
  set buffer [$block findInst "[$inst getName]_clock_buffer"]
  set input [$buffer findITerm A]
  set sram_pin [$inst findITerm A_CLK]
  lassign [pin_location $sram_pin] sram_x sram_y
  set tap_arrival [clock_arrival [sta_pin [[$input getNet] getFirstOutput]] core_clk slow]
  set stub [expr { [clock_arrival [sta_pin $sram_pin] core_clk slow] - $tap_arrival }]
  lassign [pin_channel $inst $sram_y $dbu] low high
  set best [choose_tap $branch [expr { $core_mean - $advance - $stub }] $sram_x $sram_y $low $high $dbu]
  if { $best eq "" } {
    set best [choose_tap $branch [expr { $core_mean - $advance - $stub }] $sram_x $sram_y 0 [[$block getDieArea] yMax] $dbu]
  }
  if { [lindex $best 1] ne [$input getNet] } {
    $input disconnect
    $input connect [lindex $best 1]
    place_between $buffer $best $sram_x $sram_y
  }
  lappend taps [list $inst [[lindex $best 1] getName] [lindex $best 3]]
}
detailed_placement

# Port delays from the mean register arrival
# SDC_FILE is gone at this stage, so the flow's SDC comes by a name of our own.
read_sdc $::env(IPP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/4_cts_sram_clock.rpt w]
puts $report "aclk branches against the mean core_clk register arrival at slow, [format %.3f $core_mean] ns"
puts $report [format "%-28s %9s %8s %8s %7s" mux registers before after stages]
foreach row $balance_report {
  puts $report [format "%-28s %9d %8.3f %8.3f %7d" {*}$row]
}
puts $report "\nSRAM clock advance on the mean core_clk register arrival (ns)"
puts $report [format "%-32s %-44s %8s %8s %8s %8s" sram tap distance slow advance "at fast"]
set fast_mean [mean_arrival $core_registers core_clk fast]
foreach tap $taps {
  lassign $tap inst net_name distance
  set pin [sta::find_pin "[$inst getName]/A_CLK"]
  set slow [clock_arrival $pin core_clk slow]
  set fast [clock_arrival $pin core_clk fast]
  puts $report [format "%-32s %-44s %8.0f %8.3f %8.3f %8.3f" [$inst getName] $net_name $distance \
    $slow [expr { $core_mean - $slow }] [expr { $fast_mean - $fast }]]
}
puts $report [format "mean register arrival: %.3f at slow, %.3f at fast" $core_mean $fast_mean]
close $report

# Setup and hold repair at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
