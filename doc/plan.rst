Saturated-return reconstructor: plan
=====================================

The saturated-return reconstructor (level ``srr``) takes windows of 32 ten-bit
samples from the pulse detector of our APD lidar receiver, fits each return's
unclipped flanks to a stored pulse model with four Gauss-Newton iterations, and
reports peak time and amplitude to the host in arrival order. One instance
serves all sixteen receive channels. The block is one flat level on IHP SG13G2
at 137 MHz, about 32,000 cells and 11 SRAM macros, signed off with spare cells
so that two later changes can be made in metal only.

This document is the specification. The port-level behaviour, registers and
collision rules are in the interface notes (``doc/interface.rst``); this one
holds the data formats, the arithmetic, the pipelines, resets, modes, and the
floorplan with its derivation.

Units
-----

========================  ===========  ==============================================
Module                    Clock        Function
========================  ===========  ==============================================
``srr``                   both         ports, reset synchronizers, instances
``srr_input``             clk          echo link capture, input FIFO, framing,
                                       configuration packets, slot allocation,
                                       window dispatch
``srr_engine`` x ENGINES  clk          window buffer, initial estimate, value and
                                       slope tables, five sums, iteration control
``srr_solver``            clk          arbitration, 2x2 solve, two reciprocal
                                       lanes, update, report formatting and write
``srr_report_queue``      clk,         256 report slots, out-of-order fill,
                          host_clk     in-order drain, report link
wrappers                               ``srr_sram_1p_256x16``, ``srr_sram_2p_256x16``,
                                       ``srr_sram_2p_256x32``, ``srr_clock_gate``,
                                       ``srr_sync``, ``srr_reset_sync``
========================  ===========  ==============================================

``ENGINES`` lives in ``srr_pkg``. Three engines give the 11 macros of the
floorplan. The count is chosen from the first synthesis (see Size).

Data formats
------------

Echo link
~~~~~~~~~

The echo link is 64 bits wide with ``echo_valid`` and ``echo_ready``. A beat
is transferred at a rising edge of ``clk`` where both are high. Every packet
starts with a header beat whose bits 63:62 give its kind.

=====  ===================  ==========================================  ============
Kind   Packet               Header fields                               Data beats
=====  ===================  ==========================================  ============
0      window               59:56 channel, 31:0 timestamp               8
1      table load           56 table (0 value, 1 slope),                1 to 64
                            47:40 start address, 37:32 beats minus one
2      clip level           9:0 clip level                              0
3      reserved             none                                        0
=====  ===================  ==========================================  ============

Header bits not listed are ignored. A reserved header is dropped.

A window's eight data beats carry 32 sample words, four to a beat. Sample
``4j + m`` sits in bits ``16m + 15 : 16m`` of data beat ``j``. In each word,
bits 9:0 hold the sample and bit 10 the detector's clip flag, and bits 15:11
are ignored. The timestamp is the sample time of sample 0 in sample periods.

A table-load packet writes ``4 x beats`` words into one table of every engine,
at consecutive addresses from the start address (modulo 256), word 0 of a
beat being bits 15:0. A clip-level packet sets the clip level that every engine
uses from the next window on.

Model tables
~~~~~~~~~~~~

Each engine holds a value table ``P`` and a slope table ``D``, 256 words of
16 bits, two's complement, scaled by 2^14 (1.0 is 16384). The address is
``{tap[3:0], phase[3:0]}``. For a pulse shape ``p(tau)`` with its peak at
``tau = 0``, the host loads ``P[tap, phase] = p(tap - 7 - phase/16)`` and
``D[tap, phase] = p'(tap - 7 - phase/16)``, with the derivative taken per
sample period. Neither reset clears the tables. After power-up they must be
loaded before the first window, and a window fitted against unloaded tables has
undefined report data, while its control, status and order are defined.

Report slot
~~~~~~~~~~~

=======  ==========================================================
Bits     Field
=======  ==========================================================
63       large update: the last time update exceeded 1/16 sample
         (respin); reserved and written 0 in the base
62       time saturated: some update fell outside the window's time range
61       degenerate: some iteration kept amplitude and time
60       clipped: some sample of the window was clipped (as for the weights)
59:56    channel
55:40    amplitude in 1/8 LSB (unsigned)
39:0     peak time in 1/256 sample period: timestamp x 256 + time
=======  ==========================================================

The peak time wraps modulo 2^40.

The fit
-------

The reference model (``model/srr_model.py``) implements this section bit for
bit. All arithmetic is on integers. ``x >> s`` is an arithmetic shift right
(floor), ``sat(x, lo, hi)`` clamps, and ``shift(x, s)`` is ``floor(x * 2^s)``
for any integer ``s``.

Sample weights
~~~~~~~~~~~~~~

Sample ``n`` (0 to 31) is clipped when its flag is set or its value is at or
above the clip level. The clip level resets to 1023, so after reset only
full-scale samples and the detector's flag mark clipping. A clipped sample,
or an index outside 0 to 31, has weight 0; every other sample has weight 1.

Initial estimate
~~~~~~~~~~~~~~~~

Time ``T`` is kept in 1/16 sample (9 bits, 0 to 511) and amplitude ``A`` in
1/8 LSB (16 bits).

* If some sample is clipped, with ``first`` and ``last`` the lowest and highest
  clipped indices and ``L = last - first + 1``:
  ``T = 8 (first + last)`` and ``A = min(65535, clip_level (8 + 2L))``.
* Otherwise, with ``m`` the lowest index of the largest sample:
  ``T = 16 m`` and ``A = 8 y[m]``.

Iteration
~~~~~~~~~

Each of the four iterations takes ``t = T >> 4`` and ``phase = T & 15``, and
for ``k`` = 0 to 15 uses sample ``n = t - 7 + k`` with the table words at
``{k, phase}``. With ``w`` the weight, ``y`` the sample, ``p`` and ``d`` the
table words, the engine forms

* ``S_pp = sum w p p``, ``S_pd = sum w p d``, ``S_dd = sum w d d``
  (36-bit signed),
* ``S_py = sum w p y``, ``S_dy = sum w d y`` (32-bit signed),
* ``N`` = the number of samples with weight 1.

The time is always read on the tables' grid of 1/16 sample. This keeps the
correction consistent with the phase that the sums were taken at. The time
carried between iterations is rounded to that grid, and the 1/256 fraction is
kept only in the final report.

Solve
~~~~~

The model is ``y = A' p - v d`` around the current time, where ``A'`` is the new
amplitude and ``v = A dT``. Its normal equations are solved with a shared
exponent for each pair of scales. ``nb(x)`` is the number of bits that ``x``
needs beside its sign (``bit_length(x)`` for ``x >= 0``, ``bit_length(~x)``
otherwise), and ``norm16`` shifts a group right by
``s = max(0, max nb - 15)`` so that each fits 16 bits signed.

#. ``(a, c, e), s1 = norm16(S_pp, S_pd, S_dd)`` and
   ``(u, z), s2 = norm16(S_py, S_dy)``.
#. ``det = a e - c c``, ``num_a = e u - c z``, ``num_v = c u - a z``.
#. The fit is degenerate when ``N = 0``, ``det <= 0`` or ``A = 0``. It then
   keeps ``A' = A`` and ``dT = 0``, and sets the degenerate flag.
#. Reciprocal ``recip(x)`` for ``x > 0``: ``L = bit_length(x)``,
   ``m = floor(x 2^(16 - L))`` (so ``2^15 <= m < 2^16``),
   ``r0 = SEED[(m >> 9) & 63]`` with ``SEED[i] = floor(2^23 / (129 + 2i))``,
   ``q = m r0`` (below 2^32), ``t = (~q)[31:16]``,
   ``r = min(65535, (r0 t) >> 15)``. Then ``1/x`` is about ``r 2^(-15-L)``.
#. ``(r_det, L_det) = recip(det)`` and ``(r_a, L_a) = recip(A)``.
#. ``(n_a), e_a = norm16(num_a)``, ``(n_v), e_v = norm16(num_v)``,
   ``(n_q), e_q = norm16(n_v r_a)``.
#. ``A' = sat(shift(n_a r_det, 2 - L_det + s2 - s1 + e_a), 0, 65535)``.
#. ``dT = sat(shift(n_q r_det, -5 - L_det - L_a + s2 - s1 + e_v + e_q), -32768, 32767)``
   in 1/256 sample.

Update
~~~~~~

``T256 = T x 16 + dT``. When it lies outside 0 to 8191 it is clamped there and
the time-saturated flag is set. After iterations 1 to 3 the new time is
``T = min(511, (T256 + 8) >> 4)`` and the amplitude ``A = A'``. After
iteration 4 the report takes ``A'`` and ``T256``. The degenerate and
time-saturated flags are the OR over the four iterations.

Respin
~~~~~~

Two changes wait for field data and make the respin, a metal-only stepping of
the base. The RTL holds both revisions: the respin defines ``SRR_TIME_CLAMP``
and ``SRR_UPDATE_FLAG``, the base neither.

* Clamp. In each of the four iterations ``dT``, after its saturation to 16
  bits, is limited to -128 to 128 (half a sample either way, both bounds
  included, on the 1/256 grid) before ``T256 = T x 16 + dT`` is formed. The
  rest of the update is unchanged.
* Flag. Report bit 63 is set when the fourth iteration's ``dT`` exceeds 16 in
  magnitude (more than a sixteenth of a sample). It is taken before the clamp.
  The clamp's bound lies above 16, so the flag would be the same after it. A
  degenerate last iteration has ``dT = 0`` and leaves the flag clear.

The reference model implements both revisions (``--revision``), and the bench
compares each revision with its own expected reports.

Precision
~~~~~~~~~

On 2,000 noise-free echoes of a Gaussian pulse (sigma 1.6 samples) with peaks
between samples 8 and 24 and amplitudes from 100 to 6,000 LSB (up to six times
full scale), the model's worst peak-time error was 0.0078 sample and its worst
amplitude error 0.30% (``model/check_precision.py``). The check holds the fit to
0.015 sample and 1%. Below about 200 LSB the rounding of the samples alone moves
an exact least-squares fit by up to 0.014 sample, so a tighter time bound would
fail on the input data and not on the arithmetic.

Pipelines
---------

Input unit
~~~~~~~~~~

Every echo input bit is registered at the pin with no logic in front of the
flop. The pin register pushes beats into a FIFO of twelve beats. ``echo_ready``
is a flop whose next value is

``ready_next = (fifo_count + pin_valid + ready + 1 <= 12) and queue_active``

so it counts the beats in the FIFO, the beat in the pin register, the beat that
may be accepted in this cycle and the one in the next. ``echo_valid`` and the
engines' buffer state never reach it except through the FIFO count.

The framing counter sits at the FIFO's write side, so it follows every beat that
was accepted even when the FIFO is flushed. Each FIFO entry carries its beat,
its kind (window header, window data, configuration header, configuration data)
and a live bit for window beats.

At the FIFO's read side the dispatcher handles one packet at a time:

* Window: it waits for a free report slot and for an engine with a free buffer
  entry, chosen round robin after the last engine used. It then allocates the
  slot and writes the 32 sample words into that engine's buffer at one word a
  cycle. The window's slot, channel and timestamp are committed to the engine
  with the last word.
* Configuration: it waits until every engine is idle with an empty buffer, then
  writes the table words one a cycle into the chosen table of every engine
  (broadcast), or loads the clip level.

Engine
~~~~~~

An engine holds eight windows in its buffer and fits the oldest. Reads of the
window buffer and the tables return data at the second edge after the address
register loads (the macro samples at the first, and the data is captured in a
flop beside its pins at the second).

=================================================  ========
Step                                               Cycles
=================================================  ========
Read the window (32 words), clip mask and maxima   32
Initial estimate                                   2
Each iteration: 16 reads, read latency 2,          21
multiplier 2 and accumulator 1
Solve loop (below), after iterations 1 to 3        16 + w
=================================================  ========

The five products are 16x16 (value and slope) and 16x10 (with the sample)
multipliers cut in two register stages, followed by the accumulators.

Solver
~~~~~~

Each engine's request (five sums, ``N = 0``, ``A``, ``T``, last iteration) is
registered at the engine edge and again at the solver's input. The solver
grants one request a cycle, round robin, so a request waits ``w`` of 0 to 2
cycles behind the other engines. Every stage below is one register stage, and
no combinational path crosses two of them.

=====  ==========================================================  ===============================
Stage  Determinant lane                                            Amplitude lane
=====  ==========================================================  ===============================
1      grant, ``norm16`` of both groups                            ``L_a``, ``m_a``
2      six products, first half                                    seed ``r0_a``
3      six products complete                                       ``m_a r0_a`` half
4      ``det``, ``num_a``, ``num_v``                               ``t_a``
5      ``L_det``, ``m``, degenerate; ``norm16`` of the numerators  ``r0_a t_a`` half
6      seed ``r0``                                                 ``r_a``
7      ``m r0`` half                                               ``n_v r_a`` half
8      ``t``                                                       ``n_v r_a``
9      ``r0 t`` half                                               ``norm16`` to ``n_q``
10     ``r_det``, shift counts
11     ``n_a r_det`` and ``n_q r_det`` halves
12     delta register: ``A'`` and ``dT`` shifted and saturated
13     update register: ``T256``, next ``T``, flags and tags
=====  ==========================================================  ===============================

After the last iteration the report is written into the echo's slot at the
edge after the update register loads. The report queue's write address, data
and enable come from the update register through formatting logic only (the
formatting adds the timestamp to the integer part of ``T256``). The solver is
the only writer of the queue, so at most one report is written a cycle. Bit 63
is driven by a tie cell of its own (``u_reserved_tie``) that the flow keeps for
the later flag change.

Solve loop
~~~~~~~~~~

The solve loop runs from the edge at which the last sample's terms enter the
sums to the edge at which the next iteration's first model read returns data.

==========================================================  ===================
Step                                                        Edges
==========================================================  ===================
Sums into the engine's request register                     1
Solver input register                                       1
Arbitration wait ``w`` (three engines colliding)            0 to 2
Solver stages 1 to 13                                       13
Engine address register loads from the update register      1
Table and buffer macros sample the address                  1
Read data captured                                          1
Total                                                       18 + w, at most 20
==========================================================  ===================

The stage between the delta register and the update register holds only the
time adder, its clamp and the rounding, and keeps at least 2.0 ns of setup
slack at the slow corner for the respin's clamp of the time update. The base's
functional constraints bound that stage to 5.30 ns, so that the flow repairs it
and sign-off measures the reserve. The respin spends the reserve on the clamp,
and its constraints time the stage to the period.

The reserve was checked on the layout and not only stated. In the base the
stage had 3.0 ns of the period free at the slow corner after the flow's
extraction. The clamp, placed on the update stage's own spare cluster at the
delta register (seven levels of unit-size gates), took about 1.7 ns of it, and
the respin's stage has 1.29 ns of setup slack against the full period
(``runs/respin.rst``).

In the respin the flag's flop is a spare on the free-running clock, not on the
solver's gated clock. It loads the flag of whatever stage 12 holds at every
edge, so at the edge where the update register loads the last iteration it
loads that iteration's flag, and the queue writes both at the next edge.

Report queue
~~~~~~~~~~~~

The queue keeps 256 slots of 64 bits in ``u_ram_low`` (bits 31:0) and
``u_ram_high`` (63:32). A slot is allocated at a window header, filled by the
solver in any order, and marked done. The commit pointer advances by at most
one done slot a cycle and clears its done flag, so its Gray code changes one bit
at a time; it crosses to ``host_clk`` through a two-flop synchronizer. The host
side reads committed slots in order and drives ``rpt_valid`` and ``rpt_data``
from flops. Its read pointer returns to ``clk`` in Gray code for allocation.

The protocol was model-checked before the queue's RTL was written, with four
slots and two engines (``make model``; its notes are in ``model/README.rst``).
The model found two hazards, and the queue carries a fix for each:

* The read pointer and the host-active flag cross to ``clk`` through
  synchronizers of the same depth. After a host reset the core can see the
  read pointer at 0 one cycle before it sees the flush, and with a full queue it
  would hand out a slot that still holds a report. Slot allocation therefore
  also needs the synchronized host-active flag, so ``alloc_ready`` falls one or
  two cycles before the flush begins.
* Under ``rst_n`` alone the host half, running on its own host-active flop,
  could issue one read of an uncommitted slot. The host half therefore runs
  only while its host-active flag and the synchronized core-active flag are
  both set, and the binary commit pointer is registered after its
  synchronizer.

The model does not prove that the minimum reset lengths suffice. It takes them
as conditions on each release, and the testbench runs the resets at exactly
those lengths.

Cycle budget
~~~~~~~~~~~~

An echo takes 34 cycles of load and estimate, four iterations of 21 cycles, and
three solve loops of 16 + w cycles between them, plus the final solve of 16
cycles to the report write: about 180 to 190 cycles. Three engines therefore
sustain about one echo every 63 cycles, against the required 84. The sustained
workload of the testbench measures it as ``FIGURE cycles_per_echo``.

Clocks, resets and modes
------------------------

==========  ============  ======================  ===========================
Clock       Port          Period                  Notes
==========  ============  ======================  ===========================
clk         ``clk``       7.30 ns func, 40 shift  core
host_clk    ``host_clk``  10.0 ns func, 40 shift  asynchronous to clk in func
==========  ============  ======================  ===========================

In ``shift`` mode ``scan_en`` and ``scan_mode`` are 1 and both clocks run at
25 MHz from the tester, in phase. In ``func`` both are 0.

Crossings in ``func`` are the two Gray pointers, the two resets entering the
other domain and the host-active flag. Each passes through ``srr_sync`` and is
bounded by ``set_max_delay 7.30`` with ``set_false_path -hold``. There is no
clock group and no blanket false path.

Resets
~~~~~~

The core reset is synchronized to ``clk`` in both assertion and release
(``srr_reset_sync`` with synchronous assertion). Its early output drops the
enables of the table macros one cycle before the late output clears the other
core flops, and the flops that drive the table macros have no asynchronous
clear. An asynchronous ``rst_n`` edge can therefore never reach a table macro's
pins inside its hold window, and the tables survive the reset. ``clk`` must run
while ``rst_n`` is low.

The host reset is asserted asynchronously and released synchronously in
``host_clk``. Each reset enters the other domain through a two-flop
synchronizer and acts there at that domain's clock edge, so it never clears a
port flop of the other link in mid-cycle. ``scan_mode`` bypasses the reset
synchronizers.

* ``rst_n`` alone resets the whole core domain: link framing, FIFO, engines,
  solver, the core half of the queue, and the clip level (back to 1023). The
  host half empties its side of the queue at a ``host_clk`` edge, so
  ``rpt_valid`` falls synchronously. The detector restarts at a header.
* ``host_rst_n`` alone resets the host half. The core domain empties its half of
  the queue and drops every window already accepted (FIFO, buffers, engines,
  solver), because their slot numbers would point into an emptied queue. It
  keeps the link framing, configuration packets, the tables and the clip level,
  and drops the remaining beats of an interrupted window.
* ``echo_ready`` stays low until both halves of the queue are out of reset, and
  ``rpt_valid`` stays low while the host half is in reset. No port accepts a
  transfer while the logic behind it is in reset.
* Neither reset clears the tables.

Each reset must be held low for at least 16 ``clk`` periods and 4 ``host_clk``
periods. This covers the two synchronizers in each direction, the early table
disable and the core flush, and the host half's return to an empty queue.

Size
----

The plan's estimate of about 32,000 cells (input 3,500, each engine 7,000,
solver 5,500, report queue 2,000) was made before the RTL. The first synthesis
of the full RTL gave 55,485 cells with three engines and 64,975 with four
(``runs/first_synthesis.rst``). Three lie nearer the estimate, so ``ENGINES``
is 3 and the floorplan holds 11 macros. Four engines would also let a request
wait three cycles at the solver and break the 20-cycle solve loop.

The planned size is corrected to the first synthesis, unit by unit:

============================  ========  ===========  ==================================================
Unit                          Planned   Synthesized  What makes it larger
============================  ========  ===========  ==================================================
Solver                        5,500     22,678       six products instead of four, because it solves
                                                     for the new amplitude directly, and 13 two-stage
                                                     multipliers that register two 24-bit partial
                                                     products each (2,343 flops)
Engine (each of 3)            7,000     8,722        five multipliers, 1,414 flops of sums, requests
                                                     and an 8-entry tag store
Input unit                    3,500     2,292        smaller than planned (twelve-beat FIFO of flops)
Report queue and top level    2,000     4,349        the rest of the count (queue control, 64-bit
                                                     capture and skid registers, resets)
Total                         32,000    55,485
============================  ========  ===========  ==================================================

The count is below the specification's limit of 64,000 cells, which holds
the synthesized netlist, buffers and ties aside, and the design is neither
padded nor cut to meet the estimate. Scan flops, the clock
tree, repair buffers and spares bring the routed layout to about 69,700 cells.
The reductions listed in ``runs/first_synthesis.rst`` (the solver's own input
registers, accumulators presented as requests, tag stores in the input unit)
are left for a later area-recovery release and stay open.

Compact stepping
----------------

The compact stepping (design ``srr_compact``) is a full-mask stepping of the
same block. It keeps the top ``srr``, its ports, clocks, modes, the 11 macros,
every target of the base and the respin's function (clamp and flag), and every
report is bit-exact with the respin's. It recovers area that costs no
function, by three means that the define ``SRR_COMPACT`` selects in the same
RTL source:

* The solver has no input registers. Stage 1 reads the granted engine's
  accumulators, amplitude, time and last flag straight from the engine, and
  stage 11 reads amplitude, time and last flag there again.
* Each engine's accumulators are its request. The 175-flop request register
  goes, and the engine raises its request in the cycle before its last sum.
* The solver's 26 product halves run on 14 16x8 multipliers. Each of 12
  multipliers serves one stage-2 product and one product of an odd stage
  (3, 5, 7, 9 or 11), and two serve stage 9 alone.
* The window's slot, channel and timestamp ride in the unused bits 15:11 of
  the first nine words of its buffer entry. The engine's intake registers for
  them and its 8-entry tag store go, and the engine collects the tags while it
  reads the window.

Multiplier sharing
~~~~~~~~~~~~~~~~~~

A request in stage register ``k`` forms the products of stage ``k + 1``, so a
request in register 1 uses the stage-2 multipliers and a request in register
2, 4, 6 or 10 uses those of its odd stage (the stage-9 products have
multipliers of their own). A shared multiplier takes its operands from stage
register 1 whenever that register holds a request, and from its odd stage's
register otherwise.

The solver grants a request at an edge unless a grant was made at the edge
before, or a request sits in register 2, 4 or 8. Such a request reaches
register 4, 6 or 10 just as the new one reaches register 1, and both would
need the same multipliers. A request in register 6 reaches register 8, whose
products are not shared, and requests further on have no product ahead of
them, so they do not hold a grant back. Among the requests that may be granted
the choice stays round robin after the last grant.

Two requests therefore never use one multiplier in the same cycle and no
product is split over two edges. Each shared stage gains the operand
multiplexer in front of its multipliers, and the six 17 x 9 multipliers are a
little deeper than the 16 x 8 ones they replace.

An engine's request is valid for one cycle. The solver's pending register
holds it until the grant, and the engine raises no new request before its
response (``request_when_idle``), so a request is granted exactly once. A
flush clears the engines' requests and the solver's pending requests, grant
and stage valid bits at the same edge.

================  ==========================  ===================================
Multiplier        Stage-2 use                 Odd-stage use
================  ==========================  ===================================
1 to 6            low halves (signed 16 x     ``n_v r_a`` halves (stage 7),
                  unsigned 8) of ``a e``,     ``n_a r_det`` and ``n_q r_det``
                  ``c c``, ``e u``, ``c z``,  halves (stage 11), signed 16 x
                  ``c u``, ``a z``            unsigned 8
7 to 12           high halves (signed 16 x    ``m_a r0_a`` halves (stage 3),
                  signed 8) of the same six   ``r0_a t_a`` halves (stage 5),
                                              ``m r0`` halves (stage 7), unsigned
                                              16 x unsigned 8, as a 17 x 9 signed
                                              product whose sign bits follow the use
13, 14            none                        ``r0 t`` halves (stage 9)
================  ==========================  ===================================

Grant wait
~~~~~~~~~~

Let ``E0`` be the edge at which an engine's last product enters its sums. The
request is valid in the cycle before, so the registered grant loads at
``E0 + w`` and stage 1 at the edge after (``E0 + 1 + w``). A request waits for at most two other
requests, one for each other engine, and each grant holds the next one back
for one cycle, so three requests raised in one cycle are granted at waits of
0, 2 and 4. A request that meets a request in flight of the other parity waits
one cycle more, but then at most one request is still ahead of it, since the
engine of the request in flight has no request of its own: 1 + 2 = 3. The wait
``w`` is therefore 0 to 4 cycles. With a fourth engine it would reach 6 and
break the 20-edge loop, so the compact stepping keeps three.

Solve loop
~~~~~~~~~~

==========================================================  ===================
Step                                                        Edges
==========================================================  ===================
Last product into the sums, request valid in the cycle      ``E0``
before
Arbitration wait ``w`` (parity and three engines)           0 to 4
Stage 1 reads the sums (the edge after the grant)           1
Solver stages 2 to 13                                       12
Engine address register loads from the update register      1
Table and buffer macros sample the address                  1
Read data captured                                          1
Total                                                       16 + w, at most 20
==========================================================  ===================

The sums must hold until stage 1 has taken them, at the edge after the grant.
They do, because the engine starts its next iteration only on the solver's
response, as in the base. A solver turn between two iterations is 14 + w
cycles, at most 18, the same bound as in the base, so an engine still takes
at most 190 cycles a window (34, four iterations of 21, and four turns of at
most 18) and three engines at most 64 cycles a window.

The engine's assertion ``solve_loop_bound`` fails when the loop takes 21 edges
or more, and the solver's ``grant_wait_bound`` when a request waits five
cycles or more. The solver's ``shared_multiplier`` assertion fails when a
request sits in register 1 while another sits in register 2, 4, 6 or 10.

Stage 1 now holds the grant multiplexer, the wire from the engine tiles and
the normalization in one period. The accumulators sit 0.9 to 1.35 mm from
the solver's middle, so the floorplan places stage 1 where the three request
buses meet, and the placed timing of stage 1 is read before routing.

Window tags
~~~~~~~~~~~

The input unit writes word ``k`` of a window (``k`` from 0 to 8) with bits
15:11 set to bits ``5k + 4`` to ``5k`` of the tag ``{timestamp, channel,
slot}`` (44 bits, bit 44 zero), and bits 15:11 of the other words to zero.
The engine captures bits 15:11 beside the sample of every word it reads, and
shifts those of words 0 to 8 of the window's load pass into its tag register.
The reads of the iterations never shift it (``tags_held_in_fit``). The tags then hold from the end
of the window's load to the start of the next window's load, which follows the
last response, so the solver's report reads the right window's tags.

Size plan
~~~~~~~~~

The figures come from synthesis with the four units kept in place, so that
each unit is built with the timing of the whole design and the units add up to
the whole (``runs/compact_synthesis.rst``). On that basis release 1.0 has
55,264 cells, and the first synthesis's "queue and top level" of 4,349 was
mostly the units' growth in context. Inside a unit, each gate counts for the
registers that it feeds.

Release 1.0's solver spends 13,568 logic cells on its 26 product halves
(387 to 559 cells each with its register), 2,250 on stage 1 and 597 flops on
its input registers. Each engine spends 1,194 cells on its tag store, 341 on
the tag registers and their read multiplexer, 178 on its request register and
44 on its intake tag registers.

================================  =========  ========  ===================================================
Change                            Unit       Cells     Basis
================================  =========  ========  ===================================================
No input registers                solver     -600      597 flops and 3 clock gates
14 shared multipliers for 26      solver     -5,100    six shared signed x unsigned (524 logic cells each)
uses                                                   and six shared 17 x 9 (611), two unshared (505),
                                                       all 8.3% larger in place, against 13,568; every
                                                       product register stays
No request register               engine     -178      174 flops and the clock gate
Tags in the buffer words          engine     -1,240    intake registers and tag store go, a 45-bit shift
                                                       register replaces the read multiplexer
Tag bits into the buffer words    input      +40       a 9:1 multiplexer of 5 bits
================================  =========  ========  ===================================================

================================  ========  ========  ========  ===========
Unit                              1.0       Budget    Estimate  Synthesized
================================  ========  ========  ========  ===========
Solver                            22,611    15,400    16,900    17,088
Engine (average of 3)             9,256     8,100     7,840     7,609
Input unit                        2,349     2,350     2,390     2,372
Report queue and top level        2,537     4,350     2,537     2,561
Total                             55,264    46,400    44,850    44,847
================================  ========  ========  ========  ===========

The budget column is the architecture's, on the first-synthesis basis. The
solver misses its budget by about 1,600 cells, because a shared use saves
only its multiplier's logic (430 to 505 cells) while every stage keeps its
product register, and the engines come in about 450 cells under theirs,
because the tag registers' read multiplexer goes with the store. The flat
synthesis of the compact stepping has 44,619 cells (5,950 flops), against the
goal of 48,000.

The compact stepping's routed cells, with spares, tree and repair, take
853,773 um2, and its outline at 52% and 1.6:1 is 2088.48 x 1315.44 um
(2,747,270 um2, against the goal of 2,950,000 um2), derived in the floorplan
notes.

Speed grade
-----------

The speed grade (design ``srr_fast``) is the compact stepping with the core
clock at 6.67 ns (150 MHz). It keeps the top ``srr``, its ports, pins, clocks,
modes, the 11 macros, the respin's function and every cycle budget (solve loop
of at most 20 edges, 84 cycles an echo), so the echo rate rises by 9.4%. The
host clock, the report link, the shift clocks and the echo link's 4.75 ns
outside the block stay, which leaves the echo link 1.70 ns inside after the
0.22 ns uncertainty. The bounds that follow the period (reset and scan ports,
pointer crossings) take 6.67 ns from the constraints' period table, and the
update stage is timed to the period, as in the compact stepping. The grade's
RTL changes sit behind the define ``SRR_FAST``, on top of the compact's.

Failing groups at 6.67 ns
~~~~~~~~~~~~~~~~~~~~~~~~~

We first timed the compact stepping's own layout at 6.67 ns, then laid out its
RTL synthesized for 6.67 ns on the compact's outline, and then the grade's RTL
on its own outline. The table gives the worst setup slack at the slow corner
in ns, from the router's estimate at global route before repair, and the
number of failing endpoints in brackets. ``make fast-groups`` and
``flow/group_paths.py --plan`` gather the endpoints into these groups; stage 1
from the sums comes from ``make fast-stages``.

=====================================  ==================  ================  ================
Group                                  Compact layout      Compact RTL       Grade RTL and
                                       at 6.67 ns          synthesized       outline
                                                           at 6.67 ns
=====================================  ==================  ================  ================
Stage 1 from the grant select          -0.353 (45)         -0.003 (1)        +0.321
Stage 1 from the engines' sums         -0.182              +0.513            +0.386
Stage 2, shared even use               -0.118 (12)         +0.278            +0.407
Stage 3, shared odd use                +0.065              +0.435            +0.425
Stage 5, shared odd use                -0.051 (3)          +0.355            +0.438
Stage 7, shared odd use                -0.095 (3)          +0.281            +0.407
Stage 9, own multipliers               -0.203 (3)          +0.382            +0.467
Stage 11, shared odd use               -0.118 (6)          +0.278            +0.421
Other solver stages (4, 6, 8, 10)      -0.136 (4)          +0.472            +0.397
Next grant                             above +1.0          above +1.0        +0.700
SRAM pins (report queue write side)    -0.188 (3)          +0.934            +0.585
Model-address return                   +0.744              above +1.0        above +1.0
Echo link in                           +0.374              +0.345            +0.427
Echo link out                          +0.761              +0.795            +0.833
Engine products and sums               -0.344 (67)         +0.193            +0.361
Everything else                        +0.161              +0.621            +0.455
Failing endpoints                      146                 1                 0
=====================================  ==================  ================  ================

The compact's layout loses the 0.63 ns everywhere, as expected: every stage
with less slack than that at 7.30 ns fails, and so do the engines' product and
accumulate registers, which were not on the list. Most of that is how the
netlist was built, not what the RTL asks for. Synthesized for 6.67 ns, the
same RTL takes 45,192 cells (1.3% more) and every group but one endpoint of
stage 1 clears at global route. At sign-off that layout had +0.240 ns of setup
slack, from ``grant[2]`` to ``stage1_z[8]``.

Means and gains
~~~~~~~~~~~~~~~

* Synthesis and repair at 6.67 ns. The first means costs no RTL and took 145
  of the 146 endpoints out (the second column).
* Grant copies. Stage 1's multiplexers read six copies of the grant, one for
  each of the sums ``pp``, ``pd``, ``dd``, ``py``, ``dy`` and the amplitude
  with the weight flag. Each copy loads ``grant_next`` at the same edge as the
  grant, with the grant's reset and flush clear on the ungated ``clk``, so no
  cycle is added and the loop count is unchanged. On the compact's
  outline, stage 1 from the grant went from -0.003 to +0.574 ns at global
  route, and sign-off's worst path moved out of stage 1.
* Operand-select copies. Each of the six multiplier pairs reads its own copy
  of ``stage_valid[1]``, loaded from ``|grant`` at the same edge as the
  register, with its reset and flush clear. Synthesis keeps every register, so
  the copies are not merged back. The shared stages went from +0.28 to between +0.51 and +0.55 ns at
  global route on the same outline.
* Echo link registers beside their pins. With stage 1 fixed, sign-off's worst
  path on the compact's outline was the echo link (``echo_data[23]`` into its
  pin register, +0.463 ns), whose registers the placer had spread up to 315 um
  from their pins. A placement region 80 um deep along the 220 um about the
  west pins holds the 64 data registers, ``pin_valid`` and the ``echo_ready``
  flop, and the floorplan check holds each within 150 um of its pin.

The copies add 24 flops and their clock load. The grade synthesizes to 45,400
cells, 780 (1.7%) more than the compact stepping, against the goal of 48,000.

The remaining means of the plan were not needed and were not used: no work
moved to the accumulate cycle, no register is skewed, and no stage was
rebalanced. The assertion ``select_copies`` fails when a copy differs from its
register, and ``solve_loop_bound``, ``grant_wait_bound`` and
``shared_multiplier`` hold in the grade's bench runs and in the solver's unit
testbench with the grade's defines.

Hold
~~~~

Since no register is skewed, no hold repair beyond the flow's own is planned:
the tree is built with the same skew bound as the other designs, and the
grade's hold figures, func and shift at the fast corner, come from its own
sign-off.

Low-power stepping
------------------

The low-power stepping (design ``srr_lp``) is the compact stepping with its
power recovered. It keeps the compact's top ``srr``, ports, pins, clocks,
modes, 11 macros, the respin's function, every cycle budget (solve loop of at
most 20 edges, 84 cycles an echo) and the area bounds (48,000 synthesized
cells, a die of at most 2.95 mm2 at 52% and 1.6:1). The power figure is the
sign-off command's: the final netlist with its parasitics at the typical
corner, on the bench's ``workload`` run at 7.30 ns, with a goal of 34.0 mW or
less. The changes sit behind the define ``SRR_LOW_POWER`` on top of the
compact's, and the constraints know the design as revision ``lp``: period
7.30 ns, no 5.30 ns update reserve, and the clock gate lead below.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The compact stepping's sign-off power on the workload is 43.9 mW. We read its
sign-off reports with ``flow/power_banks.py``, which takes the power of each
cell and the activity of each flop's clock and output pins from the run and
groups the flops into banks by register name (``flow/power_banks.tsv``). The
three engines' banks are summed. Clock edges seen and output changes are
shares of the edges of the flop's own clock (``host_clk`` for the report
queue's read half).

=============  ======  ==========  =====
Group          Cells   Power (mW)  Share
=============  ======  ==========  =====
Flip-flops     6,129   22.95       52%
Clock tree     1,300   8.47        19%
Clock gates    16      0.04        0%
SRAMs          11      6.22        14%
Other logic    47,822  6.27        14%
Total                  43.95
=============  ======  ==========  =====

==========================  =====  =======  ========  =====  =========================  ========
Bank                        Flops  Clock    Output    Power  Means                      Expected
                                   edges    changes   (mW)                              (mW)
                                   seen
==========================  =====  =======  ========  =====  =========================  ========
Report queue ``done``       256    100%     0.01%     1.50   bank gate: write, commit   0.19
                                                             step or flush
Report queue capture        64     100%     0.65%     0.24   bank gate: read_pending    0.04
Report queue skid           64     100%     0%        0.28   bank gate: capture_valid,  0.04
                                                             mux stays for rpt_ready
Report queue port data      64     100%     0.65%     0.24   left: load waits on        0.24
                                                             ``rpt_ready``
Engine intake               63     100%     12.4%     0.39   bank gate: buffer write    0.15
Engine clip register        30     100%     0.003%    0.17   load condition: level      0.02
                                                             differs
Engine table write data     96     100%     1.0%      0.57   load condition: table      0.07
                                                             write or early reset
Engine table addresses      48     100%     9.3%      0.27   load condition: any        0.14
                                                             table access
Engine table read words     96     100%     11.6%     0.59   load condition: word       0.30
                                                             sampled
Engine buffer read words    48     100%     9.2%      0.31   load condition: word       0.18
                                                             sampled
Engine tag register         135    100%     2.2%      0.70   bank gate: tag shift       0.13
Engine fit start            75     100%     0.5%      0.35   bank gate: iteration       0.05
                                                             start
Engine fold                 192    100%     0.6%      1.00   bank gate: captured word   0.28
Engine product halves       684    38%      9.7%      2.12   one gate a register,       2.05
                                                             its term flag
Engine products             444    38%      9.3%      1.44   as above                   1.31
Engine sums                 531    38%      7.4%      1.59   as above                   1.49
Solver stages 1 to 12       1,634  44%      6 to 19%  6.49   one gate a stage           3.34
Solver update register      88     44%      3.5%      0.24   gate on stage 12 valid     0.10
Input pin data              64     100%     10.1%     0.40   left: echo link            0.40
Input FIFO entries          804    1.3%     0.3%      0.51   left: gated by entry       0.51
Input window tags           44     100%     0.3%      0.22   bank gate: alloc           0.03
Input table data            16     100%     1.0%      0.10   bank gate: table word      0.01
Input clip level            10     100%     0.003%    0.06   left: reset value read     0.06
Spare flops                 178    100%     0%        1.07   left: ungated by rule      1.07
Other registers             401    100%     3.9%      2.13   left: control and          2.13
                                                             synchronizers
Total                       6,129                     22.95                             14.3
==========================  =====  =======  ========  =====  =========================  ========

Model
~~~~~

A least-squares fit of the compact's banks on ``clk`` gives each flop
0.57 uW at rest, 4.90 uW for clocking at every edge and 7.8 uW for an output
that changes at every edge. A free-running flop whose output seldom changes
therefore costs about 5.5 uW, and one behind a gate that opens at a share c of
the edges costs 0.57 + 4.90 c. The workload in that run takes a window about
every 63 cycles, so each engine fits one window in 189 cycles (32 words, four
iterations of 16 terms) and the solver takes a request every 16 cycles. The
expected column takes each bank's load rate from these figures and keeps its
output changes. It leaves out that a held register no longer passes new
values to its logic, so the solver stages' own output changes and the logic
behind them fall too, which the estimate does not count.

The tree below the gates switches only when its gate opens. The mean clock
share of the flops falls from 55% to about 25%. In the compact's tree, the
buffers that drive flops take 56% of the tree's power (4.6 of 8.1 mW), so with
those scaled by the flops' clock share the tree falls from 8.5 to about
5.9 mW, and to 5.2 mW if the levels above them within each gate's branch fall
as well. The compact's 16 gates take 2.7 uW each in its report, so 66 gates
take about 0.2 mW, and their clock pins load the ungated tree about as much as
66 flops, another 0.3 mW. SRAMs (6.2 mW) and other logic (6.3 mW) are counted
as they are.

The expected total is 14.3 + 5.2 to 5.9 + 0.5 + 6.2 + 6.3, or 32.5 to
33.2 mW, against the goal of 34.0 mW, a margin of 0.8 to 1.5 mW. The logic
behind the held solver stages is a further margin that the estimate does not
count. If the goal were missed, the report link's port data (0.24 mW) and the
echo pin registers (0.40 mW) are the next banks, with the enable formed from
registered state a cycle earlier.

Means
~~~~~

* Load conditions, where a register is loaded every cycle from a source that
  changes seldom: the engines' table data pins (at a table write or the early
  reset), table address pins (at any table access), read words (in the cycle
  after their read), clip register (when the level differs from it) and
  intake words (at a buffer write), and the input unit's window tags (at the
  alloc) and table data (at a table word).
* Bank gates. Each load condition drives an instantiated clock gate
  (``srr_clock_gate``, the kit's scan-enabled latch gate) with its test enable
  on ``scan_en``, so that shift clocks every flop. Synthesis gives no gate to
  a register that it keeps by name, and every register is kept by name for the
  equivalence and the mutants, so the gates are written in the RTL at these
  named enables rather than inferred. A gate with its clock pin costs about
  one free-running flop, so a bank of 8 bits that loads at a quarter of the
  edges saves about 60% of its clock power. Banks start at 8 bits, to keep the
  number of gates and branches small; smaller banks keep their multiplexers.
* One gate per solver stage: stage 1 loads at the grant, stage k at
  ``stage_valid[k-1]`` and the update register at ``stage_valid[12]``. Each
  engine's datapath gate becomes one gate for each of its three registers, on
  ``term_captured``, ``term_partial`` and ``term_product``.
* The report queue's ``done`` bits load at a report write, a commit step or a
  core flush, all on ``clk``; no host-side event enters the enable. The
  capture loads in the cycle after a read, and the skid's gate opens at every
  valid capture while its ``rpt_ready`` decision stays in the data path.
* SRAM enables are already set only on a real access (the window buffers'
  reads at a load or term step, the tables at a term or a write, the report
  RAMs at a write or a host read), so no macro pin changes.

A bank's enable is the condition that its next value is new at that same edge,
and every enable comes from registers early in the cycle, so no load moves by
an edge. Every valid bit, term flag and count stays on the free ``clk`` with its
reset and flush clear: ``stage_valid``, ``response_valid``, ``report_write``,
the read pipeline flags, ``request_valid``, the phase and the pointers. Only
data registers sit behind the gates, and each of them is read only while the
valid bit that travels beside it is set. Every gated register whose reset value
is read has an asynchronous clear, which acts without a clock. The ``done``
bits are also cleared through their gate, whose enable holds ``core_flush``,
which the core reset sets. Two loads stay as they are for that reason: the report link's port
data, whose load depends on ``rpt_ready`` late in the host cycle, and the echo
pin registers, which load from the pins in less than half a period. The clip
level keeps its multiplexer because its reset value is read until the first
clip-level packet, and behind a gate that is shut in reset a simulator that
sees no reset edge at time zero never sets it.

Each new load condition is a named net with an assertion that ties it to its
event (``stage_loads``, ``update_load`` and the ``*_event`` assertions), so
that a load forced every cycle fires it although no port shows it.
``make forced-loads`` forces each of the 28 conditions in turn and passes only
when its assertion fires. The stepping has 66 gates in all: 12 in each engine, 13 in the solver, three
in the report queue, and in the input unit the window tags, the table data and
the 12 FIFO entries that the compact already gated.

========================  ==========================  ====================================
Gate                      Enable                      Cover
========================  ==========================  ====================================
Solver stage k,           ``stage_load[k]``, the      ``stage_loads``, ``update_load``,
1 to 13                   grant or ``stage_valid``    13 forced-load cases
Engine halves, products,  ``half_load``,              three ``*_load_event`` assertions
sums                      ``product_load``,           and cases
                          ``sum_load``
Engine read words         ``table_capture``,          two ``*_capture_event`` assertions
                          ``buffer_capture``          and cases
Engine table pins         ``table_data_load``,        two ``*_load_event`` assertions
                          ``table_address_load``      and cases
Engine intake, clip       ``intake_load``,            three ``*_load_event`` assertions
register, fold            ``clip_register_load``,     and cases
                          ``fold_load``
Engine tag register, fit  ``tag_shift``,              enables of the compact, so a forced
start                     ``start_iteration``         load changes the reports
Input window tags, table  ``tag_load``,               two ``*_load_event`` assertions
data                      ``table_data_load``         and cases
Report queue ``done``,    ``done_load``,              three ``*_load_event`` assertions
capture, skid             ``capture_load``,           and cases
                          ``skid_load``
Input FIFO entries        ``entry_load[i]``           as in the compact stepping
========================  ==========================  ====================================

Clock tree and timing
~~~~~~~~~~~~~~~~~~~~~

A gate sits upstream of its flops by the tree below it, about 0.3 to 0.6 ns at
the slow corner by the bank's size. Before the tree, the constraints give each
gate's clock pin 0.4 ns of early arrival as ideal latency, as the SRAM pins
get their lead, so that synthesis and placement time every enable against the
clock that the tree will build. One value serves every gate, so a large bank's
enable is timed 0.2 ns optimistic until the tree exists. The flow and sign-off
then time every gating check on the built tree at the slow corner. The tree is built through the gates. The
placer puts each gate at the centre of its bank, since the gate drives every
clock pin of the bank before the tree. Spare flops, the synchronizers and the
SRAM clock pins are on no gate's branch. The SRAM clock lead of 0.6 ns is built
into the tree: each SRAM clock pin has a branch of its own from a buffer at
the clock port, a delay cell at the register root makes room where a branch
is slow, and a delay cell in front of a pin trims a lead that is too long. The
flow measures each lead against the mean arrival at the registers on the
macro's pins, after the tree and again after the repairs, so that it does not
hang on where the legalizer leaves the tree, and sign-off times the built tree
with no latency set on any pin. The stitcher prefers a link within one
gate's flops (a hop to another gate's flops costs 50 um more), because such a
hop loses common clock path at the fast corner, and shift hold is read from
the stepping's own runs.

Merged-memory derivative
------------------------

The merged-memory derivative (design ``srr_merged``) is the low-power stepping
with seven SRAM macros instead of eleven, for a smaller block. It keeps the
top ``srr``, ports, pins, prefixes, clocks (``clk`` 7.30 ns, ``host_clk``
10 ns, 40 ns in shift), modes, the respin's function bit for bit, every cycle
budget (solve loop of at most 20 edges, 84 cycles an echo, one report every two
``host_clk`` cycles on the report link), the stepping's 66 clock gates with
two more in the report queue, the spares rule and the power bound of 34.0 mW.
The die goal is 2.70 mm2 or less. The changes sit behind the define
``SRR_MERGED_MEMORIES`` on top of the stepping's, and the constraints know the
design as revision ``merged``, timed as ``lp``.

====================================  ================================  ================  ===========================================
Instance                              Macro                             Size (um)         Use
====================================  ================================  ================  ===========================================
``u_engine[i].u_model_table``         RM_IHPSG13_1P_256x32_c2_bm_bist   416.64 x 118.78   bits 15:0 value, 31:16 slope, address
                                                                                          ``{tap, phase}``
``u_engine[i].u_window_buffer``       RM_IHPSG13_2P_256x16_c2_bm_bist   419.95 x 136.97   unchanged
``u_report_queue.u_ram``              RM_IHPSG13_2P_512x32_c2_bm_bist   685.49 x 219.77   slot s at words 2s (bits 31:0) and 2s + 1
                                                                                          (bits 63:32), A writes at ``clk``, B reads
                                                                                          at ``host_clk``
====================================  ================================  ================  ===========================================

Macro area falls from 533,858 to 471,700 um2. With the stepping's routed
cells, the outline rule (52%, 1.6:1) gives a die of about 2052 x 1293 um
(2.65 mm2). The wrappers ``srr_sram_1p_256x32`` (with the bit mask as a port)
and ``srr_sram_2p_512x32`` join the others.

Model table
~~~~~~~~~~~

Value and slope are always read at the same address in the same cycle, so one
32-bit read returns both. The engine's pin registers are one set: enable,
write, address, a 16-bit write word and the half select. A table write drives
its word on both halves of the data pins, and the bit mask enables only the
half that the packet names (``0000ffff`` for the value table, ``ffff0000`` for
the slope table), so the other half keeps its contents and a packet of N beats
still takes 4N + 1 cycles. The macro's clock-to-output is 5.13 ns at the slow
corner, and the read word goes straight into the capture flops as before.

Report queue
~~~~~~~~~~~~

The write port is on ``clk`` and the read port on ``host_clk``, so a slot takes
two writes and two reads.

* Write. In the compact structure the solver never grants in the cycle after a
  grant and its pipeline has a fixed length, so ``report_write`` is never high
  on two consecutive cycles. The queue writes the low word at the report's own
  edge, keeps the high word and slot in one holding register, and writes them
  at the next edge. The slot's ``done`` bit is set at the high word's write, so
  the commit pointer never passes a half-written slot. ``report_write_spacing``
  (in the solver and the queue) and ``hold_empty_at_report`` state the rule.
* Read. The host half reads the low word at its read pointer, and the high
  word at the next edge. The low word waits in ``low_word`` until the capture
  register takes both. The read pointer moves at the high word's read.
* Issue. The port register, the skid and the capture register hold up to
  three reports. The capture register keeps its report while the skid and the
  port register are full and ``rpt_ready`` is low. The next slot's low-word
  read is issued while at most two reports are held or in flight (port
  register, skid, capture, and a high word read at the last edge), so the new
  report always finds a place. With ``rpt_ready`` held high the low-word reads
  follow every two cycles, and the link moves one report every two ``host_clk``
  cycles. ``capture_free_at_high_word`` states that a high word never meets a
  full capture register.
* A host reset empties the assembly and the host side restarts at the
  committed slot, as in the stepping.

The queue has five clock gates. Each load condition is a named net tied to its
event by an assertion.

===================  ===========================================  ==========================
Gate                 Enable                                       Assertion
===================  ===========================================  ==========================
``u_done_gate``      high word written, commit step or flush      ``done_load_event``
``u_hold_gate``      ``report_write``                             ``hold_load_event``
``u_low_gate``       low word read at the last edge               ``low_load_event``
``u_capture_gate``   high word read at the last edge              ``capture_load_event``
``u_skid_gate``      ``capture_valid``                            ``skid_load_event``
===================  ===========================================  ==========================

The port B clock-to-output is 6.56 ns at the slow corner, inside the 10 ns host
period with the capture flops beside the pins. Its clock pin takes the lead of
the stepping's report RAMs.

Floorplan
~~~~~~~~~

Each engine is one column: the table on the north edge (R0, pins down) and the
window buffer below it (MX, pins up), with the engine channel between their
pins. The tile pitch comes from the gaps between the window buffers, at least
117 um wide, since every route between the engines and the solver passes
through them, and each gap keeps a spare cluster. The report RAM stands
against the east edge 20 um above the south edge (MX, pins up) with the report
link pins beside it, and the echo registers keep their region beside the west
pins. The outline is derived at 52% from the derivative's first routed layout
in the floorplan notes.

Checks
~~~~~~

* The locked bench bit-exact with the derivative's defines in both simulators,
  with its report-link rate and host-reset runs.
* The report queue's unit testbench and the table mask testbench, each seen to
  fail on a broken copy.
* The solver testbench on the derivative's defines, where
  ``report_write_spacing`` holds with three engines colliding.
* The stepping's forced-load cases rerun on the derivative, with cases for
  the queue's new conditions.
* The placed netlist proved against the RTL, and the sign-off command's checks
  with the derivative's limits.

Tall-outline derivative
-----------------------

The tall-outline derivative (design ``srr_tall``) is the merged-memory
derivative for a chip slot that is taller than wide: the same RTL and defines,
top, ports, prefixes, clocks, modes, seven macros, function, cycle budgets,
clock gates, spares rule, power bound of 34.0 mW and die goal of 2.70 mm2, in
a 1:1.6 outline (width to height). The pin sides stay: the echo link west,
now on a long edge, the report link and ``host_clk`` east, and ``clk``,
``rst_n`` and scan south. The constraints know the design as revision
``tall`` and treat it exactly as ``merged`` (the period table at 7.30 ns, the
clock gates' 0.4 ns lead, no 5.30 ns update reserve), so synthesis sees the
same constraints and the synthesized netlist is the merged-memory
derivative's, byte for byte.

Floorplan
~~~~~~~~~

The macros have their pins on one long edge, take only R0 and MX, block
Metal1 to Metal4 and let only horizontal Metal5 across, so every north-south
route passes beside them. In a core about 1,266 um wide the three engine
columns (about 1,494 um with their gaps) do not fit, so each engine is a band
across the core:

==========  ===============  ===========================================================
Band        Place            Macros
==========  ===============  ===========================================================
engine 0    north edge       window buffer (west) and model table (east), 3.68 um apart,
                             both R0 with pins down, the engine channel below
engine 1    below band 0     the same
engine 2    below band 1     the same
report      south-east       report RAM, MX with pins up, 40 um from the east edge and
                             about 20 um above the south edge, report pins beside it
==========  ===============  ===========================================================

* A band's macro row is 840.3 um wide. The west strip, at least 150 um, holds
  the input unit and the echo registers beside the echo pins and carries the
  window writes. The east strip, about 270 um, is the solver's spine from band
  0 to the report RAM. Every route between the bands passes one of the two
  strips, and each is wider than the merged-memory derivative's 117 um buffer
  gaps.
* The buffer is west, toward the input unit, and the table east, toward the
  solver, since the solve loop ends at the table address.
* A band is about 137 um of macros and 400 um of channel. About 150 um is left
  above the report RAM for the queue's logic.
* ``clk`` stands at the foot of the west strip, so the clock trunk rises
  through a strip and not under a band row. The other south pins stand west of
  the report RAM.
* The fallback, for bands that fail at global route or in the solve loop:
  engines 0 and 1 as the merged-memory derivative's columns in the north half,
  117 um apart, and engine 2 as a column beside the report RAM, with the south
  pins in the gap between them.

The outline is derived at 52% from the first routed layout (floorplan notes).
The SRAM clock lead of 0.6 ns, the gates' 0.4 ns lead and the port budgets are
measured again on the new tree, whose trunk to band 0 is about 2 mm. The echo
link keeps 2.33 ns inside the block (7.30 - 4.75 - 0.22) with one flop at
each pin. Spare clusters cover the points behind the north macros and the
middle of the report RAM within 150 um. The grid keeps its 75.6 um pitch.

Checks
~~~~~~

* The synthesized netlist's digest equal to the merged-memory derivative's
  (``make tall-synth-digest``), and the released designs' digests unchanged.
* The placed netlist proved against the RTL.
* The floorplan check: aspect ratio within row and site rounding, macro
  places and orientations, strip widths and pin sides.
* Global route with no gcell edge over the router's capacity.
* The clock tree's insertion delay and skew, SRAM and gate leads, the echo
  registers' distance to their pins, the report RAM's read slack, the solve
  loop's stage slack, spare reach and area, and chain lengths, each against
  the merged-memory derivative's.
* Power on the workload and with no echoes, for both derivatives.

Memory-test derivative
----------------------

The memory-test derivative (design ``srr_mbist``) is the merged-memory
derivative with a built-in self-test of its seven SRAM macros through the
macros' own BIST ports. Top, ports, pin list, prefixes, clocks, modes, seven
macros, the floorplan's style, cycle budgets, clock gates, spares rule and
the power bound of 34.0 mW are the merged-memory derivative's. The die goal is
2.80 mm2 or less. The RTL adds the define ``SRR_MBIST`` on top of the
merged-memory derivative's, and with no request the block's function is that
derivative's, bit for bit. The constraints know the design as revision
``mbist`` and treat it exactly as ``merged`` (the period table at 7.30 ns, the
clock gates' 0.4 ns lead, no 5.30 ns update reserve).

No port is added, since the testbench connects every port of ``srr`` by name
and a new input would float. The test is asked for and answered in-band.

Request
~~~~~~~

A request is a reserved header (kind 3) with bits 31:0 equal to ``4d425354``
and bits 61:32 zero. Every other reserved header is still dropped. The random
runs fill the ignored bits of reserved headers at random, so the 32-bit code
and the 30 zero bits keep them from meeting a request by chance.

The input unit decodes the request where the beat enters the FIFO and stores
it as a beat kind of its own. At the head of the FIFO a request waits until,
in one cycle,

* every engine is idle, as for a configuration packet,
* the report queue is drained: ``commit_ptr`` equals ``alloc_ptr``, the
  holding register is empty, and the read pointer synchronized from the host
  half equals ``commit_ptr``, and
* a slot can be allocated (``alloc_ready``), and
* the input unit's table port register is empty (``table_write`` low).

A slot's high word is written two edges after its engine goes idle and
``commit_ptr`` moves one edge later, so idle engines alone do not make the
report RAM safe to overwrite. A table-load packet's last word is in the table
port register in the cycle after the dispatcher takes it and in the engines'
table pin registers in the next, while the engines are idle. The BIST enables
switch two edges after the start, so a request straight behind the packet
starts in the cycle after the register empties, and the last table write ends
a cycle before the enables switch. A window's last buffer write comes in the
cycle after the dispatcher takes its last word, while the engine counts as
busy for three more cycles (``hold_off``), and an engine reads its buffer and
table only while it holds a window, so these ports are idle at every start. A request then takes its slot, as a window
header does, and starts the test in that cycle. ``echo_ready`` is low from
the cycle after a request reaches the head of the FIFO until the cycle after
the result's high word is written, and rises at the next edge if the FIFO has
room. No beat is taken while the test runs, and beats taken before wait in the
FIFO behind the request. A reset while the request waits is described below
(Resets while a request waits).

Test
~~~~

``srr_mbist_control`` (``u_mbist``, on ``clk``) runs March C- on port A of all
seven macros in parallel over addresses 0 to 511, first with a solid and then
with a checkerboard background. A 256-word macro takes part below 256 only.

==========  ===============  =======================
Element     Order            Operations an address
==========  ===============  =======================
M0          up               w0
M1          up               r0, w1
M2          up               r1, w0
M3          down             r0, w1
M4          down             r1, w0
M5          up               r0
==========  ===============  =======================

Bit i of the word written or expected for value v at address a is v in the
solid background and ``v ^ a[0] ^ i[0]`` in the checkerboard, so the even
bits of a word share one value and the odd bits another, and the controller
broadcasts those two bits. After M5 each background is read back through
port B of the four two-port macros, where every word holds the value 0: the
window buffers' port B on ``clk`` by the controller's sweep of addresses 0 to
255, and the report RAM's port B on ``host_clk`` by the host-side collar's
sweep of 0 to 511, both at once. Each operation takes one cycle. The second
background starts once both sweeps have ended and the host handshake is
complete.

Every port has an enable pin that selects its BIST pins and its BIST clock.
All enables rise together at the start of the test and fall together at its
end, each with its port idle on both its functional and its BIST controls for
a cycle before and after (``bist_enable_idle``). The report RAM's port B
enable is switched by the host-side collar on ``host_clk`` under the same
rule.

Collars
~~~~~~~

Each macro port has a collar beside its pin edge. A collar registers the
controller's broadcast address, controls and background bits for one cycle
into the registers that drive the port's BIST pins, and expands the
background to the data pins. The mask pins are tied to all ones, which the
macro reads only while its BIST enable is set. Every read word goes into a
flop at the pin, at the edge after the macro's read, and is compared at the
next edge with the expected word, delayed to match, into the collar's
mismatch flop. A mismatch sets the port's sticky fail flag in the controller at the
edge after. The flop at the pin is the port's functional read register where
it has one, with its load opened during the test, and a collar register
otherwise.

==================================  ==================  ========  ======================================
Collar                              Port                Clock     Read flop
==================================  ==================  ========  ======================================
``u_engine[i].u_unit.u_collar_wa``  window buffer A     ``clk``   collar register (16 bits)
``u_engine[i].u_unit.u_collar_wb``  window buffer B     ``clk``   ``sample_word`` and ``tag_word``
``u_engine[i].u_unit.u_collar_ta``  model table A       ``clk``   ``value_word`` and ``slope_word``
``u_report_queue.u_collar_ra``      report RAM A        ``clk``   collar register (32 bits)
``u_report_queue.u_collar_rb``      report RAM B        host      ``low_word``
==================================  ==================  ========  ======================================

The report RAM's port A read, which the function never makes, has a
clock-to-output of 6.56 ns at the slow corner and leaves about 0.4 ns for a
flop at the pin, so no logic stands between the pin and that flop.

Host half
~~~~~~~~~

For each background the controller raises a request level beside a
background level, stable a cycle before the request rises. Both cross into
``host_clk`` through ``u_report_queue.u_sync_mbist_request``. The host-side
collar raises its port's enable, sweeps, compares, drops its enable and raises
a done level beside its fail flag, which is stable from a cycle before done
rises. Both cross back through ``u_report_queue.u_sync_mbist_done``. The
controller takes the fail flag into the report RAM B port's sticky flag, drops
its request and waits for done to fall. The collar clears its fail flag at the
start of each sweep, so the sticky flag is the OR of the two sweeps. A request
that falls before the sweep has ended stops it with the port idle and raises
no done. The crossings are bounded like the Gray pointers (7.30 ns, no hold
check).

The host-side collar takes 518 ``host_clk`` cycles from its first edge after
the request arrives to done: two for the request's synchronizer, one with the
enable up and the port idle, 512 reads, one idle cycle before the enable
falls, one for the last compare and one with the fail flag stable.

Result
~~~~~~

When the last read-back has ended and every enable has fallen, the
controller writes one result report into the request's slot, and the report
leaves in the slot order, in the place of the request. The result enters the
report queue at the multiplexer in front of the report RAM's port A, beside
the holding register, as two writes on consecutive edges: the low word two
cycles after the enables have fallen and then the high word, which sets the
slot's done bit as a report's high word does. The holding register and the
result word settle early in the cycle, so a report's own word still passes
one multiplexer to the pins.
Fail flag ``f[p]`` is 1 when port p read a wrong word.

==========  ===========================================================
Bits        Field
==========  ===========================================================
63:48       ``4ea8``, the complement of the signature
47:32       signature ``b157``
31:22       0
21:11       ``~f[10:0]``
10:0        ``f[10:0]``
==========  ===========================================================

=====  ============================  =====  ============================
p      Port                          p      Port
=====  ============================  =====  ============================
3e     engine e window buffer A      9      report RAM A
3e+1   engine e window buffer B      10     report RAM B
3e+2   engine e model table A
=====  ============================  =====  ============================

Bit j of a slot's low word and bit j of its high word come from the same data
pin of the report RAM, so a flag and its complement (bits p and p + 11) and a
signature bit and its complement sit on different pins. A result written into
or read through a faulty report RAM then shows an invalid code or signature,
even where the fault hides one position of a flag. A result is valid when
bits 31:22 are 0, bits 47:32 are ``b157``, bits 63:48 their complement and
each pair ``(f[p], ~f[p])`` holds complementary bits. The host accepts only a
valid result, and the memories passed when every ``f[p]`` is 0. The fail
flags are scan flops, so a scan unload after a test also shows which port
failed.

After the test
~~~~~~~~~~~~~~

The tables hold the checkerboard and must be loaded again before the next
window. The clip level, the link framing and every pointer are as before the
request, apart from the slot that the result took.

A core reset, a host reset or both during a test end it with no report, and
every macro is back on its functional ports within two edges of the clock
that serves it. The tables then hold test patterns and must be loaded again.

* ``rst_n`` is taken at a ``clk`` edge in both directions, so nothing on
  ``clk`` changes between edges. The early reset clears the ``clk`` collars'
  pin registers (controls, address and data) at the next edge, as the table
  pins are cleared, and the core reset, one edge behind it, clears the
  controller and the collars' enables. The collars' gates stay open while the
  early reset is low.
* ``host_rst_n`` asserts at once. The host-side collar's sweep, compare and
  pin registers (enable, read and address) clear with it, as the host half's
  own read port registers do, and release through the host reset's
  synchronizer. The host reset also empties the host half and flushes the
  core half, which ends the test on ``clk``: at the flush's first edge the
  controller drops its controls, one edge later its enable, and it returns to
  idle at the edge after the collars have taken the enable's fall.
* With ``scan_mode`` high both outputs of the core reset synchronizer follow
  ``rst_n`` at once. In this derivative the two bypasses are the kit's
  multiplexer cells (``u_early_bypass``, ``u_sync_bypass``), so that
  synthesis cannot join ``rst_n`` to the synchronizer's middle stage past the
  select and make the early reset asynchronous in function.

Because the host reset is asynchronous to ``host_clk``, the collar's clear
can reach the report RAM's port B pins (``B_BIST_EN``, ``B_BIST_MEN``,
``B_BIST_REN``, ``B_BIST_ADDR``) inside the macro's hold window at a
``B_CLK`` edge. Port B only reads: ``B_WEN`` and ``B_BIST_WEN`` are tied low.
Such a clear can therefore upset the word being read, or the word left on
``B_DOUT``, and can never write the array. The upset word is not used, since
the sweep ends without done, the test without a result, and the host half's
read registers and pointers are cleared by the same reset. Port A and every
other macro are on ``clk`` and see only the flush, at ``clk`` edges.

Resets while a request waits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request waits at the head of the FIFO behind windows still being fitted or
reported, or in the drain wait once the engines are idle and reports are held
by ``rpt_ready`` low.

===================  ==============================================================
Reset                Outcome
===================  ==============================================================
``host_rst_n``       The request is kept, as a configuration packet is, since a
alone                flush clears only the live bits of the FIFO's windows. Every
                     window report not yet read is lost, in the host half and in
                     the report RAM, and so is a window behind the request.
                     Configuration packets behind it are kept and applied after
                     the test. The test starts once the flush has ended and the
                     synchronized read pointer is back at 0, and takes slot 0.
                     ``echo_ready`` rises again, the test ended, within L + 7 +
                     4 x Th / Tc ``clk`` cycles of the reset's release (L + 12
                     with the nominal clocks), and the result is the first
                     report after the reset. The tables then hold test patterns
                     and must be loaded again.
``rst_n`` alone      The request is dropped with the rest of the FIFO. No test
                     starts and no result is written. The windows in flight give
                     no report, apart from reports already in the host half,
                     which may leave within four ``host_clk`` edges as for any
                     ``rst_n``. The tables keep their contents, and only the clip
                     level must be sent again.
Both together        As ``rst_n`` alone.
===================  ==============================================================

The outcome is the same behind windows and in the drain wait. The drain check
cannot pass early during a host reset: the flush sets ``alloc_ptr`` and
``commit_ptr`` to 0, so the queue reads as drained only once the read pointer,
synchronized back from the host half, is 0 as well, and ``alloc_ready`` waits
for the host half to leave reset.

Length
~~~~~~

With clock periods ``Tc`` (``clk``) and ``Th`` (``host_clk``), a request that
does not wait holds ``echo_ready`` low for at most

    L = 2 x (5,120 + max(257, 519 x Th / Tc + 3) + 3 x Th / Tc + 3) + 6

``clk`` cycles: 11,688 with the nominal 7.30 and 10 ns. The count runs from
the first cycle with ``echo_ready`` low to the last one.

* Each background takes 5,120 cycles of March C- on port A (10 operations at
  512 addresses).
* The host sweep follows. The request reaches the host-side collar's first
  edge within ``Th``, the collar raises done 518 ``Th`` later, and done
  reaches the controller, which drops its request, within ``3 Tc``. That is
  at most ``519 Th + 3 Tc``, and never less than the window buffers' sweep of
  256 cycles and the cycle that sees done. The request's fall reaches the
  collar and done falls within ``3 Th``, and done's fall takes the
  controller to its next step within ``3 Tc``.
* At the ends there are one cycle to raise the enables, two to lower them,
  two result writes and the cycle of ``echo_ready``'s own register.

After a host reset that keeps a waiting request, the host half leaves reset
at the third ``host_clk`` edge after the release at the latest and sets its
active flag at the next, within ``4 Th``. The flag crosses to ``clk`` in at
most three edges and ends the flush at one more, within ``4 Tc``, and the
request starts in that cycle. The test then holds ``echo_ready`` low for at
most L cycles from the cycle after its start. With one cycle for the
release's phase against ``clk`` that is ``L + 6 + 4 Th / Tc``, and the bound
of the table above keeps one cycle more.

The bound adds the worst phase of every crossing. A directed simulation of an
idle block measured 11,682 to 11,684 cycles over 24 phases of ``host_clk`` at
10 ns, 10,841 to 10,842 at 4.1 ns and 12,126 to 12,127 at 13.1 ns, against
bounds of 11,688, 10,844 and 12,131. In silicon a synchronizer can take one more cycle of its
destination clock, which adds up to ``2 Th + 2 Tc`` a background.

Clock gates
~~~~~~~~~~~

===========================  ==========  ======================================  ============================
Gate                         Clock       Enable                                  Assertion
===========================  ==========  ======================================  ============================
``u_mbist.u_gate``           ``clk``     a test starts or runs, or the early     ``mbist_load_event``
                                         reset is low
``u_collar_rb.u_gate``       host        a sweep runs or is asked for            ``host_collar_load_event``
===========================  ==========  ======================================  ============================

The controller's active flag is on the free-running clock. Every other
register of the controller and the ``clk`` collars is behind ``u_mbist.u_gate``,
and the host-side collar behind its own gate. Both open in shift. The gate
opens at the start edge as well, because the controller takes the request's
slot there. The functional read registers that the collars use have their
gates' enables widened by the collar's read, each a named net with its own
assertion.

=========================  ================================  =================================
Net                        Widens                            Assertion
=========================  ================================  =================================
``table_test_capture``     ``table_capture`` (each engine)   ``table_test_capture_event``
``buffer_test_capture``    ``buffer_capture`` (each engine)  ``buffer_test_capture_event``
``low_test_load``          ``low_load`` (report queue)       ``low_test_load_event``
=========================  ================================  =================================

The capture and low-word assertions of the merged-memory derivative hold for
the functional part of each enable.

Macro pins
~~~~~~~~~~

Each BIST clock pin is driven from the same clock tree point as its port's
functional clock pin and takes the same lead. The Liberty times the read data
only from the functional clock and gives the enables no arc, which the idle
rule for the enables makes harmless. BIST address, data and mask pins have
the functional pins' setup and hold, so the collar registers that drive the
address and data take the SRAM clock lead.

Size and floorplan
~~~~~~~~~~~~~~~~~~

About 400 cells of control, 70 to 110 for each of the ten ``clk`` collars, 150
for the host-side collar and 80 compare flops at the two-port macros' port A
were planned, 1,600 to 2,600 cells in all, so the derivative synthesizes to
46,000 to 47,000 cells against 44,406. The first synthesis gave 45,897
cells, in the count that gives the merged-memory derivative 44,413, so the
test adds 1,484 cells, 361 of them flops, and 28,200 um2 of cell area. A
synthesis with the test's modules kept in place gives them as follows.

================================  ==========  =====  =========
Module                            Cells       Flops  Instances
================================  ==========  =====  =========
Controller ``u_mbist``            322         47     1
Window buffer A collar            97 to 98    37     3
Window buffer B collar            81          19     3
Model table collar                121 to 127  21     3
Report RAM A collar               159         54     1
Host-side collar                  128         21     1
================================  ==========  =====  =========

The collars of port A at the window buffers and the report RAM hold their
own read registers (16 and 32 flops). The rest of the growth is the request
decode, the queue's write multiplexer and the two synchronizers.

At 52% that cell area alone takes about 54,000 um2 of die, inside the plan's
80,000 um2 for a die of about 2.70 mm2. The merged-memory derivative's
floorplan holds: the collars in each engine channel at their macros' pin
edges, the host-side collar between the report RAM's port B pins and the east
edge, and the controller beside engine 1's column toward the solver. The
outline is derived
at 52% and 1.6:1 from the first routed layout (floorplan notes). About 650
BIST pins that were tied get routes along the pin edges, where the 117 um
buffer gaps are the known limit.

Checks
~~~~~~

* The main testbench's runs bit-exact on the derivative, with a request, its
  pass result in the report order and a table reload after it, and a fault in
  one macro's simulation model with the fail code checked.
* The memory test's unit testbench: a stuck-at, a transition and a coupling
  fault in each macro kind, each on the right port's code; a stuck output bit
  of the report RAM's port B on a pin that carries a flag; either reset at
  each phase; a request behind windows, and straight behind the last window
  with ``rpt_ready`` held low and then released; the length against L. It is
  seen to fail on a broken copy.
* The placed netlist proved against the RTL; the floorplan check; global route
  with no gcell edge over capacity; hold repaired in both modes.
* The report RAM's port A read slack as its own figure.

Sign-off and RTL freeze
-----------------------

The block is one flat level with no hardened partition, so the sign-off
command's timing of the routed layout is the flat timing of the whole block,
and no separate flat-timing script is needed.

The base's RTL is frozen at commit 112aab3. From there on an RTL change needs
a reason from a report, a review or a failing test. The one change since then
adds the respin's clamp and flag behind the defines ``SRR_TIME_CLAMP`` and
``SRR_UPDATE_FLAG`` (commit 05f8c66), so that one source holds both
revisions. Without the defines the RTL elaborates to the base, which the
equivalence check of the placed base against it proves at every build. The
layout changes of the respin are scripts and gate patches in ``eco/``. The
outline is fixed from the first routed layout at 52% utilization: a die of
2261.76 x 1413.72 um (3,197,495 um2, 1.6:1), derived in the floorplan notes.

The compact stepping adds its changes behind ``SRR_COMPACT`` in the same
source (commit e3fde48), and the base and the respin of release 1.0 are built
from it unchanged. ``make released-equiv`` synthesizes the RTL of release 1.0
with the base's and the respin's defines and proves each equal to the current
RTL with the same defines.

The speed grade adds ``SRR_FAST``, the low-power stepping ``SRR_LOW_POWER``
and the merged-memory derivative ``SRR_MERGED_MEMORIES`` in the same way; the
tall-outline derivative adds no define. ``make released-equiv`` also proves
the speed grade of release 1.2, the low-power stepping of release 1.3 and the
merged-memory derivative of release 1.4, and ``make released-builds-check``
holds the netlists and routed DEFs of the released designs to their digests.

