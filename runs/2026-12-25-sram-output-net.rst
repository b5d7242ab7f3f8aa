SRAM output on a new net: A signed off
======================================

This record covers the third A pass run again at commit 919f2e3, the sign-off of the A database that it
gives, and B on that A. The first two passes and the flow database are those of run record *Third A pass*
(flow of commit f8bd9c8, passes 1 and 2 with the scripts of commit b32e444); their stage stamps matched, so
``make eco-a NUM_CORES=14`` ran only the third pass (40 minutes).

Cause
-----

The third pass of commit b4e0feb took the wire off ``lanes[5]`` dout0[28] and connected its loads again, and
the detailed route laid the same 270 um detour. Sessions on the routed A of that commit (6 threads) showed why:

* The net's 19 guides in the third pass's globally routed database (``eco_groute.odb``) are exactly those of
  the second pass's final database. The incremental global route had not routed the net at all.
* With the guides cleared before ``global_route -end_incremental``, the net had 0 guides afterwards, while
  every net that the pass had created (68 clock and buffer nets) had new ones. The global route takes a net as
  changed only through the callbacks of real edits; a pin disconnected and connected again to the same net
  does not make it so. The guides that the previous session's record read as the global route's answer were
  the old ones, and the GCell capacity reading there explains nothing.
* With the pins moved to a new net (created, the old one destroyed, the new one renamed to the old name), the
  incremental global route gave 9 guides: met4 straight up from the pin into the buffer's GCell row, met3 to
  the buffer.

Fix (commit 919f2e3, ``flow/eco_fix.tcl``): an SRAM output with more than 20 fF of wire moves its pins to a
new net of the same name. Its diodes stay on it.

In the same commit the detailed route of the third pass and of B moved to ``flow/eco_detail.tcl`` (run by
``flow/detail_route.sh``), whose clean-up rounds widen. A round that leaves violations frees, in the next
round, the signal nets of every standard cell within 4 um of a violation, then within 8 um (clock nets and
nets of over 16 pins excepted), since B on the A of commit b4e0feb kept 6 shorts at the north-east corner
of ``delay_table[1]`` through three rounds that freed only the 10 named nets. Read on that report, the
second round would free 25 nets and the third 43. The first two A passes keep ``flow/eco.sh`` and
``flow/eco_route.tcl``, so their stage was not redone.

The pass
--------

From ``build/flow/logs/sky130hd/oruro_rdc/eco_a3``: the same 16 clock groups as in run record *Third A pass*,
with the same cells and figures, and::

    [INFO FLW-0963] lanes\[5\].datapath.memory.port0_read_data\[28\]: 71.5 fF of wire taken off, pins moved to a new net.
    [INFO FLW-0964] 50 changed nets routed again.
    [INFO FLW-0985] Antenna round 1: 2 nets over the ratio.
    [INFO FLW-0985] Antenna round 2: 1 nets over the ratio.
    [INFO FLW-0985] Antenna round 3: 0 nets over the ratio.
    [INFO FLW-0971] ECO changes: added 58 resized 16 moved 10 removed 0 of 45329 instances: 0.16 % added or resized, 0.02 % moved

The detailed route ended with 0 violations in every round, so no clean-up round ran.

Sign-off of the A
-----------------

``tests/signoff.sh`` at 4 threads on ``eco_a3`` at commit 919f2e3 first gave SIGNOFF FAIL, with electrical
failing only on its pending row (*nothing fails under the pending row oruro_rdc:electrical: remove the
row*). With that row removed (commit e2c3457) the same script gave **SIGNOFF PASS**, 29 checks passing
(``runs/signoff.csv``):

==========================================  ==============================  ==============================
item                                        A of commit b4e0feb             this A
==========================================  ==============================  ==============================
setup WNS at ss / tt / ff                   +0.802 / +4.556 / +4.993 ns     +0.804 / +4.556 / +4.993 ns
hold WNS at ss / tt / ff                    +0.315 / +0.133 / +0.101 ns     +0.314 / +0.133 / +0.100 ns
clk_smp port skew at ss / tt / ff           0.430 / 0.261 / 0.156 ns        0.430 / 0.261 / 0.155 ns
clock slew at tt (registers)                128 ps, none over               128 ps, none over
transition (1.5 ns)                         none over (1.341 ns worst)      none over (1.341 ns worst)
SRAM output capacitance (27.6 fF)           1 over, 80.4 fF                 none over, 15.73 fF worst at tt
antennas                                    0 nets                          0 nets
drc / lvs / router                          0 / 10 of 10 / 0                0 / 10 of 10 / 0
IR drop                                     0.046 %                         0.046 %
power                                       129.6 mW                        129.6 mW
cell area, utilization                      407,817 um2, 25.6 %             407,857 um2, 25.6 %
placed cells                                45,361                          45,377
==========================================  ==============================  ==============================

Own checks on the same database: psum paths 2.334 / 2.200 ns, hold share 1.59 % (648 cells), floorplan rules,
scan flush (8 chains, 6,271 flops), pattern stages and the four-state reset check pass. The estimate of B's
count fails as before (0.02 % changed, 0.01 % moved, 398 transitions over 1.0 ns left by its
placement-estimate repair) and stays on the pending list.

Not counted by sign-off's clock slew, which reads register clock pins only: the same five clock gates' clock
pins as on the A of commit b4e0feb are over 150 ps at tt (``regs.event_register[0]``, ``[3]`` and ``[8]`` at
0.55 ns, ``regs.ctrl_gate`` 0.33 ns, one weight gate of ``lanes[5]`` 0.26 ns), and no other clock pin is,
read in a one-corner session with sign-off's tt parasitics.

Layout picture: ``runs/2026-12-25-sram-output-net-layout.png`` (metals only, from the GDS of this A).

B on this A
-----------

``make eco NUM_CORES=11`` started on this A right after it was written, beside the sign-off at 4 threads.
Its repairs on the extracted parasitics, from ``build/flow/logs/sky130hd/oruro_rdc/eco_b/eco.log``::

    [INFO FLW-0985] 115 nets over 0.95 ns on the extracted parasitics: ...
    [INFO RSZ-0039] Resized 93 instances.
    [INFO RSZ-0038] Inserted 150 buffers in 104 nets.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    max displacement          230.5 u
    [INFO FLW-0991] 410 changed nets routed again.

The detailed route of the 410 changed nets (first attempt, no DRT-1231 this time) came down from 11,210 to 3
violations in 1 h 11 min at 11 threads. Every violation left sat in the 4 x 6 um between the north-east corner
of ``delay_table[1]`` (1605.86, 1456.7 um) and the first standard cells, the same place as on B of the A of
commit b4e0feb. The clean-up rounds did not settle it:

=====  ===========================================  ============  ==================
round  nets whose wires came off                     time          violations after
=====  ===========================================  ============  ==================
1      5 named by the report                         29 min        5
2      18 (named, and cells within 4 um)             44 min        7
3      44 (named, and cells within 8 um)             38 min        21
=====  ===========================================  ============  ==================

Freeing more nets there gave the router more to fit into the same corner, and the count rose. The first
antenna round then found 27 nets over the ratio, as on the earlier A, and the detailed route after its diodes
began again at 4,411 violations, 3 h 12 min into the run. That is where B stood when this record was written;
B on this A is not signed off. The widening rounds stay in ``flow/eco_detail.tcl``; they did not help here.

A session on B's globally routed database (``eco_groute.odb``) then read the corner. The macro (orientation
MY) has no signal pin near it. A VDD met4 strap of the power grid (x = 1610.12 to 1611.72 um) runs the full
height of the core 4.26 um east of the macro's east edge, with a via stack down to the met1 rail every 5.44 um
(met2 and met3 pads 1.6 um wide at y = 1455.0, 1460.5 and 1465.9 um). Every violation lies in the gap between
the macro's corner and that strap. The guides of 88 nets cross the 7 x 7 um there. So nets that turn round
the corner between the macro's north edge and the east channel meet a strap and its via stacks a few tracks
from the macro; the global route's GCell capacity does not see that. One trial followed: B's repairs and
global route (a copy of ``flow/eco.tcl`` outside the repository, 4 threads, beside B) with a region adjustment
of 0.95 on met1 to met4 over 1603 to 1615 um by 1454 to 1467 um round the corner. The guides were the same: 88
nets cross the gap, 34 of them nets that B routes again (no wire), and of those 11 keep exactly the guides
that they had in A, 13 got new guides and 10 are new nets. So the adjustment did not reach the incremental
global route, and part of B's rerouted nets follow A's old guides, as the SRAM output did in A's third pass.
A strap that keeps clear of the macro's edge, or B's changed nets moved to new nets so that the global route
lays their guides afresh, are the fixes that follow; neither was tried.

Later note: the second of these fixes, with the corner's capacity taken away in the global route, is run record
*B: new guides round the full SRAM corner, and passes on B's own routes*; B's detailed route closed with it.
