Third A pass: clock buffers for the schedule's delay groups, hold after the clock edits
=====================================================================================

This record covers the third pass of the A ECO (``flow/eco_fix.tcl``, commit b4e0feb), what it was built
from, its tries, and the sign-off of the A database that it gives. The first two passes are those of run
record *Port registers' clocks scheduled against the mean of every register*: the scripts of commit b4e0feb
for them are those of commit b32e444 again, and ``flow/stamp.sh`` found every stage stamp up to ``eco_a``
unchanged on the build of that run, so make ran only the third pass. The flow database is the same (flow of
commit f8bd9c8).

What the second pass left
-------------------------

Read from the sign-off of that A (commit b32e444 with ``flow/unique_names.tcl``) and from the project's own
sessions on its layout, with sign-off's parasitics, at one corner (tt) or three:

* **Clock transition.** All 123 register clock pins over 150 ps at tt sat behind 16 drivers made by the port
  register schedule: six clock delay cells (clkdlybuf4s25 and 4s50) that drove 3 to 8 registers themselves
  (up to 289 ps at tt), and ten small clock buffers (clkbuf_1 to clkbuf_4, some behind a delay cell) that the
  schedule had picked for their delay, driving 4 to 15 registers (up to 252 ps).
* **Hold.** ``smp_data[0]`` and ``[1]`` reach ``capture.current_samples[0]`` and ``[1]`` through one input
  buffer, 0.11 ns after the reference register's clock at ff, while those capture registers are clocked 0.06
  ns after the mean behind ``clock_delay_24``. A three-corner session with sign-off's parasitics gave -0.03 ns
  at tt and -0.02 ns at ff, as sign-off did. The second pass's own hold repair had reported +0.100 ns (its
  margin) for every endpoint: it was timed with placement estimates on the clock nets that its schedule had
  just changed, before they were routed.
* **SRAM output.** ``lanes[5]`` dout0[28] (met4 pin on the macro's north edge) drove 80.0 fF, 71.5 fF of it
  wire, with six antenna diodes on the net, though its buf_4 stands 8 um north of the pin.

The pass
--------

The third pass reads a copy of the second pass's routed database after ``flow/unique_names.tcl``, extracts
its parasitics at three corners and times it with the A flow's constraints (``flow/flow.sdc``), as the
earlier passes do. Each group of registers over 210 ps of clock transition at ss gets a clock buffer as its
driver (a delay cell that drove them stays ahead), and the driver (clkbuf_2 to clkbuf_16) and the cell ahead
(clkbuf_1, clkbuf_2 or a clock delay cell) are picked together for a transition within 190 ps at ss and the
group's mean arrival nearest where it was. SRAM outputs with more than 20 fF of wire lose the wire. Hold is
repaired with 50 ps of margin after the clock edits. Only the changed nets are routed again, with the
detailed route, antenna rounds and fill of ``flow/eco_route.tcl``.

Tries
-----

All with ``make eco-a NUM_CORES=12`` in a clone whose ``build/`` held a copy of the recorded run's build.

1. Groups without a delay cell ahead were given the shortest delay cell (clkdlybuf4s15) whenever the stronger
   driver alone left them more than 80 ps early. They came out 0.13 to 0.26 ns later than before (the
   shortest delay cell adds more than the stronger driver saves), against the 0.07 ns that the worst port
   register had left under the port skew limit. Stopped in the detailed route. Fix: clkbuf_1 and clkbuf_2
   join the choices for the cell ahead, and a group gets a cell ahead only where that brings it nearer.
2. The SRAM output's six diodes were taken off with its wire. The antenna repair after the detailed route
   then crashed (signal 11 in ``RepairAntennas::setDiodeLoc``, from ``dbInst::getBBox``), most likely on a new
   diode whose name was already taken, since the repair numbers its diodes from their count. Fix: the diodes
   stay; only the wire comes off, and a pin is connected again so that the incremental global route takes
   the net.
3. Recorded (below).

The recorded pass, from ``build/flow/logs/sky130hd/oruro_rdc/eco_a3/eco_fix.log``:

====================  =====================================  ==================  ===================
group driver          cells after (ahead, driver)            transition at ss    mean arrival moved
====================  =====================================  ==================  ===================
clock_delay_0         clkbuf_2, clkbuf_16 (15 registers)     0.267 to 0.113 ns   +0.078 ns
clock_delay_1         clkbuf_2, clkbuf_16 (14)               0.287 to 0.120      +0.052
clock_delay_3         clkbuf_2, clkbuf_8 (12)                0.264 to 0.163      +0.080
clock_delay_4         clkbuf_2, clkbuf_16 (15)               0.276 to 0.116      +0.075
clock_delay_10        clkbuf_2, clkbuf_8 (5)                 0.413 to 0.087      +0.014
clock_delay_11        clkdlybuf4s25_1, clkbuf_4 (9)          0.227 to 0.143      -0.005
clock_delay_12        clkdlybuf4s25_1, clkbuf_16 (10)        0.283 to 0.084      -0.003
clock_delay_15        clkbuf_1, clkbuf_2 (4)                 0.251 to 0.103      -0.000
clock_delay_18        clkbuf_1, clkbuf_16 (4)                0.243 to 0.056      +0.000
clock_delay_22        clkbuf_1, clkbuf_2 (3)                 0.338 to 0.087      +0.041
clock_delay_25        clkbuf_1, clkbuf_16 (8)                0.420 to 0.065      +0.059
clock_delay_28        clkdlybuf4s25_1, clkbuf_16 (8)         0.434 to 0.065      +0.020
clock_delay_32        clkbuf_1, clkbuf_2 (5)                 0.343 to 0.097      +0.042
clock_delay_33        clkbuf_1, clkbuf_16 (7)                0.368 to 0.062      +0.058
clock_delay_34        clkdlybuf4s25_1, clkbuf_16 (10)        0.280 to 0.084      -0.001
clock_delay_41        clkdlybuf4s25_1, clkbuf_4 (3)          0.330 to 0.072      -0.005
====================  =====================================  ==================  ===================

Transitions before are those of the session (slow corner, extracted); after, on placement estimates for the
changed nets. Hold repair then found 2 endpoints under its margin and added 2 buffers. 50 nets were routed
again; the detailed route ended with 0 violations in its first attempt, antennas took two rounds (2 nets, then 0),
and the pass changed 0.13 % of the instances (42 added, 16 resized) and moved 0.02 % (10).

Sign-off of the A
-----------------

``tests/signoff.sh`` (``make signoff`` at 6 threads) on ``eco_a3`` at commit b4e0feb gave SIGNOFF FAIL with
slack and clocks failing only on their pending rows (*nothing fails under the pending row: remove the row*).
With those rows removed (commit 514b436) the same script gave **SIGNOFF OPEN**, 28 checks passing, electrical
open on its pending row (``runs/signoff.csv``):

==========================================  ==============================  ==============================
item                                        A of commit b32e444             this A
==========================================  ==============================  ==============================
setup WNS at ss / tt / ff                   +0.783 / +4.556 / +4.993 ns     +0.802 / +4.556 / +4.993 ns
hold WNS at ss / tt / ff                    +0.045 / -0.023 / -0.024 ns     +0.315 / +0.133 / +0.101 ns
clk_smp port skew at ss / tt / ff           0.432 / 0.261 / 0.156 ns        0.430 / 0.261 / 0.156 ns
clock slew at tt (registers)                289 ps, 123 pins over           128 ps, none over
transition (1.5 ns)                         none over                       none over (1.341 ns worst)
SRAM output capacitance (27.6 fF)           1 over, 80.0 fF                 1 over, 80.4 fF (the same pin)
antennas                                    0 nets                          0 nets
drc / lvs / router                          0 / 10 of 10 / 0                0 / 10 of 10 / 0
IR drop                                     0.046 %                         0.046 %
power                                       129.4 mW                        129.6 mW
cell area, utilization                      407,508 um2, 25.5 %             407,817 um2, 25.6 %
placed cells                                45,319                          45,361
==========================================  ==============================  ==============================

Own checks on the same database: psum paths 2.334 / 2.200 ns, hold share 1.59 % (648 cells), floorplan rules,
scan flush (8 chains, 6,271 flops), pattern stages and the four-state reset check pass. The estimate of B's
count (``tests/physical/eco_count.tcl``) fails as before: 0.02 % changed and 0.01 % moved, but 397
transitions over 1.0 ns left, since its repair judges transitions on placement estimates only.

The SRAM output's wire was laid again, and detoured again: from the met4 pin it drops to met3 5 um north of
the macro and runs about 130 um west on met3 and met2 before it comes back to the buffer from the north, so
that 71 fF of wire stands again. The cause is in the global route. A session on this A's
database that took the net's wire off and ran the incremental global route alone (2 threads) gave guides that
leave the pin's GCell (6.9 um, mostly over the macro's top edge) on met3, run 200 um west to x = 917.7 um, past
the macro's west edge, rise one GCell row there, and come back east on met3 to the buffer's GCell, which lies
right above the pin's. So the global route saw no free vertical track (met2 or met4) across that one GCell
edge, and the detailed route followed the guides. x = 917.7 um is the first GCell column west of the macro. The
GCell grid of the third pass's globally routed database (``eco_groute.odb``) shows the row along the macro's
top edge (959.1 to 966.0 um, the macro ending at 959.9) full on met2 (15 of 15 in every column read) and at 7
of 7 or 7 of 8 on met4 in the nine columns round the pin, one row up 0 to 3 of 7 or 8 on met4. That does not
explain why the other 31 dout0 nets of the
same macro, whose buffers stand in the same row, carry only 1.4 to 11.0 fF of wire at tt (read with report_net
on sign-off's tt parasitics); their routes were not read. The same
session with a region adjustment of 0 on met2 to met4 over a 21 x 25 um box round the pin gave the same
guides. The net stays on the pending list; the GCell edge capacities and usage there are the next thing to
read.

Read later (run record *SRAM output on a new net: A signed off*): those guides were the second pass's, left in
the database, because the incremental global route had not taken the net as changed. The reading of GCell
capacity above does not explain the detour. Moved to a new net, the output routed straight to its buffer.

Not counted by sign-off's clock slew, which reads register clock pins only: five clock gates' clock pins are
over 150 ps at tt on this A (``regs.event_register[0]``, ``[3]`` and ``[8]`` at 0.55 ns, ``regs.ctrl_gate``
0.33 ns, one weight gate of ``lanes[5]`` 0.26 ns), read in a one-corner session with sign-off's tt
parasitics. The schedule moved those gates up the tree, onto long nets of upper tree levels.

Layout picture: ``runs/2026-12-25-third-pass-layout.png`` (metals only, from the GDS of this A).

B on this A
-----------

``make eco`` (the B stepping, 8 threads) started on this A as soon as it was written, beside the sign-off. Its
repairs on the extracted parasitics resized 94 instances and added 151 buffers in 105 of the 117 nets near the 1.0 ns
transition limit, plus 1 hold buffer; 416 changed nets lost their wires. The incremental detailed route reached 0
violations in its 28th round, after 2 h 05 min, most of that in late rounds that ran on one thread. The first
antenna round then found 27 nets over the ratio and added 123 diodes; the detailed route that followed began
again at 6,794 violations, and its clean-up rounds, which take the wires off the nets that the violations name
and route again, stayed at 5 to 6 violations on the same 10 nets (``net7384``, ``net9029`` and eight more)
round after round. After three such rounds the second antenna round found 12 nets over the ratio and added
36 diodes, and the detailed route started once more; that is where B stood when this record was last written,
4 h 10 min into the run.
