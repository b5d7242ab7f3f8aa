ECO for the SRAM output load and B's address transitions
========================================================

Run id 2026-12-29-sram-load-eco. It starts from the databases of run 2026-12-29-clean-rebuild (record *Rebuild
from an empty build folder*): the routed base of ``make gds`` at commit 105dafb and A's ECO passes 1 and 2 of
``make signoff`` at commit 540c0bc. It adds a third A pass and a new B, at the flow's 8 threads, and signs both
off. The two sign-off misses of that run were the capacitance of the SRAM output
``lanes[7].datapath.memory.macro/dout1[7]`` (28.28 fF against 27.56 fF at ss, A and B) and the transition of
``lanes[0].datapath.memory.macro/addr0[8]`` on B (1.033 ns against 1.0 ns at ss).

Why the ECO check passed what sign-off failed
---------------------------------------------

Both read the same parasitics: the total capacitance of the ``dout1[7]`` net in the pass check's slow SPEF and in
sign-off's equals, 0.0247616 pF of wire, to the last digit. The check counted misses with OpenSTA's
``sta::max_capacitance_violation_count`` and printed them with ``report_check_types -violators``. Both leave out a
slack under 1e-15 of the unit, 1 fF here; this pin's was -0.72 fF. The full listing of ``report_check_types
-max_capacitance`` without ``-violators`` flags the pin VIOLATED, and so does sign-off.

On the A of pass 2 and its own check parasitics, ``constraints/func.sdc``:

.. code-block:: text

   eco_check.tcl of commit b5a1c59:  func.sdc setup 1.682 hold 0.100 ... slew_misses 0 cap_misses 0 clock_misses 1 ...
   eco_check.tcl of commit 3f28216:  func.sdc setup 1.682 hold 0.100 ... slew_misses 0 cap_misses 1 clock_misses 1 ...
   [INFO FLW-0925] Capacitance at lanes[7].datapath.memory.macro/dout1[7] 28.28 fF, over 27.56 fF.

Commit 3f28216 reads transition and capacitance misses from the full listing (``rdc_limit_checks`` in
``flow/eco_nets.tcl``). The listing's own flag decides, and the check stops on any line that it can't parse. The
same reading now serves the ECO's list of drivers over their capacitance limit, the transition count of
``tests/physical/eco_count.tcl`` and the electrical report of ``flow/report_place.tcl``. CI's ``eco_check`` step
also reads a hand-typed SPEF (``tests/cases/eco_check_sram_cap.spef``) that puts this net 0.5 fF over its limit on
the global-placement database, and it requires the FLW-0925 line for the pin. With the check script of commit
b5a1c59 that step fails: "the SRAM output 0.5 fF over its capacitance limit was not counted".

The cause of the load itself: the flow places each SRAM output's buffer with the rest of the logic, and the buffer
of ``dout1[7]`` stood by its capture register, 121 um from the pin. Four more outputs of that A were between 92 and
97 % of the limit.

A: third pass
-------------

``RDC_ECO_FIRST_PASS=3 make eco-a`` at commit 3f28216 took passes 1 and 2 from their results and checked them
again with the new check. Pass 1 went from 223 to 229 misses (5 capacitance misses in place of 2), and pass 2 from
0 to 2 (the ``dout1[7]`` pin in func and in shift), so the loop went on with pass 3 (14:47 to 15:09):

- the buffers of five SRAM outputs over 90 % of their limit, and the diode on each of their nets, moved next to the
  pin: 10 cells, 103.6 to 128.9 um each (``lanes[7]`` ``dout1[7]`` and ``dout1[10]``, ``lanes[1]`` ``dout1[8]``,
  ``lanes[5]`` ``dout1[1]`` and ``dout1[3]``);
- the driver of ``lanes[0]`` ``addr0[8]``, ``place8815``, went from buf_8 to buf_16, since the repair rounds left
  it at 1.033 ns against the repair constraints' 1.0 ns;
- the repairs and one hold buffer otherwise as before. 51 changed nets were routed again, the detailed route came
  down from 916 violations to 0, and the antenna rounds found 2, 1 and 0 nets.

Its check, in A's modes:

.. code-block:: text

   pass 3: 0 misses (router 0, antennas 0)
     func.sdc setup 1.689 hold 0.101 setup_misses 0 hold_misses 0 slew_misses 0 cap_misses 0 clock_misses 1 skew_misses 0 unrouted_misses 0
     shift.sdc setup 15.056 hold 0.101 setup_misses 0 hold_misses 0 slew_misses 0 cap_misses 0 clock_misses 1 skew_misses 0 unrouted_misses 0
     changes: added 1102 resized 390 moved 221 removed 0 of 40699 instances: 3.67 % added or resized, 0.54 % moved
   eco_a_p3 chosen, 0 misses

On this pass's check parasitics the five outputs now carry 4.7 to 5.6 fF and ``lanes[0]`` ``addr0[8]`` 0.830 ns at
ss. With B's constraints, though, the listing showed a new miss: ``delay_table[0].memory.memory.macro/addr0[8]`` at
1.062 ns. A's first repair had put a buf_16 (``wire10417``) on that net, and the pass's route of it and its antenna
round had added 11 more diodes to the 34 that earlier routes had left at the pin's end of the wire.

The later ECO commits changed the loop's scripts, so ``RDC_ECO_FIRST_PASS=4 make eco-a`` ran after each of commits
489ca0f, 41485b0 and 8178654. Each took passes 1 to 3 from their results, checked them again and chose pass 3 with
0 misses, so A is the database of pass 3 throughout.

B
-

The address net of ``delay_table[0]`` ``addr0[8]`` runs from a buf_16 east of the macro, across it, to the pin on
its west edge: 0.24 pF and 2.4 kOhm of wire, 45 diodes at the far end, no site for a repeater on the way. These B
attempts were made:

1. Commit 3f28216 (``make signoff``): B's first pass found the net at 1.062 ns. The new driver step found nothing to
   do, since the driver is already a buf_16, and the repair rounds left the net over the limit. The make was stopped
   by hand.
2. Commit 489ca0f takes the antenna diodes off every net that gets fresh guides. B's first pass took the 45 off
   and routed the net again. Its antenna round then crashed (signal 11 in ``grt::RepairAntennas::setDiodeLoc``). On
   the pass's checkpoint ``eco_droute.odb`` the crash repeated with the 30 % ratio margin, with ``-iterations 1`` and
   with no cell locked. Without the margin, the repair placed 11 diodes.
3. Commits 22fd6c8 and 41485b0 run a crashed antenna round again from its checkpoint without the margin. This
   round placed 11 diodes; the next found the net still over the ratio and crashed the same way.
4. Commit 8178654 puts a buf_16 next to an SRAM input that stays over the limit behind the strongest driver. The
   repeater takes the pin over, and the diodes on the net come off. Its gate area, 1.485 um2, is 25 times the 0.06
   um2 that the SRAM view gives its inputs, so the long wire needs no diodes.

Attempt 4 ran as ``flow/eco_loop.sh`` with the Makefile's settings for B (16:51 to 17:25), next to A's check run:

.. code-block:: text

   pass 1: 2 misses (router 0, antennas 0)
     func_b.sdc setup 1.681 hold 0.081 setup_misses 0 hold_misses 0 slew_misses 1 cap_misses 0 clock_misses 1 skew_misses 0 unrouted_misses 0
     shift_b.sdc setup 15.048 hold 0.081 setup_misses 0 hold_misses 0 slew_misses 1 cap_misses 0 clock_misses 1 skew_misses 0 unrouted_misses 0
     changes: added 1 resized 0 moved 0 removed 45 of 41801 instances: 0.00 % added or resized, 0.00 % moved
   pass 2: 0 misses (router 0, antennas 0)
     func_b.sdc setup 1.682 hold 0.080 setup_misses 0 hold_misses 0 slew_misses 0 cap_misses 0 clock_misses 1 skew_misses 0 unrouted_misses 0
     shift_b.sdc setup 15.049 hold 0.080 setup_misses 0 hold_misses 0 slew_misses 0 cap_misses 0 clock_misses 1 skew_misses 0 unrouted_misses 0
     changes: added 2 resized 0 moved 0 removed 45 of 41801 instances: 0.00 % added or resized, 0.00 % moved
   eco_b_p2 chosen, 0 misses

Pass 1 left the neighbouring net, ``addr0[7]``, at 1.027 ns (0.949 ns or less before). Pass 2's first repair gave
it a second buf_16 (``wire10419``) nearer the macro. Each pass's route had 0 antenna nets. The loop's percentages
leave out removed cells. B's own change count counts them, as it does added and resized ones.
``RDC_ECO_FIRST_PASS=3 make eco`` then took both passes from their results, checked them again and chose pass 2.

A ``make signoff`` had been queued behind attempt 3. It started B's loop again at 16:47 and stopped at 16:51,
when the loop of attempt 4 cleared the pass folders at its start. Nothing that it wrote was kept.

Sign-off
--------

``make signoff NUM_CORES=6`` ran first at commit 8178654 (17:33 to 18:09). Both sign-off runs failed
``electrical`` only with "nothing fails under the pending row ...: remove the row", on the three rows that listed
the misses of run 2026-12-29-clean-rebuild. The own ``eco_count`` stopped at its line 34 ("can't rename
rdc_clock_buffer"), because commit 3f28216 had it source ``flow/eco_nets.tcl`` before ``flow/eco_lib.tcl``. Commit
18886b5 corrects that order, and by hand on A the script then ended ECO_COUNT PASS. Commit 5379f1c takes the three
rows off, and ``make signoff NUM_CORES=6`` ran again (18:10 to 18:45, sign-off and own scripts only, since every
ECO stage was up to date). It ended with exit 2, because the own ``clock_slew`` check fails:

==========================================  ==================================  ==================================
check                                       A                                   B
==========================================  ==================================  ==================================
verdict                                     SIGNOFF OPEN: 28 passed, ``goals``  SIGNOFF OPEN: 29 passed, ``goals``
                                            open (die area, pending)            open (die area, pending)
electrical, ss, both modes                  0 over; transition 1.065 ns worst   0 over; transition 0.937 ns worst
                                            (``delay_table[0]`` ``addr0[8]``,   (``delay_table[1]`` ``addr0[0]``,
                                            limit 1.5); capacitance 24.58 fF    limit 1.0); capacitance 24.58 fF
                                            worst (``lanes[1]`` ``dout1[10]``)  worst
setup, hold (worst corner)                  +1.687 ns, +0.100 ns (ff)           +1.687 ns, +0.080 ns (ff)
clocks: register pins at tt, port skew      114.90 ps, 0.324 ns                 114.90 ps, 0.324 ns
equivalence to the synthesized netlist      (not a check of A)                  passed, 6,275 of 6,275 registers
IR drop, antenna, DRC, LVS                  0.240 %; 0 nets; 0; passed          the same
own: clock_slew                             FAIL, 4 of 6 sessions: 5 buffer     the same
                                            pins over 0.2 ns at ss, 0.202 ns
                                            worst (pending)
own: psum, hold share, floorplan, scan,     pass; psum 3.445 ns in, 2.042 ns    pass; change count 2 added, 45
pattern, reset, count                       out; hold buffers 2.13 % (857);     removed, 0 resized, 0 moved:
                                            ``eco_count`` 2 added, 0.00 %       0.11 % and 0.00 %
==========================================  ==================================  ==================================

Sign-off's own count of B's changes (``cells_added`` 2, ``cells_removed`` 0) leaves the 45 removed diodes out;
the project's change count takes them as changed. The layout pictures, metals only, are
``runs/2026-12-29-sram-load-eco-a-layout.png`` and ``runs/2026-12-29-sram-load-eco-b-layout.png``
(``make layout-picture`` and ``make layout-picture-b``).

CI rehearsal
------------

A clean clone of commit 5db866f passed ``.ci/run`` with ``NUM_CORES=4``, an environment holding only ``PATH``,
``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE``, and no home folder: 11 of 11 steps in about 20 min, beside A's
ECO. The ``eco_check`` step took 100 s with its new case. A clean clone of commit 8178654 passed the same way in
22.1 min (1,324 s), beside B's sign-off.

Not done
--------

The hand-off views and release 1.0 were not made in this run. No rebuild from an empty build folder ran at the
present commit: A's passes 1 and 2 and the base are from scripts older than those of pass 3 and B. Whether the
ECO's new steps would reach the same result when every pass runs with them is not known.
