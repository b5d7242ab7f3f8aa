B's change count on the routed A, repaired as B repairs
=======================================================

``tests/physical/eco_count.tcl`` estimates on the routed A how many instances the B stepping adds, resizes and
moves, and fails when misses are left after its repairs. On the A of commit 919f2e3 it ran ``repair_design``
once, which judges transitions on its own wire estimates. On the parasitics extracted from A's wires it then
left 398 pins over B's 1.0 ns::

  before: 443 slew violations, 0 hold endpoints, setup WNS 0.094 ns, hold WNS 0.080 ns
  after: 398 slew violations, 0 hold endpoints, setup WNS 0.094 ns, hold WNS 0.080 ns
  ECO_COUNT FAIL instances=45387 added=2 resized=5 removed=0 moved=3 change_pct=0.02 ...

B's first pass (``flow/eco.tcl``) follows ``repair_design`` with up to three rounds of
``rdc_repair_missed_slews``: the nets still over 0.95 ns on the loaded parasitics are repaired again on
their own, with a 40 % margin and repeaters on wires over 300 um. The count now does the same when it has
extracted parasitics or a SPEF. Run with the new script on the same A database (4 threads, parasitics
extracted by the script)::

  [INFO FLW-0985] 115 nets over 0.95 ns on the extracted parasitics: ...
  [INFO FLW-0985] 10 nets over 0.95 ns on the extracted parasitics: ...
  [INFO FLW-0985] 5 nets over 0.95 ns on the extracted parasitics: ...
  after: 4 slew violations, 0 hold endpoints, setup WNS 0.094 ns, hold WNS 0.051 ns
  lanes[5].datapath.memory.macro/din0[21]        1.00    1.18   -0.18 (VIOLATED)
  _35079_/Y                                      1.00    1.14   -0.14 (VIOLATED)
  wire10383/A                                    1.00    1.14   -0.14 (VIOLATED)
  delay_table[1].memory.memory.macro/din0[24]    1.00    1.06   -0.06 (VIOLATED)
  ECO_COUNT FAIL instances=45387 added=152 resized=98 removed=0 moved=67 change_pct=0.55 ...
    move_pct=0.15 ... left_slew=4 left_hold=0 parasitics=extracted sdc=func_b.sdc

==============================  ================  ================  ================
Figure                          Count before      Count now         B (third pass)
==============================  ================  ================  ================
added                           2                 152               325
resized                         5                 98                115
moved                           3                 67                73
added or resized                0.02 %            0.55 %            0.97 %
moved                           0.01 %            0.15 %            0.16 %
pins over 1.0 ns left           398               4                 0
==============================  ================  ================  ================

The estimate now lies near what B's first pass did (0.83 % and 0.15 %, run record *B: new guides round the
full SRAM corner, and passes on B's own routes*), and below B's three passes, whose reroutes bring new misses
that the later passes repair. The four pins left sit on two write data nets of SRAMs, one of them
``lanes[5]`` din0[21], which B also had to route again. The resizer passes them on its own estimates, and the
third round found 5 nets and still left them, so the count still fails and stays on the pending list with
these figures.

Not run: the count on the copy weakened by ``tests/physical/weaken_db.tcl``. The count fails on the
signed-off A itself, so the bad input adds nothing until it passes.
