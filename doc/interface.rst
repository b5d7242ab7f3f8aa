=============================
Oruro-RDC ports and registers
=============================

The slice takes samples on its west edge, passes the partial sum and the pattern bus from north to south, and is
configured over AHB-Lite on its east edge. Every clk_smp port is registered at its pin. The formats, the pipeline
and the sequencer are specified in *Oruro-RDC receive delay-and-sum slice*, which this document calls the plan.
How four slices are joined and run in the chip is given in *Oruro-RDC integration notes*.

Ports
=====

Budgets apply in func mode and count from the mean clock arrival at the registers. Minimum delays are 0 ns, every
input is driven by ``sky130_fd_sc_hd__buf_4`` and every output drives 20 fF. A port with no budget below is held
to the default of 6.7 ns, and in shift mode every port is held to 20 ns.

==================  ===  =====  =======  =====  ======================
Port                Dir  Width  Clock    Edge   Budget
==================  ===  =====  =======  =====  ======================
``clk_smp``         in   1               east
``hclk``            in   1               east
``rst_smp_n``       in   1      async    east   low for 160 ns or more
``hresetn``         in   1      async    east   low for 160 ns or more
``smp_valid``       in   1      clk_smp  west   5.3 ns in
``smp_first``       in   1      clk_smp  west   5.3 ns in
``smp_data``        in   96     clk_smp  west   5.3 ns in
``psum_in_valid``   in   1      clk_smp  north  6.0 ns in
``psum_in_data``    in   24     clk_smp  north  6.0 ns in
``pat_in``          in   128    clk_smp  north  6.7 ns in
``psum_out_valid``  out  1      clk_smp  south  6.0 ns out
``psum_out_data``   out  24     clk_smp  south  6.0 ns out
``pat_out``         out  128    clk_smp  south  6.7 ns out
``seq_start``       in   1      clk_smp  east   6.7 ns in
``hsel``            in   1      hclk     east   8 ns in
``hwrite``          in   1      hclk     east   8 ns in
``hready``          in   1      hclk     east   8 ns in
``haddr``           in   13     hclk     east   8 ns in
``htrans``          in   2      hclk     east   8 ns in
``hsize``           in   3      hclk     east   8 ns in
``hwdata``          in   32     hclk     east   8 ns in
``hreadyout``       out  1      hclk     east   8 ns out
``hresp``           out  1      hclk     east   8 ns out
``hrdata``          out  32     hclk     east   8 ns out
``scan_en``         in   1               east   static in func
``test_mode``       in   1               east   static in func
``scan_in``         in   8      shift    east   20 ns in
``scan_out``        out  8      shift    east   20 ns out
==================  ===  =====  =======  =====  ======================

``smp_data`` is ``LINES*3`` bits wide, 96 at 32 lines. ``scan_out`` is tied low in RTL and driven by the chains
once the flow has stitched them.

At the ports the slice behaves as follows:

* The own sum of sequence frame ``f`` is due at edge ``k3(f) + 10 + PSUM_DELAY``. The slice above must present its
  partial sum for that frame so that it is sampled at that edge.
* A partial sum sampled at edge ``a`` leaves on ``psum_out_*`` from the register loaded at ``a+2``, so the slice
  below samples it at ``a+3``. ``psum_out_data`` is 0 whenever ``psum_out_valid`` is 0.
* ``pat_out`` is ``pat_in`` delayed by exactly 2 clk_smp cycles.
* One beam sample leaves every 4 cycles while frames arrive back to back.

Registers
=========

All registers live in the clk_smp domain. Addresses are byte addresses on ``haddr[12:0]``, and only word accesses
are accepted. Bits not listed read 0 and are ignored on write.

==========  =============  ======  ====================================  ======================
Address     Name           Access  Contents                              Reset
==========  =============  ======  ====================================  ======================
0x000       ID             RO      0x5244 in [31:16], LINES in [15:8],   0x5244_2001 at 32 lines
                                   0x01 in [7:0]
0x004       CTRL           RW      see below                             0
0x008       STATUS         RW      see below                             0
0x040+4e    EVENT[e]       RW      e = 0 to 15, see below                LENGTH 16, ROLE 0
0x100+4l    WEIGHT0[l]     RW      [7:0] weight of line l, role 0        0
0x180+4l    WEIGHT1[l]     RW      [7:0] weight of line l, role 1        0
0x800+4a    TABLE0[a]      RW      delay table word, role 0              none (SRAM)
0x1000+4a   TABLE1[a]      RW      delay table word, role 1              none (SRAM)
==========  =============  ======  ====================================  ======================

A table index is ``a = {event[3:0], line[4:0]}``. For example, the role 1 word of event 2 and line 5 is at
0x1000 + 4 x (2 x 32 + 5) = 0x1114. Words of a line at or above ``LINES`` are unmapped, for weights and tables
alike.

========  =============  ====  ===============================================================
Register  Field          Bits  Meaning
========  =============  ====  ===============================================================
CTRL      ARM            0     Arms the sequencer. Written to 1 in IDLE it starts the prefetch
CTRL      CHAIN_HEAD     1     The slice uses zero in place of ``psum_in``
CTRL      EVENTS         7:4   Index of the last event of a sequence (0 to 15)
CTRL      PSUM_DELAY     12:8  The slice's chain delay in clk_smp cycles (0 to 31)
STATUS    STATE          1:0   Read only. IDLE 0, PREFETCH 1, READY 2, RUN 3
STATUS    CLAMP          8     Sticky, a read pointer was clamped
STATUS    START_IGNORED  9     Sticky, a ``seq_start`` was ignored
STATUS    PSUM_MISS      10    Sticky, an own sum was due with no valid ``psum_in``
EVENT[e]  LENGTH         15:0  Frames in the event, 16 to 65535
EVENT[e]  ROLE           16    Role of the event, which selects its table and weights
========  =============  ====  ===============================================================

START_IGNORED is set at the clk_smp edge after the one that samples its ``seq_start``, or after ``k3(last)`` for a
back-to-back start that a cleared ARM refuses. PSUM_MISS is set at the edge after the own sum's due edge, which
samples ``psum_in``, and CLAMP at the second edge after the one that samples a beat whose pointer is clamped. Sticky
bits are cleared by writing 1 to them. If an event sets a bit in the same cycle as a write clears it, the bit stays
set.

AHB-Lite
========

The slave accepts a transfer in its address phase when ``hsel``, ``htrans[1]`` and ``hready`` are all 1. It latches
address, direction and size, takes ``hwdata`` in the first data-phase cycle, and holds ``hreadyout`` low until the
clk_smp side has answered through the crossing. A transfer with ``htrans[1]`` = 0 (IDLE or BUSY) gets a zero-wait
OKAY. When idle the slave drives ``hreadyout`` = 1 and ``hresp`` = 0.

The number of wait states depends on the phase of the two clocks and on the register. A register access takes about
7 to 10 hclk wait states, a weight read about 1 more and a table read about 2 more. A table read shares port 1 of
its table with the prefetch, so a read that arrives while the prefetch of that table runs waits until the prefetch
has ended. That adds up to 32 clk_smp cycles (about 22 hclk wait states), so a table read in PREFETCH or RUN can
take up to about 33 wait states. A transfer in the first three hclk cycles after ``hresetn`` rises waits up to 3
cycles more (see Resets). The testbench must not count on an exact number. It may treat more than 20 wait
states as a fault, or more than 40 for a table read.

An OKAY read puts its data on ``hrdata`` in the last cycle of its data phase, the one with ``hreadyout`` = 1.
``hrdata`` is 0 in every other cycle, including wait states, write responses and ERROR responses. An ERROR takes
the usual two cycles, first ``hresp`` = 1 with ``hreadyout`` = 0, then ``hresp`` = 1 with ``hreadyout`` = 1. A
transfer that ends in ERROR changes nothing. These transfers end in ERROR:

* ``hsize`` other than 3'b010, or ``haddr[1:0]`` other than 0
* an unmapped address, which is any address not in the register table (for example 0x00C to 0x03C, 0x080 to 0x0FF,
  0x200 to 0x7FF and 0x1800 to 0x1FFF), and weights and table words of lines at or above ``LINES``
* a write to ID
* a write to EVENT[e] with LENGTH below 16
* a write that the sequencer state does not allow (see below)
* every transfer while the hclk side sees the clk_smp logic in reset

Writes by state
---------------

The clk_smp side carries out one transfer at a time, in one cycle, and judges a write by the sequencer state in
that cycle. Reads of any mapped address are allowed in every state.

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 24 28

   * - Write
     - IDLE
     - PREFETCH
     - READY
     - RUN
   * - CTRL with ARM = 0 and the other fields unchanged (clears ARM)
     - ok
     - ok
     - ok, goes to IDLE at once
     - ok, ARM reads 0 at once and the state goes to IDLE at the end of the sequence
   * - any other CTRL write
     - ok
     - ERROR
     - ERROR
     - ERROR
   * - EVENT[e]
     - ok
     - ERROR
     - ERROR
     - ERROR
   * - WEIGHT
     - ok
     - ERROR
     - ok, applies at once
     - ERROR
   * - TABLE
     - ok
     - ERROR
     - ok, see below
     - ERROR
   * - STATUS (write 1 to clear)
     - ok
     - ok
     - ok
     - ok

A CTRL write with ARM = 1 in IDLE moves to PREFETCH, and the prefetch uses the EVENTS and ROLE values in force
after that write. Setting ARM again in any other state is refused, so once ARM is cleared during a run the slice
must return to IDLE before it can be armed. A TABLE write in READY to a word of event 0 in the table of
``EVENT[0].ROLE`` also writes that line's shadow, because event 0 has already been fetched.

Where requests meet
===================

Table ports
-----------

AHB writes use port 0 of a table macro, while AHB reads and the prefetch share port 1. Table writes are refused in
PREFETCH and RUN, the only states in which the prefetch runs, so a write on port 0 never meets a prefetch read. An
AHB read goes to port 1 only in a cycle without a prefetch read of its table, and one that arrives during a
prefetch waits for the prefetch to end, as given under AHB-Lite. In a sample memory the read address is 1 to 126
frames behind the write address, so a read never meets the write of the same word.

seq_start
---------

Let ``ks`` be the edge that samples ``seq_start`` = 1. Each sampled 1 counts as one request, so a level held for
several cycles is several requests.

.. list-table::
   :header-rows: 1
   :widths: 42 42 16

   * - State in the cycle after ``ks``
     - Outcome
     - START_IGNORED
   * - IDLE or PREFETCH
     - ignored
     - set
   * - READY with ARM = 1
     - starts a sequence. Frame 0 is the first frame whose beat 0 is sampled at or after ``ks``
     - unchanged
   * - READY with ARM = 0 (cleared at ``ks`` or before)
     - ignored, the state goes to IDLE
     - set
   * - RUN, before the last frame of the last event
     - ignored
     - set
   * - RUN, at beat 0, 1, 2 or 3 of the last frame of the last event, or between two of them
     - next sequence starts at the next frame, back to back. Further requests in the same window start nothing more
     - unchanged
   * - same, ARM cleared at or before ``k3(last)``
     - ignored, the sequence drains and ends
     - set
   * - RUN, in the drain after beat 3 of the last frame. RUN ends at edge ``k3(last) + 12 + PSUM_DELAY``, so a
       request sampled at that edge or later finds READY or IDLE
     - ignored
     - set
   * - during a clk_smp reset and its first two edges
     - ignored
     - unchanged

A second request in the cycles after a start in READY falls in RUN and is ignored and flagged.

ARM cleared near the last frame
-------------------------------

The sequencer decides a back-to-back start at the edge that samples beat 3 of the last frame, ``k3(last)``. A clear
of ARM carried out at or before ``k3(last)`` wins over a ``seq_start`` of the last frame. The ``seq_start`` is
ignored, START_IGNORED is set, and after the drain the state goes to IDLE. A clear carried out after ``k3(last)``
belongs to the next sequence if one starts back to back, and that sequence then ends in IDLE. Without a
back-to-back start it ends the drain in IDLE. Because the AHB crossing is not cycle
exact in clk_smp, the testbench tells the two cases apart from the outcome. It must see one of them whole, never a
restart together with START_IGNORED, and never a missing restart without it.

Writes close to seq_start
-------------------------

A WEIGHT or TABLE write whose OKAY response the master has seen before it asserts ``seq_start`` applies to the whole
sequence. A write still in flight when ``seq_start`` is sampled is judged by the state in the cycle it is carried
out, so it either ends in ERROR (RUN) or is applied (READY). An applied weight reaches every beam sample of the
sequence. An applied shadow write reaches its line's event 0 in this sequence or only from the next one, and the
table always holds the new word.

Partial sums
------------

The outcome depends on whether an own sum is due at the edge where the partial sum from above is sampled (due
edges are defined in the plan under Partial sums).

===============================================  ===============================================
At the edge where the partial sum is sampled     Result
===============================================  ===============================================
own sum due, ``psum_in_valid`` = 1               ``psum_out = psum_in + own sum``, valid
own sum due, ``CHAIN_HEAD`` = 1                  ``psum_out = own sum``, valid, ``psum_in`` ignored
own sum due, ``psum_in_valid`` = 0, not head     own sum discarded, ``STATUS.PSUM_MISS`` set, nothing sent
no own sum due, ``psum_in_valid`` = 1, not head  ``psum_in`` passed on unchanged
no own sum due, ``psum_in_valid`` = 0            nothing sent
===============================================  ===============================================

These rules hold in every state, so the tail of a previous sequence crosses a slice that has just started
unchanged. With CHAIN_HEAD set, ``psum_in_valid`` is ignored entirely. The own-sum FIFO holds 8 entries and can't
overflow, because an entry waits at most 31 cycles and own sums are at least 4 cycles apart. An empty FIFO simply
means that no own sum is due, so a valid ``psum_in`` passes through. Only an own sum that finds no partial sum sets
PSUM_MISS.

Pointer clamp
-------------

A pointer outside 1 to 126 reads at 1 or 126 with ``frac`` = 0 and sets CLAMP. The beam sample is still computed
and sent.

Resets
======

What each reset does inside the slice is given in the plan under Resets, and what the top must do in *Oruro-RDC
integration notes*, section *Clocks and resets*. The order in which the pins rise is free. Edge numbers below
count rising edges after the pin rises, for a pin that rises at least a setup time before an edge. They are
clk_smp edges for the clk_smp ports and hclk edges for the AHB.

.. list-table::
   :header-rows: 1
   :widths: 18 42 20 20

   * - Ports
     - ``rst_smp_n`` alone
     - ``hresetn`` alone
     - Both
   * - AHB
     - A transfer judged while the hclk side sees clk_smp in reset ends in ERROR and changes nothing. The hclk
       side sees the reset within 2 hclk edges after the pin falls, and sees clk_smp out of reset at most 2
       clk_smp and 2 hclk periods (66.7 ns) after the pin rises. A transfer accepted at hclk edge 1 therefore
       ends in ERROR, and every transfer accepted after the 66.7 ns is served
     - While low, no transfer is accepted and the slave drives ``hreadyout`` = 1, ``hresp`` = 0 and ``hrdata``
       = 0. After the rise every transfer is served. One sampled at edge 1, 2 or 3 gets 3, 2 or 1 extra wait
       states, and one from edge 4 on gets none
     - Transfers at hclk edges 1 to 3 after ``hresetn`` rises get the extra wait states and are then judged as
       under ``rst_smp_n``. None is answered OKAY without taking effect
   * - ``smp_valid``, ``smp_first``, ``smp_data``
     - Ignored while low and at edges 1 and 2. Sampled from edge 3 on, and the first valid beat counts as beat 0
       of sample index 0
     - Untouched
     - As under ``rst_smp_n``
   * - ``psum_in_*``, ``psum_out_*``
     - ``psum_in`` is ignored while low and at edges 1 and 2, and ``psum_out_*`` stays 0 through edge 4. A
       partial sum sampled at edge 3 passes unchanged, because CHAIN_HEAD is 0 and no own sum is due, and
       leaves from the register loaded at edge 5
     - Untouched
     - As under ``rst_smp_n``
   * - ``seq_start``
     - Ignored while low and at edges 1 and 2, and START_IGNORED stays 0. A 1 sampled at edge 3 or later finds
       the state IDLE, so it is ignored and sets START_IGNORED
     - Untouched
     - As under ``rst_smp_n``
   * - ``pat_in``, ``pat_out``
     - ``pat_out`` is 0 while low and through edge 3. ``pat_in`` is ignored at edges 1 and 2, and the
       ``pat_in`` sampled at edge 3 shows on ``pat_out`` after edge 4
     - Untouched
     - As under ``rst_smp_n``

While ``hresetn`` is low the clk_smp logic runs on, and its registers and sequence are untouched. After a clk_smp
reset the registers hold their reset values and STATE is IDLE. The sample memories keep their contents against a
sample index that restarts at 0, so the testbench streams 128 frames before the next sequence.

AHB in the first cycles after hresetn
-------------------------------------

The reset synchronizer holds the slave for hclk edges 1 and 2 after ``hresetn`` rises, and the slave's view of
the clk_smp reset starts from reset and needs edges 3 and 4 to settle. A transfer sampled at edge 1 or 2 is
therefore kept in two flops that only the ``hresetn`` pin clears, and they pull ``hreadyout`` low from the next
cycle on. At edge 3 the
slave takes it up as if it had been accepted there, and it latches the transfer only at edge 5, once the view has
settled. A transfer sampled at edge 3 also waits for edge 5, and one sampled at edge 4 reaches it in the usual
way. For example, an ID read sampled at edge 1 sees ``hreadyout`` low from edge 1 on, is latched at edge 5 and
from there goes on exactly as a read sampled at edge 4.

Such a transfer waits at most 3 hclk cycles more than it would at edge 4. A register access in the first cycles
therefore takes at most 13 wait states, and a table read that meets a prefetch about 36. It ends like any other
transfer, with OKAY and its effect, or with ERROR for one of the reasons under AHB-Lite, among them a clk_smp
logic that the hclk side still sees in reset.

The pin clears the two flops as it falls, so ``hreadyout`` is 1 from the fall of ``hresetn`` in every case, also
when it falls again while such a transfer waits, and the waiting transfer is dropped. Their release is not
retimed, which relies on the bus keeping to AMBA in reset, as *Oruro-RDC integration notes* asks of the top
(section *Clocks and resets*): at the edge where the pin rises, ``htrans`` is IDLE, so the flops stay 0 however
the release falls against that edge.

Transfers cut by a reset
------------------------

A transfer in flight when a reset is asserted completes whole or not at all, and it is never replayed after the
reset. The address, write data and response registers of the crossing are never reset, so a reset can't change
them under a capture.

* ``rst_smp_n`` asserted: the transfer ends in ERROR once the hclk side sees the reset, unless its acknowledge
  arrived first, in which case it ends normally. A register write is then undone by the reset anyway.
* ``hresetn`` asserted: the bus is reset with the slave and no response is given. A request that had already
  reached the clk_smp side is carried out, and one still in the synchronizer is dropped. A read that still waits
  for the prefetch or for its data when the clk_smp side sees the reset is dropped there, so no answer of a cut
  transfer reaches a later one.

A table write cut by either reset leaves the word with either its old or its new value, never a mix, and no other
word changes. The response does not tell which, so the testbench reads the word back. The flops that drive the
macro's address, data and write enable are never reset, and the chip selects are cleared only at a clock edge, so
a reset never moves a macro input inside its setup window.
