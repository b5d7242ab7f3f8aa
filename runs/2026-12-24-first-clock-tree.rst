First clock tree
================

``make cts`` ran on the placement of the lane-bus run (commit 915274a), with the SRAM clock pins joined to the
register tree afterwards and the SDC sourced again with ``clock_tree_built`` set, so that port budgets count from
the tree's mean arrival. ``flow/report_cts.tcl`` then timed the func mode at each corner with propagated clocks
and parasitics estimated from placement (no global route, which still overflows)::

  ss_100C_1v60 setup WNS 0.588 TNS 0.000
  ss_100C_1v60 hold WNS 0.004 TNS 0.000
  ff_n40C_1v95 setup WNS 5.083 TNS 0.000
  ff_n40C_1v95 hold WNS -0.048 TNS -0.112

The worst setup paths at ss are the delay-engine recurrences (``lanes[2].engine.lines[1].live_delay[20]``,
+0.59 ns), and the worst hold paths at ff are a few table read-data captures. Hold repair added 1,231 buffers,
12,342 um2 or 3.36 % of the cell area (``tests/physical/hold_share.tcl``), against the 8 % limit.

The tree is deep: the clk_smp registers see about 5.4 ns of insertion delay, partly delay buffers that balance
the gated branches. The flow's own final CTS report shows -1.53 ns at ``pat_out`` and removal misses from
``test_mode``. Both come from the report rereading the flow SDC without ``clock_tree_built`` and with the test
controls free; the sign-off modes hold ``test_mode`` constant. They are not judged here.

Not run: routing, extraction, the shift mode, and sign-off timing. The small hold miss at ff must be repaired
in the routed flow with margin.

Gate simulation found a flow fault
----------------------------------

``signoff run --only gatesim`` on this tree failed every run on the final netlist while the synthesized one
passed (for example ``MISS psum_out at edge 3945: expected valid 7c20d3, seen valid=1 data=7b2f59``). Tracing
the SRAM clock pins showed that ``flow/clock_repair.tcl`` had joined 7 of the 20 to the nearest leaf net behind a
clock gate (for example ``lanes[2].datapath.memory.macro/clk1`` on a leaf of ``lanes[0].engine.lines[0].live_gate``),
so those macros were clocked only when an unrelated gate was open. The script now takes only ungated leaves
(``rdc::behind_gate``), and all 20 pins sit on leaves of the ungated register tree. The rebuilt tree gives::

  ss_100C_1v60 setup WNS 0.563 TNS 0.000
  ss_100C_1v60 hold WNS 0.004 TNS 0.000
  ff_n40C_1v95 setup WNS 4.898 TNS 0.000
  ff_n40C_1v95 hold WNS -0.048 TNS -0.112
  hold buffers: 1175 cells, 11776 um2 of 366544 um2, 3.21 %

The same gate simulation also showed two testbench checks that read table words never written since power-up and
expected zero, which only the RTL simulation's zeroed memories gave. Those checks now read only written words.
