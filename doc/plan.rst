=============================================
Oruro-RDC receive delay-and-sum slice
=============================================

Oruro-RDC is one receive slice of the row-column probe ASIC. It captures 32 receive lines of 12-bit samples,
keeps the last 128 samples of every line in SRAM, reads each line back at a delay that moves a little with every
sample, interpolates between the two samples around that delay, weights the result and adds the 32 contributions
to the partial sum that arrives from the slice above. One beam sample leaves every 4 clk_smp cycles.

The chip carries four slices for its 128 receive lines, stacked north to south so that the partial sum runs down
the chain from slice 0 (the chain head) to slice 3. Rows and columns of the probe trade the transmit and receive
roles between transmit events, so every line has two sets of delay tables and weights, one per role (role 0 and
role 1). The transmit sequencer's 128-bit pulse pattern bus crosses every slice north to south in exactly two
register stages, because the top has no room beside the slices.

The block is one flat level, ``oruro_rdc``, in sky130hd with ten ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. It
is planned at ``LINES`` = 32. The parameter can be set from 16 to 32 in steps of 4, in which case the sample bus
carries ``LINES/4`` lines a beat and there are ``LINES/4`` sample macros, while both table macros stay. At 16 lines
the chip carries eight slices. Every figure below is for 32 lines. The ports and registers are given in the
document *Oruro-RDC ports and registers*.

Units
=====

==========================  =======  ==========================================================================
Unit                        Clock    Contents
==========================  =======  ==========================================================================
``rdc_capture``             clk_smp  Capture registers at the west pins, beat counter, sample index
``rdc_lane`` (x8)           clk_smp  One sample memory, previous samples and weights of 4 lines, write port registers,
                                     read capture, interpolation, multiplier
``rdc_delay_engine`` (x8)   clk_smp  Live and shadow state of 4 lines, recurrence step, pointer clamp, read address
``rdc_sum``                 clk_smp  Adder tree, accumulation, own-sum FIFO with due times, psum registers and add
``rdc_sequencer``           clk_smp  States, event counter, role, table prefetch, event boundary flag
``rdc_table`` (x2)          clk_smp  Delay table memory of one role, port 0 for AHB writes, port 1 for the prefetch
                                     and AHB reads
``rdc_regs``                clk_smp  Configuration and status registers, event lookup, weight broadcast, receiving
                                     half of the register crossing
``rdc_ahb``                 hclk     AHB-Lite slave, sending half of the register crossing
``rdc_pattern``             clk_smp  Two register stages from ``pat_in`` to ``pat_out``, cleared by reset
wrappers                             ``rdc_sram_512x32``, ``rdc_clock_gate``, ``rdc_sync``, ``rdc_reset_sync``
==========================  =======  ==========================================================================

The macros block met1 to met4, so wide buses stay out of the middle of the core and data is stored where it is
used. Each lane holds the weights of its own four lines for both roles and picks the one for a beat by the role
that travels with it. The register file reaches them over a narrow broadcast (a write strobe, a 6-bit
``{role, line}`` select and 8 data bits) and reads them back through 8 bits from every lane, where a lane that
does not hold the selected line answers 0. The strobe and the read-back are registered, which costs a weight read
one clk_smp cycle. The sequencer in turn sends its current and next event index to the register file and gets
back only the LENGTH and ROLE it needs, rather than all 16 events.

Formats and arithmetic
======================

All arithmetic is exact and bit for bit the same in the reference model and the RTL.

Samples and frames
------------------

A sample is 12-bit two's complement. A frame is 4 valid beats of the sample bus. Beat ``p`` (0 to 3) carries lines
``(LINES/4)p`` to ``(LINES/4)p + LINES/4 - 1``, with line ``(LINES/4)p + m`` in ``smp_data[12m+11:12m]``, so at 32
lines it carries lines ``8p`` to ``8p+7``. Beat 0 has ``smp_first`` = 1. The beat
counter is set to 0 by a valid beat with ``smp_first`` = 1 and otherwise counts valid beats, wrapping from 3 to 0,
so a valid beat after beat 3 without ``smp_first`` starts a new frame. Frames normally arrive back to back at 75 MHz.
Gaps of ``smp_valid`` = 0 are allowed anywhere and only delay the pipeline. The sample index ``n`` is a 7-bit frame
counter, reset to 0 and incremented after beat 3.

Sample memories
---------------

Lane ``m`` (0 to ``LINES/4 - 1``) owns one sample memory and the lines ``(LINES/4)p + m``, which are ``8p+m`` at 32
lines. In beat ``p`` of frame ``n`` it writes the word ``{8'b0, prev, cur}`` at address ``{p[1:0], n[6:0]}``, where
``cur`` is this frame's sample of line ``(LINES/4)p + m`` and
``prev`` is that line's sample of the previous frame (0 after reset). A read therefore returns two adjacent
samples of one line. Only the current beat's samples travel from the capture registers to the lanes, and each
lane keeps the last sample of its four lines in registers beside its write data registers. Each line holds 128
samples, which is 6.8 us at 18.75 MS/s. Sample writes, beat counting and the previous-sample registers run in
every sequencer state, so history exists when a sequence starts. Words not written since power-up read as
undefined, and the testbench streams at least 128 frames before its first sequence.

Delay tables
------------

Each table macro holds one role, and its word for event ``e`` and line ``l`` is at address ``{e[3:0], l[4:0]}``.

======  =======  ===============  ==========================================
Field   Bits     Type             Unit
======  =======  ===============  ==========================================
seed    [31:19]  13-bit unsigned  2^-6 sample (7 integer, 6 fraction bits)
slope   [18:7]   12-bit signed    2^-12 sample per sample
step    [6:0]    7-bit signed     2^-18 sample per sample per sample
======  =======  ===============  ==========================================

Delay engine
------------

Every line has a delay ``D`` (27 bits, unit 2^-18 sample, ``D[26:18]`` the signed integer part), a slope ``S``
(18 bits signed, unit 2^-18) and a step ``T`` (7 bits signed, unit 2^-18). A table word loads them as
``D = {2'b00, seed, 12'b0}``, ``S = {slope, 6'b0}`` and ``T = step``. In every frame of a sequence a line uses
its current ``D`` and then updates ``D <= D + sext27(S)`` and ``S <= S + sext18(T)``, both modulo their width.
In the first frame of each event the current values come from the line's shadow registers, which hold that
event's table word, and the update is computed from them.

The pointer is ``i = D[26:18]``. When ``1 <= i <= 126`` the read uses ``ptr = i`` and ``frac = D[17:14]``.
Otherwise the pointer is clamped to 1 or 126 with ``frac`` = 0, and the sticky bit ``STATUS.CLAMP`` is set. In
frame ``n`` the line reads the word at ``{p, (n - ptr) mod 128}``. Since ``ptr`` is never 0, the read never meets
the write of the same cycle.

For example, seed 40.5, slope 0.25 and step 0 encode as the word ``0x51020000``. The line then reads with
``ptr`` = 40 and ``frac`` = 8 in the first frame of the event, ``ptr`` = 40 and ``frac`` = 12 in the second, and
``ptr`` = 41 and ``frac`` = 0 in the third.

Interpolation, weight and sums
------------------------------

With ``s_new = word[11:0]`` and ``s_old = word[23:12]``, both signed, the interpolated value is
``v = s_new*(16 - frac) + s_old*frac``, exact in 16 bits signed (12.4 format). The contribution is
``c = (v*w + 128) >>> 8``, where ``w`` is the 8-bit unsigned weight of the line for the role of the event and
``>>>`` is an arithmetic shift (floor). It fits 16 bits signed. With ``s_new`` = 100, ``s_old`` = 120,
``frac`` = 8 and ``w`` = 200 give ``v`` = 1760 and ``c`` = 1375.

The own sum of a frame is the sum of ``c`` over all 32 lines, 21 bits signed, sign extended to 24 bits. The slice
sends ``psum_out = psum_in + own sum`` modulo 2^24, and the chain head uses zero in place of ``psum_in``. The
128 lines of the chip add up to less than 2^23 in magnitude, so the sum can't wrap.

Pipeline
========

Edge ``k`` is a rising clk_smp edge at which a value on a pin is sampled, and ``k3(f)`` is the edge that samples
beat 3 of frame ``f``. Every beat moves through the stages below, counted from the edge that samples it. The
testbench relies on these numbers.

=====  ====  ===================================================================================================
Stage  Edge  Registered at that edge
=====  ====  ===================================================================================================
C      +0    Capture registers at the west pins (``smp_valid``, ``smp_first``, ``smp_data``)
E      +1    Beat count, write data, address and enable of every sample memory. Engine step with the read address
             ``{p, n-ptr}``, ``frac``, the role and the weight select, and the live state written back
M      +2    The macros sample their write and read inputs, and dout1 is valid after the falling edge
R      +3    Read capture registers at the dout1 pins, which drive nothing else
I      +4    Interpolated value ``v``
X1     +5    Multiplier, first stage
X2     +6    Multiplier, second stage and rounding, contribution ``c``
T1     +7    Adder tree, first half
T2     +8    Adder tree, second half
A      +9    Accumulation over the 4 beats
F      +10   Own sum of frame ``f`` written into the own-sum FIFO at ``k3(f)+10``
=====  ====  ===================================================================================================

The role travels with every beat down the pipeline, and the weight used is that of the beat's own event, so a
beam sample computed just before an event boundary keeps its own weights.

The psum path has its own registers. ``psum_in_valid`` and ``psum_in_data`` are sampled at edge ``a`` into
registers at the north pins, the add is registered at ``a+1`` in the middle of the spine, and ``psum_out_valid``
and ``psum_out_data`` leave a register loaded at ``a+2`` at the south pins. The slice below samples them at
``a+3``. The latency is 3 cycles in every case, pass-through included, and ``psum_out_data`` is 0 whenever
``psum_out_valid`` is 0.

Sequencer
=========

The sequencer has four states, reported in ``STATUS.STATE``: IDLE (0), PREFETCH (1), READY (2) and RUN (3).
A sequence is the events 0 to ``CTRL.EVENTS`` in order, and event ``e`` lasts ``EVENT[e].LENGTH`` frames and
uses the table and the weights of role ``EVENT[e].ROLE``.

========  ==================================================  ===================================================
State     Leaves on                                           Goes to
========  ==================================================  ===================================================
IDLE      CTRL write with ARM = 1                             PREFETCH
PREFETCH  the last shadow of event 0 written                  READY, or IDLE if ARM was cleared meanwhile
READY     ``seq_start`` sampled                               RUN
READY     ARM cleared                                         IDLE at once
RUN       last own sum added or discarded, no back-to-back    READY, or IDLE if ARM was cleared during the run
any       clk_smp reset                                       IDLE
========  ==================================================  ===================================================

In PREFETCH the sequencer reads event 0's 32 words from the table of ``EVENT[0].ROLE`` on port 1, one a cycle,
into the shadows. ``STATUS.STATE`` changes to READY, or to IDLE if ARM was cleared meanwhile, at the
(``LINES`` + 4)th clk_smp edge after the edge that loads ARM (the 36th at 32 lines), which also writes the last
shadow. In IDLE all configuration can
be written, and in READY the weights and the tables can be written, as listed in the write table of
*Oruro-RDC ports and registers*.

A ``seq_start`` sampled at edge ``ks`` in READY starts a sequence whose frame 0 is the first frame whose beat 0 is
sampled at an edge at or after ``ks``. In the first frame of every event each line takes its state from its
shadow. After all 4 beats of that first frame have passed the engine, the sequencer prefetches the next event
(event 0 again after the last event) from the table of its role into the shadows, one word a cycle on port 1.
The prefetch takes 32 cycles, which is 8 frames, so an event must last at least 16 frames to leave room for the
pipeline, and a shorter LENGTH is refused.

The boundary flag ("this frame is the first frame of an event") is computed one frame early, registered, and
copied once per lane. Each copy drives only its own lane's engine, so no single flop has to reach all 32 lines in
one cycle. The flow must keep the copies from being merged.

The ``seq_start`` rules are these:

* In READY it starts a sequence as above.
* Sampled at an edge that samples one of beats 0 to 3 of the last frame of the last event, or lies between two
  of them, it starts the next sequence back to back at the next frame. If ARM was cleared during the run the
  cleared ARM wins, the ``seq_start`` is ignored and ``STATUS.START_IGNORED`` is set.
* Any other ``seq_start`` is ignored and sets ``STATUS.START_IGNORED``. This covers IDLE, PREFETCH, RUN outside the
  last frame of the last event, and the drain after it.

After the last frame of the last event, with no back-to-back start, the state stays RUN until the own-sum
pipeline and the FIFO are empty. Only then does it go to READY or IDLE, so a weight written in READY never meets a
beam sample of the previous sequence.

Partial sums
============

The own sum of a frame is paired with the partial sum from above by time. ``CTRL.PSUM_DELAY`` (0 to 31) is the
slice's delay in the chain, and the own sum of frame ``f`` is due at edge ``k3(f) + 10 + PSUM_DELAY``. Slices that
receive samples in lockstep and sit at chain position ``k`` use ``PSUM_DELAY`` = 3k, since every slice adds 3
cycles. The head (``k`` = 0) sets ``CHAIN_HEAD`` and ``PSUM_DELAY`` = 0.

The own sum is added to the partial sum sampled at its due edge, or discarded with ``STATUS.PSUM_MISS`` when no
valid partial sum comes then. A partial sum with no own sum due is passed on unchanged in every state, so a slice
that has just started still passes the tail of the previous sequence from above. The outcome for every case is
tabled in *Oruro-RDC ports and registers*, section Partial sums.

The own-sum FIFO holds 8 entries, each an own sum with its due edge. An entry waits at most 31 cycles, from
``k3(f)+10`` to its due edge, and own sums are written at least 4 cycles apart, so at most 8 wait at once (for
example those written at ``t``, ``t-4`` up to ``t-28``). The FIFO can't overflow and has no overflow bit.

Clocks, resets and modes
========================

=======  ==================  ==============  =============  =========================================
Clock    func                shift           Reset pin      Contents
=======  ==================  ==============  =============  =========================================
clk_smp  13.333 ns (75 MHz)  40 ns (25 MHz)  ``rst_smp_n``  everything except the AHB slave
hclk     20 ns (50 MHz)      40 ns (25 MHz)  ``hresetn``    AHB slave, sending half of the crossing
=======  ==================  ==============  =============  =========================================

The two clocks are asynchronous. Setup uncertainty is 0.4 ns, and hold uncertainty 40 ps in the A stepping and
60 ps in the B stepping. The modes are func (``scan_en`` = 0, ``test_mode`` = 0) and shift (``scan_en`` = 1,
``test_mode`` = 1). In ``test_mode`` the reset pins drive the internal resets directly and the chip selects of
every macro are held inactive.

All configuration lives in clk_smp. The only crossings are the request and acknowledge toggles, each through a
4-flop ``rdc_sync``, and each domain's 2-flop view of the other domain's internal reset. The latched address,
write data, response and read data are held still while a toggle crosses and are never reset, so they are sampled
at least three destination periods after they settle. The constraints therefore bound every path between the two
clocks to one period of the destination clock and drop hold checks on them.

clk_smp enters at the east edge at mid height and is balanced over the whole core, macros included. hclk enters
at the east edge beside the AHB pins and stays within the east margin.

Clock transition
----------------

Every pin of the clock network must see at most 0.2 ns of transition at every corner and in both modes. This
covers the clock ports, the inputs and outputs of the clock buffers, inverters and gates, the register clock pins
and the SRAM ``clk0`` and ``clk1`` pins. The constraints of both steppings set it with ``set_max_transition
-clock_path``.

Sign-off allows 150 ps on the register clock pins at the typical corner, while one SDC figure has to serve all
three corners, so the figure is set for ss 1.60 V 100 C. We compared the clkbuf_1 to clkbuf_16 tables of the two
Liberty corners at the same input transition (10 to 282 ps) and load, over loads that give 40 to 400 ps at tt
1.80 V 25 C. The output transition at ss is 1.485 to 1.97 times that at tt, so a buffer output of 150 ps at tt
is at least 1.485 x 150 = 223 ps at ss. The clock delay cells and the ``sdlclkp_4`` gate scale by 1.47 or more.
The SRAM Liberty sets no ``max_transition`` on ``clk0`` and ``clk1``, only a library default of 0.5 ns. We take
0.2 ns, which holds a clock buffer's output to 135 ps at tt.

Clock inverters scale by as little as 1.13 at the same input transition, so a tree that uses them needs the
ratio worked out again. The SRAM's clock tables stop at 40 ps of input transition and do not change along it, so
the model cannot show what a slower clock edge costs the macro. Note that OpenSTA's own slew check does not apply a
clock-path limit to a propagated clock, so the limit is measured on the final layout by
``tests/physical/clock_slew.tcl`` at each corner and mode.

Resets
------

Each reset is asserted asynchronously and released through ``rdc_reset_sync`` (two flops) in its own domain.
Each domain sees the other domain's internal reset through a 2-flop synchronizer that asserts and releases
synchronously. Because that view has two flops and the toggle synchronizers four, the view of a reset arrives two
cycles before any toggle change that the reset causes. While the other domain is seen in reset, each side holds
its half of the handshake cleared (its toggle, its last-seen toggle and its toggle synchronizer stages).

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - clk_smp logic
     - hclk logic
   * - ``rst_smp_n`` alone
     - Sequencer to IDLE, registers to their reset values, FIFO emptied, pipeline valid bits cleared, beat
       counter, sample index and previous samples to 0, pattern stages cleared. Sample bus, ``psum_in`` and
       ``seq_start`` ignored, ``psum_out_*`` and ``pat_out`` held 0. Memory contents kept
     - Sees the reset within two hclk cycles, clears its half of the handshake and answers every pending or new
       transfer with ERROR
   * - ``hresetn`` alone
     - Keeps running. Clears its half of the handshake while it sees hclk in reset. A request that has already
       crossed completes whole, except a read still waiting for the prefetch or its data, which is dropped
     - Slave reset, ``hreadyout`` = 1, ``hresp`` = 0, ``hrdata`` = 0, no transfer accepted. After the release
       every transfer is served, and one in the first three hclk cycles gets up to 3 extra wait states

The slave's synchronizer holds it for two hclk edges after ``hresetn`` rises, and its view of the clk_smp reset
then needs two more edges. A transfer that a master starts in those first cycles is kept with ``hreadyout`` low
by two flops that the ``hresetn`` pin clears directly, and it is latched once the slave is out of reset and the
view has settled. A transfer started at edge 3 waits for the view in the same way. Because the pin clears those
flops as it falls, ``hreadyout`` is 1 throughout every reset.

A reset never replays a latched transfer. After a clk_smp reset the memories still hold old samples against a
sample index that restarts at 0, so the testbench streams 128 frames again before it starts a sequence.

Reset length
------------

Each reset pin must stay low for at least 160 ns, with both clocks running. The pin alone must cover every
step that the reset sets off, so that the outcome never depends on how the edges of the two clocks fall:

1. The resetting domain's own synchronizer needs 2 of its cycles to release.
2. The other domain's 2-flop view needs 2 of that domain's cycles to see the reset.
3. The toggle change that the reset causes needs 4 of the other domain's cycles to pass the 4-flop synchronizer,
   and the clear must be held over that whole path. For ``hresetn`` the clear also drops, in the first clk_smp
   cycle of the view, a read that waits for the prefetch (up to 32 cycles) or is in the table read pipeline, so
   no completion of a transfer from before the reset can follow the clear. That takes no step of its own.

=======================  ======  ========  ===========  ===============
Step                     Cycles  all hclk  all clk_smp  ``rst_smp_n``
=======================  ======  ========  ===========  ===============
own synchronizer         2       40 ns     26.7 ns      26.7 ns
other domain's view      2       40 ns     26.7 ns      40 ns
toggle synchronizer      4       80 ns     53.3 ns      80 ns
total                    8       160 ns    106.7 ns     146.7 ns
=======================  ======  ========  ===========  ===============

For ``rst_smp_n`` the first step runs in clk_smp and the other two in hclk, which gives 146.7 ns. For
``hresetn`` it is the other way round, 2 x 20 + 6 x 13.333 = 120 ns. Counting all 8 steps in the slower clock
gives 8 x 20 ns = 160 ns, which covers both pins. In clk_smp the same 160 ns is 12 x 13.333 ns, four cycles
more than the 8 steps need there. So the specification's minimum is 160 ns for both pins, 8 hclk periods or
12 clk_smp periods.

Scan and clock gating
=====================

Every flip-flop is a scan flop. The flow stitches eight chains (``scan_in[7:0]`` to ``scan_out[7:0]``), each on
one clock, so no lockup latch is needed. One chain holds every hclk flop, which is only the AHB side and therefore
a short chain of about 100 flops. The other seven are on clk_smp and share the rest evenly, about 800 flops each.
Chains are ordered by placement, and each ends on a flip-flop with an asynchronous reset, so that ``scan_out`` is
known once reset has been applied. In RTL ``scan_out`` is tied low. Every scan port has a buffer at its pin.

Clock gates are ``rdc_clock_gate`` instances of ``sky130_fd_sc_hd__sdlclkp_4``, with ``scan_en`` on the test
enable so that every gated flop shifts. They gate each line's engine state, each line's shadow registers, the
previous-sample registers and the configuration registers. The pattern stages and the capture registers are not
gated, because they load every cycle.

Timing budget
=============

The port budgets are the specification's and count from the mean clock arrival at the registers. Inside the
slice a path has the period less the outside budget and the 0.4 ns uncertainty.

==========================  ==================  ================================  ====================================
Path                        Budget              Inside the slice                  Plan
==========================  ==================  ================================  ====================================
``smp_*`` to capture        5.3 ns in           13.333 - 5.3 - 0.4 = 7.63 ns      registers at the west pins
``psum_in_*``               6.0 ns in           6.93 ns, held to 6.46 ns          registers at the north pins
``psum_out_*``              6.0 ns out          6.93 ns, held to 6.46 ns          registers at the south pins
``pat_in``, ``pat_out``     6.7 ns in and out   6.23 ns each                      stages at the north and south pins
``seq_start``               6.7 ns in           6.23 ns                           register at its east pin
AHB on hclk                 8 ns in and out     20 - 8 - 0.4 = 11.6 ns            slave in the east margin
pattern stage to stage      one period          12.93 ns for about 2.4 mm         buffered down the margins
dout1 to read capture       half a period       6.67 ns less the macro delay      register at the dout1 pins
boundary flag to engines    one period          12.93 ns                          one copy per lane
==========================  ==================  ================================  ====================================

Two abutted slices share one period on the psum link. The output path of the upper slice, the input path of the
lower one and the uncertainty must fit 13.333 ns, so each internal path gets (13.333 - 0.4) / 2 = 6.466 ns. Both are held
to 6.46 ns, although each slice's own sign-off allows 6.93 ns. The pin registers meet this with room.

The macro's Liberty is a typical-corner model only, and no ss model of it is installed, so every figure that rests
on it (the dout1 path, for one) is an estimate. The address and control pins allow 40 ps of transition in that
Liberty. ``wmask0`` is tied high, each address and control pin is driven by a strong cell placed at the pin, and
any pin that no cell can meet at ss is listed under ``[[timing.macro_pin]]`` with that reason.

The A flow repairs the long buses (pattern, east-column sample data, table broadcast, psum) to 1.0 ns of transition
although A's limit is 1.5 ns. Otherwise the B stepping's repair to 1.0 ns would use most of its ECO allowance.

B stepping
==========

The B stepping raises hold uncertainty to 60 ps and lowers the core-net transition limit to 1.0 ns. It is a Tcl ECO
on the routed A database with macros, pins and the clock tree frozen. At most 2% of the instances may be added or
resized and at most 1% moved, and B is proved equivalent to the A RTL. Hold fixes of A keep out of the channels,
and cell density near the pattern stages and the macro ports is capped so that B has room for buffers. Before A is
frozen, the routed A database gives the count of how many instances B would add, resize and move.

Floorplan
=========

Outline
-------

The macros join the chip's met5 stripes through their met4 power pins, which run north to south only in the R0,
R180, MX and MY orientations. Ten macros of 683.1 x 416.54 um in those orientations fit a compact outline only two
across and five high, so the outline stands with its long side north to south.

The plan sized the channels for 45% utilization at an estimated 0.42 mm2 of cells (a core of 1,586 x 2,379 um,
spine 100 um, margins 60 um, read channels 80 um, write channels 38 um). The synthesized RTL has 0.263 mm2 of
cells, 0.322 mm2 once placed with scan flops, so that outline was already 35% utilized, and a global route of it
overflowed by 169,135 GCell tracks. The macros block met1 to met4, so every wire runs in the channels, and the
channel widths are set by the wires that must pass them rather than by the cell area. The strips were widened
where the congestion maps showed the shortage (run records *Congestion map of the first placement* and *East
margin and the channel north of the tables*). The east margin carries half of the pattern bus past the register
file and the AHB slave, and the write channel north of the tables carries lane 3's write data, the east table's
read port and the register read-back, so these two are the widest:

==============================  =====================  =====================
Item                            Width (um)             Height (um)
==============================  =====================  =====================
macros, 2 across and 5 high     2 x 683.1 = 1,366.2    5 x 416.54 = 2,082.7
spine                           170
west margin                     60
east margin                     180
read channels                                          81.20 + 80.26 = 161.46
write channel north of tables                          107.86
write channel south of tables                          80.26
north and south margins                                31.72 and 35.68
total                           1,776.52               2,499.68
==============================  =====================  =====================

Each channel plus a macro height is a whole number of 6.9 um grid steps, so every macro top lands 0.8 um above a
grid line, except row 1's, which stands 1.74 um above one (next section). The core is 1,776.52 x 2,499.68 um (height over width 1.41), 4.441 mm2, of which the macros cover
2.845 mm2. Utilization is standard-cell area over core area less macro area. The synthesized cells fill
16.5% of the free 1.595 mm2, the placed design 20.8% (run record *The specification's outline at 45 %*) and
the routed A 25.6% (run record *SRAM output on a new net: A signed off*). The die adds a ring of 9.66 um on the
east and west and 10.88 um on the north and south for the pins, 1,795.84 x 2,521.44 um in all. The specification's utilization of 45% can't be met with
this RTL, as the section *RTL freeze* derives.

Macros and channels
-------------------

Rows are counted from the north. The west column is in R0 or MX, and the east column is its mirror (MY or R180),
so that the read address pins of both columns face the spine and the write controls face the outer margins. Rows
1 and 2 face each other with their dout1 edges across a read channel, and so do rows 4 and 5.

===  ===================  ===================  ========================
Row  West column          East column          Edges facing
===  ===================  ===================  ========================
1    lane 0, MX           lane 1, R180         din0 north, dout1 south
2    lane 2, R0           lane 3, MY           dout1 north, din0 south
3    table role 0, R0     table role 1, MY     dout1 north, din0 south
4    lane 4, MX           lane 5, R180         din0 north, dout1 south
5    lane 6, R0           lane 7, MY           dout1 north, din0 south
===  ===================  ===================  ========================

========================  ======  =============================================================================
Area                      Width   Contents
========================  ======  =============================================================================
spine                     170 um  Delay engines and shadows, sequencer at mid height, adder tree, psum path
read channels             80 um   Read capture, interpolation and multipliers of the four lanes around each
write channels            80 um   Write data registers at the din0 edges, table capture registers
north and south margins   30 um   Write data registers of rows 1 and 5, pattern and psum pin registers
west margin               60 um   Sample capture, write address and controls of the west column, ``pat_*[63:0]``
east margin               180 um  AHB slave and crossing, east column write address and controls, ``pat_*[127:64]``
========================  ======  =============================================================================

In the R0 view a macro has din0, dout0, wmask0 and addr0[1:0] on its south edge, and addr0[8:2], csb0, web0 and
clk0 on its west edge. Its read port has dout1, addr1[1:0] and clk1 on the north edge, addr1[6:2] and csb1 on the
east edge, and addr1[8:7] on the south edge at the east end. The top edge of every macro sits 0.8 um above a line
of the 6.9 um global-routing grid, and every bottom edge 1.75 um below one, which lets the router reach the pins
along the long edges. Row 1's top edge faces the narrow north strip with its din0 pins; at 0.8 um the GCell row
that it cuts kept 99 tracks of overflow, so row 1 stands 1.74 um above its line (run record *Global route after
the clock tree*). Rows are cut back 4.14 um (nine sites)
around every macro, so no cell lands against a macro pin. Each end of every channel, where it opens onto the spine
or a margin, has a soft blockage 30 um long. Every net that leaves a channel passes there, so the first
placement is kept out and the room is left to repair buffers. Placement, macro and pin scripts find objects by query.

Pins
----

=====  ====  ==================================================================================================
Edge   Pins  Ports
=====  ====  ==================================================================================================
west   98    ``smp_data`` in four groups of 24, each at the din0 edge of its two lanes, the rest at the table row
north  153   ``psum_in_*`` above the spine, ``pat_in[63:0]`` above the west margin, ``pat_in[127:64]`` above the east
south  153   ``psum_out_*`` and ``pat_out`` at the x positions of their north counterparts, so slices abut
east   110   clocks, resets, ``seq_start``, AHB-Lite and scan, centred on the table row
=====  ====  ==================================================================================================

Pins are on met2 on the north and south edges and on met3 on the east and west edges. The placement script
checks that every port is on its edge.

Power grid and routing
----------------------

The grid has met1 rails along the rows, met4 straps north to south that stop at the macro halos, and met5 stripes
east to west over the whole core. The met5 stripes stand for
the chip's stripes and are the block's supply pins. Every macro joins met5 through its own met4 power pins, and
every macro is connected to both supplies. Static IR drop must stay within 2% per rail. The specification assumes
5 mW per sample macro and 1 mW per table macro, and sign-off charges power by macro master, so the table macros
are charged 5 mW as well, which errs on the safe side. Signals route on met1 to met4 only. The macros block met1
to met4, so every signal runs in the spine, channels and margins. Clock nets between tree buffers route on met3
and met4, whose resistance per micron is a sixth of met1's and met2's; the nets from the last buffers to the
registers use met1 to met4 like signals. Antennas are repaired with diodes on the global routes, with a 30%
margin on the ratio, before detailed routing.

The tree builder runs without its latency balancing and dummy loads. With them, 19 delay buffers put the
ungated registers about 2 ns after the gated ones at ss. Of its tree for clk_smp only the lowest level is kept:
the leaf buffers, each driving a cluster of about eight registers or clock gates, and the gated branches below
the clock gates. Its upper levels put their branch points on macros, so the last level drove leaf buffers up to
2.5 mm away and missed the clock-path limit. In their place the clock stage lays a distribution along the
channels. Every strip of the core that no macro with its halo covers, across the whole core in x or in y, is a
channel (three vertical and six horizontal ones on this floorplan), and every wire and buffer of the
distribution lies on their centre lines, so no buffer stands on a macro and no path crosses one. A driver takes
at most 85 fF of wire and pins and at most 12 loads, about 0.17 ns of transition for a clkbuf_16 at ss; a larger
group of loads is cut in two where the two halves' spans add up least. Repeaters bring every path to the same
depth, 18 stages from the port to every leaf buffer, and stages at the heads of the short branches balance the
delay, since a repeater that drives little wire is faster than one on a long path. Leaf buffers are sized for
60% of the clock-path limit on placement estimates.

Each SRAM clock pin has a leaf buffer of its own beside the pin. The port budgets into a macro count from the
mean register arrival, and most registers sit behind a clock gate or a port-schedule buffer, so a macro clocked
at leaf depth came up to 0.9 ns before that mean at ss, which an input path into ``csb0`` could not afford. Each
SRAM leaf is therefore sized so that its clock pins come 0.3 ns ahead of the mean at ss, with one delay cell
ahead where sizing leaves it more than 0.15 ns early. At the mean itself the hold repair put about a third of its
buffers ahead of SRAM inputs. hclk keeps the tree builder's tree, which meets the limit as it is. The clock nets
get their antenna diodes first, on the first global route, so that the reroutes that the repair makes for other
nets never take a clock net on a detour.

The power grid keeps every met4 strap 11.04 um off the macro edges (the 4.14 um row halo and one GCell), so no strap
or via stack stands in the tracks where a macro's pins leave. The via stacks in the GCells next to that halo have
met2 pads that cross no GCell edge, and the global route takes the tracks that they block off those GCells' met2
capacity.

Last repairs on the routed database
-----------------------------------

A's last repairs are made on the routed database by ``make eco-a``, which runs ``flow/eco_loop.sh`` in passes.
Every pass repairs on parasitics extracted at the slow, typical and fast corners from the routes of the pass
before (the flow's routes for the first pass), with placement estimates for the nets that it changes. The
repairs are timed to the A flow's constraints, which free the test controls so that one repair covers both
modes. The typical corner is repaired along with the other two, because hold can miss there by more than at ss
or ff. The pass is then routed incrementally, extracted and checked against the func and shift constraints.

An A pass starts with the clock schedule of the port registers, which must lie within 0.5 ns of the mean clock
arrival of all the clock's registers at every corner. About half the registers sit behind clock gates, one gate and
two buffers deeper than the ungated leaves, so the mean lies late, and the port registers, which are mostly
ungated, come early. The last flop of each scan chain counts as a port register, since a scan output is a port, and
the first keeps its scan data check from the scan input. A few chain ends sit on gated leaves of the register file
and come late. The clock stage schedules the port registers on placement estimates. Each A pass schedules those of
clk_smp again on its extracted parasitics at ss, with a window of 0.35 ns, which leaves 0.15 ns for what the
reroute changes. The steps are these:

1. A clock delay cell whose registers are late is retuned first, so that they need not move up the tree.
2. The early port registers of each leaf get a clock buffer of their own. Its cell is picked from the clock
   buffers and clock delay cells so that their mean arrival comes nearest the clock's mean while the clock
   transition stays within the 0.2 ns clock-path limit. Where the slowest such cell leaves them more than 0.2 ns
   early, a clock delay cell goes ahead of it. A register whose launch has less setup slack than the delay it
   needs plus 0.3 ns keeps its clock.
3. A late port register moves the clock pin of its clock gate, or its own where it has no gate, up the tree one
   buffer at a time until it is inside the window.
4. Clock buffers and delay cells left driving nothing are removed, because the router stops on a net that has
   only its driver (DRT-0222).
5. Registers and clock gates more than 400 um from the driver of their clock net get a clkbuf_16 beside them. A
   register that moves up the tree can otherwise land on an upper net whose driver stands far away.

Delay cells whose nets are over the clock-path limit after these moves are picked again with the new buffers.

The repairs come next, in both steppings. Each SRAM output whose net reaches 80 um or more from the pin gets a
buffer at the pin, and so does each signal port that still meets logic directly. The macro allows 27.6 fF on its
outputs, which is about 80 um of wire, and the resizer does not repair the nets that a macro drives. The flow
places the buffers of SRAM outputs with the rest of the logic, often next to the capture register and over 100 um
from the pin, so an output whose load comes over 90% of its limit on the extracted parasitics has its buffer and
the diodes on its net moved next to the pin, and they are legalized with the new cells. With the
clock tree held, the resizer then repairs transition and capacitance, setup with 50 ps of margin (A only) and
hold with 100 ps of margin in A. The hold margin is large because the reroute changes the clock wires on which
the repair was timed. The resizer judges transitions on its own placement estimates, which miss the detours of
long routes. The nets that still come within 5% of the transition limit on the extracted parasitics are therefore
repaired again on their own with a 40% margin, every other net held, in up to three rounds, and their wires over
300 um get repeaters. A net still over the transition limit after those rounds whose driver is a buffer or an
inverter gets the strongest cell of that kind (``buf_16`` or ``inv_16``): an SRAM address net that runs across the
macro to a pin on its far edge has no site for a repeater on its way. Where the driver is already the strongest and
an SRAM input is still over the limit, a ``buf_16`` next to the pin takes it over and the net's diodes come off: the
long wire then ends at the repeater's gate, whose area is 25 times the 0.06 um2 that the SRAM view gives its inputs,
so it needs no diodes, and its far end carries a few fF instead of some 50.

The global route is incremental. Only the nets that the repairs change lose their wires, and every other net keeps
its detailed route, so a pass adds no antenna diodes on the nets that it leaves alone. A net still within 5% of
the transition limit or over its capacitance limit after the repairs has a detoured route that sizing can't mend.
Such nets, and any net left with neither wire nor guide, are moved to new nets of the same name in a session of
their own, so that the global route lays their guides afresh. A net whose pins are only connected again would keep
its old guides. The nets that get fresh guides lose their antenna diodes, and the antenna repair after the detailed
route puts back those that the new route needs; otherwise each route of a long net leaves its diodes on it, and
their load at the far end of the wire raises its transition.

The detailed route runs for up to 30 rounds. When it stops on a pin without an access point (DRT-1231), which
happens on a net that keeps wires from an earlier route, that net's wires are taken off and the route starts
again, up to eight times. Where violations are left, the nets that the report names lose their wires and are
routed again, in up to three rounds. The second round also frees the signal nets of every standard cell within
4 um of a violation and the third those within 8 um, because shorts at an SRAM corner can stay through rounds that
free only the named nets. Clock nets and nets of more than 16 pins are left alone in these rounds.

Antennas are checked on the detailed routes and repaired with diodes, with a 30% margin on the ratio and every
placed cell locked so that only the diodes are legalized. When the repair crashes, the round runs again once from
the latest checkpoint without the margin. The changed nets are then routed again, in up to three
rounds. After fill, the pass counts its changes against the database that the loop started from, and it stops
with an error if a macro has moved.

Each pass is checked on its extracted parasitics in each mode, for setup, hold, transition and capacitance at
the three corners, for port registers of either clock outside the 0.5 ns window at ss, and for nets without a
wire. Transition and capacitance misses are read from the full list of pins with their slack, as sign-off reads
them; the timer's count of violators takes a slack under 1 fF or 1 fs for zero and would pass an SRAM output
0.7 fF over its limit. The router's violations and the nets still over the antenna ratio count as misses too. Clock nets over the
clock-path limit are reported but not counted, because the repairs hold the clock tree. The loop ends after
the first pass with no miss, after a pass that leaves no fewer misses than the one before, or after four passes.
The pass with the fewest misses becomes the stepping's database, and any misses left in it are judged at
sign-off. A loop restarted at a later pass checks the passes that it takes from their results again with the
present check.

B runs in passes of ``flow/eco_loop.sh`` (``make eco``) on A's routed database, as A's last repairs do, but without
their clock and setup steps. Its repairs are timed to B's constraints with 30 ps of hold margin, and every pass is
checked in both of B's modes. Its changes are counted against A, over the instances that have a signal pin
(macros included, fill and taps not).

RTL freeze
==========

The RTL was frozen at commit 915274a, and a later change needs a reason from a report, a failing test or a review
finding. Commit 8b21856 changed the AHB slave for review finding R3-1, in which a transfer in the first two hclk
cycles after ``hresetn`` rose was answered OKAY and dropped. Commit fcacc6a changed the register crossing for two
failures of the testbench run ``reset_cut`` after ``hresetn`` alone: a table read cut by the reset while it waited
for the prefetch later gave its answer to the next transfer, and a reset that fell while a transfer of the first
hclk cycles waited kept ``hreadyout`` low at its first edge, against AHB-Lite's reset rule.

The databases of the rebuilds after review R3 (run records *Rebuild after review R3* and *Rebuild with the clock
distribution*) are built from the RTL of commit 8b21856, the last signed-off A and B from that of commit 915274a,
and the rebuild in run record *Rebuild after the crossing fix* from that of commit fcacc6a, which synthesis turns
into 26,135 standard cells with 263,165 um2. Synthesis of the RTL of commit 8b21856 at ``LINES`` = 32 (``make synth``) gives 26,146 standard cells with
263,439 um2, besides the ten macros. That is 102 cells (4 of them flip-flops) and 623 um2 more than the 26,044
cells and 262,816 um2 of commit 915274a, and the derivation below keeps the figures of commit 915274a, on which the
outline goal rests.

At 45% that area asks for 0.584 mm2 of free core. With the macros' 2.845 mm2 the core is 3.429 mm2, and at 3:2 it
measures 1,512 x 2,268 um. Two macros across and five high then leave 146 um of width for the spine and both
margins, and 185 um of height for the four channels and the north and south margins. The routed outline above needs
410 um and 417 um for the same strips, and the first outline of the plan, which had 220 um and 296 um, overflowed
global routing by 169,135 GCell tracks. We placed the frozen RTL at the 45% outline three times with the present
flow (run record *The specification's outline at 45 %*). With the plan's strip proportions and with the routed
outline's, the wires asked for 101% and 102% of all the tracks and left 175,522 and 179,949 tracks of overflow.
With every track of every layer given to the router and 60 rounds, 54,530 were left, over the rows around the
tables. The routed outline uses 23.5% of its tracks at the same step. Three outlines in between (run record
*Outlines between the routed one and 45 %*), at 19.4%, 24.2% and 30.6% of the free core at synthesis, left 7, 6,109
and 59,091 tracks, first round the east table, and the 19.4% one and one at 17.7%, taken on through the clock tree,
stopped at the flow's global route with 149 and 114 tracks over beside the tables, so this RTL's wiring fits at
16.5% and not at 17.7%. Signals on met5 as well, which the specification does not allow, took the two 45%
placements' overflow only to 173,032 and 169,465 tracks. The 45% outline can't be routed, so the block keeps the
outline above. Its utilization (16.5% at synthesis, 25.6% after routing) stands as an open item against the
specification.

Integration notes
=================

How four slices are placed, clocked, started and powered in the chip, and which views the flow hands over, is
given in *Oruro-RDC integration notes*. Its section *Port budgets and the psum link* holds the 6.46 ns rule that
*Timing budget* above derives.
