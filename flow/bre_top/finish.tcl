source [file dirname [info script]]/../lib/finish.tcl
