# Copy of a database with every data buffer cut to buf_1, a bad input for eco_count.tcl
# Usage: RDC_DB=in.odb RDC_OUT=out.odb openroad -exit -no_init tests/physical/weaken_db.tcl
read_db $::env(RDC_DB)
set weakest [[ord::get_db] findMaster sky130_fd_sc_hd__buf_1]

# Clock buffers are clkbuf cells and stay as they are.
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^sky130_fd_sc_hd__buf_([0-9]+)$} [[$inst getMaster] getName] -> size] || $size == 1} continue
  $inst swapMaster $weakest
  incr swapped
}
if {!$swapped} {
  puts "WEAKEN FAIL: no data buffer to swap"
  exit 1
}
write_db $::env(RDC_OUT)
puts "WEAKEN: $swapped buffers now buf_1 in $::env(RDC_OUT)"
