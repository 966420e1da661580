# Catfish-IPP constraints, shift mode
set ipp_mode shift
source constraints/ipp_common.tcl
