# After global placement: release the pin registers, stitch the scan chains
foreach flop $::rdc_pin_registers {
  $flop setPlacementStatus PLACED
}
foreach buffer $::rdc_macro_buffers {
  $buffer setDoNotTouch 0
  [[$buffer findITerm A] getNet] setDoNotTouch 0
}

source [file join [file dirname [info script]] scan.tcl]
