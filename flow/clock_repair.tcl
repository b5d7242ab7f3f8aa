# After the clock tree: SRAM clocks back on, budgets from the tree, repair
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]

# Each SRAM clock pin joins the nearest ungated leaf net of its own clock's
# tree, a net that drives flip-flops, so the macro is clocked with its registers.
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
  set driver ""
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
    if {[rdc::is_scan_flop [$iterm getInst]] && [[$iterm getMTerm] getName] eq "CLK"} { incr sinks }
  }
  if {$driver eq "" || !$sinks} continue
  set sink [lindex [lmap iterm [$net getITerms] { expr {[[$iterm getMTerm] getName] eq "CLK" && [rdc::is_scan_flop [$iterm getInst]] ? $iterm : [continue]} }] 0]
  # A leaf behind a clock gate only ticks when the gate is open.
  if {[rdc::behind_gate $sink]} continue
  lassign [[$driver getInst] getLocation] x y
  lappend leaves [list [rdc::clock_port $sink] $x $y $net]
}
foreach {iterm port} $::rdc_macro_clocks {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf leaf_port x y net
    if {$leaf_port ne $port} continue
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} { set best $net; set best_distance $distance }
  }
  if {$best eq ""} {
    utl::error FLW 961 "No $port leaf net for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
  }
  $iterm connect $best
}
utl::info FLW 962 "SRAM clock pins joined the register tree."

# Port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
source $::env(RDC_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
