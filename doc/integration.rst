Integration of srr
==================

``srr`` is handed to the chip as one hard macro of 2261.76 x 1413.72 um with
156 pins, two clocks and eleven SRAMs inside. These notes give what the top
needs to place, feed, clock and test it, and how each view of the hand-off was
made and checked. The ports and link protocols are in ``doc/interface.rst``.

Unless a run is named, the figures come from the hand-off run of the base
layout at commit 09a77db (flow and constraints of 527c348). We rebuilt that
layout from an export of the commit with ``make gds`` and then ran
``make handoff REVISIONS=base``. The rebuilt layout gave the same figures as the
flow's recorded finish report (worst slack +0.550 and +0.062 ns, 67,009 cells).

Pins and edges
--------------

The pin table is read from the routed database by the abstract step
(``block.txt`` beside the views). Positions are pin centres in um from the
lower left corner of the die. Signal pins sit on the die edge.

=====================================  ======  =====  =======  ====================
Pins                                   Dir     Edge   Layer    Position
=====================================  ======  =====  =======  ====================
``echo_valid``, ``echo_data[63:0]``    in      west   Metal3   y = 606.90 to 711.06
``echo_ready``                         out     west   Metal3   y = 637.98
``host_clk``                           in      east   Metal3   y = 189.42
``host_rst_n``                         in      east   Metal3   y = 177.66
``rpt_ready``                          in      east   Metal3   y = 222.18
``rpt_valid``, ``rpt_data[63:0]``      out     east   Metal3   y = 188.58 to 249.06
``clk``                                in      south  Metal2   x = 1239.84
``rst_n``                              in      south  Metal2   x = 1264.80
``scan_en``, ``scan_mode``             in      south  Metal2   x = 1238.88, 1350.24
``scan_in[7:0]``                       in      south  Metal2   x = 1240.80 to 1538.40
``scan_out[7:0]``                      out     south  Metal2   x = 1285.92 to 1297.44
``VDD``, ``VSS``                       inout   top    TopM2    18 straps each
=====================================  ======  =====  =======  ====================

The block routes its signals on Metal2 to Metal5, with Metal1 inside the
cells, and its grid on TopMetal1 and TopMetal2. The abstract keeps the block's
shapes on every one of these layers as obstructions (17,819 rectangles, grown
to merge), so the top can route over the block only where they leave room.

Clocks
------

=============  ======  ============  ===========  ===================================
Clock          Pin     func period   shift        Register arrival, slow / fast
=============  ======  ============  ===========  ===================================
``clk``        south   7.30 ns       40 ns        1.525 to 1.748 / 0.664 to 0.762 ns
``host_clk``   east    10.0 ns       40 ns        1.790 to 1.828 / 0.762 to 0.780 ns
=============  ======  ============  ===========  ===================================

The two clocks are asynchronous in ``func``. Every crossing passes through a
two-flop synchronizer inside the block, so the top needs no relation between
them. In ``shift`` the tester drives both at 25 MHz in phase.

The clock tree inside the block clocks each SRAM clock pin about 0.6 ns ahead of
the mean arrival at its registers. The read data of the SRAMs takes 5.0 to
5.4 ns into a flop beside the macro, and the lead moves slack from the write
side to the read side (see the comments of ``constraints/func.sdc``). The lead
is built by the clock-tree stage with delay cells at the root of each register
tree. In the routed layout it measured 0.516 to 0.611 ns on ``clk`` and 0.551
to 0.557 ns on ``host_clk`` at the slow corner, and 0.223 to 0.259 ns at the
fast corner (finish report). The lead stays inside the block, and the top
balances its tree to the block's clock pins. The timing views carry the
insertion delay of the block as
``min_clock_tree_path`` and ``max_clock_tree_path``, with the SRAM pins as the
earliest sinks:

=============  ====================  ====================  ====================
Clock          slow                  typ                   fast
=============  ====================  ====================  ====================
``clk``        0.971 to 1.697 ns     0.626 to 1.097 ns     0.430 to 0.746 ns
``host_clk``   1.069 to 1.685 ns     0.676 to 1.076 ns     0.464 to 0.734 ns
=============  ====================  ====================  ====================

These are the values at a zero input slew, and they grow with the slew that the
top delivers at the clock pins.

Port budgets
~~~~~~~~~~~~

The echo link has 4.75 ns and the report link 4.5 ns outside the block, in and
out, with a hold budget of 0.0 ns. The budgets count from the mean arrival of
the clock at the block's registers, which the SDC names as a reference pin (a
register nearest the mean). Seen from the block's clock pin, a budget therefore
starts later by that pin's arrival:

=============  ================================================  =============  =============  =============
Clock          Reference pin                                     slow           typ            fast
=============  ================================================  =============  =============  =============
``clk``        ``spare_187_flop0/CLK``                           1.483 / 1.678  0.953 / 1.082  0.643 / 0.733
``host_clk``   ``u_report_queue.read_gray[3]$_DFFE_PP0P_/CLK``   1.536 / 1.733  0.984 / 1.114  0.673 / 0.764
=============  ================================================  =============  =============  =============

The arrivals are early / late in ns, with the 5% derates of the constraints.
The top meets the budgets if its own flops on the links are clocked at about the
same arrival as the block's registers.

``rst_n``, ``host_rst_n``, ``scan_in`` and ``scan_out`` are not timed against a
clock in ``func``. The constraints bound each of them to 7.30 ns with
``set_max_delay -ignore_clock_latency`` and leave their hold unchecked.

Reset order
-----------

Both resets are active low and may be asserted in any cycle. Each must be held
for at least 16 ``clk`` periods and 4 ``host_clk`` periods, and both clocks
must run while it is low. The core takes ``rst_n`` at the third ``clk`` edge
after it falls, and the host half clears ``rpt_valid`` within three
``host_clk`` edges after that. ``host_rst_n`` clears ``rpt_valid`` at once.

The resets may be released in either order. ``echo_ready`` rises only once both
halves of the report queue have left reset, and the first beat can be sent at
the first edge at which it is high. Neither reset clears the model tables, so
after power-up the host must load them before the first window. In
``shift`` mode, high ``scan_mode`` routes both resets around their
synchronizers, so the tester drives them directly.

Scan
----

The block has eight scan chains of muxed scan flops, stitched by place after
the first global placement (``flow/spares_scan.tcl``). The chain lengths of
the hand-off layout are those of ``scan_chains.txt``:

=====  ======  ====================  =============================================
Chain  Flops   Clocks                Note
=====  ======  ====================  =============================================
0      1,057   ``clk``
1 - 6  1,056   ``clk``
7      1,056   809 ``clk``, 247      one lockup latch (``scan_lockup_7``,
               ``host_clk``          ``sg13g2_dllrq_1``) where the chain passes
                                     from ``clk`` to ``host_clk``
=====  ======  ====================  =============================================

The tester sets ``scan_en`` and ``scan_mode`` to 1 and drives ``clk`` and
``host_clk`` at 25 MHz in phase. The budgets of ``constraints/shift.sdc`` give
the tester 10.0 ns on every input and output, from the mean register arrival of
the port's clock, with a hold budget of 0.0 ns. Each ``scan_in`` pin drives its
first flop through a delay cell, so the first flop keeps its hold when the
tester changes ``scan_in`` at the mean clock arrival. ``scan_en`` has a buffer
tree of its own. No chain ends on the first stage of a synchronizer. In
``func`` both scan controls must be held at 0.

Power
-----

``VDD`` and ``VSS`` are the block's TopMetal2 straps: 18 horizontal straps of
2.2 um each, at a pitch of 75.6 um, from x = 10.08 to 2251.68 um. ``VDD``
straps lie at y = 85.84 to 1371.04 um. The block's grid joins them down to the
Metal1 rails, and both the periphery and array supplies of the SRAMs are tied
to ``VDD`` inside the block. The block has one supply domain.

The static IR drop of the sign-off run was 0.114% (1.37 mV) on the worst rail
(``runs/signoff.rst``). That figure assumes that the grid is fed at every
TopMetal2 strap along its whole length, as a supply pin. The top must therefore
strap over all 18 pairs with TopMetal2 or connect to each of them. A feed at
fewer points, or through the chip's own bumps and pads, adds its own drop, which
the top must analyse with its feed points.

Views
-----

``make handoff`` writes each revision's views into ``build/handoff/REVISION``
and reads every view back with a tool that will use it. Any view that cannot be
written or read, any failed comparison, a missing file or a report line that the
scripts cannot read fails the target. The final folder is ``build/flow/final``
for the base and ``build/respin/final`` for the respin, which joins the target
once its database exists. ``make handoff REVISIONS=base`` makes the base alone.

=============================  =====================================  ============================================
View                           Made by                                Read back by
=============================  =====================================  ============================================
``srr.gds``                    copy of the final GDS                  KLayout: one top cell ``srr``, the die size
``srr.lef``                    ``write_abstract_lef``                 a fresh layout session: size, pins and their
                                                                      directions equal to the block's
``srr_{slow,typ,fast}.lib``    ``write_timing_model``, one layout     sta: cell ``srr`` with every port and the
                               session for each corner                arcs that its port group needs, and the
                                                                      comparison below
``srr.v``                      ``write_verilog``                      sta: linked with the kit's Liberty at each
                                                                      corner
``srr_power.v``                ``write_verilog -include_pwr_gnd``     sta: linked, and every cell counted on
                                                                      ``VDD`` and ``VSS``
``srr_{slow,typ,fast}.spef``   ``extract_parasitics``, in the         sta: read onto ``srr.v``, every net with a
                               corner's session                       load annotated
``srr_{func,shift}.sdc``       ``write_sdc`` of the mode's            sta: read onto ``srr.v`` with each SPEF,
                               constraints on the routed design,      ``check_setup`` clean
                               clocks propagated
=============================  =====================================  ============================================

Timing views are written from copies of the constraints without
``set_driving_cell``, which would count the driving cell of the clock port into
every arc. Each corner's model is written in a layout session with only that
corner loaded, because with several corners loaded the fast model takes the
slow corner's clock-to-output and hides hold misses at the top. The models are
written from the ``func`` constraints. ``scan_en`` and ``scan_mode`` are
constant there, so they have pins but no arcs.

Kit Liberty by corner:

======  ===================================  ===========================================
Corner  Standard cells                       SRAMs
======  ===================================  ===========================================
slow    ``sg13g2_stdcell_slow_1p08V_125C``   ``RM_IHPSG13_*_slow_1p08V_125C``
typ     ``sg13g2_stdcell_typ_1p20V_25C``     ``RM_IHPSG13_*_typ_1p20V_25C``
fast    ``sg13g2_stdcell_fast_1p32V_m40C``   ``RM_IHPSG13_*_fast_1p32V_m55C``
======  ===================================  ===========================================

The fast SRAM views are characterized at -55 C, the cells at -40 C.

The platform's extraction rules (``rcx_patterns.rules`` of the ihp-sg13g2
platform) hold a single model, a nominal one fitted to correlation designs,
with no minimum or maximum corner. Each corner's SPEF is therefore the same
nominal extraction. In this run the three files differed only in the last digit
of a few coupling capacitances, which come out of a threaded extraction in a
different order. A top that needs RC corners must scale the wires itself.

Read-back figures
~~~~~~~~~~~~~~~~~

=======================  ==========================================================
Check                    Result (base, commit 09a77db)
=======================  ==========================================================
GDS                      top cell ``srr``, 2261.76 x 1413.72 um, 429 cells
LEF                      macro ``srr``, 2261.76 x 1413.72 um, 156 pins, as the block
Liberty                  cell ``srr``, 154 signal ports, 298 arc sets at each corner
Netlist                  191,433 cells and 65,153 nets, all linked at each corner
Power netlist            every one of 191,422 standard cells on ``VDD`` and ``VSS``,
                         the 11 SRAMs with ``VDD!``, ``VDDARRAY!`` and ``VSS!``
SPEF                     every net with a load annotated, 2,587 drivers without a
                         load (spare-cell outputs, unused SRAM outputs)
SDC                      ``check_setup`` clean for both modes at every corner
=======================  ==========================================================

The kit's cell Liberty has no supply pins, and the SRAM Liberty names its
supplies without the LEF's ``!``, so sta cannot see the supply connections. The
power netlist check counts them in the netlist instead.

The netlist, SPEF and SDC together give this flat timing in sta:

======  ============================  ============================
Corner  func setup / hold (ns)        shift setup / hold (ns)
======  ============================  ============================
slow    +0.562 / +0.174               +18.846 / +0.174
typ     +1.512 / +0.104               +19.155 / +0.104
fast    +1.790 / +0.063               +19.336 / +0.056
======  ============================  ============================

Liberty against the block
~~~~~~~~~~~~~~~~~~~~~~~~~

For each port group we compare the worst slack that the block has at the port
budgets with the slack that its model gives for the same budgets. The block
side is timed in the corner's layout session, on the routed database with the
corner's SPEF and ``srr_func.sdc``. The model side is timed in sta, with the
model as the only cell of a wrapper, clocks propagated, and the same clocks,
derates, loads and budgets. Each budget on a reference pin becomes a delay from
the clock port there, with the pin's arrival at that corner from the table
above.

A model cannot carry clock pessimism removal across its clock pin, so the block
is compared with pessimism removal turned off. Its sign-off slack is higher by
that credit, which the top loses when it times the block through the model (up
to 0.155 ns on the report outputs at the slow corner). The bounded groups
(resets, ``scan_in``, ``scan_out``) are compared at their clock-relative budget
with the bound taken off on both sides, since no arc can carry
``-ignore_clock_latency``, and for setup only, since their hold is unchecked.

The tolerance is 0.010 ns. Both sides come from the same timer on the same
wires, so only the model's tables differ from the netlist: a zero input slew
lies on their first index point, and the 20 fF output load lies between points
at 1.9 and 23.4 fF, where the delay is close to linear in the load. The numbers
are written with four decimals in the SDC and five digits in the tables. All of
that is well below 1 ps. A real fault is at least ten times larger: a driving
cell counted into the arcs (about 25 ps), a lost 5% derate (about 100 ps on a
2 ns arc), the wrong corner, or pessimism removal mixed in (40 to 155 ps here).

Slack in ns, block without pessimism removal against the model:

===========  ======  ================  ================  ================
Group        Check   slow              typ               fast
===========  ======  ================  ================  ================
echo in      setup   1.029 / 1.029     1.512 / 1.512     1.790 / 1.790
echo in      hold    0.395 / 0.395     0.211 / 0.211     0.116 / 0.116
rpt_ready    setup   2.892 / 2.892     3.741 / 3.741     4.234 / 4.234
rpt_ready    hold    0.445 / 0.445     0.252 / 0.252     0.140 / 0.140
echo_ready   setup   1.147 / 1.147     1.577 / 1.577     1.828 / 1.828
echo_ready   hold    0.584 / 0.584     0.332 / 0.332     0.204 / 0.204
report out   setup   3.995 / 3.993     4.446 / 4.445     4.710 / 4.709
report out   hold    0.288 / 0.288     0.154 / 0.154     0.081 / 0.081
resets       setup   5.845 / 5.845     6.299 / 6.299     6.543 / 6.543
scan_in      setup   5.500 / 5.500     6.101 / 6.101     6.447 / 6.447
scan_out     setup   -1.460 / -1.461   -0.963 / -0.964   -0.683 / -0.684
===========  ======  ================  ================  ================

The largest difference is 0.001 ns at every corner. The negative ``scan_out``
figures come from the comparison's clock-relative budget, where the last chain
ends on a ``host_clk`` flop but its budget is on ``clk``. They are not the
block's timing, which bounds those paths (+4.995 ns at the slow corner).

The comparison was seen to fail on a bad model. ``make handoff-bad-arc`` copies
the slow model into ``build/handoff/base/bad_arc``, moves every value of its
late ``clk`` to ``echo_ready`` arc by +0.050 ns and passes only if the check
then fails. It reported::

   echo_ready  setup      1.212     1.147     1.094   -0.053
   FAIL echo_ready setup: the model gives 1.094 ns, the block 1.147 ns

The other read-backs were each run once on an edited copy in the build folder,
and each failed: a LEF 0.48 um narrower, a SPEF without one net, an SDC without
the ``host_clk`` clock, and a power netlist with one ``VSS`` pin on ``VDD``.

Not checked: the GDS against the LEF beyond the die size, and antenna values,
which the abstract does not carry. The figures above are the base's. The
respin's views are made and read back by the same target once its layout is
final.

Spare cells of the respin
-------------------------

A table that maps the spare cells used by the respin to their new functions will
be linked here.
