Rebuild after review R3
=======================

Review findings R3-1 to R3-4 (*Oruro-RDC design review*) changed the RTL, the power grid, the clock tree and
both ECO stages, so A and B are rebuilt from a clean checkout. This record covers the trials that shaped the
changes and the rebuild as far as it has run. Every run here used 8 threads unless it says otherwise; trials ran
in scratch folders outside the repository on the synthesized netlist of the earlier rebuild (RTL 915274a), and
the rebuild itself (``make route`` in a clean clone) on the RTL of commit 8b21856.

Power grid at the macro edges
-----------------------------

Cause (R3-2). A VDD met4 strap ran 4.26 um east of a table macro, and its via stacks down to the met1 rails put
met2 and met3 pads into the tracks at the macro's corner. The pads cross no GCell edge, so the global router
counted those tracks as free.

Fix. The macro grid's halo, which cuts the core grid's straps round each macro, grew from 2 um to 11.04 um (the
row halo of 4.14 um and one 6.9 um GCell). A session on the tapcell database of the earlier rebuild ran the grid
both ways and read the shapes back:

=====================================  ==================  ==================
                                       halo 2 um           halo 11.04 um
=====================================  ==================  ==================
met4 straps within 12 um of a macro    2 beside the west   none
                                       table, 2.65 and
                                       4.72 um from it
met1 rails beside a macro              end at the row      unchanged
                                       halo, 4.14 um
met5 stripes                           full width          full width
PDN-0110 (no via met4 to met5)         117                 81
check_power_grid, VDD and VSS          connected           connected
=====================================  ==================  ==================

``flow/pdn_tracks.tcl`` then reads every grid via in the GCells next to a macro's strap halo from the grid and
lowers its GCell's met2 capacity by the share of tracks that its pads block (0.24 to 0.33 on top of the layer's
0.15): 9,064 vias and 2,339 GCells in the final form. The first form took two GCells beyond the halo and met3
too (14,825 vias, 7,606 GCell layers, met3 GCells losing 0.197); the rebuild below shows why each was cut back.

Clock tree at 0.2 ns
--------------------

The clock-path limit of 0.2 ns at every corner (R3-3, derived in the specification) binds at ss. On the trial
placement the tree builder's tree had 47 nets over 0.18 ns at ss on placement estimates, up to 0.9 ns, nearly all
of them nets that a clkbuf_16 drives over 0.9 to 1.8 mm to 5 to 17 leaf buffers. The tree builder's own
settings did not change that (each run is the clock stage alone):

============================================================  ===============  =============
CTS_ARGS added to the flow's                                  nets over 0.18   clock buffers
============================================================  ===============  =============
none                                                          38               1,006
-distance_between_buffers 200                                 33               1,038
-distance_between_buffers 200, clusters of 10 within 40 um    51               1,222
-branching_point_buffers_distance 150, ... 150, 3 levels      36               1,150
-obstruction_aware, clusters of 12 within 60 um, balanced     37               1,016
configure_cts_characterization -max_slew 0.18 (two units)     38               1,006
============================================================  ===============  =============

So the flow rebuilds every net over the limit after the tree builder (``rdc_repair_clock_slews``). A first form
that upsized drivers and split nets did not converge: 45, 126, 263 and 322 nets over in rounds 1 to 6. The cause
was the timer, not the repair. Cells made through the database reach OpenSTA only after
``sta::network_changed``: until then the new buffers' pins had no slew and the moved loads kept the old net's
0.685 ns, so every round saw more nets over. With the network change and new estimates after each edit (and
queries only after both, since a property query right after the network change alone crashed the timer with
signal 11 in ``Graph::pinVertices``), the form that groups each over net's sinks by place and runs a chain of
clkbuf_16 every 300 um to each far group took the nets over 0.18 ns from 47 to 0 in six rounds with 452 buffers.
Segments of 400 and 500 um left 13 and 70 nets over after eight rounds.

The chains give far groups more stages than near ones. The mean register arrival at ss rose from 3.47 to 5.66 ns,
and the port registers outside 0.5 ns of it went from 155 to 247. Every leaf that drives no other part of the
tree is therefore brought toward one arrival with clock delay cells ahead of its buffer. With the 90th
percentile of all arrivals as the target, 583 leaves took 1,075 delay cells and 24 port registers were left out
of the window on the trial placement; on the rebuild's placement the same left 76 (the latest pattern and sample
registers at the north and west edges), so the target became the latest port register less 0.25 ns.

Global route of the trials
--------------------------

The flow stops when global routing leaves any overflow (GRT-0116 at the incremental route after its
power recovery step). Two trial builds, taken on with ``make route`` from the clock stage:

=========================================================  ====================  ===========================
clock stage                                                overflow (tracks)     where
=========================================================  ====================  ===========================
first repair (473 buffers, 478 resized), SRAM outputs      304                   channels beside the tables
buffered after the tree
chain repair (452 buffers), port schedule, SRAM outputs    692                   channels beside the tables
buffered after the tree                                                          (write channels 2-3, 3-4)
=========================================================  ====================  ===========================

A third trial took the tree rebuilt to the limit (chains and balanced leaves) to global routing with clock nets
allowed on met1 to met4 instead of met3 and met4 (all 640 SRAM outputs buffered before placement, as in attempt
01ee58b below): 1,139 tracks over (met2 743), so the layers the clock nets
may use are not what overflows; the tree's own 3,000 or so added cells and nets are.

Of the 74 GCells over in the first, 18 lie in GCells whose capacity ``flow/pdn_tracks.tcl`` lowered. The 640 SRAM
output buffers, which A's ECO used to add on the routed database before its full reroute, now come before global
placement (``flow/registers.tcl``), so that the placer makes room for them in those channels.

ECO loop
--------

A first run of ``flow/eco_loop.sh`` as B on the last signed-off A (4 threads, one pass) stopped in its repair
session: the constraints were sourced again after the edits, and the port-budget procedure's reference register had
moved, so OpenSTA refused to replace an input delay with a reference pin. The constraints are now sourced once a
session. A second run got through the repairs, the incremental global route (410 nets) and the fresh guides of 9
nets, but its detailed route on that A still had over 30 violations after two hours on about one core and was
stopped; it had also run with the network change that clears the constraints (below). After that fix, the
repair sessions of both steppings' first pass (``flow/eco.tcl``, A with the clock schedule) ran through on that A
at 3 threads each.

Rebuild
-------

Synthesis of the RTL of commit 8b21856 gave 26,146 standard cells (and the ten macros). Placement of commit
89f8927 took 12 min 55 s and left 20.9 % of the free core used (332,934 um2), with 8 scan chains and the floorplan
rules holding. The clean clone was then taken on stage by stage, each attempt from the stage that changed
(attempts named by their commit):

============  ==========================================================  ==================================
attempt       change                                                      result
============  ==========================================================  ==================================
5058651       tree rebuilt to the limit, leaves balanced to the 90th      76 port registers out of the
              percentile                                                  window; stopped
13b45a6       SRAM output buffers made in the database before global      the timer lost the clock network:
              placement, with a network change                            placement's repair buffered the
                                                                          clock nets as data, tree 27 ns
                                                                          deep; stopped
13b45a6       the same with the resizer's insert_buffer, held dont_touch  global placement stopped, RSZ-3006
                                                                          on the held load
01ee58b       short nets from the pins held too; tree to the limit,       7 port registers out; global route
              leaves balanced to the latest port register less 0.25 ns    2,056 tracks over (met3 1,042)
              (478 chain buffers, 2,905 delay cells)
6bdc28b       tree left as the tree builder and the port schedule make    0 port registers out (worst -0.262
              it                                                          ns at ss); global route 235 over,
                                                                          beside the tables
34ad7fd       SRAM output buffers only on the 256 outputs that drive      port registers all within 0.5 ns
              logic (384 of the 640 drove nothing)                        (worst +0.235 ns); global route
                                                                          149 over (met3 110), beside the
                                                                          tables
751ebae       via-stack capacity for the GCells next to the strap halo    global route clean; the antenna
              only (4,678 GCell layers, from 7,606)                       repair's reroute stopped on
                                                                          congestion (GRT-0232) after 2,150
                                                                          diodes
ef24c9a       via-stack capacity on met2 only (2,339 GCell layers)        global route clean (6 min); the
                                                                          antenna repair's reroute stopped
                                                                          on GRT-0232 after 5,774 diodes in
                                                                          its first round (880 nets over the
                                                                          ratio)
eae091c       the router's congestion allowance set before the antenna    the same stop
              repair
9bffbcf       the antenna repair inside an incremental route opened with  the same stop
              the allowance
trial         the last, without the via-stack capacity                    global route clean; the same
                                                                          antenna stop after 5,647 diodes
trial         the last, antenna ratio margin 10 % in place of 30 %        the same stop after 4,352 diodes
a837e34       the antenna repair's own congestion allowance               global route clean; 880 nets over
              (repair_antennas -allow_congestion)                         the antenna ratio down to 22 in
                                                                          five rounds, 9,979 diodes; but the
                                                                          clock stage's database had no
                                                                          clock (below); stopped in detailed
                                                                          routing
cf59dda       no network change in the clock steps                        port registers within 0.5 ns
                                                                          (worst +0.246 ns), 499 hold
                                                                          buffers; running
============  ==========================================================  ==================================

The rows marked trial ran in scratch copies of the clean clone at 5 threads. Attempts from 5058651 to
a837e34 ran the clock steps with ``sta::network_changed`` after each edit made through the database. That call
also clears the constraints: the clock stage of a837e34 wrote ``4_cts.sdc`` with no clock, its hold repair found
nothing, and the global route's slack read INF. Every later stage of those attempts is therefore unconstrained,
though their congestion and antenna figures stand. The tree rebuilt to the clock-path limit is kept as
``runs/2026-12-26-clock-chains.patch``; it, too, used the network change, so its port-skew figures above are
from a timer whose constraints may already have been cleared. The limit stays open:
the present tree misses it, as the last signed-off A did (416 pins over at ss on that A).

Routed base
-----------

Attempt cf59dda went through. The flow's lines:

.. code-block:: text

   [INFO FLW-0988] clk_smp: mean arrival 3.763 ns at the slow corner; 431 port registers, 0 early and 0 late
                   by more than 0.50 ns; worst capture.copy[5].lane_copy[1] at +0.246 ns.
   [INFO RSZ-0032] Inserted 499 hold buffers.
   Total          1255066        320068           25.50%             0 /  0 /  0
   [INFO FLW-0982] 10186 antenna diodes in the design.
   [INFO DRT-0199]   Number of violations = 0.

========================================  ==============================  ==================================
figure                                    last signed-off A, before ECO   rebuild, before ECO
========================================  ==============================  ==================================
global-route overflow                     0                               0
antenna diodes after the global route     9,298                           10,186 (17 nets over left)
detailed route                            0 violations, 22 min 43 s       0 violations, 22 min 26 s
setup / hold at the flow's final report   not kept                        +0.032 / -0.111 ns (flow SDC,
                                                                          two corners)
standard-cell area                        not kept                        415,420 um2 (26.0 % of the free
                                                                          core)
========================================  ==============================  ==================================

``tests/physical/clock_slew.tcl`` on the routed base, with the parasitics that A's first ECO pass extracted (the
flow's extraction with the kit's calibre rules, not sign-off's own run), fails as expected, since the tree is the
tree builder's:

======  ============================  ======================================
corner  pins over 0.2 ns (of 8,829)   worst
======  ============================  ======================================
ss      439 (45 register, 5 gate)     1.048 ns at the input of a leaf buffer
tt      274 (5 gate, no register)     0.679 ns at the same pin
ff      129                           0.482 ns
======  ============================  ======================================

The last signed-off A column is the base of the earlier rebuild (run record *Rebuild from a clean clone at another
path*). The picture ``runs/2026-12-26-rebuild-r3-base-layout.png`` shows the routed base (metals only). A's ECO loop
(``make eco-a``, started by ``make signoff``) then began on this database; the sections below are added as the
rebuild goes on.

A's first ECO pass
------------------

``make signoff`` went on from the routed base into ``make eco-a`` (``flow/eco_loop.sh``, 8 threads). Its first
pass, on the flow's extracted parasitics with the A flow's constraints:

* clock schedule: 39 port registers late by more than 0.5 ns on the routed tree took earlier clock pins, which
  left 2 early and none late (mean 4.342 ns at ss); 3 idle clock buffers came out
* transition: repair_design resized 269 cells and added 117 buffers (3,935 pins over 1.0 ns before, 440 after),
  and the rounds on the nets still over added 193 more (122 left); 39 nets that stayed over get fresh guides
* setup and hold: 11 setup and 81 hold endpoints repaired, to +0.11 ns and +0.08 ns on those parasitics
* 1,315 changed nets routed again: the incremental detailed route went from 6,227 violations to 0 in 31 rounds
  (about 30 minutes), and the first antenna round found 151 nets over the ratio and added 566 diodes

The session that ran it ended in the second antenna round. The next one started ``make signoff`` again in the
same clone: the stage stamps sent it straight back into A's loop, whose first pass ran again and repeated every
figure above exactly (the router's violations round by round, 151 and 37 nets in the first two antenna rounds),
since it runs at the same 8 threads. A third antenna round added 26 diodes for the last 3 nets, and the pass took
1 h 45 min in all. Its check on freshly extracted parasitics:

.. code-block:: text

   pass 1: 188 misses (router 0, antennas 0)
     func.sdc setup 0.636 hold -0.077 setup_misses 0 hold_misses 16 slew_misses 72 cap_misses 6 clock_misses 50
     shift.sdc setup 15.282 hold -0.077 setup_misses 0 hold_misses 16 slew_misses 72 cap_misses 6 clock_misses 50
     changes: added 1193 resized 359 moved 215 removed 3 of 41201 instances: 3.77 % added or resized, 0.52 % moved

The transition misses sit on a few long nets whose routes the antenna rounds loaded with diodes (one net carries
16, ``ANTENNA_4613`` to ``ANTENNA_4628``, 1.75 ns against the mode's 1.5 ns) and on two buffers that the first
pass added (``place8520`` and ``place8531``, 0.48 and 0.49 pF for 0.2 pF, 3.7 ns). Four SRAM ``dout1`` pins drive
more than their 0.03 pF. The clock misses are the tree pins over 0.2 ns, which the loop prints and does not count.

The second pass stopped at once: ``flow/eco.tcl`` read the first pass's starting state with ``namespace eval
first_pass [list source ...]``, and the unqualified ``set start`` in that file wrote the script's global
``start`` (Tcl resolves an unqualified name to an existing global variable there), so ``first_pass::start`` did
not exist. This branch had never run, since every earlier loop ended in its first pass. The state is now read
inside a procedure, and ``RDC_ECO_FIRST_PASS=2 make eco-a`` restarted the loop at its second pass with the first
pass taken from its results (``flow/eco_loop.sh`` checks them and counts their misses as before). The first pass
does not run the changed lines, so its database is the one that the fixed script would give.

Sign-off on the first pass
--------------------------

Before the second pass, ``signoff run`` with ``--only timing,antenna,placement,routing`` judged the first pass's
database (``-D results=...eco_a_p1 -D odb=6_1_fill.odb``, 3 jobs, about 8 minutes). Antennas, placement, corners,
constraints, exceptions and the SDC passed. These failed, and each was traced to its cause:

=================  ===========================================  ================================================
check              what it found                                cause and fix
=================  ===========================================  ================================================
routing,           2 of 34,720 nets open, and the same two      Two SRAM output nets that ``flow/eco.tcl`` made
parasitics         without parasitics: SRAM output nets of      at the pins before ``global_route
                   ``lanes[6]`` and ``lanes[7]``                -start_incremental`` had no wire and no guide;
                                                                the incremental route only routes nets that
                                                                change after its start, the detailed router
                                                                skips nets without guides, and the loop's check
                                                                did not count them. A net left with neither
                                                                wire nor guide is now moved to a new net after
                                                                the route (as the detoured nets are), which the
                                                                router routes, and the check counts nets
                                                                without wires (``unrouted_misses``; it finds
                                                                the 2 on this database and none on the routed
                                                                base or the last signed-off A).
clocks (slew)      51 of 6,275 register clock pins over         The clock schedule moved late port registers up
                   150 ps at tt, worst 552 ps at                one stage onto the output of a clock delay cell
                   ``pattern.first_stage[10]``                  (``clock_delay_1_ahead``, clkdlybuf4s15_1), left
                                                                the clkbuf_8 after it idle and removed it, so the
                                                                weak cell drove 16 registers. Every clock delay
                                                                cell whose loads the schedule leaves over the
                                                                0.2 ns clock-path limit is now tuned with the
                                                                new ones.
clocks (skew)      0.612 ns at ss for 0.5 (3 of 431 port        The reroute moved arrivals after the schedule;
                   registers)                                   the second pass schedules again on the routed
                                                                tree (18 late by more than 0.5 ns at its start).
electrical         72 pins over 1.5 ns (3.98 ns worst) and 6    Long nets loaded with antenna diodes after the
                   over their capacitance, 4 of them SRAM       repairs, two new buffers on long wires, and SRAM
                   ``dout1`` pins (193 fF for 27.6 fF)          outputs whose 44 um connection to their buffer
                                                                had detoured. Nets whose driver is still over
                                                                its capacitance limit after the repairs now get
                                                                fresh guides too (the parse of the timer's
                                                                report found the 6 nets that the check counted).
slack (hold)       16 endpoints at ff, -0.074 ns worst          Left for the next pass, as the loop intends.
=================  ===========================================  ================================================

A's loop again
--------------

These changes alter what the first pass does, so the first pass on record is no longer the one that the scripts
give. A first form of the routing fix started the incremental route before the clock steps, so that every net
they make would be routed. A trial second pass on a copy of the first pass's results (``RDC_ECO_FIRST_PASS=2``,
6 threads) then crashed at the end of the incremental route, in the detailed router's pin access (signal 11 in
``FlexGCWorker::initDesign``), after its clock steps had removed an idle clock buffer (``clock_delay_32``) and
retuned four delay cells. The older order, with the route started after the clock steps, had passed that point
on the same database, so the order went back and the new nets are moved instead (commit 74ff3f2).

The trial's clock steps showed the retuning at work: ``clock_delay_32_ahead`` became a clkbuf_4 for its 8
registers, and four delay cells became clkbuf_8, their registers 0.14 to 0.18 ns ahead of the mean. Its hold
slack on the ECO's parasitics fell to -0.40 ns, which the pass's hold repair is there to mend.

``make eco-a`` then started A's loop again from the first pass in the rebuild's clone (8 threads). With the order
restored, its first pass moved 3 nets that had neither wire nor guide (``clock_delay_24_ahead_net`` and the two
SRAM output nets) to new nets, and 56 nets in all got fresh guides.

The trial second pass, run again on the first pass's copy with those scripts, got through its global route
(6 unrouted nets moved, 316 changed nets routed) and then stopped in the detailed route:

.. code-block:: text

   [ERROR DRT-0222] Pin clock_delay_0_ahead/X is not visited by any guide

on six clock delay cells (``clock_delay_25``, ``_30``, ``_31``, ``_0_ahead``, ``_1_ahead`` and ``_3_ahead``). The
second pass that the earlier scripts began before they were stopped had failed the same way on the same six
pins, so the fault is older than these changes. Each of the six drove a net of one pin: the schedule had moved
their registers further up the tree, the idle-buffer step removes clkbuf cells only, and the lone nets kept
guides from the first pass that no longer reached the cells after legalization. Idle clock delay cells are now
removed as well (the new step removes exactly these six on that database), and every net of fewer than two pins
loses its guides and wires before the detailed route (commit dcfaa81). The trial second pass was started a
third time with this; it had not finished when this record was last written.

The loop in the rebuild's clone ran its first pass with the scripts of commit 74ff3f2 (about 2 h beside the
trials), and picks up those of commit dcfaa81 from its second pass on. Its first pass's check:

.. code-block:: text

   pass 1: 165 misses (router 0, antennas 1)
     func.sdc setup 0.680 hold -0.068 setup_misses 0 hold_misses 15 slew_misses 62 cap_misses 5 clock_misses 45 unrouted_misses 0
     shift.sdc setup 15.327 hold -0.068 setup_misses 0 hold_misses 15 slew_misses 62 cap_misses 5 clock_misses 45 unrouted_misses 0
     changes: added 1309 resized 368 moved 219 removed 3 of 41201 instances: 4.07 % added or resized, 0.53 % moved

=================================  =========================  =========================
figure (ECO check, 3 corners)      first pass, old scripts    first pass, commit 74ff3f2
=================================  =========================  =========================
setup at ss                        +0.636 ns                  +0.680 ns
hold, worst                        -0.077 ns (16 endpoints)   -0.068 ns (15 endpoints)
transition pins over 1.5 ns        72                         62
capacitance pins over              6                          5
clock nets over 0.2 ns             50                         45
nets without wires                 2 (found by sign-off)      0
antenna nets after the route       0                          1
added or resized, moved            3.77 %, 0.52 %             4.07 %, 0.53 %
=================================  =========================  =========================

A's second and third passes
---------------------------

The session that ran the loop ended while its second pass was starting. The next one refreshed the ``eco_a``
stamp with ``make build/flow/stamps/eco_a`` and ran ``RDC_ECO_FIRST_PASS=2 make eco-a`` in the same clone, so the
first pass of commit 74ff3f2 was taken from its results and the second ran with the scripts of commit dcfaa81
(8 threads, about 1 h 50 min). Its check:

.. code-block:: text

   pass 2: 110 misses (router 0, antennas 0)
     func.sdc setup 0.632 hold 0.030 setup_misses 0 hold_misses 0 slew_misses 55 cap_misses 0 clock_misses 42 unrouted_misses 0
     shift.sdc setup 15.305 hold 0.030 setup_misses 0 hold_misses 0 slew_misses 55 cap_misses 0 clock_misses 42 unrouted_misses 0
     changes: added 1521 resized 400 moved 237 removed 11 of 41201 instances: 4.66 % added or resized, 0.58 % moved

Hold and capacitance were clean, and the detailed route reached 0 violations, with two antenna rounds after it
(5 and 3 nets). All 55 transition misses were on one clock net. The pass's schedule had found 51 port registers
late by more than 0.5 ns and moved 66 clock pins up the tree. Fifty of them were pattern registers behind a chain
of two clock delay cells (``clock_delay_0_ahead`` and ``clock_delay_0``), and they went up past both cells onto
``clknet_5_31_0_clk_smp``, an upper net of the tree builder's H-tree whose clkbuf_16 stands at (909, 884) um,
1.6 mm from the registers at the north edge. That net then carried 56 pins:

.. code-block:: text

   pattern.first_stage[100]$_DFF_PN0_/CLK    1.50    1.84   -0.34 (VIOLATED)
   ...
   clkbuf_leaf_122_clk_smp/A               1.50    1.80   -0.30 (VIOLATED)

The moves also overshot: the schedule's report after them gave 51 registers early by more than 0.5 ns, worst
-0.839 ns.

The third pass stopped at its first clock step, with ``invalid command name "NULL"`` from
``rdc_clock_buffer``. The schedule names its new delay cells ``clock_delay_0``, ``clock_delay_1`` and so on from 0
in every session, and this time it needed one while the clock stage's ``clock_delay_0`` still stood, so
``dbNet_create`` returned NULL. Earlier passes had made none. Three changes followed (commit dd3c5d8), all in the
ECO's own scripts, so the tree and the routed base stay as built:

* Clock cells that an ECO pass makes take a free name (``flow/eco_nets.tcl`` wraps ``rdc_clock_buffer``).
* Before any register moves, every clock delay cell whose registers are late by more than the schedule's window
  is retuned, together with the cell ahead of it, along the same ladder of cells that tunes new delay cells. A
  register then moves up only when its own delay cells can't make it early enough.
* After the moves, registers and gates more than 400 um (Manhattan) from the driver of their clock net, at any
  level of the tree, go behind a clkbuf_16 placed at their centre.

A run of the third pass's clock steps on the second pass's database (``flow/eco.tcl`` cut after the clock steps,
4 threads) completed: no delay cell was late, 4 early registers got delay cells, and 3 upper nets
(``clknet_3_6_0``, ``clknet_5_15_0`` and ``clknet_5_31_0``) had their far registers put behind new buffers. The
loop was then started again at its third pass (``RDC_ECO_FIRST_PASS=3``).

That run stopped too, in the incremental global route's pin access:

.. code-block:: text

   [ERROR DRT-0073] No access point for clock_far_0/A (sky130_fd_sc_hd__clkbuf_16).
   [ERROR DRT-0073] No access point for clock_delay_1/A (sky130_fd_sc_hd__clkdlybuf4s18_1).

The clock steps place each new cell at the centre of its loads, and the pass legalized new cells only after the
repairs, well after ``pin_access``. The cells of the first two passes had happened to stand where the router could
reach their pins. The new cells are now legalized (unchanged cells locked, as for the later legalization) right
after the fill is removed and before the route starts (commit 802c8a1). The same cut of the pass, run up to
``pin_access`` on the second pass's database, then ran without an error, and the loop was started at its third
pass once more.

A's third pass and the A database
---------------------------------

The third pass (scripts of commit 802c8a1, 8 threads) took 1 h 22 min, and the A database with its GDS was written
two minutes later. Its clock steps retuned no delay cell (none was late), gave 4 early registers two delay cells,
and put the far registers of 3 upper clock nets behind new clkbuf_16 cells. The port-skew report at the end of the
steps gave no register more than 0.5 ns from the mean (worst +0.408 ns). 60 changed nets were routed again, the
detailed route reached 0 violations, and three antenna rounds (2, 1 and 0 nets) followed. Its check:

.. code-block:: text

   pass 3: 0 misses (router 0, antennas 0)
     func.sdc setup 0.651 hold 0.029 setup_misses 0 hold_misses 0 slew_misses 0 cap_misses 0 clock_misses 43 unrouted_misses 0
     shift.sdc setup 15.297 hold 0.029 setup_misses 0 hold_misses 0 slew_misses 0 cap_misses 0 clock_misses 43 unrouted_misses 0
     changes: added 1551 resized 408 moved 242 removed 10 of 41201 instances: 4.75 % added or resized, 0.59 % moved
   eco_a_p3 chosen, 0 misses

The loop counts no clock misses, by design: the 43 clock nets over 0.2 ns are the tree builder's upper nets, which
only a tree built to the limit can mend (run record *Clock distribution along the channels*). The A database
therefore comes from three passes run with three sets of scripts (commits 74ff3f2, dcfaa81 and 802c8a1); a run of
``make eco-a`` from a clean build with the present scripts has not been made. The picture
``runs/2026-12-26-rebuild-r3-a-layout.png`` shows it (metals only, ``make layout-picture``).

B's ECO
-------

``make eco`` ran B's loop on the A database (B's constraints, hold margin 0.03 ns, 8 threads) beside A's sign-off.
Its first pass took 16 minutes: 2 changed nets routed again, one cell added. Its check left 12 transition pins over
B's 1.0 ns limit, all on clock nets of A's tree (``clock_far_2/A`` 1.24 ns and ``clkbuf_leaf_122_clk_smp/A`` 1.23
ns on ``clknet_5_31_0_clk_smp``, and five leaf-buffer inputs on another upper net at 1.02 to 1.05 ns). B keeps
A's tree, so its second pass could not mend them, left the same 24 misses (12 in each mode), and the loop stopped
and chose the first pass:

.. code-block:: text

   pass 1: 24 misses (router 0, antennas 0)
     func_b.sdc setup 0.651 hold 0.073 setup_misses 0 hold_misses 0 slew_misses 12 cap_misses 0 clock_misses 43 unrouted_misses 0
     changes: added 1 resized 0 moved 0 removed 0 of 42742 instances: 0.00 % added or resized, 0.00 % moved
   pass 2 left no fewer misses than pass 1; the loop stops
   eco_b_p1 chosen, 24 misses

The picture ``runs/2026-12-26-rebuild-r3-b-layout.png`` shows B (``make layout-picture-b``). Its change list
against A, as ``flow/eco_detail.tcl`` writes it, is ``runs/2026-12-26-rebuild-r3-b-changes.txt``: one hold
buffer (``hold10497``, dlygate4sd3_1).

Sign-off of the rebuilt A and B
-------------------------------

``tests/signoff.sh`` ran on A as soon as A was written (``NUM_CORES=4``, beside B's ECO and a clock-stage trial)
and on B once B was written (``NUM_CORES=8``), at commit d9aa70f, whose ECO scripts are those of commit 802c8a1.
``make signoff`` as one command did not run: its stages were already built, and its two sign-off runs were run
this way to finish sooner. The tables are written by ``runs/compare.py`` from the two runs' ``report.json``
against the last signed-off databases:

.. list-table::
   :header-rows: 1

   * - figure
     - A, run 2026-12-25-sram-output-net
     - A, rebuild
   * - verdict
     - PASS
     - FAIL
   * - checks not passed
     - none
     - clocks (fail), goals (open)
   * - setup slack func ss_100C_1v60 (ns)
     - 0.804
     - 0.651
   * - setup slack func tt_025C_1v80 (ns)
     - 4.556
     - 4.402
   * - setup slack func ff_n40C_1v95 (ns)
     - 4.993
     - 4.881
   * - hold slack func ss_100C_1v60 (ns)
     - 0.314
     - 0.233
   * - hold slack func tt_025C_1v80 (ns)
     - 0.133
     - 0.042
   * - hold slack func ff_n40C_1v95 (ns)
     - 0.100
     - 0.019
   * - worst transition func ss
     - 1.341 ns, 0 over
     - 0.9146 ns, 0 over
   * - worst capacitance func ss
     - 17.84 fF, 0 over
     - 24.78 fF, 0 over
   * - register clock slew func tt
     - 128.23 ps
     - 200.8 ps
   * - port skew clk_smp func ss
     - 0.43046 ns
     - 0.54723 ns
   * - antenna
     - 0 nets break an antenna rule
     - 0 nets break an antenna rule
   * - DRC markers
     - 0
     - 0
   * - router violations
     - 0
     - 0
   * - static IR drop (%)
     - 0.046
     - 0.293
   * - die area (um2)
     - 4,528,103
     - 4,528,103
   * - standard-cell area (um2)
     - 407,857
     - 402,235
   * - cells and macros over the core (%)
     - 73.8
     - 73.7
   * - placed cells
     - 45,377
     - 42,732
   * - power (mW)
     - 129.6
     - 129.4

.. list-table::
   :header-rows: 1

   * - figure
     - B, run 2026-12-26-b-corner
     - B, rebuild
   * - verdict
     - PASS
     - FAIL
   * - checks not passed
     - none
     - clocks (fail), electrical (fail), goals (open)
   * - setup slack func ss_100C_1v60 (ns)
     - 0.409
     - 0.651
   * - setup slack func tt_025C_1v80 (ns)
     - 4.552
     - 4.402
   * - setup slack func ff_n40C_1v95 (ns)
     - 4.990
     - 4.881
   * - hold slack func ss_100C_1v60 (ns)
     - 0.262
     - 0.287
   * - hold slack func tt_025C_1v80 (ns)
     - 0.095
     - 0.130
   * - hold slack func ff_n40C_1v95 (ns)
     - 0.046
     - 0.071
   * - worst transition func ss
     - 0.9482 ns, 0 over
     - 1.252 ns, 12 over
   * - worst capacitance func ss
     - 16.45 fF, 0 over
     - 24.78 fF, 0 over
   * - register clock slew func tt
     - 128.97 ps
     - 200.8 ps
   * - port skew clk_smp func ss
     - 0.44546 ns
     - 0.54723 ns
   * - antenna
     - 0 nets break an antenna rule
     - 0 nets break an antenna rule
   * - DRC markers
     - 0
     - 0
   * - router violations
     - 0
     - 0
   * - static IR drop (%)
     - 0.046
     - 0.293
   * - die area (um2)
     - 4,528,103
     - 4,528,103
   * - standard-cell area (um2)
     - 411,526
     - 402,245
   * - cells and macros over the core (%)
     - 73.9
     - 73.7
   * - placed cells
     - 45,702
     - 42,733
   * - power (mW)
     - 129.8
     - 129.4

Both verdicts are SIGNOFF FAIL (27 checks passed each). The failures:

=============  =====================================================  ============================================
level, check   what it found                                          cause
=============  =====================================================  ============================================
A and B,       port skew of clk_smp 0.547 ns at ss (at most 0.5), 51  The 50 pattern registers of the far group on
clocks         of 431 port registers over; register clock pins at     ``clknet_5_31_0_clk_smp`` hang on one
               tt 200.8 ps (at most 150), 51 of 6,275 over, worst     clkbuf_16 (``clock_far_2``). Its input is
               ``pattern.first_stage[100]``                           still that net, which runs 1.6 mm from its
                                                                      driver and reaches 1.25 ns at ss, and its
                                                                      output carries 50 registers over up to 400
                                                                      um. The step groups by span alone, and the
                                                                      loop's check counts neither the register
                                                                      clock slew at tt nor the port skew, so the
                                                                      third pass ended with 0 misses.
B, electrical  12 pins over B's 1.0 ns transition at ss, 1.252 ns at  The same upper nets of A's tree, which B may
               ``clock_far_2/A``                                      not change.
A and B,       die area 4,528,100 um2 against 3,510,000 um2           The outline goal, pending as before.
goals (open)
=============  =====================================================  ============================================

The own scripts passed on both databases except the clock-tree check, and on A the pre-freeze count estimate:

==================  ==========================================  ==========================================
own check           A                                           B
==================  ==========================================  ==========================================
psum paths          2.399 ns in, 1.735 ns out (6.46 ns)         the same
hold share          602 cells, 1.50 %                           603 cells, 1.50 %
floorplan rules     all hold, 25.2 % of the free core           the same
clock_slew          FAIL: 446, 340 and 137 pins over 0.2 ns at  FAIL: the same pins
                    ss, tt and ff (1.252 ns worst)
scan flush          PASS, 8 chains                              PASS
pattern stages      PASS                                        PASS
four-state reset    PASS, outputs known in 400 cycles           PASS
eco_count (A)       FAIL: 0.00 % added or resized, 0.00 %       
                    moved, 12 clock pins over 1.0 ns left
change count (B)                                                PASS: 1 added, 0 resized, 0 moved
==================  ==========================================  ==========================================

The clock-tree figures are worse than the routed base's (439, 274 and 129 pins over, 1.048 ns worst): the base
had the registers behind their delay cells, and the far group's buffer now sees the long net's edge. The static IR
drop rose from 0.046 % to 0.293 % on VDD with the grid that keeps its straps 11.04 um off the macro edges (R3-2),
well within 2 %.

What follows is the tree, not another ECO step: the channel-laid distribution of the run record *Clock
distribution along the channels* bounds every clock net's load and length, which the far-group step only patches.
A shorter far-group span with a repeater on the long net was not tried.

``make handoff`` and ``make handoff-b`` then ran on the rebuilt A and B (about 2 minutes each) and wrote every
view: GDS, abstract LEF, netlist, SPEF and Liberty at ss, tt and ff, and SDC for func and shift, with B's change
list. Since both databases fail sign-off, the views are not for release, and none is committed.

Not run: ``make signoff`` as one command from a clean build, and a ``make eco-a`` run of the present scripts from
the first pass.
