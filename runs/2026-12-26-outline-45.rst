The specification's outline at 45 %
===================================

The specification asks for a starting utilization of 45 %. With the 262,816 um2 of standard cells that the
frozen RTL gives at synthesis, that is a core of about 1,512 x 2,268 um, with 146 um across for the spine and
both margins and 185 um of height for the channels and the north and south margins. The flow's outline has
410 and 417 um there. It was reached by widening during the placement runs of 2026-12-24, and none of those
placed the design at 45 %. The flow has changed a good deal since (pin registers, clock layers, channel
mouths, the frozen RTL), so we placed and globally routed the frozen RTL with the present flow at the 45 %
outline, in three different ways.

Each run is a fresh build of commit da0c915 with one patch from this folder applied (``git apply``), then
``make place`` and ``flow/report_place.tcl`` (timing at ss on placement parasitics with ideal clocks, and a
global route with the flow's ``flow/route.tcl``). The core comes out at 1,512.48 x 2,282.08 um (height over
width 1.51) because the rows' grid adds 14 um of height, so the free core is 0.606 mm2 and the synthesized
cells fill 43.4 % of it, a little less than 45 %. ``PLACE_DENSITY`` is 0.72, since the flow's 0.50 can't hold
the 55 % that placement ends at.

1. *Plan* (``2026-12-26-outline-45-plan.patch``): the strips of the plan's first outline, scaled down. Both
   margins 39.8 um, spine 66.3 um, read channels 50.1 um, write channels 23.8 um, north and south margins
   18.8 um.
2. *Flow* (``2026-12-26-outline-45-flow.patch``): the strips in the proportions of the routed outline, with
   the west margin at 40 um, the least that holds the 64 first-stage pattern registers of its half. A
   21.3 um margin stopped placement (``[ERROR FLW-0941] pattern_north_west holds only 3 of 64 registers``),
   and north and south margins of 13.6 um put the sample pins of row 5 outside the die (``[ERROR GRT-0209]
   Pin smp_data[73] is completely outside the die area``), so they are 19 um. West 40 um, spine 50 um,
   east 56 um, read and write channels 36.4 um, channel north of the tables 38 um.
3. *All tracks* (``2026-12-26-outline-45-all-tracks.patch``): the placement of the first run, globally routed
   with every track of every layer (the flow takes off 25 % of met1 and 15 % of met2) and 60 rounds instead
   of 20.

.. image:: 2026-12-26-outline-45-placement.png

Results
-------

The routed outline's column is the same script on the flow's own placement (``3_place.odb`` of the A build,
from the rebuild of commit 2f613d3).

==========================  ===============  ===============  ===============  ===============
Figure                      Flow's outline   Plan             Flow             All tracks
==========================  ===============  ===============  ===============  ===============
core (um)                   1,776.52 x       1,512.48 x       1,512.48 x       as Plan
                            2,499.68         2,282.08         2,282.08
free core                   1.595 mm2        0.606 mm2        0.606 mm2        0.606 mm2
utilization at synthesis    16.5 %           43.4 %           43.4 %           43.4 %
utilization after placing   20.8 %           55.6 %           55.5 %           55.6 %
setup at ss (placement)     +2.230 ns        -1.090 ns        +1.287 ns        -1.090 ns
global route resource       1,261,290        470,556          471,766          551,751
demand                      296,190          477,151          482,827          412,539
usage                       23.5 %           101.4 %          102.3 %          74.8 %
overflow                    0                175,522          179,949          54,530
wirelength                  2.61 m           4.34 m           4.43 m           3.96 m
==========================  ===============  ===============  ===============  ===============

The plan's run, 20 rounds::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  met1            131152        164555          125.47%            23 /  2 / 73710
  met2            129683        177404          136.80%             2 / 16 / 80394
  met3            129130         89091           68.99%            13 /  2 / 11365
  met4             80591         46101           57.20%             1 /  8 / 10053
  Total           470556        477151          101.40%            39 / 28 / 175522

The same placement with every track, 60 rounds::

  met1            181359        137377           75.75%            11 /  2 / 19382
  met2            160671        158157           98.44%             1 / 13 / 29166
  met3            129130         68682           53.19%             7 /  1 / 2290
  met4             80591         48323           59.96%             1 /  7 / 3692
  Total           551751        412539           74.77%            20 / 23 / 54530

By area (``flow/congestion.py``), the all-tracks run has 47,911 of its overflow over the macros, 2,408 in the
east margin, 1,868 in the two write channels and 1,362 in the spine. The map (left met1 and met3, right met2
and met4) shows it over rows 2 to 4:

.. image:: 2026-12-26-outline-45-congestion.png

Diagnosis
---------

In the first two runs the wires ask for more tracks than the whole core has, so the router can't place them
anywhere, and 95 % of the overflow ends over the macros, which have no tracks on met1 to met4. With every
track given, demand still fills three quarters of the resource and 54,530 tracks stay over, in the rows
around the tables. Those rows carry the table broadcast to the 32 delay engines, the register file and the
adder tree, the same wires that needed the widened channels north of the tables and the 180 um east margin on
the way to the flow's outline (run records *East margin and the channel north of the tables* and *Wider
channels again*). The flow's outline routes at 23.5 % of its tracks with no overflow. The demand is set by
the bus widths of the data flow (96 sample bits, 128 pattern bits, 32 table words to the engines, the
contributions of eight lanes to the adder tree), so a smaller outline needs less wire, which means a change of the
architecture, not of the floorplan.

Placement itself fits at 55 %. The plan's run misses setup by 1.090 ns in a lane multiplier
(``lanes[2].datapath.weight[6]`` to ``high_product[14]``), whose cells are strung along the 50 um read
channel, while the flow's proportions leave +1.287 ns.

Wires over the macros, by source
--------------------------------

In the all-tracks run the channels are busy, with little overflow of their own, and 47,911 of the 54,530 tracks
over lie over the macros. ``flow/over_macros.py`` (written after the runs, run on the all-tracks database,
``openroad -python -no_init flow/over_macros.py global_route.odb``) adds up, for every signal net, the length of
its guides that lies over a macro, and sorts it by the register or port at the start of the net (followed back
through buffers and inverters) and by the strips of the net's pins::

    guide length over macros: 954367 um on 4079 signal nets
    by logical source:
        393014 um  41.2 %  logic between registers
         74057 um   7.8 %  pattern.first_stage[*]
         51752 um   5.4 %  lanes[*].datapath.write_address[*]
         37273 um   3.9 %  regs.table_access_write_data[*]
         33136 um   3.5 %  delay_table[*].memory.port0_write_data[*]
         32389 um   3.4 %  lanes[*].engine.lines[*]
         27892 um   2.9 %  capture.frame_index[*]
         26515 um   2.8 %  delay_table[*].memory.read_data[*]
    by strips (driver -> loads):
         48864 um   5.1 %  write channel 2-3 -> same strip
         40108 um   4.2 %  east margin at row 2 -> east margin at row 3
         36171 um   3.8 %  east margin at row 3 -> east margin at row 4
         31235 um   3.3 %  write channel 3-4 -> write channel 2-3
         26940 um   2.8 %  write channel 3-4 -> same strip
         26000 um   2.7 %  write channel 3-4 -> SRAM pin at row 3

No single bus carries much of it: the largest register source, the first pattern stage, has 7.8 %, and 41 % starts
at logic between registers. Nets whose pins all stand in one strip (a write channel, or the east margin from row 2
to row 4) still lie over the macros beside it, so the strips can't hold even their own wiring at 55 % cell
density. This agrees with the diagnosis above: the overflow comes from the wiring of the whole data path around
the tables, not from one bus that a narrower one could relieve.

Signals on met5, a relaxation outside the specification
-------------------------------------------------------

The specification keeps met5 for the chip's power stripes. To see whether that rule alone stops the 45 %
outline, the placements of the *Plan* and *Flow* runs (``3_place.odb`` of their builds) were globally routed
again with signals allowed on met5 as well, by ``runs/2026-12-26-outline-45-met5.tcl`` (written after the runs:
the flow's ``flow/route.tcl``, then ``set_routing_layers -signal met1-met5`` and no adjustment on met5; 20
rounds, 7 threads). The same commands ran twice on the *Plan* placement, first from a scratch copy and then as
committed, with the same figures. The script is not part of the flow.

==========================  ===============  ===============  ===============  ===============
Figure                      Plan             Plan, met5       Flow             Flow, met5
==========================  ===============  ===============  ===============  ===============
global route resource       470,556          492,225          471,766          493,645
of which met5               --               17,647           --               17,266
demand                      477,151          482,034          482,827          483,650
usage                       101.4 %          97.9 %           102.3 %          98.0 %
overflow                    175,522          173,032          179,949          169,465
wirelength                  4.34 m           4.40 m           4.43 m           4.44 m
==========================  ===============  ===============  ===============  ===============

The *Plan* placement with met5, from the tool::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  met1            131152        153702          117.19%            21 /  2 / 64314
  met2            129683        162604          125.39%             2 / 16 / 68391
  met3            129130         97096           75.19%            13 /  2 / 16084
  met4             84613         60213           71.16%             2 /  9 / 21081
  met5             17647          8419           47.71%             6 /  2 / 3162
  Total           492225        482034           97.93%            44 / 31 / 173032

met5 adds under 4 % to the tracks: it runs east to west only, its power stripes take part of every 27.2 um, and
a wire that leaves it over a macro has no met4 to land on. met4's own count also rose, by 4,022 and 4,613
tracks, which we did not trace. Overflow fell by 1.4 % and 5.8 %. Giving met5 to signals would not make the
45 % outline routable, so the limit is the channels' area against the wiring of the data path, not the
layer rule.

Decision
--------

The 45 % outline can't be routed with this RTL, by three attempts. The flow keeps its outline, and the
specification's 45 % stays an open item with its figures (25.6 % of the free core after routing, 16.5 % at
synthesis).

Not run: the clock tree, the flow's own global route after it, detailed routing and sign-off on any of the
three outlines, since global routing was over by 54,530 to 179,949 tracks. The floorplan check failed on
all three placements (utilization outside its 20 % to 50 % window), as expected.
