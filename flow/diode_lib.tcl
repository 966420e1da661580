# Pins that take an antenna diode of their own, and the diodes that serve them
# (flow/antenna_diodes.tcl, scripts/check_diodes.tcl)

# The step's diodes are named ipp_sram_diode_<n>.
set ::diode_pattern {^ipp_sram_diode_([0-9]+)$}

proc is_antenna_cell { inst } {
  return [string match "*ANTENNA*" [[$inst getMaster] getType]]
}

proc pin_center { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Every signal input of an SRAM, and every cell input that an SRAM output
# drives, as {pin net x y tx ty kind}: the pin's centre and the place that a new
# diode starts from, away_um outside the macro straight out from the SRAM
# pin's nearest edge, or on the pin for a cell input; kind is sram or cell.
proc diode_targets { block away_um } {
  set dbu [$block getDbUnitsPerMicron]
  set away [expr { round($away_um * $dbu) }]
  set targets {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    set lx [$box xMin]
    set ly [$box yMin]
    set ux [$box xMax]
    set uy [$box yMax]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial]
           || [lsearch -exact {SIGNAL CLOCK} [[$iterm getMTerm] getSigType]] < 0 } {
        continue
      }
      if { [$iterm isInputSignal] } {
        lassign [pin_center $iterm] x y
        set edges [list [list [expr { $x - $lx }] [expr { $lx - $away }] $y] \
                        [list [expr { $ux - $x }] [expr { $ux + $away }] $y] \
                        [list [expr { $y - $ly }] $x [expr { $ly - $away }]] \
                        [list [expr { $uy - $y }] $x [expr { $uy + $away }]]]
        lassign [lindex [lsort -real -index 0 $edges] 0] - tx ty
        lappend targets [list "[$inst getName]/[[$iterm getMTerm] getName]" $net $x $y $tx $ty sram]
      } elseif { [$iterm isOutputSignal] } {
        foreach load [$net getITerms] {
          set load_inst [$load getInst]
          if { ![$load isInputSignal] || [[$load_inst getMaster] isBlock] || [is_antenna_cell $load_inst] } {
            continue
          }
          lassign [pin_center $load] x y
          lappend targets [list "[$load_inst getName]/[[$load getMTerm] getName]" $net $x $y $x $y cell]
        }
      }
    }
  }
  return $targets
}

# The step's diodes by net name
proc step_diodes { block } {
  set owned [dict create]
  foreach inst [$block getInsts] {
    if { [regexp $::diode_pattern [$inst getName]] } {
      set net [[$inst findITerm A] getNet]
      if { $net ne "NULL" } {
        dict lappend owned [$net getName] $inst
      }
    }
  }
  return $owned
}

# Centre-to-centre distance in um from an instance to a point in DBU
proc distance_um { inst x y } {
  set box [$inst getBBox]
  set dx [expr { ([$box xMin] + [$box xMax]) / 2 - $x }]
  set dy [expr { ([$box yMin] + [$box yMax]) / 2 - $y }]
  return [expr { hypot($dx, $dy) / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# Each target claims an unclaimed diode of the step on its net within
# reach_um, the closest pairs of a net first. Returns the targets in their
# order, each followed by its diode or "".
proc claim_diodes { targets owned reach_um } {
  set pairs {}
  set index 0
  foreach target $targets {
    lassign $target pin net x y
    set name [$net getName]
    if { [dict exists $owned $name] } {
      foreach candidate [dict get $owned $name] {
        set distance [distance_um $candidate $x $y]
        if { $distance <= $reach_um } {
          lappend pairs [list $distance $index $candidate]
        }
      }
    }
    incr index
  }
  set chosen [dict create]
  set used [dict create]
  foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair - index candidate
    if { ![dict exists $chosen $index] && ![dict exists $used $candidate] } {
      dict set chosen $index $candidate
      dict set used $candidate 1
    }
  }
  set claimed {}
  set index 0
  foreach target $targets {
    lappend claimed [list $target [expr { [dict exists $chosen $index] ? [dict get $chosen $index] : "" }]]
    incr index
  }
  return $claimed
}
