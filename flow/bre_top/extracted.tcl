source [file dirname [info script]]/../lib/extracted.tcl
