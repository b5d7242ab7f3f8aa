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

Sign-off
--------

``tests/signoff.sh`` (the ``signoff`` command whole, in func and shift at ss, tt and ff, then the
project's own scripts) on this database, 10 threads. The command read the GDS, the database and
the synthesized netlist of the run, extracted its own parasitics, and recorded its figures in
``runs/signoff.csv``. Verdict: SIGNOFF FAIL, 25 checks passed, 4 failed (antenna, slack, clocks,
electrical), 5 not applicable; the whole run took 13.5 minutes, ``drc`` the longest (13.4).

========================================  ==============================================
Figure (sign-off)                         Value
========================================  ==============================================
setup at ss / tt / ff (func)              -1.066 / +4.593 / +5.131 ns
hold at ss / tt / ff (func and shift)     -1.428 / -0.924 / -0.530 ns
setup misses at ss                        5 endpoints, 3.212 ns in all
hold misses                               41 (ss), 60 (tt), 55 (ff) endpoints
transition / capacitance misses at ss     283 pins (worst 6.108 ns) / 90 pins
clk_smp port skew at ss                   1.266 ns (mean arrival 5.504 ns)
clock slew at tt                          1,217 ps on regs.chain_head/CLK, 16 pins over
router violations / drc markers / lvs     0 / 0 / 10 of 10 items
antenna                                   918 nets over the ratio
IR drop                                   0.046 % (0.821 mV), ideal supplies on met5
power at the workload                     131.9 mW (macros 91.7, clock 14.2)
cell area / placed cells                  373,979 um2 / 31,718
wire length / vias                        2.308 m / 268,208
========================================  ==============================================

Worst paths, from the command's summary::

  setup/func/ss_100C_1v60: -1.066 ns, regs.chain_head$_DFF_PN0_/Q to regs.ctrl_gate.latch/GATE
  hold/func/ss_100C_1v60:  -1.4284 ns, sequencer.tag_valid[1]$_DFF_PN0_/Q to regs.chain_head$_DFF_PN0_/SCD
  slew/func/ss_100C_1v60:  283 pins over; worst _37564_/Y 6.108 ns (at most 1.479)
  capacitance/func/ss:     90 pins over; worst regs.psum_miss$_DFF_PN0_/Q 667.5 fF (at most 206.9)
  antenna nets: 918; _04108_ on met4 at place6633/A (ratio 3894.14, at most 3177.40)

The setup miss and the worst transition are one net: ``_37564_`` drives the enable of the register
file's clock gate across the east margin with a small cell. The hold misses sit at the register file's
scan and data inputs near ``regs.chain_head``, whose clock leaf is the one with 1.2 ns of slew.

Own scripts on the same database: psum paths PASS (psum_in 2.323 ns, psum_out 2.156 ns internal, against
6.46), hold share PASS (2.63 %, 982 cells), floorplan rules PASS, scan flush PASS (8 chains, 6,271 flops),
pattern stages PASS (128 bits, two stages), reset-X FAIL (scan_out unknown for 400 cycles after reset: the
chains end on flip-flops without reset), B count FAIL (1.24 % added or resized, 0.34 % moved, within the
allowance, but 254 transitions over 1.0 ns and a setup miss left after B's repairs).

Last repairs on the routed database
-----------------------------------

``flow/eco.tcl`` with the A flow's constraints (``make eco-a``, antennas left alone), 10 threads:
extraction at both corners gave setup -1.05 ns, hold -1.42 ns and 957 transitions over 1.0 ns;
repair_design resized 233 instances and added 44 buffers (303 transition and 36 capacitance misses);
hold repair followed. Detailed routing then stopped at once on DRT-1010, an unsupported
non-orthogonal met1 wire on net7152, which the base database does not have: the repairs had edited
that wire in place. ``flow/eco.tcl`` now takes off every signal wire with a diagonal piece before the
incremental global route.

The next attempts, each from the same routed database with 6 to 12 threads:

* with the wires checked for diagonal pieces just before routing: none were found in the database, yet
  detailed routing met DRT-1010 on some 40 nets. The pieces came from extraction in the same session
  (RC segment generation); ``flow/extract.tcl`` now extracts in a session of its own.
* with extraction apart: the incremental detailed route began (8,996 violations after its first round) and
  stopped in the second on DRT-1231, a reset pin in the register file without an access point, on a net
  that the repairs had not touched.
* with a fresh route on the same placement when the incremental one stops (every signal wire off, a full
  global route, a full detailed route; the clock wires kept): the full detailed route stood at 7,092
  violations after 7 rounds, where the flow's first route of the unrepaired netlist stood at 241, and had
  not converged when these records were written. No repaired database exists yet.
