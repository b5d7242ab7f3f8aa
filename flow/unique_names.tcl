# Nets named like an instance get the suffix _net, since a Verilog module
# holds nets and instances in one name space. The A ECO of commit b32e444
# named the nets of its clock delay buffers after the buffers, and every
# check that reads the written netlist stopped on them.
# Usage: RDC_DB=db.odb openroad -exit -no_init flow/unique_names.tcl
read_db $::env(RDC_DB)
set block [ord::get_db_block]
set renamed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  $net rename ${name}_net
  lappend renamed $name
}
utl::info FLW 978 "[llength $renamed] nets renamed: $renamed"
if {[llength $renamed]} { write_db $::env(RDC_DB) }
