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
