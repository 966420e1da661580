# Port sides

set block [ord::get_db_block]
set sides [dict create west {} east {} south {}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [regexp {^(lane_|line_clk$|line_rst_n$)} $name] } {
    dict lappend sides west $name
  } elseif { [regexp {^fab_} $name] } {
    dict lappend sides east $name
  } elseif { [regexp {^(axi_|aclk$|aresetn$|irq$|core_clk$|core_rst_n$|test_mode$|scan_|mbist_)} $name] } {
    dict lappend sides south $name
  } else {
    utl::error FLW 720 "Port $name has no side in the floorplan."
  }
}

# Nothing goes on the north edge.
set_io_pin_constraint -region left:* -pin_names [dict get $sides west]
set_io_pin_constraint -region right:* -pin_names [dict get $sides east]
set_io_pin_constraint -region bottom:* -pin_names [dict get $sides south]
