# Hold-buffer share: the area of the cells that hold repair added, against all standard-cell area.
# Usage: RDC_DB=db.odb openroad -exit -no_init tests/physical/hold_share.tcl
read_db $::env(RDC_DB)
set block [ord::get_db_block]

set cell_area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
  if {[string match "*decap*" [$master getName]] || [string match "*tapvpwrvgnd*" [$master getName]]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  # repair_timing -hold names its buffers hold*
  if {[string match "hold*" [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
}

if {$cell_area == 0.0} {
  puts "HOLD FAIL: no standard cells in $::env(RDC_DB)"
  exit 1
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold buffers: %d cells, %.0f um2 of %.0f um2, %.2f %%" $hold_cells $hold_area $cell_area $share]
if {$share >= 8.0} {
  puts "HOLD FAIL: hold buffers take 8 % of the cell area or more"
  exit 1
}
puts "HOLD PASS"
