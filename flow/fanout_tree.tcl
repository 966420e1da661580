# Buffer tree for scan_en

proc tree_loads { net buffers_name } {
  upvar $buffers_name buffers
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      lappend buffers $inst
      set output [[$inst findITerm X] getNet]
      if { $output ne "NULL" } {
        lappend loads {*}[tree_loads $output buffers]
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc z_order { x y } {
  set code 0
  for { set bit 0 } { $bit < 16 } { incr bit } {
    set code [expr { $code | ((($x >> $bit) & 1) << (2 * $bit)) | ((($y >> $bit) & 1) << (2 * $bit + 1)) }]
  }
  return $code
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set port_net [[$block findBTerm scan_en] getNet]
set root_net $port_net
set port_loads [$port_net getITerms]
if { [llength $port_loads] == 1 } {
  set port_buffer [[lindex $port_loads 0] getInst]
  if { [string match sg13g2_buf_* [[$port_buffer getMaster] getName]] } {
    set root_net [[$port_buffer findITerm X] getNet]
  }
}

# Take out the chain
# Timing-driven placement meets the kit's fanout limit of 8 on scan_en with a
# chain of buffers, 76 deep at 4,400 loads, which misses the scan_en budget by
# 12 ns. The tree below groups the loads in Z order, eight to a buffer.
set buffers {}
set loads [tree_loads $root_net buffers]
foreach buffer $buffers {
  set output [[$buffer findITerm X] getNet]
  odb::dbInst_destroy $buffer
  if { $output ne "NULL" && $output ne $root_net } {
    odb::dbNet_destroy $output
  }
}
foreach load $loads {
  $load disconnect
  $load connect $root_net
}

# Build the tree
# Each pass groups the current loads eight to a buffer, placed at their centre.
set level 0
while { [llength $loads] > 8 } {
  set ordered {}
  foreach load $loads {
    set box [[$load getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    lappend ordered [list [z_order [expr { $x / $dbu }] [expr { $y / $dbu }]] $load $x $y]
  }
  set ordered [lsort -integer -index 0 $ordered]
  set next {}
  for { set first 0 } { $first < [llength $ordered] } { incr first 8 } {
    set group [lrange $ordered $first [expr { $first + 7 }]]
    set index [expr { $first / 8 }]
    set net [odb::dbNet_create $block scan_en_tree_${level}_${index}_net]
    set buffer [odb::dbInst_create $block $buffer_master scan_en_tree_${level}_$index]
    set sum_x 0
    set sum_y 0
    foreach member $group {
      lassign $member code load x y
      $load disconnect
      $load connect $net
      incr sum_x $x
      incr sum_y $y
    }
    [$buffer findITerm X] connect $net
    $buffer setLocation [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]
    $buffer setPlacementStatus PLACED
    lappend next [$buffer findITerm A]
  }
  set loads $next
  incr level
}
foreach load $loads {
  $load disconnect
  $load connect $root_net
}
puts "scan_en tree: [llength $buffers] chain buffers removed, $level levels built"
