Interface of srr
================

The reconstructor has two links. Windows and configuration packets arrive on
the echo link in ``clk``, and one 64-bit report a window leaves on the report
link in ``host_clk``, in the order in which the windows' headers arrived. The
packet and report formats, and the arithmetic that fills a report, are given in
the plan (``doc/plan.rst``, sections Data formats and The fit).

Ports
-----

==============  ====  =====  ========  ================================================
Port            Dir   Width  Clock     Function
==============  ====  =====  ========  ================================================
``clk``         in    1                core clock, 7.30 ns (6.67 ns in the speed grade)
``rst_n``       in    1      clk       core reset, active low
``host_clk``    in    1                host clock, 10.0 ns or more, asynchronous to ``clk``
``host_rst_n``  in    1      host_clk  host reset, active low
``echo_valid``  in    1      clk       a beat is offered
``echo_data``   in    64     clk       header or data beat
``echo_ready``  out   1      clk       the block takes a beat at this edge
``rpt_valid``   out   1      host_clk  a report is offered
``rpt_data``    out   64     host_clk  report slot
``rpt_ready``   in    1      host_clk  the host takes the report at this edge
``scan_en``     in    1                scan shift enable, 0 in function
``scan_mode``   in    1                scan test mode, 0 in function
``scan_in``     in    8      clk       scan chain inputs (shift mode only)
``scan_out``    out   8      clk       scan chain outputs (shift mode only)
==============  ====  =====  ========  ================================================

Echo link
---------

A beat is transferred at a rising edge of ``clk`` at which ``echo_valid`` and
``echo_ready`` are both high. ``echo_ready`` comes from a flop and may rise or
fall in any cycle. ``echo_valid`` may be raised without waiting for
``echo_ready``, and a beat offered while ``echo_ready`` is low is simply not
taken. The detector releases its next beat on ``echo_ready`` in the same cycle.

``echo_ready`` is raised only while the input FIFO has room for every beat
that may still arrive, so a beat that was transferred is never lost. It is low
while either reset is in effect, and until both halves of the report queue have
left reset.

Report link
-----------

A report is transferred at a rising edge of ``host_clk`` at which ``rpt_valid``
and ``rpt_ready`` are both high. ``rpt_valid`` and ``rpt_data`` come from flops.
Once ``rpt_valid`` is high it stays high, with ``rpt_data`` unchanged, until
the report is transferred, unless a reset empties the host half of the queue.

Every window whose header was transferred produces exactly one report, unless a
reset drops it (below). Reports leave in the order in which the window headers
were transferred. Configuration packets and reserved headers produce no
report, except the memory test's request in the memory-test derivative, which
gives one result report in its place (section Memory test).

Revisions
---------

The base, the respin, the compact stepping, the speed grade and the low-power
stepping have the same ports, links and cycle timing. The speed grade runs
``clk`` at 6.67 ns instead of 7.30 ns, with the same 4.75 ns echo link budget
outside the block. The compact stepping, the speed grade and the low-power
stepping report exactly what the respin reports (``doc/plan.rst``, sections
Compact stepping, Speed grade and Low-power stepping). The low-power stepping
clocks its registers only when they load, which no port shows. The base and
the respin differ only in the content of a report (``doc/plan.rst``, section
Respin):

=========  ======================================  ==================================
Revision   ``rpt_data[63]``                        Time update in each iteration
=========  ======================================  ==================================
base       always 0                                as the fit gives it
respin     1 when the last update exceeded a       limited to half a sample either
           sixteenth of a sample                   way
=========  ======================================  ==================================

A window whose fit never needs more than half a sample in one iteration gets
the same report from both revisions, except for bit 63.

Memory test
-----------

The memory-test derivative (revision ``mbist``) has the ports, links, cycle
timing and reports of the merged-memory derivative, and tests its seven SRAMs
when the echo link asks for it. No port is added.

==================  ===============================================================
Step                On the links
==================  ===============================================================
Request             a single header beat with bits 63:62 = 3, bits 61:32 = 0 and
                    bits 31:0 = ``4d425354``. Any other kind-3 header is dropped as
                    before.
Wait                the request waits until every engine is idle and every report
                    of a window sent before it has left the report RAM for the host
                    half, where up to three wait for ``rpt_ready``. The host must
                    keep taking reports, or the test never starts.
                    ``echo_ready`` is low from the cycle after the request reaches
                    the head of the input FIFO until the test ends.
Test                no beat is taken. The length is bounded in the plan (section
                    Memory-test derivative), about 11,800 ``clk`` cycles with the
                    nominal clocks.
Result              one report in the place of the request in the report order
                    (format in the plan). The host accepts it only when it is
                    valid, and the memories passed when every fail flag is 0.
After the test      the tables hold test patterns and must be loaded again before
                    the next window. The clip level and the framing are kept.
==================  ===============================================================

A reset during the test ends it with no result report, and the tables must
then be loaded again. A host reset may come in any cycle: it can upset a read
of the report RAM in flight, which the reset discards, and never the RAM's
contents. The test must not be asked for while windows are still being sent
that the host needs fitted against the current tables, since the tables are
overwritten.

A request that still waits when a reset comes, behind windows or in the drain
wait, has the outcomes below (plan, section Memory-test derivative).

==================  ===============================================================
Reset               Outcome
==================  ===============================================================
``host_rst_n``      the request is kept and the test runs after the reset. Its
                    result is the first report after the reset, and every window
                    report not yet taken is lost. The tables must then be loaded
                    again.
``rst_n`` or both   the request is dropped with the windows behind it: no test and
                    no result. The tables are kept, and the clip level must be
                    sent again as after any ``rst_n``.
==================  ===============================================================

Once ``echo_ready`` has fallen for a request, a host reset may find it waiting
or its test running, with the outcome of each: a waiting request is kept and
gives its result, a running test ends with none. The host tells them apart by
whether the result arrives.

Configuration state
-------------------

The block has no register port. Its configuration is written in-band by the
packets of the echo link.

===============  ======  ===========================  =====================
State            Bits    Written by                   Reset value
===============  ======  ===========================  =====================
clip level       10      clip-level packet            1023 (``rst_n`` only)
value tables     256x16  table-load packet, table 0   none, kept by resets
slope tables     256x16  table-load packet, table 1   none, kept by resets
===============  ======  ===========================  =====================

Every engine holds its own copy of both tables, and a table-load packet writes
all copies. The tables' contents are undefined after power-up. A window fitted
against unloaded tables has undefined amplitude, time and flags in its report,
while its channel, its place in the order and the report's presence are defined.

Where requests meet
-------------------

=========================================  ============================================
Case                                       Outcome
=========================================  ============================================
Configuration packet behind windows        The packet waits until every engine is idle
in flight                                  with an empty buffer. It applies exactly to
                                           the windows that follow it on the link.
Table write against an engine's reads      Cannot occur, because tables are written
                                           only while every engine is idle.
Engines reaching the solver in the same    The solver takes one request a cycle, round
cycle                                      robin. The order among them is free and does
                                           not change any result. An engine has at most
                                           one request pending, so a request waits at
                                           most two cycles and a solve loop takes at
                                           most 20 ``clk`` cycles. In the compact
                                           stepping the solver also keeps apart the
                                           requests that would share a multiplier, a
                                           request waits at most four cycles and the
                                           loop still takes at most 20.
Report write against the host's read of    Cannot occur. The host reads only committed
the same slot                              slots, and a slot is written again only after
                                           the host has read it and it was reallocated.
Slot allocation with the queue full        The window header waits in the FIFO until the
(256 reports not yet read)                 host takes a report. The FIFO fills and
                                           ``echo_ready`` falls. No beat is lost.
Engines' buffers full                      As above, the window waits in the FIFO.
Two windows finish out of order            Each report goes into its own slot. The host
                                           still sees arrival order.
=========================================  ============================================

Resets
------

``rst_n`` and ``host_rst_n`` are each held low for at least 16 ``clk`` periods
and 4 ``host_clk`` periods. Both clocks run during a reset. A reset may
start in any cycle, also during a transfer on either link. At power-up both
resets are asserted, each for at least its minimum length, before the first
beat. They may overlap or follow one another.

====================  ===========================================================
Reset                 Seen at the ports
====================  ===========================================================
``rst_n`` alone       The core takes the reset at the third or fourth ``clk``
                      edge after ``rst_n`` falls. A beat transferred up to that
                      edge is lost with the rest of its packet, and the detector
                      restarts at a header once ``echo_ready`` rises again. The
                      clip level returns to 1023. The words that a table-load
                      packet cut by the reset addresses are undefined, and the
                      other words keep their contents. Within four ``host_clk``
                      edges after that
                      the host half empties its side of the queue and
                      ``rpt_valid`` falls at a ``host_clk`` edge.
                      Reports transferred before then are valid reports of windows
                      sent before the reset. No other report of those windows
                      appears.
``host_rst_n`` alone  ``rpt_valid`` falls at once and stays low during the reset.
                      ``echo_ready`` is low from the fourth or fifth ``clk`` edge
                      after ``host_rst_n`` falls until both halves have left
                      reset.
                      Every window whose header was transferred before
                      ``echo_ready`` rises again after the reset is dropped and
                      gives no report. Configuration packets, the tables, the clip
                      level and the framing are kept: the detector continues where
                      it stopped, and the remaining beats of an interrupted window
                      are taken and dropped.
Both together         As ``rst_n`` alone, and every window sent before the resets
                      is dropped.
====================  ===========================================================

After either reset, ``echo_ready`` rises no earlier than both halves of the
report queue have left reset, and the first beat can be transferred at the
first edge at which it is high.

Throughput
----------

With the tables and the clip level loaded and both links never stalled, the
block sustains one window every 84 ``clk`` cycles or fewer. The testbench's
sustained workload reports the measured figure as ``FIGURE cycles_per_echo``.

The solver's wait of at most two cycles bounds the engine time of a window at
190 ``clk`` cycles: 34 for load and estimate, four iterations of 21, and four
solver turns of at most 18 (16 and the wait), three between the iterations and
the final solve. In the compact stepping a turn is 14 cycles and a wait of at
most four, so the same bounds hold. Three engines therefore sustain one window every 64 ``clk``
cycles or fewer (190 over three, rounded up), and the workload is held to that
figure as well. The choice of engine
for a window stays free, and any choice that keeps every engine busy while
windows wait meets the figure.

While committed reports wait and ``rpt_ready`` is held high, the report link
transfers one report every two ``host_clk`` cycles on average: the n-th report
after the first leaves within 2n + 1 ``host_clk`` cycles of it.

Once every engine is idle, a configuration packet occupies the input unit for
one ``clk`` cycle for its header and one for each table word, four to a data
beat. A table-load packet of N data beats therefore takes 4N + 1 cycles, and a
clip-level packet one cycle. Back-to-back packets follow each other with no
cycle between them, so that a long run of configuration packets is taken at
that rate once the FIFO has filled.
