Outlines between the routed one and 45 %
========================================

The routed outline leaves the synthesized cells at 16.5 % of the free core, and the three runs at the 45 %
outline (run record *The specification's outline at 45 %*) overflowed global routing by 54,530 to 179,949 tracks.
To find where between the two the wiring stops fitting, fresh builds placed the frozen RTL at outlines whose
strips lie a half and three quarters (commit b210d51), then a quarter (commit 5d118c4, which changes only
records) and later an eighth (commit 242afc4, section *Outlines after the clock tree*) of the way from the routed
outline's to those of the 45 % run in the routed outline's proportions, with ``make place`` and
``flow/report_place.tcl`` (timing at ss on placement parasitics with ideal clocks, then the flow's global route,
20 rounds) at 7 threads each (the eighth at 8). Synthesis was taken from the rebuilt build (same stamp). The
patches are in this folder.

==============================  ==========  ==========  ==========  ==========  ==========
Strip (um)                      routed      quarter     halfway     three       45 % run
                                outline                             quarters    (flow)
==============================  ==========  ==========  ==========  ==========  ==========
west margin                     60          55          50          45          40
east margin                     180         149         118         87          56
spine                           170         140         110         80          50
north and south margins         30          27.25       24.5        21.75       19
read and write channels         80.26       69.3        58.33       47.37       36.4
channel north of the tables     107.86      90.4        72.93       55.47       38.0
``PLACE_DENSITY``               0.50        0.50        0.50        0.60        0.72
==============================  ==========  ==========  ==========  ==========  ==========

The quarter run is ``2026-12-26-outline-19.patch``, the halfway run ``2026-12-26-outline-24.patch`` and the
three-quarters run ``2026-12-26-outline-31.patch`` (``git apply``). The density of the three-quarters run leaves room over its 36.6 % after placing.

Results
-------

The first and last columns come from the earlier runs (same script).

==========================  ============  ============  ============  ============  ============
Figure                      Routed        Quarter       Halfway       Three         45 % (flow)
                            outline                                   quarters
==========================  ============  ============  ============  ============  ============
core (um)                   1,776.52 x    1,710.28 x    1,644.50 x    1,578.26 x    1,512.48 x
                            2,499.68      2,456.16      2,390.88      2,347.36      2,282.08
free core                   1.595 mm2     1.355 mm2     1.086 mm2     0.859 mm2     0.606 mm2
utilization at synthesis    16.5 %        19.4 %        24.2 %        30.6 %        43.4 %
utilization after placing   20.8 %        26.1 %        29.4 %        36.6 %        55.5 %
setup at ss (placement)     +2.230 ns     +2.27 ns      +2.03 ns      +1.94 ns      +1.287 ns
global route resource       1,261,290     1,063,018     849,370       675,496       471,766
demand                      296,190       308,745       373,009       434,469       482,827
usage                       23.5 %        29.0 %        43.9 %        64.3 %        102.3 %
overflow                    0             7             6,109         59,091        179,949
wirelength                  2.61 m        2.73 m        3.31 m        3.94 m        4.43 m
==========================  ============  ============  ============  ============  ============

The quarter run's 7 tracks over are single GCells on met1 (1), met2 (5) and met4 (1); the flow starts detailed
routing only with none.

The halfway run, from the tool::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  met1            243685        103943           42.65%             6 /  1 / 1832
  met2            235324        143969           61.18%             1 /  9 / 3474
  met3            224827         72093           32.07%             4 /  1 / 507
  met4            145534         53004           36.42%             0 /  5 / 296
  Total           849370        373009           43.92%            11 / 16 / 6109

By area (``flow/congestion.py``), 5,088 of its 6,105 tracks over lie over the macros, 278 and 241 in the two
write channels and 251 in the east margin. The map (left met1 and met3, right met2 and met4) puts all of it over the
east column of rows 2 to 4, round the east table ``delay_table[1]`` and the lane macros above and below it:

.. image:: 2026-12-26-outline-ladder-congestion.png

The three-quarters run overflowed by 59,091 (51,771 over the macros, 2,434 in the spine, 1,719 in the east
margin), spread over every row and heaviest over the east column of rows 2 to 4.

.. image:: 2026-12-26-outline-ladder-placement.png

(placement of the halfway run)

Diagnosis
---------

Placement fits and meets setup at every step, but the wiring demand grows as the outline shrinks (2.61 m of
global route at the routed outline, 3.31 m halfway), because the same connections are squeezed into
narrower strips and go round the macros. The first place to run out is the neighbourhood of the east table: its
write data and address come from the register file in the east margin, and its read port feeds the delay
engines in the spine, through the channels north and south of it. These are the two strips that the routed
outline widened most (180 um east margin, 107.86 um channel north of the tables; run record *East margin and
the channel north of the tables*).

Outlines after the clock tree
-----------------------------

Since the quarter run left only 7 tracks over, its build (commit 5d118c4 with ``2026-12-26-outline-19.patch``)
was taken on with ``make route`` at 8 threads: the flow's clock tree, then its global route, 60 rounds with
the clock nets held to met3 and met4. The clock tree was built; the global route ended over and stopped the
flow, so detailed routing did not start::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  met1            306242         91038           29.73%             1 /  1 /  5
  met2            296367        137776           46.49%             0 /  2 / 92
  met3            277142         67128           24.22%             2 /  0 / 31
  met4            183462         44289           24.14%             0 /  1 / 21
  Total          1063213        340231           32.00%             3 /  4 / 149

  [INFO GRT-0018] Total wirelength: 3025829 um
  [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The tool's congestion report (``congestion.rpt`` of that build) lists 103 GCells with 118 tracks over (the
summary above counts 149; we did not trace the difference). Sorted by strip with the strip naming of
``flow/congestion.py`` (a scratch script, not committed), 70 lie in the channel south of the tables, 39 in the
one north of them, 8 where the spine crosses those two, and one in the read channel of rows 4 and 5; 109 are
vertical. The placement's estimate had no clock tree.

A fresh build of commit 242afc4 with ``2026-12-26-outline-18.patch``, strips an eighth of the way (west margin
57.5, east margin 164.5, spine 155, north and south margins 28.6, read and write channels 74.78, channel north
of the tables 99.13 um; ``PLACE_DENSITY`` 0.50; synthesis taken from the rebuilt build, same stamp), ran
``make place``, ``flow/report_place.tcl`` and ``make route``, all at 8 threads. It stopped the same way:

==============================  ==============  ==============  ==============  ==============
Figure                          Routed outline  Eighth          Quarter         Quarter, table
                                                                                channels kept
==============================  ==============  ==============  ==============  ==============
core (um)                       1,776.52 x      1,743.40 x      1,710.28 x      1,710.28 x
                                2,499.68        2,483.36        2,456.16        2,475.20
free core                       1.595 mm2       1.484 mm2       1.355 mm2       1.388 mm2
utilization at synthesis        16.5 %          17.7 %          19.4 %          18.9 %
utilization after placing       20.8 %          22.4 %          26.1 %          24.0 %
setup at ss (placement)         +2.230 ns       +2.335 ns       +2.27 ns        +2.304 ns
placement's global route        0               1               7               62
after the clock tree: usage     25.1 %          28.6 %          32.0 %          31.5 %
after the clock tree: overflow  0               114             149             242
after the clock tree: wire      2.81 m          2.96 m          3.03 m          3.03 m
==============================  ==============  ==============  ==============  ==============

The routed outline's column after the clock tree is the flow's own global route (``5_1_grt.log``) of the rebuilt
build. The last column is a fresh build of commit cbdb298 with ``2026-12-26-outline-19-tables.patch``, run the
same way at 8 threads: the quarter outline's margins, spine and read channels, with the two channels beside the
tables kept at the routed outline's widths (80.26 um south of them, 107.86 um north). In the eighth run's
congestion report, 65 GCells with a track over each: 50 in the channel south of the tables, 13 in the one north
of them and 2 over the macros of row 4, all but one vertical. With the two channels beside the tables kept wide,
the report lists 138 GCells with 157 tracks over: 145 in those channels again (79 north, 66 south with the spine
where it crosses), and 12 elsewhere (6 in read channels, 5 in the east margin by row 3, 1 in the spine by row 3).
All three runs run out first in the two channels beside the tables: the one south of them has the write ports of
the tables and of row 4 face to face, and the one north the tables' read ports and the write ports of row 2
(macro orientations read from the eighth run's database).

Decision
--------

With this RTL and flow, the wiring fits at 16.5 % of the free core at synthesis and not at 17.7 %: there the
placement's global route leaves 1 track over and the flow's global route after the clock tree 114, at 19.4 % 7
and 149, and an outline halfway to the 45 % one (24.2 %) already leaves 6,109 at placement. The channels beside
the tables run out first, and keeping them at the routed outline's widths while the other strips shrink (18.9 %)
left more, 62 and 242, in the same channels. The routed outline stays. Not run: detailed routing and sign-off on
any of these outlines, and the clock tree on the halfway and three-quarters ones.