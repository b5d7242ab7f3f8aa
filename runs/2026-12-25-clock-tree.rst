Clock tree without latency balancing, and the A repairs made to see their own nets
==================================================================================

This record covers what the sign-off of the A database of commit 0dac05b (run record *A database repaired
and routed again*) was read for, the changes that followed (commits f8bd9c8, db6635e and 2359df1), and the
flow and ECO runs that rebuilt A with them.

What the first A's misses came from
-----------------------------------

Read from sign-off's reports and parasitics of that run (``timing/func/ss_100C_1v60``, ``parasitics``) and
from the flow's clock-tree log (``4_1_cts.log``):

* **Port skew.** The tree builder split clk_smp into a tree for the 177 clock gates and one for the 2,311
  ungated registers, and its latency balancing (CTS-0033/0036) put 19 delay buffers ahead of the register
  tree: four in a row (``delaybuf_15`` to ``_18``) add 2.2 ns at ss. It also put 487 dummy loads on the tree.
  At sign-off a port register behind the register tree (``smp_reset.release_stages[1]``) was clocked at
  6.79 ns and one behind a clock gate at 4.82 ns; without the four delay buffers the first would have been at
  about 4.56 ns. The clk_smp port itself drove 362 fF (353 fF allowed by its driving cell) with a 1.55 ns
  transition.
* **Transitions and capacitance after the ECO.** The ECO's repairs ran on extracted parasitics alone
  (``read_spef`` without any estimate), so every net that a repair made or changed had no parasitics at all
  (EST-0027, wire load models). The worst transition at sign-off, 4.32 ns on
  ``lanes[1].datapath.write_address[8]/SCD``, sits behind ``load_slew10554``, a buf_1 that ``repair_design``
  put on 1.6 mm of scan wire (233.7 fF against 81.5 fF). Nets driven by an SRAM are not repaired at all: on
  the A database, ``repair_design`` left 13 SRAM ``dout1`` pins over their 27.6 fF, with or without the
  estimates.
* **Antennas.** ``check_antennas`` on the A database found the same 86 nets as sign-off. With every placed
  cell locked, ``repair_antennas -ratio_margin 30`` on the detailed routes put in 378 diodes and left no net
  over the ratio before the reroute.

Clock tree without the balancing
--------------------------------

The clock tree step run again on the placed database of commit 2f613d3 with ``-no_insertion_delay
-dont_use_dummy_load`` (commit f8bd9c8): one tree of 2,488 sinks, path depth 5 to 6, 290 leaf buffers, no
delay buffers, no dummy loads. Clock arrivals at the slow corner on placement parasitics
(``estimate_parasitics -placement``, flow SDC), for the 275 clk_smp port registers that sign-off's paths
name:

=====================  ==========  ==========  ==============  =====================
tree                   mean (ns)   p5 (ns)     p95 (ns)        over 0.5 ns from mean
=====================  ==========  ==========  ==============  =====================
with balancing (old)   5.314       4.848       5.819           50
without (new)          3.676       3.319       4.041           4
=====================  ==========  ==========  ==============  =====================

On the old tree the routed arrivals (sign-off, ss) came 1.23 ns later than these estimates, with a spread of
0.17 ns in that difference, so that 115 of the 275 lay over 0.5 ns from their mean after routing.

Changes to the A repairs
------------------------

* Placement estimates first, extracted parasitics over them, so that new and changed nets are estimated.
* A clkbuf_16 at any clock port whose net spans over 200 um (clk_smp), and a buf_4 at any SRAM output whose
  net spans over 80 um (64 pins on the A database, legalized within 12 um).
* Port registers more than 0.25 ns from their mean arrival (slow corner, extracted) move their clock pin to
  the leaf net within 150 um, of the same clock and clock gate, that brings them nearest the mean. On the new
  tree's placement estimates this moved 31 pins and took the registers over 0.3 ns from 102 of 422 to 38.
* Antennas repaired again on the detailed routes, three rounds at most, each followed by the router.
* Hold margin 0.1 ns (0.05 before, which left 24 endpoints at tt after the new route).

Flow and A, first attempt
-------------------------

Clean clone at commit f8bd9c8; placement and the stages before it taken from the rebuild of commit 2f613d3, whose
inputs to those stages are the same (content stamps equal). Clock tree 1:12 and repair, global route 5:38 with
no overflow (317,126 of 1,261,581 tracks, 25.1 %), antenna repair on the global routes (1,381 violations before,
39 after, 9,298 diodes in the design), detailed route 0 violations after 17 rounds in 23:59, all at 8 threads. The
flow's own final report (flow SDC) read setup -0.33 ns and TNS -0.69 ns, against -0.73 and -1.28 with the old
tree, and its router check 102 nets over the antenna ratio.

``make eco-a`` of commit 339354a at 8 threads (its first try, at commit 2359df1, stopped on DRT-0222: the
balancing had emptied five leaf nets, whose drivers then had no guide):

* clk_smp port registers: 422, mean arrival 4.399 ns at ss on the extracted flow route, 220 more than 0.25 ns
  from it and none more than 0.534 ns; 83 clock pins moved, 3 flip-flops taken off upper tree nets, 5 idle
  leaf buffers removed.
* clk_smp buffered at its pin; 72 SRAM outputs buffered; 5 scan ports buffered.
* ``repair_design``: 347 transition, 4 fanout and 32 capacitance violations, 270 resized, 91 buffers. Hold: 119
  endpoints, 34 buffers (100 ps margin).
* Global route of the whole design, setup +0.29 ns and hold +0.02 ns on its estimates. Detailed route 0
  violations; antennas 68 nets, then 13, then 3 after the three repair rounds (each with its reroute).

Sign-off of that A (``make signoff``, 8 threads, 678 s for the command). It first said SIGNOFF FAIL, only
because slack no longer failed under its pending row; with that row taken out, the same ``make signoff`` (6
threads) gave SIGNOFF OPEN with 26 checks passing:

==========================  ====================================  ==========================================
item                        A of commit 0dac05b                   A of commit 339354a
==========================  ====================================  ==========================================
setup at ss / tt / ff       +0.310 / +4.638 / +5.173 ns           +0.647 / +4.555 / +5.025 ns
hold at ss / tt / ff        -0.022 / -0.158 / -0.107 ns           +0.323 / +0.040 / +0.046 ns
antenna                     86 nets                               3 nets
port skew ss / tt           1.146 / 0.648 ns                      1.221 / 0.711 ns (107 and 1 of 432 over)
clock slew at tt            470 ps, 15 pins over                  623 ps, 78 pins over
transition at ss            98 pins over (worst 4.32 ns)          9 pins over (worst 1.722 ns)
capacitance at ss           28 pins over                          10 pins over (SRAM dout1, up to 126.2 fF)
clk_smp mean arrival, ss    5.617 ns                              3.919 ns
power                       132.7 mW (clock 14.3)                 128.5 mW (clock 10.4)
cell area                   408,151 um2                           398,174 um2
hold buffers                1,001 (2.45 %)                        464 (1.17 %)
==========================  ====================================  ==========================================

DRC (0 markers), LVS (10 of 10), IR drop (0.046 %) and the other 22 checks pass as before. Own scripts: psum
paths (internal 1.073 and 2.221 ns), hold share, floorplan, scan flush, pattern stages and reset-X pass; the B
count estimate (``tests/physical/eco_count.tcl``) failed its legalization check (DPL-0033, two conb_1 cells
within their padding of new buffers).

What is left and why:

* 64 of the 78 slow clock pins sit on one leaf, ``clknet_leaf_114_clk_smp``, which took 64 moved port registers
  (``pattern.first_stage``) as the earliest leaf near the north edge. The others are on the register file's two
  gated control leaves, which span 442 and 975 um, and on three other leaf nets over 400 um.
* The latest port register, ``regs.psum_delay[2]`` (5.14 ns at ss against a mean of 3.919 ns), is on one of
  those gated leaves, which the balancing can't leave (it moves a pin only among leaves of one clock gate).
* The SRAM outputs still over 27.6 fF have their capture flip-flop within 80 um of the pin, so they got no
  buffer, but their routes detour through the read channel (``lanes[3]`` ``dout1[8]``: sink 44 um away,
  103.9 fF, seven antenna diodes).

B stepping on that A
--------------------

The first B, with the full route of A's repairs (on the A of commit 0dac05b), added 2,267 cells, most of them
antenna diodes on nets that B had not touched: 5.24 % added or resized against the 2 % allowed. B now routes
incrementally (commit 1bf6cf3). A trial on that A showed that a second ``pin_access`` before the incremental
global route's end made it drop every wire in the design, and that the detailed route keeps the existing wires
of the nets that it is not asked to change (one cell's three nets taken off: 8 violations after the first round,
every net routed).

On the A of commit 339354a (scripts of commit ee099d3; its first try stopped in the legalization check on two
``conb_1`` cells within their padding of new buffers, and tie cells now stay free):

* B constraints at the start: setup +0.04 ns, hold +0.02 ns (extracted). ``repair_design``: 111 transition,
  14 fanout and 1 capacitance violations, 54 resized, 74 buffers; no hold violation. One SRAM output buffered.
* 270 changed nets routed again. The detailed route stopped once on DRT-1231
  (``pattern.first_stage[69]/RESET_B``), whose net was taken off and routed again; then 0 violations, and
  antennas 14, 3, 1 and 0 nets over the three repair rounds.
* Changes: 151 added, 54 resized, 31 moved, none removed, of 43,876 instances: 0.47 % and 0.07 %. The added
  cells are 76 antenna diodes, the transition repair's 74 buffers (57 of them clkdlybuf4s15_1, which the
  resizer picked as buffers) and the SRAM output's buf_4; the whole list is in
  ``runs/2026-12-25-clock-tree-b-changes.txt``.

Its sign-off (``signoff run signoff/oruro_rdc_b.toml --record``): SIGNOFF OPEN, 27 checks pass (antenna with 0
nets, drc, lvs, equiv and rtl among them).

======================  =====================================================
item                    B on the A of commit 339354a
======================  =====================================================
setup ss / tt / ff      +0.628 / +4.546 / +5.025 ns
hold ss / tt / ff       +0.304 / -0.0007 / +0.013 ns (60 ps uncertainty)
transition              438 pins over 1.0 ns at ss (worst 1.524 ns), 1 at tt
capacitance             1 pin (``lanes[7]`` ``dout1[16]``, 31.1 fF)
clocks                  as A: port skew 1.235 ns at ss, clock slew 633 ps at tt
power                   128.5 mW
======================  =====================================================

B's repairs fix transitions to the SDC's 1.0 ns on placement estimates of the nets that they change, and the
unchanged long nets keep their extracted values; the 438 pins lie between 1.0 and 1.524 ns at ss, which a
margin on B's transition repair would aim at.

A with the long leaves split
----------------------------

A trial of commit a02d11a, made with ``flow/eco.sh`` by hand on the same flow database into a folder of its own
(8 threads), added two clock steps ahead of the balancing: every leaf net over 400 um (6 nets) split under 14
clkbuf_8, and at most three moved registers a leaf (34 pins moved). Its detailed route kept one met4 spacing
violation between VDD and ``net9971`` through every reroute, and one antenna net was left. Sign-off of it with
``--only slack,clocks,electrical,antenna,routing`` and its own ``--out``:

==========================  ============================  ============================
item                        A of commit 339354a           trial of commit a02d11a
==========================  ============================  ============================
setup at ss                 +0.647 ns                     +0.352 ns
hold at ss / tt / ff        +0.323 / +0.040 / +0.046 ns   -0.091 / -0.245 / -0.111 ns
port skew ss / tt / ff      1.221 / 0.711 / pass          1.761 / 0.985 / 0.622 ns
clock slew at tt            623 ps, 78 pins over          passes
transition / capacitance    9 / 10 pins at ss             18 / 11 pins at ss
antenna                     3 nets                        1 net
==========================  ============================  ============================

The split put one more buffer ahead of the register file's gated control registers, so ``regs.psum_delay[2]``
came even later (5.862 ns at ss against a mean of 4.101 ns) and ``regs.chain_head``'s scan input missed hold
after the new route. The two steps were taken out again (the commit after a02d11a). What the trial shows is that
the clock-slew misses are the long and overloaded leaves; what it leaves open is a way to make the gated port
registers earlier instead of later.
