# After the clock tree: SRAM clocks back on, the tree's own repairs, budgets from the tree
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_lib.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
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

# Distribution along the channels in place of the tree builder's upper
# levels, its leaf buffers kept (flow/clock_tree.tcl). Drivers take 85 fF at
# most, about 0.17 ns of transition for a clkbuf_16 at ss. Leaf buffers are
# sized for 60 % of the limit on placement estimates: a clkbuf_8 leaf sized
# for 85 % reached 0.252 ns on the global route's parasitics.
rdc_build_clock_distribution $block clk_smp sky130_fd_sc_hd__clkbuf_16 \
  {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} [expr {0.6 * $clock_limit}] 0.085 12

# Tree edits (flow/eco_lib.tcl gives each one's reason)
rdc_buffer_clock_ports $block sky130_fd_sc_hd__clkbuf_16 200
rdc_split_long_clock_nets $block sky130_fd_sc_hd__clkbuf_8 400
rdc_flops_to_leaves $block

# Port registers toward the mean arrival
#
# Registers more than 0.25 ns from the mean at ss get a delay buffer, or an
# earlier clock pin (their clock gate's or their own), which leaves room
# within sign-off's 0.5 ns window for the routed wires. The delay buffers are
# picked for 90 % of the clock-path limit on placement estimates (at the
# limit itself, one of them drove its 12 registers at 0.206 ns once
# legalized), and every clock net still over 75 % then gets a stronger
# driver: at 90 % a clkbuf_4 reached 0.267 ns on the global route's
# parasitics. Picked for 70 % instead, six delay buffers of 13 to 15 early
# registers each stayed 0.35 to 0.56 ns early.
rdc_port_skew_report $block clk_smp 0.5
set delays [rdc_delay_early_registers $block clk_smp 0.25]
rdc_advance_gates $block clk_smp 0.25
rdc_remove_idle_clock_buffers $block
rdc_tune_delay_buffers $block clk_smp $delays [expr {0.9 * $clock_limit}]

# SRAM clock pins to 0.3 ns ahead of the mean, within 0.15 ns. The cells are
# picked for 60 % of the limit, as the leaf buffers are, so that the mend
# below leaves them alone. At the mean itself the hold repair put 314 buffers
# ahead of SRAM inputs.
rdc_delay_macro_leaves $block clk_smp 0.3 0.15 [expr {0.6 * $clock_limit}]
rdc_mend_clock_slews $block [expr {0.75 * $clock_limit}] 4

# Port registers that the mend left more than 0.3 ns early get a later
# clock, which keeps them inside the ECO's 0.35 ns window.
rdc_trim_early_registers $block clk_smp 0.3 0.2 [expr {0.75 * $clock_limit}]
rdc_port_skew_report $block clk_smp 0.5

# Signal ports that the scan stitching added, behind a buffer at the pin
rdc_buffer_ports $block sky130_fd_sc_hd__buf_2

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# Legalization pulls a delay cell and the buffer that it drives apart (0.285
# ns at ss on the rebuild's placement), and a stronger cell takes more room,
# so the pairs are joined again and the clock nets mended on the legal
# placement until legalization leaves them alone.
for {set round 0} {$round < 3} {incr round} {
  set joined [rdc_join_clock_pairs $block 20]
  estimate_parasitics -placement
  set mended [rdc_mend_clock_slews $block [expr {0.75 * $clock_limit}] 4]
  set trimmed [rdc_trim_early_registers $block clk_smp 0.3 0.2 [expr {0.75 * $clock_limit}]]
  utl::info FLW 967 "Legal placement, round [expr {$round + 1}]: $joined clock cells joined to the buffer that they drive, $mended drivers made stronger, $trimmed port-register nets given later clocks."
  if {!$joined && !$mended && !$trimmed} break
  detailed_placement
}
check_placement -verbose

# The session's timer read a delay cell 68 um from its buffer within the
# margin after this legalization, 0.301 ns at ss when the database was read
# afresh, so the distance decides what is left.
rdc_strengthen_far_delay_cells $block 20 sky130_fd_sc_hd__clkbuf_4

# Clock-path transition and port registers as the stage leaves them
estimate_parasitics -placement
lassign [rdc_clock_pins_over $block $clock_limit] over worst pin
utl::info FLW 966 [format "Clock network on placement estimates, worst corner: %d pins over %.3f ns, worst %.3f ns at %s." \
  $over $clock_limit $worst $pin]
rdc_port_skew_report $block clk_smp 0.5
