First routed database
=====================

The first database that went through detailed routing and GDS. Flow files as at commit 7db6cd8
(outline with the lifted north row, clocks on met2 to met4, the tree's non-default rules off,
adjustments 0.30, 0.20, 0 and 0, no repair on global-route parasitics, no antenna repair), built
from synthesis in one work folder at 6 threads through the clock tree and 12 threads for global
route, then 8 threads for detailed routing and 12 for finishing.

Layout picture (metals only, from the GDS by ``flow/layout_picture.py``):

.. image:: 2026-12-24-first-route-layout.png

Stages
------

=========================  ===================================================================
Stage                      Result
=========================  ===================================================================
global route               0 overflow, 330,197 of 1,214,274 tracks (27.2 %), 60 rounds, 2:48
detailed route             0 violations after 16 rounds, 27:36 at 8 threads (21:03 at 12)
antennas (check only)      918 nets, 1,031 pins over the ratio (``check_antennas``)
fill and GDS               density fill 6_1_fill, GDS merged with the SRAM GDS, no orphan cell
=========================  ===================================================================

An earlier attempt of the same route with the flow's antenna repair after detailed routing
(``MAX_REPAIR_ANTENNAS_ITER_DRT`` 5) put 3,810 diodes on the 918 nets; the reroute started at
31,961 violations and was at 2,875 after 9 rounds and 45 minutes, sharing the cores with the run
above, when it was stopped. Its rounds used 2.5 cores of 12 on average, on a few crowded tiles.

Flow's final report (``6_finish.rpt``, both corners in one session, the flow's SDC with the test
controls free and 1.0 ns transition, parasitics extracted by the flow):

========================  =================================
Figure                    Value
========================  =================================
setup WNS / TNS           -0.597 ns / -5.53 ns, 34 endpoints
hold WNS / TNS            -1.097 ns / -17.79 ns, 197 endpoints
transitions over 1.0 ns   840
capacitance misses        88
clk_smp setup skew        3.37 ns (largest source latency 6.70 ns)
standard-cell area        398,866 um2 (taps and tree included)
utilization               25.0 % (flow's figure over the free core)
instances                 51,619 (150,850 fill cells besides)
power (no activity)       97.9 mW
========================  =================================

The worst setup path in the report is a recovery check from ``smp_reset.release_stages[1]``
through a chain of placement buffers to the reset pins of gated weight registers. The clk_smp
tree is deep: four delay buffers at the root balance the SRAM clock pins, and the register tree
reaches 5.6 to 6.7 ns at ss. Sign-off, one corner at a time with its own extraction, gives the
figures that count; see the run record's sign-off section and ``runs/signoff.csv``.
