Wider spine, east margin and write channels
===========================================

The congestion map of the first placement (``2026-12-24-congestion-map.rst``) showed too few vertical
tracks in the spine and the east margin and too few horizontal tracks in the write channels. This run
widened all three and changed two placement settings:

===========================  ==========  =========  ===================================================
Setting                      Before      This run   Reason
===========================  ==========  =========  ===================================================
spine                        100 um      170 um     327 vertical guides crossed it at row 2
east margin                  60 um       90 um      2,748 met2 and 1,135 met4 overflow
write channels               38 um       60 um      met1 and met3 overflow along their whole length
``PLACE_DENSITY``            0.60        0.50       the spine was packed and spilled into the margins
``GPL_ROUTABILITY_DRIVEN``   1           0          its estimate counts the macros as overflow
===========================  ==========  =========  ===================================================

The core became 1,686.36 x 2,423.52 um (height over width 1.44), and the cells fill 25.9% of the free
core. The write channels came out at 66.46 um, because every macro's top edge is pulled down onto the
6.9 um grid.

.. image:: 2026-12-24-wide-spine.png

Results
-------

Global routing still does not converge, but the overflow after 20 iterations fell to a fifth::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  met1            200157        108294           54.10%             7 /  1 / 9294
  met2            205533        156544           76.16%             2 /  9 / 15414
  met3            228946        101795           44.46%             8 /  1 / 3630
  met4            141837         72203           50.91%             1 /  6 / 3396
  Total           776473        438836           56.52%            18 / 17 / 31734

==========================  ==================  ==================
Figure                      First placement     This run
==========================  ==================  ==================
core (um)                   1,586.54 x 2,380    1,686.36 x 2,423.52
utilization                 35.3%               25.9%
overflow, 20 iterations     169,135             31,734
global route wirelength     4.85 m              3.95 m
setup at ss (func.sdc)      +0.578 ns           +0.944 ns
hold at ss                  +0.236 ns           +0.277 ns
==========================  ==================  ==================

The margins, the north and south ends of the spine and the read channels are now nearly free. What is
left lies over the east column in rows 2 to 4 and at the middle of the spine (26,637 of the overflow is
over the macros, 2,795 in the spine and 1,302 in the write channels). With room to spare, the placer
drew the logic towards the middle of the core: the engines of lanes 2 and 4 moved out of the west margin
into the west write channels (122 engine nets cross the west column in each), the weight registers
filled the east half of the spine, and the register file and AHB slave sit in the east margin beside the
east table.

Also found
----------

The run first stopped global routing with ``[ERROR GRT-0209] Pin smp_data[73] is completely outside the
die area``. Pulling every top edge down onto the 6.9 um grid had taken 15 um off the south margin, and
the sample pins of row 5, which are centred 12 um below its din0 edge, reached below the die. The
congestion figures above were taken with those two pins moved up by hand. ``flow/setup.tcl`` now adds
rows to the core until the south margin holds after the snapping.
