Rebuild with the clock distribution
===================================

The clock stage now lays clk_smp's distribution along the channels (specification, *Power grid and routing*),
taken into the flow from the trial of run record *Clock distribution along the channels* at commit ebf5cdb. A and
B are rebuilt with it from an empty build folder on a new machine: nothing of the earlier rebuild's databases was
at hand. Every stage ran at the flow's 8 threads (``THREADS`` in the Makefile) unless this record says otherwise.
The RTL is that of the earlier rebuild (commit 8b21856).

Placement
---------

``make place`` (commit a544228, whose placement inputs ebf5cdb leaves unchanged) took 24 minutes from synthesis
on: synthesis 40 s, the floorplan stage 562 s (most of it the flow's repair at the floorplan), global placement
601 s, the placement repair 89 s and detailed placement 105 s.

=====================================  ======================================
figure                                 value
=====================================  ======================================
standard cells after synthesis         26,156 (and the ten macros)
cell area after placement              333,980 um2, 20.9 % of the free core
                                       (1,595,347 um2)
scan chains                            8 (97 flops on hclk, 882 or 883 on
                                       clk_smp in each of the others)
floorplan rules (check_floorplan)      all hold
=====================================  ======================================

Clock stage
-----------

``make cts`` took 735 s. The distribution is the trial's to the line (its report repeats trial 9's: 316 leaf
buffers, 161 drivers and 110 repeaters, 18 stages, leaf buffers from 4.822 to 5.546 ns at ss and 5.510 to
5.882 ns after 31 balance stages). The lines that differ from the trial are those of the SRAM leaves and the
hold repair:

.. code-block:: text

   [INFO FLW-0955] clk_smp: 20 SRAM leaf buffers (clkdlybuf4s18_2 11 clkdlybuf4s15_2 9), 20 clock cells ahead of
                   them; SRAM clock pins from -0.374 to -0.236 ns of the mean 6.654 ns at the slow corner (target
                   -0.300 ns).
   [INFO RSZ-0032] Inserted 791 hold buffers.
   [INFO FLW-0966] Clock network on placement estimates, worst corner: 0 pins over 0.200 ns, worst 0.181 ns at
                   clkbuf_3_0__f_hclk/A.
   [INFO FLW-0988] clk_smp: mean arrival 6.682 ns at the slow corner; 431 port registers, 0 early and 0 late by
                   more than 0.50 ns; worst capture.beat_valid$_DFF_PN0_/CLK at -0.270 ns.

Repeatability. The trial's two runs of one commit at 4 threads gave different SRAM leaves and hold buffers. Here
the clock stage ran twice at 8 threads, at the same time, in two clones of commit ebf5cdb on byte-equal copies of
the placement: the two ``4_cts.odb`` are byte-equal (``cmp``), and the two logs differ only in the line of run
time and memory. Only one pair of runs was made, so this shows that the stage can repeat at 8 threads, not why
it did not at 4.

Global route
------------

``make route``: the global route left no overflow (2,855,337 um of guides). 924 nets were over the antenna ratio
before the repair; the clock nets' pass put 7 diodes on the 1,593 clock nets, and the rest of the repair brought
the count to 10,314 diodes. The flow's own figures at the end of the step, on global-route parasitics with the
flow's constraints: setup +0.18 ns, hold -0.01 ns, TNS 0. The clock-path transition was not read on these
parasitics (the trial's hook is not part of the flow).

Detailed route
--------------

The global route took 636 s with its antenna repair, and the detailed route 2,854 s (47 min 34 s) to 0
violations (28,998 after the first pass, 3,032 after the fourth), with 2,273,085 um of wire on met1 to met4 and
286,115 vias. Its own antenna check lists 118 nets over the ratio, since the flow repairs antennas only on the
global routes; the ECO's rounds repair them. The flow's final report (``6_finish.rpt``, its own extraction, the
flow's constraints with the test controls free, two corners):

.. code-block:: text

   tns max -0.14
   wns max -0.05
   clk_smp period_min = 13.39 fmax = 74.71
   max slew violation count 3476
   max cap violation count 93
   setup violation count 3
   hold violation count 14

The worst setup endpoint is an SRAM ``csb0`` from ``test_mode``, as in the trial. The worst hold path is
register to register at -0.04 ns at the fast corner (a scan path from lane 1's ``contribution[13]`` to lane 0's),
and the worst removal check, from ``test_mode``, is at -0.01 ns. The
transition and capacitance counts are against the flow's 1.0 ns limit, before A's repairs. The tools report 74 %
utilization (cells and macros over the core). A's ECO loop (``make signoff``, which goes on into ``make eco-a``)
started on this database at 20:58.

``tests/physical/clock_slew.tcl`` on the routed base, with the parasitics that A's first ECO pass extracted from it
(the flow's extraction, not sign-off's), meets the clock-path limit in all six corner and mode sessions:

======  ======================================  ===========================================
corner  pins over 0.2 ns (of 9,486)             worst
======  ======================================  ===========================================
ss      0                                       0.197 ns at ``clkbuf_leaf_78_clk_smp/A``
tt      0                                       0.121 ns at the same pin
ff      0                                       0.088 ns at ``clkbuf_3_5__f_hclk/A``
======  ======================================  ===========================================

The tree builder's tree of the earlier rebuild had 439 pins over at ss (1.048 ns worst) on the same kind of
parasitics (run record *Rebuild after review R3*). The margin at ss is 3 ps, on one leaf buffer's input.

Sign-off's own clock check on the routed base (``signoff run signoff/oruro_rdc.toml --only clocks -D
results=build/flow/results/sky130hd/oruro_rdc/base -D odb=6_final.odb -j 4``, 313 s; a partial run, so no
sign-off) passed all 16 items: register clock pins at 114.45 ps at tt against 150 ps (0 of 6,275 over), and port
skew of clk_smp 0.363 ns at ss, 0.213 ns at tt and 0.132 ns at ff against 0.5 ns (0 of 431 port registers over;
hclk 0.028 ns at ss). The earlier rebuild's A failed this check at 200.8 ps and 0.547 ns after its ECO.

The picture ``runs/2026-12-27-rebuild-distribution-base-layout.png`` shows the routed base, metals only, drawn by
``flow/layout_picture.py`` from its GDS (``6_final.gds`` of the base, 1200 pixels wide).

A's ECO loop, first pass
------------------------

``make signoff`` went on from the routed base into ``make eco-a`` (``flow/eco_loop.sh``, 8 threads). Its first
start, with the scripts of commit 28095ac, stopped in the repair session after 25 minutes:

.. code-block:: text

   [ERROR FLW-0954] Capacitance report names pat_in[26], which drives no signal net.

The input port ``pat_in[26]`` was over the capacitance limit that its driving cell sets, on a net whose first
route had detoured, and the step that lists nets for fresh guides knew only cell outputs as drivers. Commit
dec5567 takes an input port as its net's driver, and commit be77ab5 lets the fresh-guides step (``flow/eco_renet.tcl``)
move a port's net, which it refused before, with the port. The loop was started again at 21:24 on the scripts of
commit be77ab5; its repair session repeated the stopped one's figures line for line up to that point:

* clock schedule on the routed tree: the port registers lay from -0.381 ns to within the 0.5 ns window of the
  mean (6.752 ns at ss, on the session's parasitics); 26 port registers on 4 leaves more than 0.35 ns early got
  a delay buffer each (clkbuf_4 or clkdlybuf4s18_1), after which the worst lay at -0.351 ns. No delay cell was
  retuned, no clock buffer was idle and no clock net had far registers.
* 5 SRAM outputs buffered at the pin; transition repair: 339 pins over before, 264 cells resized and 100 buffers
  added, then two rounds on the nets still over 0.95 ns (178, then 42 nets; 132 resized, 201 buffers)
* setup: 4 cells resized (-0.069 to +0.137 ns on the session's parasitics); hold: 36 endpoints, 8 hold buffers
* 57 nets still over 0.95 ns or their capacitance limit, ``pat_in[26]`` among them, and 9 nets that the
  incremental global route left without guides, 4 of them the clock nets of the new delay buffers, given fresh
  guides (66 nets moved to new nets); 1,237 changed nets routed again

Its detailed route stopped once on DRT-1231 (no access point on the ``RESET_B`` pin of
``regs.event_register[9].length_stored[9]``) after 10 minutes; the script took that net's wires off and the
second attempt routed to 0 violations (21,008 after its first pass). The antenna rounds then found 136 nets over
the ratio after the route, 27 after the first round's repair and reroute (about 55 minutes), and 2 after the
second's (about 70 minutes, its reroute ending at 0 violations). The third and last round's repair and reroute
were running when this record was last written (01:01, 3 h 37 min into the pass); the pass's check, B's ECO,
both sign-off runs and the own scripts had not run.
