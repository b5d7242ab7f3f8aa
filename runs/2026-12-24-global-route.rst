Global route after the clock tree
=================================

The flow's own global route on the clock-tree database of commit 133f713 (60 rip-up rounds,
adjustments 0.45, 0.35, 0.10 and 0.10 on met1 to met4) had not ended after four hours. Its log showed
why: each time 60 rounds left overflow, the router took the non-default rule off one clock root net
(GRT-0273) and started all 60 rounds again; the tree builder had given 367 nets such a rule. The
congestion report of its 50th round held 4,408 overflowed GCells, 3,955 of them with no capacity at
all, that is over a macro, and most of them over the east table macro and lane 3's macro.

The nets in those GCells run from the channel south of the tables (placement repair buffers near
y = 1,020 um) to cells in the channel north of them (y = 1,468 um), so they must pass the table row
through the spine or the east margin. The same nets route around at placement: the placed database
of the same run left 116 overflowed tracks after 20 rounds. The tree (1,036 clock buffers, 485 clock
loads, 1,251 clock nets on met3 and met4) and 1,155 hold buffers take the detour capacity.

Global route alone on that clock-tree database (``global_route -allow_congestion``, 4 threads), one
setting changed at a time:

=====================================  ======  ==========  ===========  ============
Setting                                Rounds  Overflow    Usage        Runtime
=====================================  ======  ==========  ===========  ============
placed database, 0.45/0.35/0.10/0.10   20      116         32.7 %       1:09
clock tree, rules on (flow, round 50)  60      4,408 (a)   --           > 4 h
clock tree, rules off                  20      3,891       38.1 %       2:15
clock tree, rules off, 60 rounds       60      1,616       38.2 %       ~ 6 min
clock on met1-met4, rules off          20      3,934       38.3 %       ~ 2 min
0.30/0.20/0.05/0.05, rules off         20      210         29.5 %       1:06
0.30/0.20/0.05/0.05, rules off         60      210 (b)     30.2 %       ~ 5 min
0.25/0.15/0/0, rules off               60      0           25.6 %       1:26
0.30/0.20/0/0, rules off               60      0           27.0 %       2:05
=====================================  ======  ==========  ===========  ============

(a) GCells in the congestion report, not tracks. (b) 108 on met3 and 83 on met4, all in the channel
north of the tables; more rounds did not move them.

Decision: ``flow/route.tcl`` takes the non-default rules off the clock nets before global route and
sets 0.30, 0.20, 0 and 0 on met1 to met4, the largest reserve tried that leaves no overflow. The
channels' met3 and met4 are needed in full, so detailed routing there has no spare tracks; its DRC
count is the check of this choice.

The flow itself then ended at 141 tracks (commit 97b0472). The trials above had no constraints
loaded, so the router had routed the 1,251 clock nets as signals. With ``constraints/func.sdc``
read, the same trial ended at none with clocks on met2 to met4 as on met1 to met4, and at none
with clocks on met3 to met4 and 0.25/0.15/0/0. The flow with clocks on met2 to met4 (commit
bedf3ca) still ended at 99 tracks (met2 19, met3 76, met4 4), every one in 23 GCells of the row
cut by the top edge of the two north macros, where their 74 din0 and addr0 pins on met4 stand:
capacity 0, usage 1 to 6. The difference was the flow's ``pin_access`` ahead of global route,
which puts the access points of those pins into that GCell row; the trial with ``pin_access``
added ended at 118 tracks in the same place. Its repair then stopped on ``global_route
-end_incremental`` (GRT-0232, congestion too high), so that run gave no routed database.

The macros' top edges stand 0.8 um above a 6.9 um GCell line. The trial with ``pin_access``, with
the two north macros moved up or down (all else equal):

==============================  ========
North row top edge over a line  Overflow
==============================  ========
0 um (moved down 0.80)          65
0.8 um (as built)               118
1.74 um (moved up 0.94)         0
5.6 um (moved up 5.20)          98
==============================  ========

At 1.74 um the top edge sits as far into its GCell as the bottom edges of all rows do (1.75 um),
which route clean. ``flow/setup.tcl`` now stacks row 1 with a 1.74 um offset; the other rows
keep theirs, and the read channel under row 1 grows from 80.26 to 81.20 um.

With the lifted row (commit 92e416b, rebuilt from synthesis in a fresh work folder; the netlist was
byte-identical) the flow's global route ended with no overflow: 330,197 of 1,214,274 tracks used
(27.2 %), 60 rounds, 2:48 at 12 threads. The repair that the flow then makes on the global-route
parasitics stopped the run twice with GRT-0232 (routing congestion too high): once in the flow's
``global_route -end_incremental`` after 277 buffers of repair_design (commit a47e991's flow and
again with ``-allow_congestion`` added to the incremental start, commit ef2ffd3), and once inside
``repair_design`` itself when called from the stage's hook (commit 913fd2f). From commit 5b293fb the
flow skips repair on global-route parasitics (``SKIP_INCREMENTAL_REPAIR``); the stage only reports,
and the last repairs are made on the routed database (``make eco-a``). On the global routes of that
run, both corners loaded: setup -0.66 ns (TNS -4.93 ns), hold -0.58 ns, 610 transitions over the
flow's 1.0 ns, 972 nets over the antenna ratio before any repair.
