East margin and the channel north of the tables
===============================================

The congestion map of the lane-bus placement (run record *Weights and previous samples in the lanes*) still
showed 20,457 GCell tracks of overflow over the macros. We listed the global-route guides that cross a macro
and sorted them by the places their pins sit in::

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
