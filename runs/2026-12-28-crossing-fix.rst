Rebuild after the crossing fix
==============================

Commit fcacc6a changed the register crossing after two failures that the new bench run ``reset_cut`` shows on
the RTL before it (specification, *RTL freeze*). A and B are rebuilt from that RTL with the flow of this
record's commits, on the build folder of the run *Rebuild with the clock distribution*: every stage from
synthesis on ran again, since synthesis reads the RTL. Every stage ran at the flow's 8 threads.

The crossing fix
----------------

Two faults, both after ``hresetn`` alone:

* A table read that waited for the prefetch was cut by the reset, but the clk_smp side went on with it. Its
  completion flipped the acknowledge toggle after the hclk side had come out of reset, and the first new transfer
  took that acknowledge, with the cut read's data, as its own answer. ``rdc_regs`` now drops a read that waits for
  the prefetch, one in the table read pipeline and a pending weight read while it sees hclk in reset.
* The two flops that keep a transfer of hclk edges 1 and 2 had no reset, so a reset that fell while they held a
  transfer left ``hreadyout`` low at its first edge, against AHB-Lite's rule that a slave drives HREADYOUT high
  in reset. The ``hresetn`` pin now clears them. Sign-off's crossing check lets a raw reset reach only
  synchronizer chains, so the pin's path to the two flops has an entry of its own with the reason why their
  release needs no retiming (crossings 7 of 7 on the placed database, ``signoff run --only crossings``).

Bench, before and after (``signoff run --only bench``):

=====================================  ==============================  ==============================
run                                    RTL of commit 6bf7bb5           RTL of commit fcacc6a
=====================================  ==============================  ==============================
``reset_cut``, hresetn falling again   8 misses, ``hreadyout`` 0 at    0 misses
while a held write waits (8 rounds)    the first edge of every new
                                       reset
``reset_cut``, table read cut while    72 misses at cuts 3 to 8 hclk   0 misses, ID reads in 12 wait
it waits for the prefetch (64          cycles after the accept: 24 ID  states, refused writes in 13
offsets, ID read and refused write     reads with a table word, 24
at edge 1)                             WEIGHT writes ended OKAY, 24
                                       table words on ``hrdata``
the other 11 runs                      pass                            pass
=====================================  ==============================  ==============================

The run stops at 60 misses, so on the older RTL it ends ``BENCH FAIL (60 misses, stopped)``; the 80 in the table
were counted with the stop raised in a local copy. A sample line:

.. code-block:: text

   MISS ID read at hclk edge 1 after a read of 0978 cut 3 hclk cycles and 2.5 ns after its accept: expected OKAY
        with 52442001, seen OKAY with b0381d07 (17 wait states)

On the new RTL ``signoff run --only lock,design,bench,mutants,coverage`` passes all five checks: mutants 93.3 %
of 30 and 100 % of 20 in control logic, with the same two survivors as before (``rdc_capture.sv:46``,
``rdc_sync.sv:13``), and coverage 100 % of lines and 98.9 % of branches. Not reached by the run: a cut while the
read is in the table read pipeline or while a weight read is pending, which the fix drops too, and the second
reset in any state but IDLE. Those two reads end within 3 clk_smp cycles, while the clk_smp side sees hclk in
reset for 13 cycles or more after a 160 ns ``hresetn``, so on either RTL their completion falls while the acknowledge
toggle is held at 0. With the release-phase sweep of commit b5c883d (every reset case at ten offsets over the
40 ns pattern of the two clocks) the CI rehearsal of that commit passed all 9 steps in 32.3 min and gave the same
mutant and coverage figures.

Synthesis and placement
-----------------------

Synthesis (44 s) gives 26,135 standard cells with 263,165 um2, besides the ten macros (26,156 cells on the RTL
of commit 8b21856 in the run before). The floorplan stage took 599 s, global placement 730 s, the placement
repair 105 s and detailed placement 93 s.

=====================================  ======================================
figure                                 value
=====================================  ======================================
cell area after placement              333,431 um2, 20.9 % of the free core
                                       (1,595,347 um2)
scan chains                            8 (97 flops on hclk, 882 or 883 on
                                       clk_smp in each of the others)
floorplan rules (check_floorplan)      all hold
=====================================  ======================================

Clock stage
-----------

The first ``make cts`` on this placement ended with 9 clock-tree pins over the 0.2 ns clock-path limit on
placement estimates, all on one net:

.. code-block:: text

   [INFO FLW-0966] Clock network on placement estimates, worst corner: 9 pins over 0.200 ns, worst 0.203 ns at
                   clkbuf_3_0__f_hclk/A.

The tree builder's hclk root ``clkbuf_0_hclk``, a clkbuf_16, drove all eight of its next buffers (0.203 ns at ss
at its own output and at each input), and the mend of clock nets, which steps a driver up its ladder of cells, had
no stronger cell to take. Commit f02b225 gives such a driver a twin on the same input that takes the half of its
loads on one side. The first trial of that put the twin on the hclk port's net, whose driving cell (the SDC's
buf_4) then took both clkbuf_16 inputs to 0.213 ns (2 pins over), so a port-driven pair now goes behind a clkbuf_16
at the port. The third run of the stage (665 s):

.. code-block:: text

   [INFO FLW-0965] 16 clock-net drivers made stronger for 0.150 ns: {clkbuf_0_hclk twinned} ...
   [INFO FLW-0955] clk_smp: 20 SRAM leaf buffers (clkdlybuf4s18_2 11 clkdlybuf4s15_2 9), 17 clock cells ahead of
                   them; SRAM clock pins from -0.442 to -0.259 ns of the mean 6.741 ns at the slow corner (target
                   -0.300 ns).
   [INFO RSZ-0032] Inserted 507 hold buffers.
   [INFO FLW-0966] Clock network on placement estimates, worst corner: 0 pins over 0.200 ns, worst 0.169 ns at
                   clkbuf_2_2__f_lanes\[3\].engine.lines\[0\].live_clk/A.
   [INFO FLW-0988] clk_smp: mean arrival 6.764 ns at the slow corner; 433 port registers, 0 early and 0 late by
                   more than 0.50 ns; worst capture.expected_beat\[1\]$_DFFE_PN0P_/CLK at -0.282 ns.

The two early-transfer flops are port registers now (433, from 431), since their reset comes from a port.

Global route
------------

The global route (610 s with the antenna repair) needed 44 of its 60 extra rounds to end with no overflow, and
laid 2,920,556 um of guides, 65 mm more than the run before on nearly the same netlist. 966 nets were over the
antenna ratio before the repair; it put 6 diodes on the 1,640 clock nets and brought the design to 10,994 diodes,
with 22 nets left over. The flow's figures on global-route parasitics (flow SDC):

.. code-block:: text

   worst slack max -4.98
   worst slack min 0.03
   tns max -25.68
   max slew violations: 4066

The setup misses are on pattern inputs at the north-west corner. ``pat_in[31]`` reaches its input buffer, 125 um
away, through a hold buffer whose net the route sent 750 um east and 480 um south (guides from x 41 to 793 um and
y 2,035 to 2,521 um), with 23 antenna diodes on it: 0.479 pF and 6.98 ns of transition at ss, -5.00 ns at
``pattern.first_stage[31]``. The detailed route was started on these guides, since the ECO's fresh-guides step
routes again every net that its repairs leave over the transition or capacitance limit.

``flow/congestion.py`` on the globally routed database (``runs/2026-12-28-crossing-fix-congestion.png``, met1 and
met3 on the left, met2 and met4 on the right) counts 18 GCell tracks over on its guides, 14 of them on met2 in the
read channel between macro rows 1 and 2 and 4 on met2 in the north margin. Both halves show a full patch of GCells
at the north-west corner, where the pattern inputs enter and their input buffers and hold buffers stand; the
detours leave from there. Its cause is in the section *North-west corner congestion* below.

North-west corner congestion
----------------------------

We read the base's placement, clock-stage and global-route databases to find why the north-west corner ran out of
tracks (scripts in ``runs/2026-12-28-nw-corner/``, run from the project root with ``openroad -threads 1 -exit
-python`` or ``openroad -threads 1 -exit``; no flow or trial ran). The west half of the pattern bus enters there:
64 ``pat_in`` pins on met2 over the 60 um west margin, with the 64 first-stage flops in a box of 55.66 x 90 um
below them (``flow/registers.tcl``). The router has 180 vertical tracks per GCell row across that margin (225
raw, less the three met4 straps), and on ``4_cts.odb`` 204 nets must cross the cut 55 um below the north edge
inside it. 176 of them are pattern nets, so each of the 64 bits crosses that cut 2.75 times instead of once. The
overflow of the first rounds sat in the five GCell rows beside the top of lane 0, and the router cleared it by
sending 30 nets of the corner round lane 0 (14 pattern inputs among them, 334 diodes).

The chains are not laid out in line:

* ``registers.tcl`` fills four flops per row in bit order, up to 51 um sideways of their pins. Global placement
  sizes them up to sdfrtp_4, and the 21 overlapping pairs that this leaves make detailed placement move 56 of the
  64 flops by up to 59 um. The port buffer ends up below its flop for 53 bits.
* The clock stage gives every west pattern input two dlygate4sd3_1 hold buffers (0.54 to 0.66 ns needed at ff,
  since the input delay is 0 ns and the first stage is clocked late). The box is then 77 % used, so 41 of the 128
  hold buffers and 14 of the 64 input buffers go into the north margin above lane 0. Through its cells a pattern
  input then runs 94 to 343 um (median 191 um).
* 150 cells moved during the global-route stage, 11 north-west first-stage flops among them by up to 87 um,
  although ``antenna.tcl`` locks the placed cells. The step that moved them was not found.

The other corners rule out pins, macro edges, the power grid and layers as the cause:

==============================================  ==========  ==========  ==========  ==========
figure (``4_cts.odb``)                          north-west  south-west  north-east  south-east
==============================================  ==========  ==========  ==========  ==========
margin width (GCell columns)                    10          10          27          27
hold buffers in the register box                92          15          118         0
register box used                               77 %        59 %        28 %        20 %
nets across the worst cut in the margin         204         158         194         70
vertical tracks per GCell row, router (raw)     180 (225)   180 (225)   (614)       (614)
overflowed GCells near the corner, round 10     55          0           0           0
==============================================  ==========  ==========  ==========  ==========

The south-west corner has the same pins, margin and straps but needs no hold delay on its stage, and it did not
overflow. Two fixes follow, neither of which moves a pin, and neither has been tried. First, each pattern flop
goes into the column under its own pin, in slots as wide as sdfrtp_4, with rows kept free between pin and flop;
in-line chains would bring the worst north-west cut to about 92 nets. Second, the hold delay of each west input
is placed in those rows as two fixed delay cells in place of the port buffer, which keeps about 0.17 to 0.42 ns
of hold slack at ff on today's clock (STA on placement parasitics). Its risk is that the delay is chosen before the
clock tree exists. The timing figures of this section come from STA on ``4_cts.odb`` with placement parasitics,
not from sign-off, and the routed databases were not read.

The first fix was then tried alone, in a separate build from this run's synthesis and floorplan, through
placement, the clock stage and the global route (ORFS step ``do-5_1_grt``) at 4 threads, so its figures are not
comparable bit for bit with this run's 8. The change is ``runs/2026-12-28-pattern-chains-in-line.patch``
(``flow/registers.tcl`` only): 16 flops to a column under their pins, slots as wide as sdfrtp_4 between the taps,
18 rows kept free at the north pins and 6 at the south pins, and boxes 120 um deep. With in-line chains the clock
stage already put 121 of the 128 north-west hold buffers in the box, so the second fix was not made.

============================================================  ====================  ====================
figure                                                        this run, 8 threads   trial, 4 threads
============================================================  ====================  ====================
global route, extra rounds to no overflow                     44                    18
overflowed GCells at round 10 (north-west square)             126 (55)              39 (1)
nets across the worst north-west cut, ``4_cts.odb``           204                   97
hold buffers made by the clock stage                          507                   396
north-west chain cells above lane 0 (hold, input buffers)     41 and 14             2 and 0
north-west nets detoured by more than 200 um (diodes)         30 (334)              0 (0)
worst setup, TNS after the antenna repair (flow SDC)          -4.98 ns, -25.68 ns   -0.04 ns, -0.31 ns
antenna diodes                                                10,994                9,267
global-route wirelength                                       2,920,556 um          2,790,525 um
floorplan rules, scan chains, two-stage pattern check         hold, 8, pass         hold, 8, pass
============================================================  ====================  ====================

The trial's worst setup path after the antenna repair is a reset recovery path at ``sequencer.frame_count``, not a
pattern input (west inputs: 0.42 to 0.56 ns of hold slack at ff, 2.32 to 2.74 ns of setup slack at ss). Its
detailed route, ECO and sign-off have not run, and the north-west 90 um area is denser (87.5 % against 77 %), so
the change is kept out of the flow until a full rebuild carries it. This run's A and B are built without it.

Detailed route
--------------

The detailed route ended with 0 violations after 44 min 31 s (2,328,175 um, 288,861 vias). The flow's final report
(its own extraction, flow SDC, before A's ECO):

==========================================  ==========================  ==========================
figure                                      this run                    run before (RTL 8b21856)
==========================================  ==========================  ==========================
setup                                       -4.88 ns, TNS -32.40 ns     -0.05 ns, TNS -0.14 ns
hold                                        -0.12 ns                    -0.04 ns
pins over the flow's 1.0 ns transition      4,407                       3,476
nets over their capacitance limit           122                         93
nets over the antenna ratio                 126                         118
==========================================  ==========================  ==========================

The setup misses are still those of the detoured pattern inputs.

The picture ``runs/2026-12-28-crossing-fix-base-layout.png`` shows the routed base, metals only, drawn by
``flow/layout_picture.py`` from its GDS (``6_final.gds`` of the base, 1200 pixels wide).

Clock checks on the routed base, before A's ECO:

* ``tests/physical/clock_slew.tcl`` on the flow's extraction (``flow/extract.tcl``): PASS in 6 of 6 corner and
  mode sessions, 0 of 9,579 pins over 0.2 ns. The worst is a register clock pin behind the delay cell
  ``clock_delay_21``, right at the limit at ss, 0.124 ns at tt and 0.090 ns at ff:

  .. code-block:: text

     CLOCK_SLEW ss_100C_1v60 func PASS 9579 pins (2 port, 2922 buffer, 354 gate, 6275 register, 20 SRAM, 6 other),
                worst 0.200 ns at pattern.pat_out[9]$_DFF_PN0_/CLK (register), limit 0.200 ns, 0 over

* ``signoff run signoff/oruro_rdc.toml --only clocks -D results=build/flow/results/sky130hd/oruro_rdc/base -D
  odb=6_final.odb -j 2`` (543 s, a partial run): 16 of 16 items pass, register clock pins at 123.67 ps at tt
  against 150 ps, port skew 0.342 ns at ss against 0.5 ns, clk_smp latency 6.477 ns at ss.

A partial sign-off run on the routed base, beside A's ECO (``signoff run signoff/oruro_rdc.toml --only
logic,drc,lvs,gatesim,antenna,routing -D results=build/flow/results/sky130hd/oruro_rdc/base -j 6``, 30 min), shows
what the ECO does not touch. It is not a sign-off of A, whose ECO changes the netlist and the wires:

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   FAIL  antenna      0 of 1 items passed   (126 nets, before A's ECO)
   PASS  gatesim      24 of 24 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed

A's ECO
-------

``make eco-a`` went on from the routed base (``flow/eco_loop.sh``, 8 threads). Its first start stopped in the
repair session after 9 minutes, at the first move of the setup repair:

.. code-block:: text

   0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -1.311 | -12.0 | -365.8 | 965 | lanes\[7\].datapath.memory.macro/csb0
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The move sequence starts with buffer removal, which merges two nets whose routes the incremental global route
must then join. Commit 5525ff2 leaves that move out of the ECO's setup repair, and the loop was started again at
04:29. Its repair session, on the routed base's extracted parasitics (flow SDC):

* at the start: setup -6.30 ns, TNS -420.2 ns, 4,875 pins over 1.0 ns
* clock schedule: every port register already within 0.5 ns of the mean (6.800 ns at ss), so no delay buffer;
  one clock gate's pin moved up the tree by 0.009 ns
* 10 SRAM outputs buffered at the pin; transition repair 387 pins, 303 cells resized (setup -1.28 ns, 678 pins
  over), then rounds on the nets still over 0.95 ns: 201 nets (140 resized), 59 nets (1 resized), 58 nets, of
  which the detoured pattern inputs, which sizing can't mend
* setup: 68 cells resized, 1 buffer and 6 clones, from -1.311 ns to +0.052 ns on the session's parasitics; hold:
  42 endpoints, 26 hold buffers
* 69 nets still over 0.95 ns or their capacitance limit (the pattern inputs among them) and 10 nets that the
  incremental route left without guides moved to new nets for fresh guides (79 nets); 1,400 changed nets routed
  again

The detailed route (in its first attempt) started at 04:50 with 26,981 violations after its first round and
ended with 0 at 05:46 (2,364,476 um, 297,498 vias). The antenna check then found 155 nets over the ratio, and the
first antenna round put 763 diodes on them and routed again.

The reroute after that round came down to 2 router violations at 07:08, and the script took the wires of their
two nets off for another route (``FLW-0983``). The session ended there, and the pass was lost with it, since the
loop restarts only at a whole pass.

``make eco-a`` was started again at 07:43 the next day on the same base and scripts, and went down the same path:
the same repairs, 69 nets to fresh guides, 1,400 nets routed again, and the detailed route at 0 violations by
09:03. Its antenna rounds then left router violations that the clean-up rounds could not remove:

.. code-block:: text

   [INFO FLW-0985] Antenna round 1: 155 nets over the ratio.      763 diodes
   [INFO FLW-0983] 2 router violations left; wires of 2 nets taken off: net514 net9637
   [INFO FLW-0983] 3 router violations left; wires of 30 nets taken off: ...
   [INFO FLW-0983] 4 router violations left; wires of 78 nets taken off: ...
   [INFO FLW-0985] Antenna round 2: 43 nets over the ratio.       302 diodes
   [INFO FLW-0983] 4 router violations left; wires of 3, 35 and 78 nets taken off
   [INFO FLW-0985] Antenna round 3: 21 nets over the ratio.       173 diodes

The four violations are met1 shorts to VSS at x 51 to 57 um, y 2,458 to 2,465 um, beside the west-margin VSS strap
in the north-west corner, on the pattern-input nets ``net514``, ``net9637`` and ``net7288``:

.. code-block:: text

   violation type: Short
           srcs: net:net514 net:VSS
           bbox = (56.7400, 2464.0800) - (56.8800, 2464.5600) on Layer met1

That is the patch that the section *North-west corner congestion* finds full, now with the ECO's diodes in it. At
14:15 the third antenna round's route was running, six and a half hours into the pass. With router violations
left the pass will count misses, and the loop will go on to a second pass, so A could not be finished, nor B or
any sign-off started, before this record was written. The run was stopped at 14:57 in that route, and its pass is lost. Each antenna round with its clean-up routes took 1 h 30 min
to 2 h here, because each ``detailed_route`` call works over the whole die.

Not done
--------

* A and B of this RTL are not signed, so the README's targets table gives the routed base's figures for them.
* A's ECO has not finished a pass: its antenna rounds leave 4 met1 shorts in the north-west corner that the
  clean-up routes do not remove.
* The north-west congestion that sends the pattern inputs on detours was not mended at its cause (section
  *North-west corner congestion*).
* The base's worst clock pin sits at the 0.2 ns clock-path limit at ss, with no margin left for the ECO's
  changes, which the own check will judge on A and B.
