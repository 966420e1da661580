# Catfish-IPP constraints for the flow, every clock defined and the test pins free
set ipp_mode flow

# ORFS reads a copy of this file from its results folder, so the shared part
# is found from the flow's design configuration when it is not alongside.
set constraints [file dirname [info script]]
if {![file exists $constraints/ipp_common.tcl]} {
    set constraints [file join [file dirname [file dirname $::env(DESIGN_CONFIG)]] constraints]
}
source $constraints/ipp_common.tcl
