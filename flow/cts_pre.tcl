# SRAM clock pins off the tree

# The tree builder would balance the SRAMs against the registers. We take
# their clock pins off their branch here and hang them near the branch root
# after the tree is built (cts_post.tcl), which gives them their advance.
set block [ord::get_db_block]
set taken 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set pin [$inst findITerm A_CLK]
  set net [$pin getNet]
  if { $net eq "NULL" } {
    utl::error FLW 940 "SRAM [$inst getName] has no clock net before the tree"
  }
  odb::dbStringProperty_create $inst ipp_clock_branch [$net getName]
  $pin disconnect
  incr taken
}
utl::info FLW 941 "$taken SRAM clock pins taken off their branches for the tree"
