Weights and previous samples in the lanes
=========================================

The congestion map of the widened outline (run record *Routing outline*) put the remaining overflow where the
long buses met in the middle of the core: the 512-bit weight bus from the register file to the lanes, the 96
previous-sample nets from the capture registers, both tables' dout0 read paths and the 272 LENGTH and ROLE bits to
the sequencer. The RTL now keeps weights and previous samples in each lane, reads the tables over the prefetch
port and looks events up inside the register file (commit 915274a). Same outline, same flow settings,
``make place`` and then ``flow/report_place.tcl`` (20 rip-up iterations, layer adjustments 0.45, 0.35, 0.10 and
0.10).

.. image:: 2026-12-24-lane-buses-congestion.png

The left half of the picture shows met1 and met3, the right half met2 and met4; red is over capacity::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  met1            205075        103672           50.55%             7 /  1 / 7638
  met2            211440        152586           72.17%             1 / 25 / 12958
  met3            234500         99036           42.23%             6 /  1 / 2580
  met4            145842         69589           47.72%             1 /  9 / 2729
  Total           796857        424883           53.32%            15 / 36 / 25905

===================  ===============  ===============
Figure               Routing outline  Lane buses
===================  ===============  ===============
cells (synthesis)    25,784           26,044
placed cell area     321,786 um2      322,673 um2
utilization          25.3 %           25.3 %
setup at ss (ideal)  +0.939 ns        +1.886 ns
hold at ss (ideal)   +0.295 ns        +0.405 ns
wirelength (GR)      3.91 m           3.83 m
overflow             31,392           25,905
===================  ===============  ===============

Overflow by area (GCell tracks over capacity): over the macros 20,457, spine 2,979, write channel 2-3 952,
east margin 838, write channel 3-4 469, elsewhere under 120. The routes over the macros are still detours from
full channels. They now sit over the east macros of rows 2 and 3, between the middle of the spine and the east
margin. A count of placed nets shows only 51 that span from the spine to the east margin at that height, so the
shortage there is local: the write channel 2-3 east half holds 17,800 um2 of cells (40 % of its area, mostly
buffers and lane 3's write registers), the east margin at mid height the event registers and the AHB slave, and
the spine the engines of lanes 3 and 5 and the adder tree, each at 30 to 48 % density.

The change helped setup more than congestion. Global route still does not converge, and 13 slew or capacitance
violations remain at placement. Not run: the clock tree and routing on this placement, and hold at ff.
The next step is local: lower placement density or padding in the middle rows, and the register file and the
AHB slave held in the east margin next to their pins.
