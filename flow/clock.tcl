# Before the clock tree: SRAM clock pins off the tree
#
# The tree builder would put the SRAMs on a macro tree of their own and
# clock them well before the flops. Their clock pins are taken off the net
# here and hung on the register tree afterwards (clock_repair.tcl).
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] padding.tcl]

set ::rdc_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} continue
    lappend ::rdc_macro_clocks $iterm [rdc::clock_port $iterm]
    $iterm disconnect
  }
}
utl::info FLW 960 "[expr {[llength $::rdc_macro_clocks] / 2}] SRAM clock pins held off the tree."
