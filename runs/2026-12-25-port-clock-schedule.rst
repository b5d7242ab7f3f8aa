Port registers' clocks scheduled against the mean of every register
===================================================================

This record covers what the sign-off of the A of commit 339354a (run record *Clock tree without latency
balancing, and the A repairs made to see their own nets*) was read for, the ECO changes that followed (commits
12f43c6 to b32e444) and the runs that rebuilt A and B with them. The flow database is the same as in that
record (flow of commit f8bd9c8).

What the port skew and the B transitions came from
--------------------------------------------------

Read from that sign-off's ``timing/func/ss_100C_1v60/sta.tsv`` and from the project's own sessions on its layout and
parasitics:

* **The mean.** Sign-off holds the port registers within 0.5 ns of the mean clock arrival of *all* of the
  clock's registers (6,178 clk_smp sinks, 3.919 ns at ss), not of the port registers. About half the
  registers sit behind clock gates, one gate and two buffers deeper than the ungated leaves, so that mean lies
  late. The port registers' own mean was 3.626 ns, and 102 of the 107 registers over the window were early.
  The old balancing aimed at the port registers' own mean (4.399 ns on the flow database) and moved 64 of
  them onto one leaf, which then reached 623 ps of clock transition at tt.
* **Scan ports.** A scan output is a port, and in functional mode the last flop of each chain keeps its path
  to it, as the first keeps its scan data check from ``scan_in``. Three chain ends sit on gated leaves of the
  register file: ``regs.psum_delay[2]`` (chain 4) at 5.14 ns behind ``regs.ctrl_gate``, and two event
  registers at 4.53 ns.
* **B transitions.** ``repair_design`` judges transitions on its own placement estimates, whatever parasitics
  the session has read: with only the extracted parasitics loaded it found the same 111 misses as with the
  estimates. Sign-off found 47 nets over 1.0 ns at ss on B (438 pins, 348 of them antenna diodes), long SRAM
  address, write data and weight nets whose routes detour.

Changes
-------

* Port registers more than the window early at ss (0.25 ns on the first A pass) get a clock buffer of their
  own behind their leaf, whose cell is picked from clkbuf_8 down to clkdlybuf4s50_1 for the mean arrival of
  its registers nearest the clock's mean, with their clock transition at most 250 ps at ss; a clock delay cell
  goes ahead where that is not enough. A clock gate with a port register more than the window late moves its
  clock pin up the tree. Chain heads and ends count as port registers.
* Leaf nets over 400 um are split under clkbuf_8 (the step of commit a02d11a), ahead of the schedule.
* Every SRAM output gets a buf_4 at its pin in A (640), since outputs whose capture flop was within 80 um still
  reached 126 fF.
* Nets that still come within 5% of the transition limit on the extracted parasitics are repaired again on
  their own, every other net held dont_touch, with a 40% slew margin, up to three rounds; in the incremental
  passes with repeaters on wires over 300 um.
* Setup repair ahead of hold repair in A. A runs in two passes: the second reads the routed first pass,
  schedules port registers again at 0.35 ns and routes only what it changes. B's hold margin is 30 ps.

Trials
------

**Schedule on the flow database.** A session on the routed flow database with its extracted parasitics, the
steps of commit 12f43c6 and the flow SDC (placement estimates for the nets that the steps make):

=============================  ==================================  ==================================
item                           before                              after the clock steps
=============================  ==================================  ==================================
mean arrival at ss             4.571 ns                            4.586 ns
port registers over 0.5 ns     117 early, 3 late (of 426)          none
port registers over 0.25 ns    n/a                                 none (worst -0.245 ns)
cells added                                                        48 delay buffers, 14 split buffers
clock gates moved up                                               4 (``regs.ctrl_gate`` by 0.90 ns)
=============================  ==================================  ==================================

**B on the A of commit 339354a** (scripts of commit 12f43c6, 6 threads, sign-off ``--only
slack,electrical,clocks`` with its own ``--out``). The transition pass took 114 nets in its first round
(93 resized, 25 buffers) and then found the same 18 nets twice without changing them. B added 286 and resized
138 of 43,876 instances (0.97 %) and moved 80 (0.18 %). Hold was met (+0.035 ns worst), setup +0.615 ns at ss.
Transitions over 1.0 ns at ss fell from 438 pins to 155, but the worst grew to 2.242 ns: the pass had upsized
``place7373`` (buf_6 to buf_12), which drives two gates 715 um away, and the incremental route then took the net
round a 2.4 mm detour (0.485 pF of wire); ``place7818`` (buf_6) reached 556.5 fF the same way. Commit 97dafdd
adds the repeaters for the incremental passes.

**First A pass of commit 97dafdd** (sign-off ``--only slack,electrical,clocks`` on ``eco_a1/6_1_fill.odb``;
the delay buffers' nets shared their buffers' names, which came to light only later, so those nets had no
parasitics in this run and its clock figures are optimistic): port skew 0.663 ns at ss with 2 of 432 over, the worst the chain head ``lanes[7].datapath.fraction_captured[0]``,
which that commit did not count; tt and ff pass. Clock slew 161 ps at tt on 21 pins. Setup +0.770 ns, hold
-0.045 ns at ff on one endpoint. 211 transitions over 1.5 ns and 8 capacitance misses at ss after the full
route. Commit b32e444 counts the chain heads and schedules again in the second pass, which exists to repair
what the full route leaves.

A of commit b32e444
-------------------

``make eco-a`` of commit b32e444 in a clean clone on the flow database above, at 14 threads: the first pass
scheduled 272 port registers on 50 leaves and moved five clock gates up (``regs.ctrl_gate`` by 0.90 ns), split
six leaf nets under 14 buffers, buffered all 640 SRAM outputs, and routed the whole design again (antenna rounds
78, 17 and 2 nets). The second pass read the routed first pass (port registers all within 0.46 ns of the mean
there), moved ``regs.ctrl_gate`` up once more, repaired 10 nets with 9 repeaters and 19 hold endpoints, and
routed 245 changed nets again (antenna rounds 9, 2 and 5, then none at sign-off). Its router stopped twice on
DRT-1231 (a reset pin without access point) and went on after the script took those nets off.

Its first sign-off (``tests/signoff.sh``) stopped in every check that reads the written netlist: the delay
buffers and their nets were both named ``clock_delay_N``, and Yosys refused the second declaration. The same
run showed 38 nets without parasitics. ``flow/unique_names.tcl`` (commit df11c9a) renamed the 55 clashing nets
to ``clock_delay_N_net`` in the database, the name that the ECO now gives them from the start, and the
sign-off ran again:

==========================  ============================  ============================
item                        A of commit 339354a           A of commit b32e444
==========================  ============================  ============================
verdict                     OPEN, 26 pass                 OPEN, 26 pass
setup at ss                 +0.647 ns                     +0.783 ns
hold at ss / tt / ff        +0.323 / +0.040 / +0.046 ns   +0.045 / -0.023 / -0.024 ns
port skew ss / tt / ff      1.221 / 0.711 / 0.438 ns      0.432 / 0.261 / 0.156 ns
clock slew at tt            623 ps, 78 pins over          289 ps, 123 pins over
transitions over 1.5 ns     9 at ss                       none
capacitance misses          10 SRAM outputs               1 SRAM output (80.0 fF)
antenna                     3 nets                        0 nets
cell area                   398,174 um2 (25.0 %)          407,508 um2 (25.5 %)
hold buffers                464 cells, 1.17 %             646 cells, 1.59 %
power                       128.5 mW                      129.4 mW
==========================  ============================  ============================

The two hold misses are ``smp_data[0]`` and ``smp_data[1]`` into ``capture.current_samples[0]`` and ``[1]``,
whose clocks the schedule made later; the second pass repaired hold on placement estimates and left them. The
clock slew misses sit behind the clock delay cells: a clkdlybuf4s cell drives up to 15 registers itself, and the
250 ps that the schedule allowed at ss on estimated parasitics came to 289 ps at tt once routed. A delay cell
should drive one clock buffer, which drives the registers. The estimate of B's count (``eco_count``) now
legalizes (0.02 % changed) but leaves 370 transition misses, since it has no pass on extracted parasitics.

B on this A (``make eco`` of commit b32e444, 8 threads) repaired 117 nets in the transition pass's first round
(94 resized, 151 repeaters), then 10 and 9, and 3 hold endpoints. Its incremental detailed route started from
11,642 violations and was at 245 in its 13th iteration when this record was written, so B has no result on
this A.

Not run on this A: ``make handoff``.

Delay cells behind a clock buffer (after the run)
-------------------------------------------------

The last commit changes the schedule so that each group's clock buffer (clkbuf_8, _4 or _2, sized for 200 ps at
ss) drives the registers and up to two clock delay cells go ahead of it. It was tried only in a repair session on
the routed flow database, and that session read parasitics extracted from another database (the second pass's
start), so its arrivals are not comparable with those above. It shows the structure working: 45 buffers, 38 of
them behind one or two delay cells, every group within 0.23 ns of the mean, and at most 193 ps of clock
transition at ss on the estimated parasitics. It has not been through ``make eco-a``.
