# After global placement: release the pin registers, stitch the scan chains
foreach flop $::rdc_pin_registers {
  $flop setPlacementStatus PLACED
}

source [file join [file dirname [info script]] scan.tcl]
