# Fanout buffers of global placement at sg13g2_buf_2
# Global placement's timing pass keeps the buffers of its repair, and builds
# most of them with sg13g2_buf_1 (2,526 buf_1 stood in the global placement
# of run flow-b352dcd, 2,325 of them from that repair). Their nets are
# far longer once routed than the repair's estimate: there, five of them in a
# string drove 34 to 118 fF and took 2.64 ns of the worst setup path at slow
# (-0.127 ns), and the ECO round did not replace them. Keeping buf_1 out of
# synthesis and global placement as well (run flow-dabb245) gave another
# netlist and placement, whose detailed routing did not converge in time. So
# global placement keeps its buffers and its result, and each buf_1 becomes
# a buf_2, which has the same footprint and pins; the scan step and detailed
# placement legalize them. The later stages repair without buf_1
# (IPP_REPAIR_DONT_USE in flow/config.mk).
set block [ord::get_db_block]
set strong [[ord::get_db] findMaster sg13g2_buf_2]
set swapped 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "sg13g2_buf_1" } {
    $inst swapMaster $strong
    incr swapped
  }
}
utl::info FLW 734 "$swapped sg13g2_buf_1 of global placement made sg13g2_buf_2"
