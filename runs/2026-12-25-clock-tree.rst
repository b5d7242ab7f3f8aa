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
