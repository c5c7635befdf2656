# The low-power stepping with its report RAMs 10 um further west, to show that
# the SRAM clock lead does not depend on where the stack lands.
source [file join [file dirname [info script]] lp.tcl]
set report_east_channel [expr {$report_east_channel + 10.0}]
