East margin and the channel north of the tables
===============================================

The congestion map of the lane-bus placement (run record *Weights and previous samples in the lanes*) still
showed 20,457 GCell tracks of overflow over the macros. The global-route guides that cross a macro were listed
and sorted by the places their pins sit in::

  guide length over macros, um    pins in
     34,545                        east margin rows 2 and 3 only (buffer chains of pattern.first_stage Q)
     42,241                        east margin row 3 and write channel 2-3 east (regs.response_read_data D)
     23,585                        write channel 2-3 east and the spine

The largest share was the east half of the pattern bus. Its 64 bits run the whole height of the east margin,
and at the table row they share the 90 um margin with the register file and the AHB slave (16,680 um2 of cells
in 90 x 416 um), so the router sent them over the east macros of rows 2 and 3. The rest sat at the two mouths
of the write channel between row 2 and the tables, which carries lane 3's write data, the east table's
read port and the register read-back.

Three placements, each from the committed flow of the lane-bus run with only the outline changed, then
``flow/report_place.tcl`` (20 rip-up rounds):

========================  ==========  ===========  ==========  =============================
Figure                    Lane buses  East 180 um  + channels  + table channel, 30 um mouths
========================  ==========  ===========  ==========  =============================
east margin (um)          90          180          180         180
write channels (um)       66.46       66.46        80.26       80.26 and 107.86 (north of tables)
mouth blockages (um)      15          15           15          30
utilization               25.3 %      21.6 %       20.9 %      20.2 %
setup at ss (ideal)       +1.886 ns   +1.688 ns    +1.910 ns   +1.481 ns
wirelength (GR)           3.83 m      3.05 m       2.93 m      2.79 m
overflow                  25,905      12,291       2,700       47
========================  ==========  ===========  ==========  =============================

With 60 rounds the middle placement still ended at 992. The last one has no overflow left over the macros::

  area                  GCells    met1    met2    met3    met4  overflow
  over macros            59400       0       0       0       0         0
  write channel 2-3       3168       0      30       0       2        32
  write channel 3-4       2376       0       6       0       0         6
  read channels           4752       0       7       0       1         8
  spine                   8800       0       0       0       1         1
  total                  94900       0      43       0       4        47

.. image:: 2026-12-24-east-margin-congestion.png

.. image:: 2026-12-24-east-margin-placement.png

The flow takes the last outline (commit 133f713): core 1,776.52 x 2,499.68 um. The flow's global route runs
60 rounds on the clock-tree database. The utilization of 20.2 % is now further from the specification's 45 %,
which stays on the pending list. Not run on these placements: the clock tree, hold at ff and detailed routing.

Flow run on this outline
------------------------

``make route`` from commit 133f713, which also repairs to the B stepping's 1.0 ns transition. After the clock
tree, read with ``flow/report_cts.tcl`` (propagated clocks, placement parasitics)::

  ss_100C_1v60 setup WNS 1.472 TNS 0.000
  ss_100C_1v60 hold WNS 0.245 TNS 0.000
  ff_n40C_1v95 hold WNS 0.046 TNS 0.000
  hold buffers: 1155 cells, 11565 um2 of 376196 um2, 3.07 %

The cell area grew from 321,825 to 376,196 um2 with the 1.0 ns repair and the tree, so utilization is 23.6 %.
The flow's global route (60 rounds, on the clock-tree database) was still in its rip-up rounds at 14:41, after
about 45 minutes, and has no result in this record. Detailed routing, GDS and sign-off have not been run.

The B change count (``tests/physical/eco_count.tcl``) was run once on the clock-tree database of the previous
outline (lane-bus run, before the 1.0 ns repair), with placement parasitics and ``constraints/func_b.sdc``::

  ECO_COUNT PASS instances=30699 added=86 resized=151 removed=0 moved=69 change_pct=0.77 change_limit=2.0 move_pct=0.22 move_limit=1.0

On a copy weakened by ``tests/physical/weaken_db.tcl`` it fails (10.88 % changed, 1.05 % moved), and it fails on a
missing database. It has not been run on a routed database.

On the clock-tree database of this run (A repaired to 1.0 ns) the count is lower::

  ECO_COUNT PASS instances=31888 added=16 resized=30 moved=13 change_pct=0.14 move_pct=0.04

Placement parasitics read fewer slew misses than a global route does, so both counts are lower bounds.
