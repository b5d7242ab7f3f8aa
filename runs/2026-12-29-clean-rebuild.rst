Rebuild from an empty build folder
==================================

The build folder was empty at the start of this run, so every stage ran again from committed files, at the flow's
8 threads: ``make gds`` on commit 105dafb (flow inputs of every base stage equal to those of commit cde579f), then
``make signoff NUM_CORES=6`` on commit 540c0bc. The ECO stages' scripts differ from those of the run
*Rebuild with the pattern chains in line* only in ``flow/eco_check.tcl`` and ``flow/eco_detail.tcl``, which now
source ``flow/setup.tcl`` (commit 105dafb). Run id 2026-12-29-clean-rebuild.

Routed base
-----------

``make gds`` took 64 min (03:32 to 04:36), synthesis to GDS. Each figure below equals that of run
2026-12-28-chains-in-line, which ran the same inputs at the same thread count on an older build folder:

==================================================  ==========================
figure                                              this run
==================================================  ==========================
clock stage, on placement estimates                 0 clock pins over 0.2 ns, 0.190 ns worst
                                                    (``clkbuf_3_0__f_hclk/A``); port registers within
                                                    -0.300 ns of the clk_smp mean
global route (``5_1_grt.log``)                      no overflow; 9,062 antenna diodes
detailed route (``5_2_route.log``)                  0 violations; 2,215,470 um, 281,592 vias; 28 min 54 s
antenna check after the route                       93 nets, 100 pins
flow's final report (``6_finish.rpt``, flow SDC)    worst setup slack +0.38 ns, TNS 0; 2,878 transition
                                                    misses
==================================================  ==========================

The detailed route took 28 min 54 s here against 43 min 6 s in the earlier run; the machine differs, the result
does not.

A's ECO, first pass
-------------------

``make signoff`` started A's ECO at 04:36. Its first pass repeated the earlier run's figures up to the detailed
route: 135 nets over 0.95 ns after the first repair round, 26 after the third, 35 nets given fresh guides, 1,009
changed nets routed again, 16 nets with guides over a foreign macro and 1 after their fresh guides. The detailed
route reached 0 violations (12,139 in its first round); three antenna rounds followed (99, 14 and 2 nets over the
ratio), each with a reroute that ended at 0 violations, and 1 antenna net was left after the last.

The pass's check (``flow/eco_check.tcl``) then ran in both of A's modes and wrote its result lines
(``reports/.../eco_a_p1/check.txt``):

.. code-block:: text

   [INFO FLW-0941] Clock net clknet_0_lanes\[3\].engine.lines\[1\].live_clk at 0.203 ns, over 0.200 ns.
   [INFO FLW-0941] Clock net clock_delay_0_eco1_net at 0.208 ns, over 0.200 ns.
   [INFO FLW-0941] Clock net clock_delay_1_eco1_net at 0.257 ns, over 0.200 ns.
   [INFO FLW-0941] Clock net clock_delay_3_eco1_net at 0.258 ns, over 0.200 ns.
   func.sdc setup 1.590 hold -0.027 setup_misses 0 hold_misses 7 slew_misses 102 cap_misses 2 clock_misses 4 skew_misses 0 unrouted_misses 0
   shift.sdc setup 15.055 hold -0.027 setup_misses 0 hold_misses 7 slew_misses 102 cap_misses 2 clock_misses 4 skew_misses 0 unrouted_misses 0
   pass 1: 223 misses (router 0, antennas 1)
     changes: added 922 resized 355 moved 192 removed 0 of 40699 instances: 3.14 % added or resized, 0.47 % moved

``flow/eco_check.tcl`` of commit e79dedf, run by hand on this pass's database and parasitics with
``constraints/func.sdc``, printed the four FLW-0941 lines and stopped with ``eco_check.tcl, 60 invalid command
name "rdc::clock_port"``, exit 1; in ``make signoff`` that ends the ECO stage and make exits with 2. The transition
misses at the slow corner include nine antenna diodes of one net at 1.70 ns against the mode's 1.5 ns. The pass
took 78 min (04:36 to 05:54).

A's ECO, second pass and final
------------------------------

The second pass (05:54 to 07:32) started from the first pass's database: 64 nets over 0.95 ns after its first
repair round and 27 after the third, all 27 given fresh guides; 3 nets with guides over a foreign macro before
their fresh guides and 0 after. Its detailed route ended at 0 violations, its antenna rounds found 11, 1 and 1
nets, and 0 were left after the route. Its check:

.. code-block:: text

   [INFO FLW-0941] Clock net clknet_0_lanes\[3\].engine.lines\[1\].live_clk at 0.201 ns, over 0.200 ns.
   func.sdc setup 1.682 hold 0.100 setup_misses 0 hold_misses 0 slew_misses 0 cap_misses 0 clock_misses 1 skew_misses 0 unrouted_misses 0
   shift.sdc setup 15.049 hold 0.100 setup_misses 0 hold_misses 0 slew_misses 0 cap_misses 0 clock_misses 1 skew_misses 0 unrouted_misses 0
   pass 2: 0 misses (router 0, antennas 0)
     changes: added 1072 resized 379 moved 210 removed 0 of 40699 instances: 3.57 % added or resized, 0.52 % moved
   eco_a_p2 chosen, 0 misses

The loop's count leaves the clock nets out (``flow/eco_loop.sh``), so the pass counts as clean with one clock net
at 0.201 ns over the own 0.2 ns clock-path limit; the own clock check at sign-off judges it. ORFS wrote A's final
report and GDS at 07:34. The layout picture of this A, metals only, is
``runs/2026-12-29-clean-rebuild-a-layout.png`` (``make layout-picture``).

B's ECO
-------

B's ECO on this A (07:34 to 08:00) made 3 instances, resized 8 and moved 2 of 41,771 (0.03 % and 0.00 %). Its
first pass's check, in func_b and shift_b: setup +1.682 ns, hold +0.079 ns, 1 transition miss (the SRAM pin
``lanes[0].datapath.memory.macro/addr0[8]`` at 1.03 ns against B's 1.0 ns) and the clock net at 0.201 ns. The
second pass left the same 2 misses, so the loop stopped and chose the first.

Sign-off
--------

``make signoff`` then ran ``tests/signoff.sh`` on both steppings (``signoff run`` with ``--record``, then the own
scripts) and ended at 08:35 with exit 2. The whole make took 5 h 3 min from the empty build folder.

==========================================  ==================================  ==================================
check                                       A                                   B
==========================================  ==================================  ==================================
verdict                                     SIGNOFF FAIL: 27 passed,            SIGNOFF FAIL: 28 passed,
                                            ``electrical`` failed, ``goals``    ``electrical`` failed, ``goals``
                                            open                                open
electrical, ss, both modes                  capacitance 28.28 fF at             the same, and transition 1.033 ns
                                            ``lanes[7]`` SRAM ``dout1[7]``,     at ``lanes[0]`` SRAM ``addr0[8]``,
                                            limit 27.56 fF                      limit 1.0 ns
setup, hold (worst corner)                  +1.687 ns, +0.099 ns (ff)           +1.687 ns, +0.079 ns (ff)
clocks: register pins at tt, port skew      114.77 ps, 0.323 ns                 114.84 ps, 0.323 ns
equivalence to the synthesized netlist      passed                              passed
own: clock_slew                             FAIL, 4 of 6 sessions: 5 buffer     the same
                                            pins over 0.2 ns at ss, 0.202 ns
                                            worst
own: psum, hold share, floorplan, scan,     pass; psum 3.445 ns in, 2.042 ns    pass; change count 0.03 % and
pattern, reset, count                       out; hold buffers 2.13 %;           0.00 %
                                            ``eco_count`` 0.05 % and 0.00 %
==========================================  ==================================  ==================================

A's own and sign-off steps also ran once by hand (``tests/signoff.sh oruro_rdc``, from 07:45) beside B's ECO, with
the same verdict and figures; ``make signoff`` ran them again and its results are the ones kept. The layout
picture of B is ``runs/2026-12-29-clean-rebuild-b-layout.png`` (``make layout-picture-b``).

CI rehearsal
------------

A clean clone of commit 540c0bc passed ``.ci/run`` with ``NUM_CORES=4``, an environment holding only ``PATH``,
``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE``, and no home folder: 11 of 11 steps in 25 min 19 s, beside this
run's base build and A's ECO. The new steps took 1 s (``tcl_procs``) and 62 s (``eco_check``).

A clean clone of commit 07cf1d1 (after the sign-off records) passed the same way, 11 of 11 steps in 17 min 54 s on
an otherwise idle machine.

Not done
--------

The hand-off views and release 1.0 were not made from these databases, since neither is signed off. The cause of
the SRAM output capacitance that sign-off sees and the ECO loop's check does not was not looked into.
