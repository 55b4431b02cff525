# Ports on their edges, in bit order
source [file dirname [info script]]/load.tcl
source $::env(PIN_TCL)
source [file dirname [info script]]/save.tcl
