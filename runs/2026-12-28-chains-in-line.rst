Rebuild with the pattern chains in line
=======================================

The routed base of the run *Rebuild after the crossing fix* ran out of tracks in the north-west corner (that
record, section *North-west corner congestion*), and A's ECO on it did not finish a pass in two starts. Commit
cde579f puts the trial of that section into the flow: every pattern flop stands in a column under its own pin
(``flow/registers.tcl``). The base is rebuilt from placement with it, at the flow's 8 threads, on the build folder
of that run: synthesis and the floorplan were not run again, since their content stamps did not change (same RTL
of commit fcacc6a, same scripts). A copy of the older base's results was kept outside the build folder for
comparison.

Placement and clock stage
-------------------------

.. code-block:: text

   [INFO FLW-0942] pattern_north_west: 64 registers in 4 columns below 18 rows.
   [INFO FLW-0942] pattern_north_east: 64 registers in 4 columns below 18 rows.
   [INFO FLW-0942] pattern_south_west: 64 registers in 4 columns below 6 rows.
   [INFO FLW-0942] pattern_south_east: 64 registers in 4 columns below 6 rows.

``flow/check_floorplan.tcl`` on ``3_place.odb`` (detailed stage): utilization 20.9 % (333,370 um2 over
1,595,347 um2 of free core), 8 scan chains (97 flops on hclk, 882 or 883 on clk_smp), all rules hold. Global
placement took 12 min, the clock stage 12 min 44 s.

The clock stage made 428 hold buffers (507 in the older base, 396 in the 4-thread trial). On placement estimates
its clock network ends with 0 pins over 0.2 ns, 0.190 ns worst at ``clkbuf_3_0__f_hclk/A``, and every port
register of clk_smp lies within 0.5 ns of the mean arrival (6.335 ns at ss; worst ``pattern.pat_out[62]`` at
-0.300 ns).

Global route
------------

==================================================  ==========================  ==========================
figure (``5_1_grt.log``, flow SDC)                  older base                  this run
==================================================  ==========================  ==========================
extra rounds to no overflow                         44                          19
global-route wirelength                             2,920,556 um                2,797,453 um
nets over the antenna ratio before the repair       966                         789
antenna diodes after the repair                     10,994                      9,062
worst setup, TNS after the antenna repair           -4.98 ns, -25.68 ns         -0.12 ns, -1.16 ns
worst hold after the antenna repair                 0.03 ns                     0.06 ns
==================================================  ==========================  ==========================

Both columns ran at 8 threads from the same synthesis and floorplan. The global route took 9 min 12 s with the
antenna repair.

Detailed route
--------------

The detailed route ended with 0 violations in its 11th round, after 43 min 6 s (2,215,470 um, 281,592 vias). Its
last leftovers, 38 met1 and met2 shorts and spacing misses through rounds 7 and 8, lay in the lanes' weight
registers, not in the north-west corner. The flow's final report (``6_finish.rpt``, flow SDC, before A's ECO):

==========================================  ==========================  ==========================
figure                                      older base                  this run
==========================================  ==========================  ==========================
setup                                       -4.88 ns, TNS -32.40 ns     +0.38 ns, TNS 0.00 ns
hold                                        -0.12 ns                    12 endpoints below 0
pins over the flow's 1.0 ns transition      4,407                       2,878
nets over their capacitance limit           122                         67
nets over the antenna ratio                 126                         93
detailed-route wirelength                   2,328,175 um                2,215,470 um
==========================================  ==========================  ==========================

The picture ``runs/2026-12-28-chains-in-line-base-layout.png`` shows the routed base, metals only, drawn by
``flow/layout_picture.py`` from its GDS (``6_final.gds`` of the base, 1200 pixels wide).

CI rehearsal
------------

A clean clone of commit 4c9ef1f (the first to carry the in-line chains) passed ``.ci/run`` with ``env -i``, no home
folder and ``NUM_CORES=4``: 9 of 9 steps in 37.0 min, beside this run's clock stage and routes at 8 threads. Its
``place`` step (global placement with the new ``flow/registers.tcl``) took 1,679 s.
