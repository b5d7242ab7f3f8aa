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

A's ECO
-------

``make eco-a`` (``flow/eco_loop.sh``, scripts of commit 4c9ef1f, 8 threads) started at 17:34 on this base. Its
repair session, on the routed base's extracted parasitics with the flow SDC:

* at the start: setup -0.63 ns, TNS -40.15 ns, hold +0.02 ns, 3,470 pins over 1.0 ns
* clock schedule: 59 early port registers on 5 leaves got a delay buffer (mean arrival 6.440 ns at ss); every
  port register then within 0.5 ns of the mean (worst ``pattern.first_stage[95]`` at -0.348 ns)
* 6 SRAM outputs buffered at the pin; transition repair 314 slew and 10 capacitance misses, 248 cells resized and
  65 buffers; then rounds on the nets still over 0.95 ns: 135 nets (103 resized, 137 buffers), 25 nets (2 and 2),
  23 nets
* setup: 413 endpoints, 26 cells resized, 4 buffers and 1 pin swap, to +0.057 ns on the session's parasitics;
  hold: 18 endpoints, 16 hold buffers
* 32 nets still over 0.95 ns or their capacitance limit and 11 nets that the incremental route left without
  guides moved to new nets for fresh guides (43 nets); 1,129 changed nets routed again. On global-route
  estimates the session ended at setup +0.68 ns and hold -0.24 ns.

The repair session took 18 minutes and the fresh guides 4. The detailed route started at 17:58 with 19,853
violations after its first round, and came down more slowly than on the base before (which reached 0 in its
13th round): 419 after round 10, 150 after round 16 and 106 after round 24.
Its 30 rounds ended at 19:40 with 57 violations (51 shorts, 6 spacing misses), every one of them on met1 to met3
over the table macro ``delay_table[1].memory.memory.macro`` and on only five nets:

.. code-block:: text

   17  srcs: inst:delay_table\[1\].memory.memory.macro net:net10423
   12  srcs: inst:delay_table\[1\].memory.memory.macro net:net8928
    8  srcs: inst:delay_table\[1\].memory.memory.macro net:net8910
    8  srcs: inst:delay_table\[1\].memory.memory.macro net:net10414
    6  srcs: inst:delay_table\[1\].memory.memory.macro net:delay_table[0].memory.memory.port0_write_data[16]

The first clean-up route took the wires of those five nets off and routed again, and its first round rose to 347
violations; after 10 rounds it still had 272. A new ``detailed_route`` call starts its schedule again with wide
rip-up boxes, so it disturbs far more than the nets it frees. The run was stopped at 19:53, before its first
checkpoint, since the pass could not end without router misses.

Cause: repeaters over the macros
--------------------------------

The five nets follow global-route guides that cross the macro on met1 and met2, which the macro blocks. Two
study scripts in ``runs/2026-12-28-eco-macro-guides/`` read the ECO's globally routed database
(``eco_groute.odb``, after the fresh guides) against the routed base:

* ``macro_guides.tcl`` counts signal nets with a guide on met1 to met3 more than 2 um inside a macro that none of
  their pins is on.
* ``new_cells.tcl`` counts the cells that the pass added, by name prefix, and those within 10 um of a macro edge.

.. code-block:: text

   base, 5_1_grt.odb and 6_final.odb:  MACRO_GUIDES 6 nets, 23 guides (all over delay_table[1])
   ECO pass 1, eco_groute.odb:         MACRO_GUIDES 44 nets, 224 guides (25 over delay_table[1], 19 over lanes[5])

   NEW wire        189 added,  143 within 10 um of a macro
   NEW hold         16 added,    3 within 10 um of a macro
   NEW load_slew     7 added,    3 within 10 um of a macro
   (other kinds: 31 cells, 7 of them within 10 um of a macro)

The ``wire`` cells are the repeaters that ``repair_design`` puts on long wires: the slew rounds of
``flow/eco.tcl`` give it ``-max_wire_length 300`` (``RDC_ECO_MAX_WIRE``) on the nets still over 0.95 ns, and it
placed 137 repeaters in the first round alone (89 long wires). A repeater goes to a point along its net's wire, and
where the wire crosses a macro that point lies on the macro; the legalization that follows moved the pass's cells
up to 215 um, onto the rows at the macro's edge. Three quarters of the repeaters ended within 10 um of a macro, and
their nets then cut across its corners. Of the five nets, ``net10414`` and ``net10423`` are driven by
repeaters just below the south edge of ``delay_table[1]`` (y 1,020 to 1,028 um, the macro starts at 1,040) and
load cells west of its west edge, and ``net8910`` and ``net8928`` join repeaters below that edge to buffers at
its east edge (x 1,610 um); all four were given met1 and met2 guides up to 100 um into the macro.

The same repair session was then run alone without the long-wire option (``flow/eco.tcl`` and
``flow/eco_renet.tcl`` with ``RDC_ECO_MAX_WIRE`` unset, 8 threads, into a scratch folder, 22 minutes), and judged
at its global route:

==========================================================  =====================  =====================
figure (``eco_groute.odb`` after the fresh guides)          ``-max_wire_length``   without it
                                                            300
==========================================================  =====================  =====================
repeaters on long wires (``wire`` cells), within 10 um of   189, 143               74, 50
a macro
nets with guides over a macro none of their pins is on      44                     16
buffers of the first slew round                             137 (89 long wires)    23
nets over 0.95 ns after the slew rounds                     23                     26
nets given fresh guides                                     32 + 11 without any    35 + 11 without any
changed nets routed again                                   1,129                  1,009
setup, hold on global-route estimates                       +0.68 ns, -0.24 ns     +0.65 ns, -0.24 ns
==========================================================  =====================  =====================

The 74 repeaters left are those that ``repair_design`` makes by itself. Commit 4a47a20 empties ``ECO_MAX_WIRE``
for A and B, and ``make eco-a`` was started again from the routed base at 20:18 with it.

The 16 nets that still crossed a macro were then given fresh guides on a copy of that database
(``flow/eco_renet.tcl`` with the list that ``macro_guides.tcl`` writes under ``RDC_LIST``, 4 threads, 7 minutes):

.. code-block:: text

   before:  MACRO_GUIDES 16 nets, 68 guides on met1 to met3 over a macro that none of their pins is on
   after:   MACRO_GUIDES 1 nets, 3 guides on met1 to met3 over a macro that none of their pins is on

Commit c8728e9 makes that a step of every pass (``flow/eco_macro_nets.tcl``, then ``flow/eco_renet.tcl`` on its
list, and a last listing of what is left), and ``make eco-a`` was started once more at 20:28 with both changes.
Its repair session gave the trial's figures again (35 nets to fresh guides, 1,009 changed nets routed again, 16
nets over a macro), the new step left 1 (``net8788``), and the detailed route started at 21:04 with 16,143
violations after its first round (19,853 on the stopped pass). It reached 0 violations in its seventh round
(16,143, 3,960, 3,239, 760, 118, 45, 0), 23 min 31 s of routing, and the pass wrote its checkpoint
``eco_droute.odb`` at 21:25. The first antenna round then found 99 nets over the ratio and was running when this
record was written.

A clean clone of commit 3df3fbc, the last to change the Makefile or the flow, passed ``.ci/run`` in the same way
as above: 9 of 9 steps in 40.3 min, beside this ECO.

Not done
--------

* A's ECO pass with the two changes had finished its detailed route (0 violations) but not its antenna rounds,
  fill and check when this record was written. The pass writes checkpoints after the detailed route and after
  each antenna round; ``RDC_ECO_FIRST_PASS=1 RDC_ECO_RESUME=1 make eco-a`` goes on from the latest.
* B's ECO, both sign-off runs, B's equivalence to the RTL of commit fcacc6a, the own scripts on A and B,
  ``eco_count``, the hand-off views and release 1.0 have not run on this base.
* The own clock-tree check and ``signoff run --only clocks`` were not run on the routed base of this run.
* Whether B's repairs near the pattern stages fit in the fuller north-west area has not been checked.
* The clean-up routes of ``flow/eco_detail.tcl`` restart the router's whole schedule: on the stopped pass the
  first took 57 violations to 347 before it came down. They are bounded at 10 rounds, but not otherwise changed.
