source [file join [file dirname [info script]] scan_enable.tcl]
source [file join [file dirname [info script]] dma_place.tcl]
