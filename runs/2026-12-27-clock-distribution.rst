Clock distribution along the channels
=====================================

This trial clock stage keeps only the lowest level of the tree builder's tree for ``clk_smp``: its 296 leaf buffers,
each driving a cluster of about eight registers or clock gates, and the gated branches below the clock gates.
Everything above the leaf buffers comes out. That was the H-tree whose 32 last-level buffers stood in the spine
and drove leaf buffers up to 2,483 um away (run record *Tree builder options against the clock-path limit*). In its
place ``flow/clock_tree.tcl`` lays a distribution of its own along the channels. ``hclk`` keeps the tree builder's
tree, which meets the limit as it is (0.181 ns at worst at ss on placement estimates).

The trial's clock stage as it stands after the second round below (``flow/clock_tree.tcl``, the changes to
``flow/clock_repair.tcl`` and ``flow/antenna.tcl``, and the Makefile's stamp) is kept as
``runs/2026-12-27-clock-distribution.patch``, made by ``git diff`` from commit 8ce8173 to commit 67337cc; ``git
apply`` puts it back. The flow itself keeps the tree builder's tree, since the rebuild's databases are made with it
and the trial has not been taken through detailed routing, the ECO and sign-off (see the last section).

How the distribution is built
-----------------------------

The channels are read from the macros. Every strip of the core that no macro with its halo covers, across the
whole core in x or in y, is a channel, which gives three vertical channels on this floorplan (the west margin, the
spine and the east margin) and six horizontal ones (the south and north strips and the four channels between the
macro rows). Their centre lines form a grid, and every wire and buffer of the distribution lies on it, so no buffer
lands on a macro and no path crosses one. The scripts name no coordinate and no net of this database.

Each leaf buffer becomes the smaller of clkbuf_8 and clkbuf_16 that keeps its output within 60 % of the limit on
placement estimates, and each SRAM clock pin gets a clkbuf_8 leaf of its own beside the pin, so that the macro is
clocked at the same stage as the registers. The leaf buffers are then the loads of a tree built from the top:

* A group that one clkbuf_16 can drive within 85 fF (the wire taken as 1.2 times the half perimeter, 12 leaf
  buffers at most) gets one driver. That is about 0.17 ns of transition at ss.
* A larger group is cut in two across x or y where the two halves' spans add up least, neither half under 35 % of
  the loads, which puts the cuts between channels. A driver takes up to four parts while their wires need no
  repeater.
* Each part's driver stands at the grid point, among those nearest its loads, that puts its farthest load nearest
  the parent along the lines.
* Every path from a driver gets as many repeaters as make it end at the same depth as its deepest sibling, and no
  fewer than keep each segment within the budget, so every leaf buffer is 18 stages below the port.
* From the leaves up, the branches of each driver are brought to the latest leaf-buffer input among them with
  stages at their heads, each counted at the delay of the lightest stage in the tree. A repeater on a short path
  drives little wire and is faster than one on a long path (0.21 against 0.35 ns at ss), so equal stages alone
  left the leaf buffers 0.72 ns apart at ss. The balance took 31 stages and brought them within 0.37 ns.

The port schedule that follows is the flow's own (``rdc_delay_early_registers`` and the steps after it). Its delay
buffers are picked for 90 % of the limit. Every clock net still over 75 % then gets a stronger driver, before and
again after legalization, and a delay cell that legalization leaves more than 20 um from the one buffer that it
drives is joined to it again. One that still stands apart after the last legalization becomes a clkbuf_4.

Results
-------

Every trial ran the flow's clock stage (``make cts THREADS=4``, 4 threads) on the placement of the rebuild
(``3_place.odb`` of commit cf59dda), and its database was read afresh at each corner on placement estimates with
``runs/2026-12-27-clock-distribution.tcl`` (trial 1 with an earlier form of the same script). The first row is the
flow as it was (commit 8ce8173) on the same placement. Added cells are the distribution with the SRAM leaf buffers,
then the port schedule's delay buffers and the delay cells ahead of them. Port registers are those outside the 0.5
ns window round the mean at ss, as ``rdc_port_skew_report`` gives them before the schedule and at the end of the
stage. Slacks are on the flow's own constraints, and the setup TNS is 0 in every row.

=====  =========  ============  =================  ===================  ==============  ======  ================
trial  commit     cells added   pins over 0.2 ns   register arrival     port registers  hold    slack (ns):
                                ss / tt / ff       at ss: median        out, before /   bufs    setup ss, hold
                                (worst at ss)      (min to max), ns     end (worst)             ss and ff
=====  =========  ============  =================  ===================  ==============  ======  ================
flow   8ce8173    0 / 48+19     372 / 261 / 203    3.92 (2.89 to 4.74)  171 / 0         499     +0.866, +0.186,
                                (0.915)                                 (+0.246)                +0.101
1      8f2e609    314 / 64+21   13 / 0 / 0         8.63 (7.41 to 9.20)  88 / 0          56      +0.104, +0.245,
                                (0.206)                                 (-0.202)                +0.087
2      10cd9dd    280 / 56+25   0 / 0 / 0          6.36 (5.19 to 6.91)  182 / 0         568     +0.677, +0.133,
                                (0.186)                                 (+0.238)                +0.075
3      458913a    310 / 64+41   8 / 0 / 0          6.97 (5.85 to 7.24)  424 / 0         592     +0.286, +0.141,
                                (0.285)                                 (+0.269)                +0.039
4      3f877ad    323 / 64+37   4 / 0 / 0          6.91 (5.79 to 7.22)  417 / 14        635     +0.327, +0.218,
                                (0.259)                                 (-0.597)                +0.059
5      686c21d    323 / 64+41   8 / 0 / 0          6.92 (5.79 to 7.22)  417 / 3         595     +0.324, +0.117,
                                (0.285)                                 (-0.534)                +0.095
6      573a526    323 / 64+41   2 / 2 / 0          6.91 (5.79 to 7.22)  417 / 3         595     +0.324, +0.117,
                                (0.333)                                 (-0.534)                +0.095
8      c549d54    323 / 64+41   4 / 0 / 0          6.92 (5.79 to 7.22)  417 / 3         595     +0.324, +0.117,
                                (0.301)                                 (-0.534)                +0.061
9      fcc5481    323 / 64+41   0 / 0 / 0          6.91 (5.79 to 7.22)  417 / 3         595     +0.324, +0.117,
                                (0.181)                                 (-0.528)                +0.095
10     89f3013    323 / 64+41   0 / 0 / 0          6.91 (5.79 to 7.22)  417 / 3         594     +0.324, +0.117,
                                (0.181)                                 (-0.528)                +0.061
11     f3e8053    348 / 64+43   0 / 0 / 0          6.91 (5.79 to 7.22)  417 / 0         874     +0.505, +0.093,
                                (0.181)                                 (-0.269)                +0.004
12     2bfe35c    344 / 64+43   0 / 0 / 0          6.91 (5.79 to 7.22)  417 / 0         765     +0.505, +0.009,
                                (0.181)                                 (-0.269)                +0.022
13     e3c0b81    344 / 64+43   0 / 0 / 0          6.91 (5.79 to 7.22)  417 / 0         795     +0.506, +0.053,
                                (0.181)                                 (-0.270)                +0.026
14     0028b59    343 / 64+43   0 / 0 / 0          6.91 (5.79 to 7.22)  417 / 0         735     +0.506, +0.084,
                                (0.181)                                 (-0.270)                +0.028
14b    0028b59    343 / 64+43   0 / 0 / 0          6.91 (5.79 to 7.22)  417 / 0         777     +0.506, +0.104,
                                (0.181)                                 (-0.270)                +0.041
=====  =========  ============  =================  ===================  ==============  ======  ================

Trial 1 put each driver at the centroid of its loads, moved onto the nearest line, and padded shallow branches at
their heads: 26 stages, 57 of them pads. Trial 2 chose the heads along the lines and put repeaters in place of the
pads, 18 stages, and trial 3 added the balance. From trial 3 on, every leaf buffer arrives within 0.37 ns of the
others, while the mean of all registers lies later, behind the clock gates. Nearly every port register therefore
starts early, and the schedule adds 64 delay buffers where the old tree took 48. Every pin over the limit in trials
1 and 3 to 8 is on those delay buffers or on the delay cells ahead of them, none on the distribution. Trial 4 picked
the delay buffers for 70 % of the limit and left six of them, each with 13 to 15 registers, 0.35 to 0.56 ns early,
so trial 5 went back to 90 % and mends the nets after. Trial 7 (commit 61084d9) repeated the mend and legalization
and read the same 0.333 ns as trial 6. The line of trial 9's own report:

.. code-block:: text

   [INFO FLW-0963] clk_smp: 316 leaf buffers (sky130_fd_sc_hd__clkbuf_8 203 sky130_fd_sc_hd__clkbuf_16 113) on 3
                   vertical and 6 horizontal channels; 1 feeder stages, 161 drivers, 0 branch buffers and 110
                   repeaters, 18 stages from the port to every leaf buffer; 20 SRAM clock pins on leaf buffers of
                   their own; 47 tree-builder buffers removed.
   [INFO FLW-0964] clk_smp: leaf buffers from 4.822 to 5.546 ns at the slow corner; 31 balance stages; then from
                   5.510 to 5.882 ns.
   [INFO FLW-0968] 2 clock delay cells left far from their buffer made sky130_fd_sc_hd__clkbuf_4:
                   clock_delay_6_ahead clock_delay_9_ahead

Trial 10 is the last commit, which changes only an error path and a comment, run again. Its clock figures are trial
9's, but the hold repair inserted 594 buffers against 595 and left +0.061 ns at ff against +0.095 ns, so the stage
does not repeat exactly at 4 threads. The clock stage took 6 min 23 s at 4 threads in trial 9 and 7 min 25 s in
trial 10, against 3 min 21 s for the flow as it was.

Global route
------------

Each of these trials' clock stage was taken on through the flow's global route (``do-5_1_grt`` at 4 threads), with
``runs/2026-12-27-clock-distribution-grt.tcl`` as its hook to write the global-route parasitics after the antenna
repair, and ``tests/physical/clock_slew.tcl`` read them for both modes. The wire model has no corner, so the slow
corner's parasitics serve tt as well. Slacks are those that ``flow/antenna.tcl`` reports at the end of the step.

=====  ========  ==========  ===============  =======================  =====================
trial  overflow  wirelength  diodes (nets     clock pins over 0.2 ns   setup WNS / TNS,
                 (um)        over the ratio)  ss / tt / ff (worst)     hold (ns)
=====  ========  ==========  ===============  =======================  =====================
flow   0         2,844,587   10,186 (17)      425 / 263 / 155 (0.923)  +0.37 / 0.00, +0.07
1      0         2,837,073   10,328 (18)      not read                 -3.96 / -18.30, +0.06
2      0         2,827,047   10,282 (17)      40 / 0 / 0 (0.267)       -3.95 / -3.95, +0.01
6      0         2,848,499   10,281 (18)      2 / 0 / 0 (0.309)        -0.28 / -1.24, +0.04
8      0         2,851,431   10,462 (23)      32 / 28 / 15 (0.433)     -0.43 / -2.66, +0.03
9      0         2,849,237   10,296 (20)      24 / 24 / 0 (0.306)      -0.38 / -1.81, +0.04
10     0         2,850,631   10,461 (20)      15 / 15 / 15 (0.436)     -0.30 / -1.69, +0.03
11     0         2,867,605   10,287 (21)      2 / 0 / 0 (0.292)        -1.59 / -2.06, -0.04
12     0         2,851,542   10,538 (23)      2 / 0 / 0 (0.292)        +0.15 / 0.00, -0.03
13     0         2,856,117   9,885 (16)       0 / 0 / 0 (0.193)        -0.06 / -0.06, -0.22
14     0         2,854,978   10,591 (19)      0 / 0 / 0 (0.187)        +0.06 / 0.00, -0.01
14b    0         2,857,869   10,119 (19)      6 / 0 / 0 (0.221)        +0.11 / 0.00, +0.02
=====  ========  ==========  ===============  =======================  =====================

The global route leaves no overflow in any trial. The distribution itself stays within the limit on the global-route
parasitics in every trial read. In trial 9 at ss its worst pin is at 0.152 ns, the SRAM leaf buffers' at 0.112 ns,
the port schedule's at 0.170 ns and the tree builder's gated branches and ``hclk`` tree at 0.180 ns (0.152, 0.086,
0.179 and 0.181 ns in trial 10). What goes over is of two kinds. In trial 2 the port schedule's buffers, picked at
90 % of the limit on estimates, reached 0.267 ns, which the 75 % mend now covers. In trials 8 to 10 it is one leaf
net of the tree builder's own clusters, 50 um across, that the antenna repair's reroute took on a detour. In trials
8 and 10 it is the same leaf, at the top edge of the south-east sample macro, with 7 diodes and 0.14 pF of wire on
guides that were the same as trial 6's before the repair (0.01 pF there). It reaches 0.436 ns at ss and 0.221 ns at
ff in trial 10. In trial 9 another leaf with 11 diodes reaches 0.306 ns. The flow as it was meets the limit at no
corner here (425 pins over at ss), and its 10,186 diodes and its slacks are the same as in the rebuild's own run at
8 threads.

The setup slack on these parasitics is negative in every trial, against +0.37 ns for the flow as it was, and two
causes were read. In trial 2 a data net of 17 um runs about 600 um along the top edge of a macro and back in the
global route itself, 0.19 pF driven by an a21oi_1. In trial 9 the worst path (-0.30 ns at ss, read from the written
parasitics) runs from ``test_mode``, a test control that the flow's constraints leave free, into a macro's ``csb0``:
the port budgets count from the mean register arrival, and the macros are now clocked 0.55 to 0.95 ns before it at
ss on placement estimates, where the old tree clocked them from 0.69 ns before to 0.13 ns after it. The paths of
trials 1, 6 and 8 were not read.

Cause and fix
-------------

The limit fails on the old tree because its branch points fall on macros, so the last level of the H-tree drives
long nets out of the spine, and a clkbuf_16 at ss takes about 115 fF for 0.2 ns. We therefore build that part of
the tree on the channels, with the load of every driver bounded and every path at the same depth, and balance the
delay rather than the stage count. It meets the limit on placement estimates at every corner with 323 added
cells and no delay cells of its own, against the 2,905 delay cells of the chains (run record *Rebuild after review
R3*). The port schedule then adds 64 delay buffers and 41 delay cells, against 48 and 19 before.

What was not run, and open points
---------------------------------

* Detailed routing, extraction, the ECO loop and sign-off did not run on any of these databases. The ECO's own
  clock steps (``flow/eco.tcl`` with ``RDC_ECO_CLOCK``) have not met this tree.
* Every run used 4 threads. The flow's stages run at 8 (``THREADS`` in the Makefile), and the result at 8 threads
  has not been checked.
* On the global-route parasitics the limit still fails on one leaf net that the antenna repair rerouted: at ss and
  tt in trial 9, and at every corner in trial 10. The clock stage cannot see that route, so either the antenna
  repair leaves clock nets alone or the clock nets need a repair after it.
* The global-route setup slack is negative in every trial (-0.28 to -3.96 ns, +0.37 ns before). The macros' clock
  pins now come further ahead of the mean register arrival than they did, which tightens every port budget into a
  macro; a later delay on the SRAM leaf buffers, or budgets counted from the macro's own clock, would take that
  back. Neither was tried.
* The session's timer read a delay cell 68 um from its buffer within the margin after legalization, while the same
  database read afresh gave 0.301 ns. A standalone session did not reproduce it, so the stage now decides those
  cells by distance, and the cause is not known.
* Three port registers end 0.53 ns early at ss after the stage, beyond the 0.5 ns window, since the mend makes their
  delay buffers faster. The register clock arrival at ss rose from a median of 3.92 to 6.91 ns, and the flow's
  hold repair inserts 594 to 595 buffers against 499.
* The specification's description of the clock tree (*Power grid and routing*: 5 to 6 buffers deep, SRAM clock pins
  on the nearest ungated leaf net) no longer matches this stage.

Second round: SRAM clocks, clock antennas and port registers
------------------------------------------------------------

Trials 11 to 14 ran the same way as trials 1 to 10 (clock stage, then the flow's global route with the hook), each
on its own commit, and trial 14b is the same commit as trial 14 run again. The hook now also lists the endpoints
under 0.1 ns in its own session (trials 14 and 14b). Their rows are in the two tables above. The SRAM leaf cells
are counted with the distribution in the first table (25, 21, 21 and 20 of them).

**SRAM clocks.** The setup failures of trial 10 on the global route were six ``csb0`` endpoints, all on paths from
``test_mode``, which the flow's constraints leave free. The SRAM clock pins came 5.70 to 6.02 ns at ss on those
parasitics against a register mean of 6.60 ns, and ``csb0`` is checked on the rising edge, so the port budget lost
up to 0.9 ns to clock skew alone. The SRAM read paths launch on the falling edge and had 3.4 ns of slack. The clock
stage now brings each SRAM leaf to a target ahead of the mean register arrival (``rdc_delay_macro_leaves``). Trial
11 aimed at the mean itself and removed every ``csb`` failure, but the hold repair then put 314 of its 874 buffers
ahead of SRAM inputs, and hold on the global route fell to -0.04 ns on SRAM address pins. The registers that drive
those pins hang directly on leaf buffers (1.35 ns ahead of the SRAM clock on the worst hold path of trial 13). From
trial 12 on, the target is 0.3 ns ahead of the mean, which leaves 178 to 260 hold buffers ahead of SRAM inputs. The
worst setup endpoint of trial 14 in the hook's own session is still a ``csb0``:

.. code-block:: text

   lanes[0].datapath.memory.macro/csb0 (sky130_sram_2kbyte_1rw1r_32x512_8)   18.56   18.49    0.06 (MET)
   lanes[1].datapath.memory.macro/addr1[8] (sky130_sram_2kbyte_1rw1r_32x512_8)    2.57    2.56   -0.01 (VIOLATED)

How the delay is added mattered more than expected. The global router holds every clock net between tree cells to
met3 and met4, even a 5 um one, and beside the macros such a net came out up to 70 um long. In trials 11 and 12 a
clkdlybuf4s50_1 ahead of one SRAM leaf then reached 0.292 ns at ss on the global route, and in trial 13, with the
double-strength delay cells, a chain of two cells ran 0.3 ns slower than on placement estimates, so an SRAM address
pin missed hold by 0.21 ns at ss. Trial 14 resizes the SRAM leaf buffer itself along clkbuf_8 to clkdlybuf4s50_2,
picked for 60 % of the limit, and puts one cell ahead only where the leaf is still more than 0.15 ns early. Its
SRAM clock pins lie 0.18 to 0.50 ns ahead of the mean at ss on placement estimates:

.. code-block:: text

   [INFO FLW-0955] clk_smp: 20 SRAM leaf buffers (clkdlybuf4s18_2 4 clkbuf_8 11 clkdlybuf4s15_2 5), 20 clock
                   cells ahead of them; SRAM clock pins from -0.497 to -0.176 ns of the mean 6.654 ns at the
                   slow corner (target -0.300 ns).

The other setup failures read in this round were not on the clock. Trial 11's worst path (-1.56 ns) runs from
``pat_in[23]`` through a hold buffer whose net of 112 um half perimeter the first global route took 2.3 mm round in
the north-west corner. The same hold buffer stands in trial 10, where that net was short and ``pat_in[1]`` took the
detour instead. In trials 10 and 11, 63 and 59 signal nets have guides more than twice their half perimeter plus
200 um, most of them at the pattern ports and on the write data of one delay table. Trial 11's second path (-0.16
ns) is a multiplier path in lane 1 whose last net was routed 545 um for a 47 um span. Trial 13's -0.06 ns endpoint
in the hook was not identified, since that hook did not list endpoints, and the same database read afresh with the
flow's constraints gave +0.17 ns.

**Clock antennas.** The detoured leaf net of trials 8 and 10 is made by the repair's reroute, not by the diodes'
places. The seven diodes sit beside its seven registers, but the database guides after the repair run about 300 um
west on met3 and back on met1, while the first route kept within the net's 55 um span. ``repair_antennas`` reroutes
every net that it gives a diode, and late in its five rounds the channels near the macro edge are full.
``flow/antenna.tcl`` now repairs the clock nets first, on the first route, with every other net marked special,
which the repair skips. It then holds the clock nets special while it repairs the rest. The clock pass puts 9 to 11
diodes on clock nets. No leaf net of the tree builder's clusters is over the limit on the global route in trials 11
to 14, and trial 14 is within 0.2 ns at every corner and in both modes (0.187 ns worst at ss,
tests/physical/clock_slew.tcl: PASS 6 of 6), though its second run is not (below). The diode count and the nets
left over the ratio stay as before (9,885 to 10,591 diodes, 16 to 23 nets).

**Port registers.** The three registers that ended 0.53 ns early sat on a delay buffer that the slew mend had made
a clkbuf_2, and a second group of 14 ended 0.38 ns early behind a mended delay cell. After the mend and in every
legalization round, each clock net whose loads are all port registers and some of them more than 0.3 ns early now
gets a cell ahead of its driver (``rdc_trim_early_registers``). Every trial of this round ends with all 431 port
registers within 0.27 ns of the mean at ss, inside the ECO's 0.35 ns window.

Trial 14 meets the conditions for detailed routing (no overflow, setup +0.06 ns, clock transition within the limit
on the global route), so its global route was taken on through the flow's detailed route (``do-5_2_route`` at 4
threads). It ended with 0 violations after 46 min 45 s, from 29,551 after the first pass and 3,310 after the
fourth, with 2,271,236 um of wire (met1 to met4) and 286,129 vias. Its own antenna check found 105 nets over the
ratio, since the flow repairs antennas only on the global routes. The flow's finishing steps (``do-5_3_fillcell``
to ``do-6_report``, 2 min 33 s) then gave the final report on extracted parasitics, whose worst setup path is again
a ``csb0`` from ``test_mode``, behind an SRAM leaf with a clock cell ahead:

.. code-block:: text

   tns max -0.06
   wns max -0.04
   clk_smp period_min = 13.37 fmax = 74.79
   max slew violation count 3867
   max cap violation count 69
   setup violation count 2
   hold violation count 24

The worst hold path of that report is a removal check from ``test_mode`` at -0.13 ns, and the worst
register-to-register hold path is at -0.05 ns. The clock stage took 9 min 21 s to 9 min 38 s at 4 threads in trials
11 to 14b (6 min 23 s in trial 9), and each global route with the hook 8 min 55 s to 9 min 50 s.

What was not run in this round, and open points
------------------------------------------------

* Two runs of commit 0028b59 at 4 threads (trials 14 and 14b) did not give the same database. The logs agree line
  by line up to the SRAM leaf step, which picked 4, 11 and 5 leaves of clkdlybuf4s18_2, clkbuf_8 and
  clkdlybuf4s15_2 in the first run and 9, 2 and 9 in the second (SRAM clock pins -0.497 to -0.176 against -0.461 to
  -0.236 ns of the mean). The hold repair then inserted 735 and 777 buffers. The picks read the timer after each
  resize, and why they differ between runs is not known. Trials 11 to 13 were run once.
* The clock-path limit on the global route is met by trial 14 but not by trial 14b: at ss, six pins reach 0.207 to
  0.221 ns. One is an SRAM clock pin driven by a leaf resized to a clkdlybuf4s cell, and five are on one net of the
  tree builder's gated tree behind a clock gate in lane 3 (the same kind of net reached 0.193 ns in trial 13). The
  margin of the SRAM leaf pick (60 % of the limit on placement estimates) is too thin for a delay cell on the
  global route, and the gated tree has no margin of its own there.
* The global-route setup slack still rests on detours of the first global route. Those are not caused by the clock
  stage, and no trial of this round changes them. Trial 11 shows that one such detour on a weak driver costs 1.6
  ns. Hold on the global route ranges from -0.22 to +0.02 ns in this round, on SRAM address pins driven by
  registers directly on leaf buffers, and is left to the repair on the routed database.
* The SRAM clock target (0.3 ns ahead of the mean) was chosen from trials 11 and 12 only. A target per macro from
  its own input and output slacks was not tried.
* The flow's own figures on the global route and the same parasitics read afresh with the flow's constraints differ
  by up to 0.23 ns (trial 13: -0.06 against +0.17 ns). The cause was not read.
* The antenna repair of the clock nets relies on the repair skipping special nets. That holds for this OpenROAD
  build and is not documented for the command.
* The run was at 4 threads throughout, against the flow's 8. The 105 antenna nets after the detailed route were not
  repaired, and the ECO loop and sign-off were not run on any database of this round. The flow's final report reads
  its own extraction, which was not checked against sign-off's.
