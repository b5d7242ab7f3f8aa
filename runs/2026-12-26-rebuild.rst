Rebuild from a clean clone at another path
==========================================

The Makefile now runs every flow stage at the thread count of the recorded build, and stage stamps name their
inputs relative to the project root. To see whether the recorded databases come back from the committed files
alone, we cloned commit 02bc053 to another path, with an empty build folder, and ran ``make gds`` (synthesis to
the routed and finished base database, 6 threads to placement and 8 after it, 47 minutes). Every database was
then compared with the recorded build's, byte for byte with ``sha256sum``, and the GDS with KLayout's
``LayoutDiff``.

==========================  ==============================================================
Result                      Against the recorded build
==========================  ==============================================================
``1_2_yosys.v``             identical
``2_floorplan.odb``         identical
``3_place.odb``             identical
``4_cts.odb``               identical
``5_route.odb``             identical
``6_final.odb``, DEF        identical
netlist, SDC                identical
SPEF                        identical but for the ``*DATE`` line
GDS                         equal by ``LayoutDiff``; 2,376 bytes differ, the first ones read in time stamps
==========================  ==============================================================

``LayoutDiff`` was seen to tell the base GDS from the A database's (``GDS_DIFFERENT``, 296 against 304 cells).

The three A passes take about four hours at 14 threads, so they were not run again. Their recorded results were
copied into the new build, whose stamps accepted them (only the A database's final report and GDS were written
again, because the rebuilt layer map was newer). ``make eco`` then ran B's three passes on that A (11, 11 and
10 threads, 1 h 59 min). The first detailed route went through the same violation counts as the recorded run
(10,862, 3,750, 2,969 and so on to 0 in 22 rounds, then the same antenna rounds)::

  [INFO FLW-0957] 34 changed nets across the corner moved to new nets: net7194 net7167 net6709 net6358 ...

==========================================  ==============================================================
Result                                      Against the recorded build
==========================================  ==============================================================
first pass ``eco_b/6_1_fill.odb``           identical
second pass ``eco_b2/6_1_fill.odb``         identical
B ``eco_b3/6_final.odb``, DEF, netlist      identical
B's list of instances changed               identical (325 added, 115 resized, 73 moved)
B's SPEF                                    identical but for the ``*DATE`` line
B's GDS                                     equal by ``LayoutDiff``
written SDC of each pass                    identical but for the time stamp comment
==========================================  ==============================================================

So the base flow and B repeat exactly from the committed files, at the committed thread counts and from
another clone path. Sign-off was not run again on the rebuilt databases, since they equal the signed-off ones.

The three A passes
------------------

Later the same day the same clone, moved to commit 1902b4d (which changes only records from 02bc053), ran the
three A passes again. The stamps of ``eco_a`` and ``eco_a3`` were taken out of its build, so ``make eco-a`` ran
the first two passes (``flow/eco.sh``, 14 threads) on the rebuilt base database and then the third
(``flow/eco_fix.sh``, 14 threads) and its finish: 3 h 29 min in all (13:45 to 17:14 UTC; first pass 1 h 24 min,
second 1 h 46 min, third with its finish 19 min). The stamps it wrote equal the ones it replaced. Every log of the
passes (repairs, each detailed route with its violation counts round by round, the third pass's repairs and
route) equals the recorded build's line for line, apart from times, memory and paths.

=========================================  ==============================================================
Result                                     Against the recorded build
=========================================  ==============================================================
first pass ``eco_a1/6_1_fill.odb``         identical (and its global route and ``eco_start.tcl``)
second pass ``eco_a/6_1_fill.odb``         identical (and its global route and ``eco_start.tcl``)
A ``eco_a3/6_final.odb``, DEF, netlist     identical (and ``eco_a.odb``, ``6_1_fill.odb``)
A's SPEF                                   identical but for the ``*DATE`` line
A's GDS                                    equal by ``LayoutDiff`` (``GDS_EQUAL``, 304 cells each); 2,440 bytes differ
written SDC of each pass                   identical but for the time stamp comment
=========================================  ==============================================================

Since the stamps kept their contents, ``make eco`` afterwards found B up to date and ran nothing (B's stages key
on the A stamp's content, not on the dates of A's files). With this, every recorded database, base, A and B,
comes back exactly from the committed files at the committed thread counts. Sign-off was not run on the rebuilt
A, since it equals the signed-off one.
