# Catfish-IPP constraints, func mode
set ipp_mode func
source constraints/ipp_common.tcl
