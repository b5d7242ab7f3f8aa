# After the clock tree: SRAM clocks back on, the tree's own repairs, budgets from the tree
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_lib.tcl]
set block [ord::get_db_block]

# Every net from a clock port through clock buffers and gates is a clock
# net, the gated branches too, so the steps below find the whole tree.
rdc_mark_clock_nets $block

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
set clock_limit [rdc_clock_slew_limit]

# Tree edits (flow/eco_lib.tcl gives each one's reason)
rdc_buffer_clock_ports $block sky130_fd_sc_hd__clkbuf_16 200
rdc_split_long_clock_nets $block sky130_fd_sc_hd__clkbuf_8 400
rdc_flops_to_leaves $block

# Port registers toward the mean arrival
#
# Registers more than 0.25 ns from the mean at ss get a delay buffer, or an
# earlier clock pin (their clock gate's or their own), which leaves room
# within sign-off's 0.5 ns window for the routed wires.
#
# The tree is not yet rebuilt to the clock-path limit: chains of clock
# buffers to far leaves and delay cells to balance them met it on placement
# estimates, but left 2,056 tracks of global-route overflow (run record
# Rebuild after review R3; runs/2026-12-26-clock-chains.patch).
rdc_port_skew_report $block clk_smp 0.5
set delays [rdc_delay_early_registers $block clk_smp 0.25]
rdc_advance_gates $block clk_smp 0.25
rdc_remove_idle_clock_buffers $block
rdc_tune_delay_buffers $block clk_smp $delays $clock_limit
rdc_port_skew_report $block clk_smp 0.5

# Signal ports that the scan stitching added, behind a buffer at the pin
rdc_buffer_ports $block sky130_fd_sc_hd__buf_2

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
