B: new guides round the full SRAM corner, and passes on B's own routes
======================================================================

This record covers B on the signed-off A of run record *SRAM output on a new net: A signed off* (A unchanged:
its stage stamps matched, so no A stage ran). The first B pass ran at commit 5d73d0d (``make eco
NUM_CORES=11``), the second in six runs from commit 74f1b59 to 6ee876f, and the third at commit b5461b5
(``make eco-b3 NUM_CORES=10``; ``make eco`` ends with it from the commit after).

Cause
-----

Sessions on A's routed database and on the globally routed database of the earlier B run
(``eco_groute.odb`` of commit 919f2e3, 4 threads) counted the wires and guides that cross two cut lines at the
north-east corner of ``delay_table[1]``: y = 1450 um between x = 1600.8 and 1621.5 um (the GCell columns east
of the macro) and x = 1603 um between y = 1455.9 and 1462.8 um (the GCell row above it).

* A uses every track there: met2 on every track from 1605.63 to 1609.77 um between the macro and the VDD met4
  strap (29 met2 wires across the first cut), and met1 on every track from 1456.73 to 1462.51 um (25 met1 and
  met3 wires across the second). The strap's via stacks take four met2 tracks that the global router counts as
  free, since their pads cross no GCell edge.
* B's repairs split long nets of the sample lanes south of the table row at buffers just north of it, and the
  new nets go round the macro's north-east corner. B's incremental global route laid 33 vertical guides of
  changed nets across the first cut and 15 horizontal ones across the second, where it had freed 14 and 14 of
  A's wires.

So B asked the corner for more tracks than A's route had used there, and A's route had used all of them.

Fix (commit 5d73d0d, ``flow/eco_b_reguide.tcl``, run by ``flow/eco_b.sh`` between ``flow/eco.tcl`` and the
detailed route): the changed nets whose guides cross the corner's six GCells (x 1600.8 to 1614.6 um, y 1449.0
to 1469.7 um) move to new nets of the same name, and the incremental global route lays their guides again
with the corner's capacity on met1 to met4 taken away. Global-route trials on the earlier run's database
(4 threads each, outside the repository's build):

============================================  =================  ==================  ========================
form of the step                              vertical guides    horizontal guides   moved nets' guides
                                              across y = 1450    across x = 1603     (GCells, all moved nets)
============================================  =================  ==================  ========================
none (the earlier run)                        19 (x to 1614.6)   15                  28,851
0.5 along every macro edge, 13.8 um strips;   4 (x to 1621.5)    2                   46,075 (+60 %; one net
every net without wires moved (1,095)                                                +480 GCells, 3.3 mm)
corner only, adjustment 0.8 (34 nets)         13                 5                   +384 in all, +59 at most
corner only, adjustment 1.0 (34 nets)         6                  6                   +496 in all, +57 at most
============================================  =================  ==================  ========================

The last was taken. With it, A's wires that stay and the new guides come to 20 across the first cut (x to
1614.6 um) and 17 across the second, under the 24 and 25 wires of A's route there.

First pass
----------

``make eco NUM_CORES=11`` at commit 5d73d0d ran only B (A's stamps matched). Its repairs were those of the
earlier run, figure for figure (``build/flow/logs/sky130hd/oruro_rdc/eco_b/eco.log``: 115 nets over 0.95 ns,
93 resized, 150 buffers in 104 nets, 1 hold buffer, 410 changed nets), in 5 minutes. Then, from
``eco_reguide.log``::

    [INFO FLW-0957] 34 changed nets across the corner moved to new nets: net7194 net7167 net6709 ...
    [INFO FLW-0955] 10 of them still cross the corner: net7167 net7384 net8573 net6042 net7765 net8575 net7842 net10297 net10320 net10453

the same 34 nets and 10 crossings as the trial at adjustment 1.0. The detailed route (``eco_route_1.log``, no
DRT-1231) then closed without a clean-up round:

==========================  ====================  ==========  ============
route                       violations, first     rounds      time
==========================  ====================  ==========  ============
first                       10,862 to 0           22          25 min 38 s
after antenna round 1       0 (27 nets)           14          12 min 46 s
after antenna round 2       0 (7 nets)            9           5 min 13 s
after antenna round 3       0 (3 nets)            8           12 min 22 s
==========================  ====================  ==========  ============

The last antenna check found 0 nets, and::

    [INFO FLW-0971] ECO changes: added 282 resized 96 moved 66 removed 0 of 45387 instances: 0.83 % added or resized, 0.15 % moved

The whole of B took 1 h 16 min (03:15 to 04:31 UTC, GDS written), against more than 4 h 15 min without an
end on the earlier run.

Sign-off of the first pass (``signoff run signoff/oruro_rdc_b.toml -j 8 --out build/signoff/oruro_rdc_b
--record`` on ``eco_b``, pending list of commit e2c3457): **SIGNOFF FAIL**, 27 checks passing. ``slack`` and
``clocks`` failed only on their pending rows (*nothing fails under the pending row ...: remove the row*), and
``electrical`` was open on its pending row with 47 pins over 1.0 ns at ss (worst ``lanes[5]`` din0[21] 1.196
ns, then an antenna diode at 1.111 ns; none at tt or ff). The rows for ``slack`` and ``clocks`` were then
removed from the pending list. Figures of that run:

===========================================  =====================================================
setup WNS at ss / tt / ff                    +0.416 / +4.558 / +4.994 ns
hold WNS at ss / tt / ff (60 ps in the SDC)  +0.275 / +0.105 / +0.047 ns
clk_smp port skew at ss / tt / ff            0.447 / 0.271 / 0.161 ns
clock slew at tt (registers)                 128 ps, none over
transition (1.0 ns)                          47 pins over at ss, worst 1.196 ns; none at tt or ff
capacitance                                  none over
frozen keys (ports, logic, tree, pins)       0 changes
sign-off's ECO count                         153 added, 96 resized, 66 moved, 2,329 nets rerouted
antenna / drc / lvs / router                 0 / 0 / 10 of 10 / 0
cell area                                    410,902 um2
===========================================  =====================================================

Second pass
-----------

The first pass judged the nets that it changed on placement estimates, and the routes that it laid for them
are what the 47 pins missed on. The second pass (``flow/eco_b2.tcl``, make's ``eco`` now ends with it in
``eco_b2``) reads the parasitics extracted from the first pass's routes, repairs the nets within 5 % of 1.0 ns
as the first pass does (40 % margin, repeaters on wires over 300 um, three rounds at most), repairs hold with
30 ps of margin, and routes only the nets that it changes. Its change count stays against A. It took three
runs:

* Commit 74f1b59 (10 threads): 25 nets over 0.95 ns; 20 resized and 29 buffers in 20 nets. One net stayed over
  in the next two rounds: ``lanes[5]`` din0[21], driven by a scan flop (sdfxtp_4, the largest of its
  footprint) 85 um west and 16 um north of the SRAM pin, with 187 fF of wire on the extracted parasitics. The
  resizer measures long wires on placement, so it sees no long wire there, and sizing can't help. The pass
  then moved every changed net and that one to new nets, and ``global_route -end_incremental`` crashed
  (signal 11 while it made access points for the changed instances).
* Commit 2aedd6d (10 threads): the changed nets (95) only lose their wires, and ``flow/eco_renet.tcl`` moves
  the net still over the limit to a new net in a session of its own. Its new guides run straight, met3 along
  the macro's north edge and met4 down to the pin (16 guides). The detailed route stopped once on a clock
  gate's pin without an access point (DRT-1231; ``flow/detail_route.sh`` took the wires off its leaf net and
  started again), and then came down from 3,411 violations to 1 by its 22nd round. That one short, between
  ``_15973_`` and ``net7765`` on met2 at (1606.02, 1454.79) um, lies in the same corner. It stayed through the
  last eight rounds and the first clean-up round, and the run was stopped in the second clean-up round (19
  nets freed, 84 violations). The repairs had buffered six of the nets that the first pass had routed round
  the corner (``net7194``, ``net6358``, ``net6104``, ``net10336``, ``net10347``, ``sequencer.fetch_role``), and
  this pass's global route had no reason to keep their new nets out of it.
* Commit ed0b785 (14 threads): the same pass with the corner's capacity taken away in its global route too.
  The detailed route repeated the second run's counts round for round (3,411, 1,157, 938, ...), and a session
  on its globally routed database showed why: ``net7765``, one of the 95 changed nets (from a buf_12 south of
  ``delay_table[1]`` to a buf_6 north of it), had no wire but kept the first pass's 36 guides, the met1 one
  along the row above the macro through the corner among them. Its guides had not been laid again, so the
  adjustment did not reach it. The run was stopped in its first route.
* Commit 2ef564c (14 threads): every net that the pass routes again (96: changed, or still over the limit)
  moves to a new net in ``flow/eco_renet.tcl``, whose global route keeps off the corner. One of them still
  crossed it (``net6358``, whose driver stands in it). The detailed route closed: 3,056 to 0 in 8 rounds
  (16 min 13 s), then antenna rounds of 5, 1 and 1 nets, each routed to 0, and 0 nets at the last check
  (added 348, resized 113, moved 72 of 45,387 instances: 1.02 % and 0.16 %). Its sign-off (12 threads,
  stopped after 17 checks when this pass was changed again) had ``slack``, ``clocks``, ``frozen`` and
  ``antenna`` passing, but ``electrical`` failed worse than the first pass: 13 pins over 1.0 ns at ss (worst
  ``_35246_``/A1 3.577 ns), 9 at tt and 5 at ff, and the driver of ``delay_table[1].memory.read_data[15]``
  at 448.3 fF against 194.1 fF at ss. That net links five pins between x = 1290 and 1504 um in the channel
  north of the table (20 guides after the first pass), and it was among the 96 only because a flop on it
  was resized; its new guides ran from y = 1455.9 to 1987.2 um and x = 903.9 to 1607.7 um (48 guides). The
  channel is full in the global router's count, and the route of a net laid afresh there can go far round.
* Commits 973e023 and e9762dc (11 threads): only the changed nets whose guides cross the corner, and the net
  still over the limit, move to new nets, chosen by their guides before and then after the pass's own global
  route. Both lists missed ``net7765``: it had lost its wires in the repair session without being on the
  change list (``eco_renet.txt`` of e9762dc does not name it, and it had no wire), and it kept the first
  pass's guides. Both runs were stopped before their detailed routes ended.
* Commit 6ee876f (11 threads): ``flow/eco_renet.tcl`` moves the net still over the limit and every net
  without wires whose guides cross the corner: 9 nets (``net7765`` among them); one, ``net10320``, still
  crosses it, since one of its diodes stands in it. The detailed route stopped twice on a pin without an
  access point (a clock gate's latch and a register's reset; ``flow/detail_route.sh`` took the wires off their
  nets and started again), then went from 3,297 violations to 0 in 12 rounds (5 min 8 s). One antenna round
  (6 nets) routed to 0, and the next check found none::

      [INFO FLW-0971] ECO changes: added 320 resized 113 moved 72 removed 0 of 45387 instances: 0.95 % added or resized, 0.16 % moved

Sign-off of the second pass
---------------------------

``signoff run signoff/oruro_rdc_b.toml -j 14 --out build/signoff/oruro_rdc_b --record`` on ``eco_b2`` of
commit 6ee876f, pending list of commit fdc0add:
**SIGNOFF OPEN**, 29 checks passing, ``electrical`` open on its pending row (``runs/signoff.csv`` holds this
run's figures):

===========================================  =====================================================
setup WNS at ss / tt / ff                    +0.433 / +4.551 / +4.989 ns
hold WNS at ss / tt / ff (60 ps in the SDC)  +0.268 / +0.100 / +0.046 ns
clk_smp port skew at ss / tt / ff            0.448 / 0.272 / 0.161 ns
clock slew at tt (registers)                 129 ps, none over
transition (1.0 ns)                          7 pins over at ss (worst 1.659 ns), 4 at tt (1.116 ns), none at ff
capacitance                                  none over (SRAM outputs 15.76 fF worst at tt)
frozen keys (ports, logic, tree, pins)       0 changes
sign-off's ECO count                         182 added, 113 resized, 72 moved, 2,625 nets rerouted
antenna / drc / lvs / router                 0 / 0 / 10 of 10 / 0
IR drop, power                               0.046 %, 129.8 mW
cell area                                    411,447 um2
===========================================  =====================================================

At ss four of the seven pins are on ``net6354``: the register ``sequencer.fetch_event[3]`` and three diodes
by it, at 1.659 ns (1.116 ns at tt). The net runs from ``place6355`` (buf_12, east of ``delay_table[1]`` at
y = 1395 um) to that register 600 um west, north of the table. It was one of the 9 nets moved off the corner;
its new route goes round the corner with 101 guides, and the antenna repair added diodes along it. The
second pass's repairs had judged it on its old route. The other three pins at ss (up to 1.059 ns) are the
inputs of the second pass's repeaters ``wire10481`` and ``wire10482`` and the diode ``ANTENNA_13838``. The
pending row ``oruro_rdc_b:electrical`` said this at commit 4a7bd63; the third pass below removed it.


Third pass
----------

``make eco-b3 NUM_CORES=10`` at commit b5461b5 ran the second pass's script on the second pass's routed
database (``eco_b3``), 11 minutes in all. From its logs::

    [INFO FLW-0985] 5 nets over 0.95 ns on the extracted parasitics: _16251_ net9077 net6354 net10347 net10478
    [INFO RSZ-0039] Resized 4 instances.
    [INFO RSZ-0038] Inserted 5 buffers in 4 nets.
    [INFO FLW-0985] 0 nets over 0.95 ns on the extracted parasitics:
    [INFO RSZ-0033] No hold violations found.
    [INFO FLW-0954] 16 changed nets routed again; still over the limit:
    [INFO FLW-0952] No net to move.
    [INFO FLW-0971] ECO changes: added 325 resized 115 moved 73 removed 0 of 45387 instances: 0.97 % added or resized, 0.16 % moved

The detailed route went from 1,017 violations to 0 in 5 rounds (1 min 43 s), with no pin short of an access
point, and the antenna check after it found 0 nets.

Its first sign-off (``-j 11``, pending list of commit b304935) had every electrical item passing and failed
only on the pending row (*nothing fails under the pending row oruro_rdc_b:electrical: remove the row*); it
was stopped there, the row was removed, and the sign-off was run again:

**SIGNOFF PASS**, 30 checks (``runs/signoff.csv`` holds this run's figures):

===========================================  =====================================================
setup WNS at ss / tt / ff                    +0.409 / +4.552 / +4.990 ns
hold WNS at ss / tt / ff (60 ps in the SDC)  +0.262 / +0.095 / +0.046 ns
clk_smp port skew at ss / tt / ff            0.445 / 0.271 / 0.160 ns
clock slew at tt (registers)                 129 ps, none over
transition (1.0 ns)                          none over; worst 0.948 ns at ss (an SRAM address pin)
capacitance                                  none over (SRAM outputs 15.76 fF worst at tt)
frozen keys (ports, logic, tree, pins)       0 changes
sign-off's ECO count                         187 added, 115 resized, 73 moved, 2,675 nets rerouted
antenna / drc / lvs / router                 0 / 0 / 10 of 10 / 0
IR drop, power                               0.046 %, 129.8 mW
cell area, placed cells                      411,526 um2, 45,702
===========================================  =====================================================

Layout picture: ``runs/2026-12-26-b-corner-layout.png`` is of the third pass's GDS, the B database
(``flow/layout_picture.py``; it was first made from the second pass's GDS, on which the third pass changed
16 nets and 9 cells).

Nets that lose their wires
--------------------------

Later, on 2026-12-26, the second pass's script with printouts after each step
(``2026-12-26-wireless-nets-probe.patch``) ran on the recorded first pass (``eco_b`` of the recorded build),
11 threads, and was stopped after its incremental global route. Its lines ``FLW-0953`` and ``FLW-0954`` equal
the recorded second pass's. The printouts, for all signal nets and for ``net7765``'s three pins::

    PROBE after_start_incremental signal nets without wires: 0 of 33528
    PROBE repair_round_1 signal nets without wires: 29 of 33557
    PROBE at_changed_list signal nets without wires: 29 of 33557
    PROBE in_changed 0
    PROBE after_end_incremental signal nets without wires: 176 of 33557
    PROBE lost without change: 85: net7188 net7180 net6817 ...
    PROBE after_end_incremental net7765 place7766/X sky130_fd_sc_hd__buf_12 1285700 1028160 R0 wire=0 aps={4830 850}

``net7765`` had its wires until ``global_route -end_incremental``, and lost them there. Its three instances
(``place7766``, ``wire10453``, ``ANTENNA_13750``) kept their cells, places, orientations and preferred access
points at every printout. 84 other nets that the change list does not name lost their wires in the same step
(85 with the one that the pass itself takes off as still over the limit). The 29 nets without wires before it
are the new nets of the repairs.

The cause is in the incremental global router. In a copy of OpenROAD's source found by a code search
(``GlobalRouter::updateDirtyNets`` and the database callbacks in ``src/grt``; its version was not matched
with the installed 26Q2), the end of an incremental route takes the wires off every net that it holds as
changed, and lays new guides only for those whose pins moved on its grid; the others keep their old guides.
It holds a net as changed when an instance on it is moved or given another cell, when one of its pins is
connected or disconnected, or when a pin gets its access points set, at the event itself, so a change that
is undone later or leaves the same values counts too. Which event reached ``net7765`` was not found: the
printouts only see the state between steps. The change list compares cells, places and pins before
and after, so it cannot see such nets. The detailed route routes every net without wires on the guides that it
has, so this is harmless except where old guides cross the corner, which ``flow/eco_renet.tcl`` handles.

Open
----

* The corner rule is written for one place on this A, found from the runs. Another A needs its own reading.
* Nets lose their wires at the end of the incremental global route without being on the change list
  (``net7765`` and 84 others; section *Nets that lose their wires*). The router's rule is known; which event
  marked each of these nets was not found. ``flow/eco_renet.tcl`` takes every net without wires that crosses
  the corner.
* The second pass's route stopped twice on a pin without an access point and went on after
  ``flow/detail_route.sh`` freed the nets, about five minutes each time.
* B now takes three passes, and the third is the second pass's script run again. Whether a pass would be
  needed again on another A is not known.
