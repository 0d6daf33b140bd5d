# DMA RELEASE
# dma_place.tcl held the DMA flops during global placement; legalization may now move them.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [string match SDF* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
  }
}

source [file join [file dirname [info script]] scan_stitch.tcl]
