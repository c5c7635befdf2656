Integration of srr
==================

``srr`` is handed to the chip as one hard macro of 2261.76 x 1413.72 um with
156 pins, two clocks and eleven SRAMs inside. These notes give what the top
needs to place, feed, clock and test it, and how each view of the hand-off was
made and checked. The ports and link protocols are in ``doc/interface.rst``.

The block has two revisions with the same ports and pins, the base and its
metal-only respin (``doc/interface.rst``, section Revisions). The compact
stepping, the speed grade, the low-power stepping, the merged-memory
derivative, the tall-outline derivative and the memory-test derivative are
full-mask designs with outlines of their own, each in a section of its own at
the end. Unless a run is named, the figures come from one ``make -j6
handoff`` of the first seven designs with the hand-off scripts of commit
58f6bdf. The flat timing table comes from ``make handoff`` of the eight
designs at commit 5a19782, on the same final layouts of the first seven; the
first seven's flat timing figures are those of the scripts of commit 4633752.
The memory-test derivative's figures come from its hand-off alone (``make
build/handoff/mbist/passed``, 282 s) on its layout of commit 6ea1fe9. The final layouts that it reads were not rebuilt
for these notes. Those of the base and the respin were built from commit
1e5b69f (``build/flow/final`` and ``build/respin/final``). Where a table gives
one figure, both revisions gave it.

Pins and edges
--------------

The pin table is read from the routed database by the abstract step
(``block.txt`` beside the views). The respin's ``block.txt`` is the same as the
base's. Positions are pin centres in um from the
lower left corner of the die. Signal pins sit on the die edge.

=====================================  ======  =====  =======  ====================
Pins                                   Dir     Edge   Layer    Position
=====================================  ======  =====  =======  ====================
``echo_valid``, ``echo_data[63:0]``    in      west   Metal3   y = 606.90 to 672.42
``echo_ready``                         out     west   Metal3   y = 652.26
``host_clk``                           in      east   Metal3   y = 258.30
``host_rst_n``                         in      east   Metal3   y = 181.02
``rpt_ready``                          in      east   Metal3   y = 247.38
``rpt_valid``, ``rpt_data[63:0]``      out     east   Metal3   y = 187.74 to 250.74
``clk``                                in      south  Metal2   x = 1448.16
``rst_n``                              in      south  Metal2   x = 1524.00
``scan_en``, ``scan_mode``             in      south  Metal2   x = 1238.88, 1538.40
``scan_in[7:0]``                       in      south  Metal2   x = 1239.84 to 1523.04
``scan_out[7:0]``                      out     south  Metal2   x = 1307.04 to 1318.56
``VDD``, ``VSS``                       inout   top    TopM2    18 straps each
=====================================  ======  =====  =======  ====================

The block routes its signals on Metal2 to Metal5, with Metal1 inside the
cells, and its grid on TopMetal1 and TopMetal2. The abstract keeps the block's
shapes on every one of these layers as obstructions (16,990 rectangles in the
base and 16,951 in the respin, grown to merge), so the top can route over the
block only where they leave room.

Clocks
------

=============  ======  ============  ===========  ===================================
Clock          Pin     func period   shift        Register arrival, slow / fast
=============  ======  ============  ===========  ===================================
``clk``        south   7.30 ns       40 ns        1.931 to 2.119 / 0.839 to 0.917 ns
``host_clk``   east    10.0 ns       40 ns        2.055 to 2.078 / 0.899 to 0.922 ns
=============  ======  ============  ===========  ===================================

The two clocks are asynchronous in ``func``. ``host_clk`` may have any period
of 10.0 ns or more, with no relation to ``clk``. Every crossing passes through a
two-flop synchronizer inside the block, so the top needs no relation between
them. In ``shift`` the tester drives both at 25 MHz in phase.

The register arrivals are those of the hand-off views
(``checks/clocks_slow.txt`` and ``clocks_fast.txt``), with 8,204 registers on
``clk`` and 247 on ``host_clk``. Each is the mean of the register's early and
late arrival, with no driving cell on the clock pins. The mean over the
registers is 2.034 ns on ``clk`` and 2.066 ns on ``host_clk`` at the slow
corner, and 0.879 and 0.912 ns at the fast corner.

The clock tree inside the block clocks each SRAM clock pin about 0.6 ns ahead of
the mean arrival at its registers at the slow corner. The read data of the
SRAMs takes 5.0 to 5.4 ns into a flop beside the macro, and the lead moves
slack from the write side to the read side (see the comments of
``constraints/func.sdc``). The lead is built by the clock-tree stage with delay
cells at the root of each register tree. On the hand-off views it measures
0.553 to 0.656 ns on ``clk`` and 0.567 to 0.668 ns on ``host_clk`` at the slow
corner, and 0.254 to 0.296 ns and 0.268 to 0.311 ns at the fast corner, the
same in the respin. The lead stays inside the block, and the top balances its
tree to the block's clock pins. The timing views carry the insertion delay of
the block as
``min_clock_tree_path`` and ``max_clock_tree_path``, with the SRAM pins as the
earliest sinks:

=============  ====================  ====================  ====================
Clock          slow                  typ                   fast
=============  ====================  ====================  ====================
``clk``        1.371 to 2.144 ns     0.859 to 1.377 ns     0.578 to 0.940 ns
``host_clk``   1.393 to 2.182 ns     0.877 to 1.399 ns     0.599 to 0.960 ns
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

=============  ==================================================  =============  =============  =============
Clock          Reference pin                                       slow           typ            fast
=============  ==================================================  =============  =============  =============
``clk``        ``u_engine[1].u_unit.slope_word[6]$_DFF_P_/CLK``    1.917 / 2.171  1.221 / 1.391  0.821 / 0.941
``host_clk``   ``u_report_queue.skid_data[32]$_DFFE_PP0P_/CLK``    1.936 / 2.179  1.237 / 1.397  0.849 / 0.963
=============  ==================================================  =============  =============  =============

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
must run while it is low. At power-up both resets are asserted, each for at
least its minimum length, before the first beat. They may overlap or follow
one another. The core takes ``rst_n`` at the third or fourth ``clk`` edge
after it falls, and the host half clears ``rpt_valid`` within four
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
the first global placement (``flow/spares_scan.tcl``). The chain lengths below
are those that the scan stage of the base wrote to ``build/flow/scan_chains.txt``.
The respin changes no scan connection, and its flag flop stays in its chain.

=====  ======  ====================  =============================================
Chain  Flops   Clocks                Note
=====  ======  ====================  =============================================
0 - 2  1,057   ``clk``
3 - 6  1,056   ``clk``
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

With ``scan_mode`` high, ``rst_n`` goes straight to the ``D`` pin of the core
reset synchronizer's first stage (``u_core_reset.stage[0]``), and that path is
timed only in ``shift``. In ``shift`` the top must bring ``rst_n`` to the block
through at least one cell, a buffer no stronger than ``sg13g2_buf_4``, because
the path has too little hold margin for an ideal edge on the tall-outline
derivative (section Flat timing).

Power
-----

``VDD`` and ``VSS`` are the block's TopMetal2 straps: 18 horizontal straps of
2.2 um each, at a pitch of 75.6 um, from x = 10.08 to 2251.68 um. The ``VDD``
strap centres lie at y = 86.94 to 1372.14 um and the ``VSS`` centres at y =
49.14 to 1334.34 um. The block's grid joins them down to the Metal1 rails, and
both the periphery and array supplies of the SRAMs are tied to ``VDD`` inside
the block. The block has one supply domain. The respin changed no power shape.

Power feed
~~~~~~~~~~

The static IR drop of the base is given by its sign-off run (see
``runs/signoff.rst``). That figure assumes that the grid is fed at every
TopMetal2 strap along its whole length, as a supply pin, and it models no
chip-level feed points. The top must therefore strap over all 18 pairs with
TopMetal2 or connect to each of them. A feed at fewer points, or through the
chip's own bumps and pads, adds its own drop, which the top must analyse with
its feed points. The hand-off does not check the feed.

Views
-----

``make handoff`` writes and reads back the views of eight designs (base,
respin, compact, fast, lp, merged, tall and mbist), each into
``build/handoff/DESIGN``, and takes about 5.5 minutes with ``-j6``. A design
other than the base joins the list once its final database exists. Every view
is read back with a tool that will use it. Any view that cannot be written or
read, any failed comparison, a missing file or a report line that the scripts
cannot read fails the target. The final folder is ``build/flow/final`` for the
base and ``build/respin/final`` for the respin, and each other design names its
own in its section. The final folders are only read, and the target fails if
one changed during the run. ``make handoff REVISIONS=base`` makes the base
alone. The respin's views are made with ``SRR_REVISION=respin``, so its
constraints time the solver's update stage to the period instead of the base's
5.30 ns bound (``constraints/func.sdc``). Its ``srr_func.sdc`` therefore has
one ``set_max_delay`` fewer than the base's.

=============================  =====================================  ============================================
View                           Made by                                Read back by
=============================  =====================================  ============================================
``srr.gds``                    copy of the final GDS                  GDS reader: one top cell ``srr``, the die
                                                                      size
``srr.lef``                    ``write_abstract_lef``                 a fresh layout session: size, pins and their
                                                                      directions equal to the block's
``srr_{slow,typ,fast}.lib``    ``write_timing_model``, one layout     timing tool: cell ``srr`` with every port
                               session for each corner, on that       and the arcs that its port group needs, and
                               corner's SPEF                          the comparison below
``srr.v``                      ``write_verilog``                      timing tool: linked with the kit's Liberty
                                                                      at each corner
``srr_power.v``                ``write_verilog -include_pwr_gnd``     timing tool: linked, and every cell counted
                                                                      on ``VDD`` and ``VSS``
``srr_{slow,typ,fast}.spef``   ``extract_parasitics`` with the        timing tool: read onto ``srr.v``, every net
                               kit's pattern rules, capacitance       with a load annotated
                               scaled for the corner, in the
                               corner's session
``srr_{func,shift}.sdc``       ``write_sdc`` of the mode's            timing tool: read onto ``srr.v`` with each
                               constraints on the routed design,      SPEF, ``check_setup`` clean
                               clocks propagated
=============================  =====================================  ============================================

Timing views are written from copies of the constraints without
``set_driving_cell``, which would count the driving cell of the clock port into
every arc. Each corner's model is written in a layout session with only that
corner loaded, because with several corners loaded the fast model takes the
slow corner's clock-to-output and hides hold misses at the top. That session
extracts the corner's SPEF and reads it before the model is written. The models
are written from the ``func`` constraints. ``scan_en`` and ``scan_mode`` are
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

Extraction
~~~~~~~~~~

The SPEFs are extracted as sign-off extracts. Each corner's session runs one
extraction with the kit's pattern rules
(``$PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules``,
the file behind the flow platform's ``rcx_patterns.rules``) and writes the
corner's capacitance scale into the ``*C_UNIT`` line of the SPEF header, as
sign-off's SPEFs carry it:

======  ====================  ===========================
Corner  ``*C_UNIT``           Total net capacitance, base
======  ====================  ===========================
slow    1.12 PF               529.0 pF
typ     1 PF                  472.3 pF
fast    0.88 PF               415.6 pF
======  ====================  ===========================

Before extraction the cut layers are given sign-off's resistances, those of
the technology LEF (``Cont`` 22.0 ohm, ``Via1`` to ``Via4`` 20.0 ohm,
``TopVia1`` 4.0 ohm and ``TopVia2`` 2.2 ohm). The flow's layer RC settings
leave a tenth of these values in the routed database.

Kit rule files
~~~~~~~~~~~~~~

The kit also ships rules for each corner (``ihp-sg13g2.min.magic.rules``,
``nom`` and ``max`` in the same folder). In a probe run of the hand-off they
loaded and gave different parasitics at each corner, the minimum and maximum
at about 0.88 and 1.12 of the nominal. Their nominal, however, has about 2.5
times the capacitance of the pattern rules:

================================  ===========================
Rules                             Total net capacitance, base
================================  ===========================
``IHP_rcx_patterns.rules``        472.3 pF
``ihp-sg13g2.min.magic.rules``    1,038.6 pF
``ihp-sg13g2.nom.magic.rules``    1,177.2 pF
``ihp-sg13g2.max.magic.rules``    1,313.1 pF
================================  ===========================

Most of the difference is coupling between neighbouring wires, 3.7 times as
much, against 1.4 times as much capacitance to ground. With those rules every
design missed setup at the slow corner by 4.1 to 6.0 ns (the base by
4.056 ns), where sign-off passes. The views follow sign-off's extraction,
and the kit's own interconnect stack supports that choice (next section).

Rule files against the stack
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We checked both rule sets against a closed-form model of the kit's own
typical interconnect stack. The case is a victim wire between two neighbours
on the same layer, Metal2 to Metal5, at minimum width and at edge spacings of
0.21 and 0.42 um. ``make capacitance-model`` reads the stack, the LEF and both
rule files from the kit at run time and writes the comparison to
``runs/capacitance_model.csv``.

The model is that of T. Sakurai and K. Tamaru, "Simple formulas for two- and
three-dimensional capacitances", IEEE Transactions on Electron Devices, 1983.
For a wire of width W and thickness T at a height H over a plane, with
neighbours at spacing S, per unit length:

* ground, C\ :sub:`g` = ε (1.15 W/H + 2.80 (T/H)\ :sup:`0.222`)
* coupling to one neighbour, C\ :sub:`c` = ε (0.03 W/H + 0.83 T/H -
  0.07 (T/H)\ :sup:`0.222`) (S/H)\ :sup:`-1.34`
* total, C\ :sub:`g` + 2 C\ :sub:`c`

The ground term is that of a lone wire and does not shrink as the neighbours
shield the wire from the plane. Only the coupling and the total can therefore
be compared with the rule files, and the ground is listed for completeness.
The formulas were fitted for W/H and T/H from 0.3 and S/H from 0.5, up to 10.

Stack
^^^^^

The stack is read from
``$PDK_ROOT/ihp-sg13g2/libs.tech/parasitics/itf/sg13g2_typ.itf``, lines 28 to
43 (``ox5`` down to ``Trench``). The file lists the layers from the top, and
each conductor sits on the dielectric below it and is embedded in the one
above, so only dielectrics add height. Width and minimum spacing are those of
``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef``
(``WIDTH 0.20`` and the first row of each spacing table, 0.21 um).

=======  =========  ==========  ==================  ====================
Layer    Thickness  Bottom      Gap to the layer    Dielectric around
                    above the   below
                    substrate
=======  =========  ==========  ==================  ====================
Metal1   0.42 um    1.08 um                         ``ox1``, ε 4.1
Metal2   0.49 um    2.00 um     0.50 um             ``ox2``, ε 4.1
Metal3   0.49 um    3.03 um     0.54 um             ``ox3``, ε 4.1
Metal4   0.49 um    4.06 um     0.54 um             ``ox4``, ε 4.1
Metal5   0.49 um    5.09 um     0.54 um             ``ox5``, ε 4.1
=======  =========  ==========  ==================  ====================

Below Metal1 lie ``dummyOx`` (0.64 um, ε 4.1), ``nitride`` (0.04 um, ε 6.5)
and ``fox`` (0.40 um, ε 3.95). We place the substrate surface at the bottom
of ``Activ``, on top of the ``Trench`` layer. With that surface the parallel
plate through the layers below each metal gives the LEF's ``CPERSQDIST``
within 0.3% (Metal2 1.815E-05 against 1.81E-05 pF/um²).

Where the dielectric is layered we take the series permittivity (thickness
over the sum of thickness over ε), because the field under the wire crosses
the layers. The thickness-weighted mean gives at most 0.5% more ground on the
substrate, and over the plane below there is only ``ox`` at 4.1, so the choice
does not matter there. Counting the ``Trench`` layer (0.40 um, ε 8.85) as
dielectric above the substrate would raise the model's ground on the
substrate by 2 to 5% with the series permittivity and by up to 14% with the
weighted one. Coupling takes the ε of the oxide that embeds the wire, 4.1 on
every layer.

Rule entries
^^^^^^^^^^^^

Each row of an OpenRCX ``DIST`` table gives the spacing, the coupling, the
fringe and the resistance, in pF/um for one facing side. For each neighbour
the extractor puts the coupling between the pair and adds the fringe to the
ground of both wires. A victim with a neighbour on each side therefore gets
the coupling once to each neighbour and twice the fringe to ground. We read
two patterns of each file:

* ``Metal n OVER n-1``, the wire over a plane of the layer below with nothing
  above (the plane configuration)
* ``Metal n OVER 0``, the wire over the substrate with nothing above or below

Both spacings are rows of every table, so nothing is interpolated. The magic
rules are the nominal file, ``ihp-sg13g2.nom.magic.rules``.

Results
^^^^^^^

Figures in fF/um, each cell as model / pattern rules / magic nominal rules.
The ratios are file over model, pattern rules first.

Over the plane of the layer below:

======  =====  =====================  =====================  =====================  ===========================  ======================
Layer   s, um  Coupling               Ground                 Total                  Nearer, coupling             Nearer, total
======  =====  =====================  =====================  =====================  ===========================  ======================
Metal2  0.21   0.088 / 0.117 / 0.460  0.118 / 0.036 / 0.045  0.293 / 0.270 / 0.965  patterns (1.33 / 5.24)       patterns (0.92 / 3.29)
Metal2  0.42   0.035 / 0.000 / 0.212  0.118 / 0.176 / 0.061  0.187 / 0.176 / 0.486  magic (6.13), patterns none  patterns (0.94 / 2.60)
Metal3  0.21   0.089 / 0.117 / 0.448  0.115 / 0.036 / 0.046  0.294 / 0.270 / 0.942  patterns (1.31 / 5.00)       patterns (0.92 / 3.20)
Metal3  0.42   0.035 / 0.000 / 0.200  0.115 / 0.172 / 0.062  0.186 / 0.172 / 0.463  magic (5.66), patterns none  patterns (0.93 / 2.49)
Metal4  0.21   0.089 / 0.118 / 0.476  0.115 / 0.034 / 0.047  0.294 / 0.271 / 1.000  patterns (1.32 / 5.32)       patterns (0.92 / 3.40)
Metal4  0.42   0.035 / 0.000 / 0.238  0.115 / 0.173 / 0.062  0.186 / 0.173 / 0.539  magic (6.73), patterns none  patterns (0.93 / 2.90)
Metal5  0.21   0.089 / 0.118 / 0.467  0.115 / 0.033 / 0.047  0.294 / 0.269 / 0.980  patterns (1.32 / 5.21)       patterns (0.92 / 3.33)
Metal5  0.42   0.035 / 0.000 / 0.244  0.115 / 0.172 / 0.062  0.186 / 0.172 / 0.550  magic (6.90), patterns none  patterns (0.93 / 2.96)
======  =====  =====================  =====================  =====================  ===========================  ======================

Over the substrate:

======  =====  =====================  =====================  =====================  ===========================  ======================
Layer   s, um  Coupling               Ground                 Total                  Nearer, coupling             Nearer, total
======  =====  =====================  =====================  =====================  ===========================  ======================
Metal2  0.21   0.115 / 0.118 / 0.460  0.079 / 0.033 / 0.008  0.309 / 0.268 / 0.928  patterns (1.02 / 3.99)       patterns (0.87 / 3.00)
Metal2  0.42   0.046 / 0.000 / 0.212  0.079 / 0.169 / 0.011  0.170 / 0.169 / 0.436  magic (4.66), patterns none  patterns (0.99 / 2.57)
Metal3  0.21   0.116 / 0.118 / 0.448  0.071 / 0.031 / 0.005  0.303 / 0.267 / 0.901  patterns (1.02 / 3.85)       patterns (0.88 / 2.97)
Metal3  0.42   0.046 / 0.000 / 0.200  0.071 / 0.168 / 0.007  0.162 / 0.168 / 0.408  magic (4.37), patterns none  patterns (1.03 / 2.51)
Metal4  0.21   0.111 / 0.117 / 0.476  0.066 / 0.033 / 0.004  0.288 / 0.267 / 0.957  patterns (1.05 / 4.28)       patterns (0.93 / 3.32)
Metal4  0.42   0.044 / 0.000 / 0.238  0.066 / 0.168 / 0.005  0.153 / 0.168 / 0.482  magic (5.42), patterns none  patterns (1.09 / 3.14)
Metal5  0.21   0.103 / 0.118 / 0.467  0.062 / 0.032 / 0.003  0.267 / 0.268 / 0.936  patterns (1.15 / 4.55)       patterns (1.00 / 3.50)
Metal5  0.42   0.041 / 0.000 / 0.244  0.062 / 0.168 / 0.004  0.143 / 0.168 / 0.492  magic (6.02), patterns none  patterns (1.17 / 3.44)
======  =====  =====================  =====================  =====================  ===========================  ======================

Over the plane, S/H is 0.39 to 0.42 at 0.21 um, a little below the fitted
range, and 0.78 to 0.84 at 0.42 um, inside it. Over the substrate W/H is 0.04
to 0.10, far outside it, and those rows are a rough guide only.

Note that the pattern rules hold a coupling only in their 0.21 um row. From
0.42 um on, every row of every layer has zero coupling and carries the whole
capacitance of the side as fringe to ground. The total stays close to the
model, but neighbours at 0.42 um or more are extracted as ground and not as
coupling, so any crosstalk analysis on these SPEFs sees too little coupling.

The magic rules give 0.45 to 0.48 fF/um of coupling at 0.21 um, 12.3 to 13.1
times ε per side. The parallel plate between the two sidewalls is 2.33 ε
(T/S), and the model's whole coupling, plate and fringe, is 2.4 to 3.2 ε. The
coupling of these rules is also 1.96 to 2.06 times the sidewall coupling of
the kit's Magic deck
(``$PDK_ROOT/ihp-sg13g2/libs.tech/magic/ihp-sg13g2-extract.tech``, Metal2
40.981 aF/um over s - 0.033 um, 0.232 fF/um at 0.21 um). It looks as if the
coupling of both sides had been written into the entry for one side, but we
have not traced how the file was made.

Verdict
^^^^^^^

The stack supports the pattern rules.

* Coupling at 0.21 um is 1.02 to 1.33 times the model in the pattern rules
  and 3.9 to 5.3 times in the magic rules, on every layer and in both
  configurations.
* The total of the victim is 0.87 to 1.17 times the model in the pattern
  rules and 2.5 to 3.5 times in the magic rules, at both spacings. That ratio
  matches the 2.5 times the total net capacitance of the probe run (section
  Kit rule files).
* At 0.42 um only the magic rules have any coupling, and they are still 4.4
  to 6.9 times the model. The pattern rules are wrong in their split there,
  but not in their total.
* The ground does not decide, because the model's ground term ignores the
  shielding by the neighbours.

The views therefore keep the pattern rules. The comparison is with a fitted
formula and not with silicon, and it covers minimum-width wires on Metal2 to
Metal5 only.

Read-back figures
~~~~~~~~~~~~~~~~~

=======================  ==========================================================
Check                    Result
=======================  ==========================================================
GDS                      top cell ``srr``, 2261.76 x 1413.72 um, 428 cells
LEF                      macro ``srr``, 2261.76 x 1413.72 um, 156 pins, as the block
Liberty                  cell ``srr``, 154 signal ports, 298 arc sets at each corner
Netlist                  192,153 cells, all linked at each corner, with 66,186 nets
                         in the base and 66,225 in the respin
Power netlist            every one of 192,142 standard cells on ``VDD`` and ``VSS``,
                         the 11 SRAMs with ``VDD!``, ``VDDARRAY!`` and ``VSS!``
SPEF                     every net with a load annotated, and 2,656 drivers without
                         a load in the base, 2,618 in the respin (spare-cell
                         outputs, unused SRAM outputs)
SDC                      ``check_setup`` clean for both modes at every corner
=======================  ==========================================================

The kit's cell Liberty has no supply pins, and the SRAM Liberty names its
supplies without the LEF's ``!``, so the timing tool cannot see the supply
connections. The power netlist check counts them in the netlist instead.

Flat timing
~~~~~~~~~~~

The netlist, the SDC and each corner's own SPEF together give this flat timing
in the timing tool (``check_netlist.tcl``), worst setup / hold slack in ns,
for all eight designs. The views' SDC has ideal input edges. The driven
columns add the driving cell and output load of the mode's own constraints
(``sg13g2_buf_4`` on every input, 20 fF on every output), as sign-off times
the block, and are read in the same session. The figures come from ``make
handoff`` on the final layouts of the README's table.

========  ======  =================  =================  =================  =================
Design    Corner  func, ideal        func, driven       shift, ideal       shift, driven
========  ======  =================  =================  =================  =================
base      slow    +0.593 / +0.233    +0.593 / +0.233    +17.972 / +0.202   +18.078 / +0.072
base      typ     +1.449 / +0.131    +1.427 / +0.131    +18.636 / +0.104   +18.694 / +0.033
base      fast    +1.755 / +0.078    +1.742 / +0.078    +19.022 / +0.033   +19.050 / -0.005
respin    slow    +0.593 / +0.232    +0.593 / +0.232    +17.967 / +0.202   +18.073 / +0.072
respin    typ     +1.449 / +0.130    +1.427 / +0.130    +18.633 / +0.104   +18.691 / +0.033
respin    fast    +1.755 / +0.078    +1.742 / +0.078    +19.019 / +0.033   +19.048 / -0.005
compact   slow    +0.204 / +0.223    +0.204 / +0.212    +18.497 / +0.199   +18.500 / +0.191
compact   typ     +1.499 / +0.148    +1.477 / +0.141    +18.968 / +0.105   +18.968 / +0.101
compact   fast    +1.780 / +0.071    +1.767 / +0.071    +19.230 / +0.049   +19.229 / +0.047
fast      slow    +0.074 / +0.224    +0.074 / +0.214    +18.050 / +0.224   +18.046 / +0.214
fast      typ     +0.936 / +0.156    +0.903 / +0.151    +18.714 / +0.101   +18.710 / +0.109
fast      fast    +1.198 / +0.077    +1.178 / +0.077    +19.084 / +0.037   +19.079 / +0.041
lp        slow    +0.399 / +0.248    +0.389 / +0.248    +18.532 / +0.237   +18.559 / +0.207
lp        typ     +1.471 / +0.140    +1.439 / +0.140    +18.932 / +0.109   +18.946 / +0.093
lp        fast    +1.776 / +0.078    +1.757 / +0.078    +19.162 / +0.034   +19.169 / +0.024
merged    slow    +0.372 / +0.120    +0.372 / +0.109    +18.303 / +0.120   +18.317 / +0.109
merged    typ     +1.464 / +0.087    +1.433 / +0.080    +18.858 / +0.087   +18.865 / +0.080
merged    fast    +1.747 / +0.055    +1.730 / +0.050    +19.164 / +0.055   +19.167 / +0.050
tall      slow    +0.332 / +0.267    +0.332 / +0.267    +18.284 / +0.096   +18.335 / +0.108
tall      typ     +1.458 / +0.136    +1.429 / +0.136    +18.760 / +0.024   +18.786 / +0.041
tall      fast    +1.739 / +0.062    +1.725 / +0.062    +19.047 / -0.026   +19.060 / -0.017
mbist     slow    +0.214 / +0.126    +0.214 / +0.117    +18.764 / +0.126   +18.844 / +0.117
mbist     typ     +1.490 / +0.109    +1.464 / +0.103    +19.093 / +0.109   +19.137 / +0.103
mbist     fast    +1.775 / +0.079    +1.757 / +0.079    +19.286 / +0.079   +19.308 / +0.079
========  ======  =================  =================  =================  =================

Every design meets setup at every corner. The least margin is at the slow
corner, from +0.074 ns for the speed grade to +0.593 ns for the base and the
respin.

The top times hold on the fast views, so the fast-corner hold is what the
integrator will see: +0.055 to +0.079 ns in ``func`` with ideal edges and
+0.050 to +0.079 ns driven. In ``shift`` the driving cell on the clock ports
moves the figures both ways, because it delays each clock by its own load:

* The base and the respin hold by +0.033 ns with ideal edges and miss by
  0.005 ns driven, from ``u_report_queue.core_up`` on ``clk`` into the first
  stage of its synchronizer on ``host_clk`` (``u_sync_core_up.stage1``). In
  ``shift`` both clocks run in phase, so that crossing is timed, and the
  driven ``host_clk`` arrives 0.19 ns after the driven ``clk`` there.
* The tall-outline derivative misses by 0.026 ns with an ideal edge and by
  0.017 ns driven, from ``rst_n`` into ``u_core_reset.stage[0]``, the ``D``
  pin of the first stage of the core reset synchronizer. That path is timed
  in ``shift`` only, where the tester drives ``rst_n``. Sign-off reads
  +0.016 ns on the same path (``hold/shift/fast_1p32V_m40C``).
* The memory-test derivative, whose flow repairs hold in both modes, holds by
  +0.079 ns with ideal edges and driven.

The flow of the released designs repairs hold with the ``func`` constraints
only, where these paths are not timed, so their layouts leave them as they
are. The top therefore drives ``rst_n`` through a cell in ``shift`` (section
Scan) and times the scan clocks of the base and the respin with its own
clock tree. Both are open items.

With the earlier views, which had one nominal extraction at every corner, the
respin's worst hold at the slow corner was the queue's data pin for report
bit 63 (``u_report_queue.u_ram_high.u_sram/A_DIN[31]``), which its flag flop
now drives (+0.102 ns, against +0.227 ns in the base). We timed the solver's
update stage once more on those views in the timing tool at the slow corner,
``func`` mode, outside the hand-off target:

=================================  =======================  =========
Path                               Limit                    Slack
=================================  =======================  =========
base, delta to update register     5.30 ns bound            +1.018 ns
respin, delta to update register   7.30 ns period           +1.289 ns
respin, delta to the flag flop     7.30 ns period           +3.790 ns
respin, flag flop to bit 63 pin    hold                     +0.102 ns
=================================  =======================  =========

The base keeps 3.02 ns of the period free on that stage, and the respin's clamp
uses 1.73 ns of it.

Liberty against the block
~~~~~~~~~~~~~~~~~~~~~~~~~

For each port group we compare the worst slack that the block has at the port
budgets with the slack that its model gives for the same budgets. The block
side is timed in the corner's layout session, on the routed database with the
corner's SPEF and ``srr_func.sdc``. The model side is timed in the timing
tool, with the model as the only cell of a wrapper, clocks propagated, and the
same clocks, derates, loads and budgets. Each budget on a reference pin
becomes a delay from the clock port there, with the pin's arrival at that
corner from the table above.

A model cannot carry clock pessimism removal across its clock pin, so the block
is compared with pessimism removal turned off. Its sign-off slack is higher by
that credit, which the top loses when it times the block through the model (up
to 0.226 ns on the report outputs at the slow corner). The bounded groups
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
2 ns arc), the wrong corner, or pessimism removal mixed in (41 to 226 ps here).

Slack in ns, block without pessimism removal against the model. The respin's
figures differ from the base's by no more than 0.001 ns:

===========  ======  ================  ================  ================
Group        Check   slow              typ               fast
===========  ======  ================  ================  ================
echo in      setup   0.900 / 0.900     1.449 / 1.449     1.755 / 1.755
echo in      hold    0.473 / 0.473     0.259 / 0.259     0.150 / 0.150
rpt_ready    setup   2.694 / 2.694     3.635 / 3.635     4.160 / 4.161
rpt_ready    hold    0.512 / 0.512     0.290 / 0.290     0.161 / 0.161
echo_ready   setup   1.240 / 1.239     1.649 / 1.648     1.881 / 1.881
echo_ready   hold    0.394 / 0.394     0.204 / 0.204     0.106 / 0.106
report out   setup   3.969 / 3.967     4.448 / 4.447     4.715 / 4.714
report out   hold    0.239 / 0.239     0.123 / 0.123     0.058 / 0.058
resets       setup   4.907 / 4.907     5.727 / 5.727     6.170 / 6.170
scan_in      setup   5.594 / 5.594     6.191 / 6.191     6.510 / 6.510
scan_out     setup   -1.469 / -1.471   -0.956 / -0.956   -0.684 / -0.684
===========  ======  ================  ================  ================

The largest difference is 0.002 ns. The negative ``scan_out`` figures come from
the comparison's clock-relative budget, where the last chain ends on a
``host_clk`` flop but its budget is on ``clk``. They are not the block's
timing, which bounds those paths (+5.461 ns at the slow corner).

The comparison was seen to fail on a bad model. ``make handoff-bad-arc`` copies
the slow model into ``build/handoff/base/bad_arc``, moves every value of its
late ``clk`` to ``echo_ready`` arc by +0.050 ns and passes only if the check
then fails. On the base's current views it reported::

   echo_ready  setup      1.329     1.240     1.187   -0.053
   FAIL echo_ready setup: the model gives 1.187 ns, the block 1.240 ns

The other read-backs were each run once by hand on an edited copy of the base's
views, and each failed as it must:

=============================================  ==========================================================
Edited copy                                    Failure
=============================================  ==========================================================
LEF 0.48 um narrower                           the abstract is 2261.280 x 1413.720 um, the block 2261.760
SPEF without one net                           one net with loads has no parasitics
SDC without the ``host_clk`` clock             ``check_setup`` reports 249 unclocked register pins
Power netlist with one ``VSS`` pin on ``VDD``  192,141 ground connections for 192,142 cells
=============================================  ==========================================================

Not checked: the GDS against the LEF beyond the die size, and antenna values,
which the abstract does not carry. The bad arc and the edited copies were run on
the base's views only.

Spare cells of the respin
-------------------------

The base carries 2,942 spare cells, and the respin uses 40 of them. The table
counts the rows of ``doc/spare_cells.csv`` by cell type. A spare counts as used
where its ``respin_use`` column gives its new pins and nets, and not where it
reads ``unused``.

===================  ========  ==========
Cell                 In base   Used
===================  ========  ==========
``sg13g2_and2_1``    223       12
``sg13g2_nor2_1``    220       10
``sg13g2_nand2_1``   214       6
``sg13g2_a21oi_1``   211       4
``sg13g2_buf_1``     207       4
``sg13g2_or2_1``     208       2
``sg13g2_sdfrbp_1``  207       1
``sg13g2_buf_4``     2         1
``sg13g2_inv_1``     208       0
``sg13g2_o21ai_1``   208       0
``sg13g2_mux2_1``    207       0
``sg13g2_xor2_1``    207       0
``sg13g2_xnor2_1``   207       0
``sg13g2_tielo``     207       0
``sg13g2_tiehi``     206       0
Total                2,942     40
===================  ========  ==========

``doc/spare_cells.csv`` is generated by ``flow/spare_map.py`` (``make
spare-map``) from the final DEF of both revisions. It lists every spare of the
base with its place and orientation and its use in the respin. A run of the
script on the final layouts above gave the same file. All but two of the used
spares are in the cluster at the solver's update stage. The other two are the
``sg13g2_buf_1`` cells ``spare_78_buf`` and ``spare_79_buf`` of the regular
clusters.

The flag flop is ``spare_update_flop0``, a scan flop of that cluster on the
free-running ``clk`` tree, not on the solver's gated clock. It takes the flag at
its ``D`` pin, and its output drives the queue's data pin for report bit 63
through a spare buffer pair, as ``eco/flag.tcl`` builds it: ``spare_79_buf``
for the hold delay that the pin needs, then ``spare_update_buf_4_1`` for the
1 mm route. The pin was held low by a tie cell in the base.

The respin starts only from a base whose GDS matches ``eco/base_frontend.sha256``,
the digest of the base's front-end layers and contacts. ``flow/base_digest.py``
checks it before the first change is made.

Compact stepping
----------------

The compact stepping is a hard macro of its own, 2088.48 x 1315.44 um, with
the same 156 ports, clocks, modes, scan ports and supplies as the base, and the
respin's reports (``doc/interface.rst``, section Revisions). Its pins stand on
the same edges and layers at its own positions, read from its ``block.txt``:

=====================================  ======  =====  =========  =======================
Pins                                   Dir     Edge   Layer      Position
=====================================  ======  =====  =========  =======================
``echo_valid``, ``echo_ready``,        in/out  west   Metal3     y = 558.18 to 692.58
``echo_data[63:0]``
``host_clk``, ``host_rst_n``,          in/out  east   Metal3     y = 180.18 to 250.74
``rpt_valid``, ``rpt_ready``,
``rpt_data[63:0]``
``clk``, ``rst_n``, ``scan_en``,       in/out  south  Metal2     x = 1066.08 to 1356.00
``scan_mode``, ``scan_in[7:0]``,
``scan_out[7:0]``
``VDD``, ``VSS``                       inout   --     TopMetal2    straps over the core
=====================================  ======  =====  =========  =======================

Its views come from the same ``make handoff`` (``HANDOFF_FINAL_compact`` is
``build/compact/final``, built from commit 7f800a1, with
``SRR_REVISION=compact``), and every read-back passed: the GDS and LEF at the
compact's outline with 428 cells and 156 pins, Liberty at each corner with
every port group within 0.010 ns of the block, the netlist and its power
netlist (160,376 cells, every cell on ``VDD`` and ``VSS``), the SPEF and both
modes' SDC with ``check_setup`` clean. The flat timing of its views is given in
section Views, under Flat timing.

The mean clock insertion is 1.548 ns on ``clk`` and 1.690 ns on ``host_clk``
at the slow corner, and 0.670 and 0.723 ns at the fast corner, shorter than
the base's on the smaller die. The top must balance its clocks to these
figures. Sign-off's worst setup on the routed layout is +0.474 ns, and the
views give +0.204 ns at the slow corner.


Speed grade
-----------

The speed grade is a hard macro of its own, 2094.24 x 1319.22 um, with the
same 156 ports, modes, scan ports and supplies as the compact stepping and the
respin's reports. Its core clock runs at 6.67 ns. The echo link keeps its
4.75 ns outside the block in and out, so the detector's side is unchanged and
the block's inside budget is 1.70 ns after the uncertainty. Its pin registers
and ``echo_ready`` flop stand within 125 um of their pins. No register is
skewed, so the top needs no clock offset beyond the insertion delays below.

=====================================  ======  =====  =========  =======================
Pins                                   Dir     Edge   Layer      Position
=====================================  ======  =====  =========  =======================
``echo_valid``, ``echo_ready``,        in/out  west   Metal3     y = 592.62 to 758.94
``echo_data[63:0]``
``host_clk``, ``host_rst_n``,          in/out  east   Metal3     y = 181.86 to 258.30
``rpt_valid``, ``rpt_ready``,
``rpt_data[63:0]``
``clk``, ``rst_n``, ``scan_en``,       in/out  south  Metal2     x = 1071.84 to 1370.40
``scan_mode``, ``scan_in[7:0]``,
``scan_out[7:0]``
``VDD``, ``VSS``                       inout   --     TopMetal2    straps over the core
=====================================  ======  =====  =========  =======================

Its views come from ``make handoff`` (``HANDOFF_FINAL_fast`` is
``build/fast/final``, with ``SRR_REVISION=fast``, whose constraints take the
6.67 ns period). Every read-back passed: the GDS and LEF at the grade's outline
with 428 cells and 156 pins, Liberty at each corner with every port group
within 0.010 ns of the block, the netlist and its power netlist (162,083
cells, every cell on ``VDD`` and ``VSS``), the SPEF and both modes' SDC with
``check_setup`` clean. Each corner's views were written in a session of their
own. The flat timing of its views is given in section Views, under Flat timing.

The mean clock insertion is 1.406 ns on ``clk`` and 1.504 ns on ``host_clk``
at the slow corner, and 0.622 and 0.671 ns at the fast corner. Sign-off's
worst setup on the routed layout is +0.356 ns and its worst hold +0.085 ns
(shift, fast corner). The views give +0.074 ns setup at the slow corner and
+0.037 ns hold at the fast corner (shift), so the top should leave at least
that hold margin at the block's scan ports.

Low-power stepping
------------------

The low-power stepping is a hard macro of its own, 2094.24 x 1319.22 um, with
the same 156 ports, modes, scan ports and supplies as the compact stepping and
the respin's reports at 7.30 ns. It clocks its registers through 66 clock
gates (``sg13g2_slgcp_1``), each opened only when its bank loads. Every gate's
test enable is ``scan_en``, so in shift mode every flop is clocked and the
eight chains shift as in the other designs. The top needs nothing of its own
for the gates: the tree inside the block runs through them, and the clock
insertion below is that of the registers behind them. Spare flops,
synchronizers and SRAM clock pins hang on ungated branches.

=====================================  ======  =====  =========  =======================
Pins                                   Dir     Edge   Layer      Position
=====================================  ======  =====  =========  =======================
``echo_valid``, ``echo_ready``,        in/out  west   Metal3     y = 642.18 to 758.94
``echo_data[63:0]``
``host_clk``, ``host_rst_n``,          in/out  east   Metal3     y = 177.66 to 258.30
``rpt_valid``, ``rpt_ready``,
``rpt_data[63:0]``
``clk``, ``rst_n``, ``scan_en``,       in/out  south  Metal2     x = 1031.52 to 1331.04
``scan_mode``, ``scan_in[7:0]``,
``scan_out[7:0]``
``VDD``, ``VSS``                       inout   --     TopMetal2    straps over the core
=====================================  ======  =====  =========  =======================

Power on the bench's ``workload`` run at the typical corner, from the final
netlist with its parasitics (``runs/lp.rst``):

==========================================  =========
Condition                                   Power
==========================================  =========
Workload, a window about every 63 cycles     29.4 mW
Clocks running, no echoes (the workload      11.9 mW
run's idle end)
Compact stepping on the same workload        43.9 mW
==========================================  =========

With no echoes, the free-running registers (spares, control, synchronizers
and the echo pin registers) and the tree above the gates take most of the
power. The bench keeps ``echo_data`` changing while ``echo_valid`` is low, and
the pin registers and FIFO entries spend about 2.9 mW of the 11.9 mW on it; a
detector that holds its data lines between windows saves that.

Its views come from ``make handoff`` (``HANDOFF_FINAL_lp`` is
``build/lp/final``, with ``SRR_REVISION=lp``). Every read-back passed: the GDS
and LEF at the stepping's outline with 428 cells and 156 pins, Liberty at each
corner with every port group within 0.010 ns of the block, the netlist and its
power netlist (160,494 cells, every cell on ``VDD`` and ``VSS``), the SPEF and
both modes' SDC. Each corner's views were written in a session of their own.
The flat timing of its views is given in section Views, under Flat timing.

The mean clock insertion is 1.714 ns on ``clk`` and 1.753 ns on ``host_clk``
at the slow corner, and 0.732 and 0.755 ns at the fast corner. Sign-off's
worst setup on the routed layout is +0.782 ns and its worst hold +0.058 ns
(shift, fast corner, into the ``core_up`` synchronizer). The views give
+0.399 ns setup at the slow corner and +0.034 ns hold at the fast corner
(shift), so the top should leave hold margin at the block's scan ports.

Merged-memory derivative
------------------------

The merged-memory derivative is a hard macro of its own, 2040.00 x 1285.20 um,
with the same 156 ports, modes, scan ports, supplies and clock gates as the
low-power stepping and the respin's reports at 7.30 ns. It holds seven SRAM
macros instead of eleven. The top sees no difference in function or timing
at the ports: one report every two ``host_clk`` cycles on average with
``rpt_ready`` high, and the same reset and flush behaviour.

========================================  ================================  =====  ============================
Instance                                  Macro                             Count  Orientation, place
========================================  ================================  =====  ============================
``u_engine[i].u_unit.u_model_table``      RM_IHPSG13_1P_256x32_c2_bm_bist   3      R0 on the north edge
``u_engine[i].u_unit.u_window_buffer``    RM_IHPSG13_2P_256x16_c2_bm_bist   3      MX below each table
``u_report_queue.u_ram``                  RM_IHPSG13_2P_512x32_c2_bm_bist   1      MX, south-east, 40 um from
                                                                                   the core's east edge
========================================  ================================  =====  ============================

Every SRAM's BIST port is tied off inside the block: ``*_BIST_EN``,
``*_BIST_CLK``, ``*_BIST_MEN``, ``*_BIST_WEN``, ``*_BIST_REN`` and the BIST
address, data and mask buses to 0, and ``A_DLY`` and ``B_DLY`` to 1. A memory
test at the top therefore cannot reach the macros through the block's ports;
the block offers scan only. The model table's ``A_BM`` comes from the
engine's half-select register (``0000ffff`` or ``ffff0000``), the report RAM's
``A_BM`` is tied to all ones and its ``B_BM``, ``B_DIN`` and ``B_WEN`` to 0,
and the window buffers are tied as in the other designs. Each SRAM's
``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins are on the block's ``VDD`` and
``VSS``.

=====================================  ======  =====  =========  =======================
Pins                                   Dir     Edge   Layer      Position
=====================================  ======  =====  =========  =======================
``echo_valid``, ``echo_ready``,        in/out  west   Metal3     y = 542.64 to 691.74,
``echo_data[63:0]``                                              level with their
                                                                 registers
``host_clk``, ``host_rst_n``,          in/out  east   Metal3     y = 260.82 to 339.78
``rpt_valid``, ``rpt_ready``,
``rpt_data[63:0]``
``clk``, ``rst_n``, ``scan_en``,       in/out  south  Metal2     x = 995.04 to 1293.60
``scan_mode``, ``scan_in[7:0]``,
``scan_out[7:0]``
``VDD``, ``VSS``                       inout   --     TopMetal2  straps over the core
=====================================  ======  =====  =========  =======================

Power on the bench's ``workload`` run at the typical corner, from the final
netlist with its parasitics (``runs/merged.rst``):

==========================================  =========
Condition                                   Power
==========================================  =========
Workload, a window about every 63 cycles    28.4 mW
Clocks running, no echoes (the workload     11.2 mW
run's idle end)
Low-power stepping on the same workload     29.4 mW
==========================================  =========

The figure with no echoes is sign-off's power over the last 2.5 us of the
workload run (89,000 to 91,500 ns), the window of the low-power stepping's
figure. The window opens 294 ns after the workload's last report (``make
idle-window``).

Its views come from ``make handoff`` (``HANDOFF_FINAL_merged`` is
``build/merged/final``, with ``SRR_REVISION=merged`` and its stepping
settings, which name its macros). Every read-back passed: the GDS and LEF at
the derivative's outline with 443 cells and 156 pins, Liberty at each corner
with every port group within 0.010 ns of the block, the netlist and its power
netlist (156,448 cells, every cell on ``VDD`` and ``VSS``, every SRAM array
supply on ``VDD``), the SPEF and both modes' SDC. Each corner's views were
written in a session of their own. The flat timing of its views is given in
section Views, under Flat timing.

The mean clock insertion is 1.724 ns on ``clk`` and 1.765 ns on ``host_clk``
at the slow corner, and 0.745 and 0.747 ns at the fast corner. The SRAM clock
pins lead the registers by 0.496 to 0.608 ns in the views at the slow corner.
Sign-off's worst setup on the routed layout is +0.726 ns and its worst hold
+0.078 ns (both modes, fast corner, from the high-word holding register into
the report RAM's write data). The views give +0.372 ns setup at the slow
corner and +0.055 ns hold at the fast corner (both modes), so the top should
leave hold margin at the block's ports.

Tall-outline derivative
-----------------------

The tall-outline derivative ``srr_tall`` is a hard macro of its own,
1286.40 x 2048.76 um (2,635,525 um2). It has the same RTL, 156 ports and pin
names, clocks, modes, scan ports, supplies and clock gates as the
merged-memory derivative, and the same seven SRAM macros. Its synthesized
netlist is the merged-memory derivative's, with the same SHA-256, so only the
layout differs. The core is 1266.24 x 2026.08 um, 1:1.6 in width to height,
with its lower left corner at (10.08, 11.34) um and a utilization of 52.05%.

The three engines lie as bands across the core, engine 0 to the north. Each
band holds the engine's window buffer at its west end and the model table
3.89 um east of it, both R0 with their pins facing south. The report RAM stands
near the south edge, and a strip of 150.24 um is left along the west edge and
one of 275.52 um along the east edge. Places are the lower left corners of the
macros in um:

========================================  ================================  =====  ==============================
Instance                                  Macro                             Count  Orientation, place
========================================  ================================  =====  ==============================
``u_engine[i].u_unit.u_window_buffer``    RM_IHPSG13_2P_256x16_c2_bm_bist   3      R0, x = 160.32 in band i
``u_engine[i].u_unit.u_model_table``      RM_IHPSG13_1P_256x32_c2_bm_bist   3      R0, x = 584.16 in band i
``u_report_queue.u_ram``                  RM_IHPSG13_2P_512x32_c2_bm_bist   1      MX at (550.56, 30.24)
========================================  ================================  =====  ==============================

=============  ==================
Band, engine   y of both macros
=============  ==================
0              1878.66
1              1338.12
2              797.58
=============  ==================

The BIST ports are tied off in every design but the memory-test derivative.
This derivative ties the BIST,
mask and delay pins of its SRAMs as the merged-memory derivative does (section
Merged-memory derivative), so a memory test at the top cannot reach the
macros through the block's ports, and the block offers scan only. Each SRAM's
``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins are on the block's ``VDD`` and
``VSS``.

The echo link enters on the west edge, with its pins level with their
registers within 200 um centred on that edge. The report link, ``host_clk``
and ``host_rst_n`` leave on the east edge beside the report RAM. ``clk`` enters
on the south edge at the foot of the west strip, and ``rst_n`` and the scan
pins on the south edge west of the report RAM. Positions are read from the
views' ``block.txt``:

=====================================  ======  =====  =========  =======================
Pins                                   Dir     Edge   Layer      Position
=====================================  ======  =====  =========  =======================
``echo_valid``, ``echo_ready``,        in/out  west   Metal3     y = 924.42 to 1124.34,
``echo_data[63:0]``                                              level with their
                                                                 registers
``host_clk``, ``host_rst_n``,          in/out  east   Metal3     y = 260.82 to 339.78
``rpt_valid``, ``rpt_ready``,
``rpt_data[63:0]``
``clk``                                in      south  Metal2     x = 130.08
``rst_n``, ``scan_en``,                in/out  south  Metal2     x = 241.44 to 540.00
``scan_mode``, ``scan_in[7:0]``,
``scan_out[7:0]``
``VDD``, ``VSS``                       inout   --     TopMetal2  straps over the core
=====================================  ======  =====  =========  =======================

Power on the bench's ``workload`` run at the typical corner in ``func``, from
sign-off's power on the final netlist with its parasitics:

==========================================  =========  ==============
Condition                                   Tall       Merged-memory
==========================================  =========  ==============
Workload, a window about every 63 cycles    30.2 mW    28.4 mW
Clocks running, no echoes (89,000 to        12.2 mW    11.2 mW
91,500 ns of the workload run)
==========================================  =========  ==============

Sign-off passed on the routed layout, static IR drop included. Its worst setup
is +0.636 ns and its worst hold +0.016 ns (shift, fast corner, from ``rst_n``
into the core reset synchronizer).

Its views come from ``make handoff`` (``HANDOFF_FINAL_tall`` is
``build/tall/final``, with ``SRR_REVISION=tall``, which the constraints time
as the merged-memory derivative, and its stepping settings, which name its
macros). Every read-back passed: the GDS and LEF at the derivative's outline
with 444 cells and 156 pins, Liberty at each corner with every port group
within 0.010 ns of the block, the netlist and its power netlist (162,747
cells, every cell on ``VDD`` and ``VSS``, every SRAM array supply on ``VDD``),
the SPEF and both modes' SDC. Each corner's views were written in a session of
their own. The flat timing of its views is given in section Views, under Flat
timing.

The mean clock insertion is 2.207 ns on ``clk`` and 2.224 ns on ``host_clk``
at the slow corner, and 0.990 and 0.950 ns at the fast corner, longer than the
merged-memory derivative's on the taller die. The SRAM clock pins lead the
registers by 0.511 to 0.675 ns in the views at the slow corner. The views give
+0.332 ns setup at the slow corner. Their hold at the fast corner is +0.062 ns
in ``func`` and -0.026 ns in ``shift``, at ``rst_n`` with an ideal input edge,
so the top must drive ``rst_n`` through a cell in ``shift`` as section Scan
requires.

Memory-test derivative
----------------------

The memory-test derivative ``srr_mbist`` is a hard macro of its own,
2064.48 x 1300.32 um (2,684,485 um2), with the same 156 ports and pin names,
clocks, modes, scan ports and supplies as the merged-memory derivative, and
the same seven SRAM macros. With no memory test asked for, it reports exactly
what the merged-memory derivative reports, with the same cycle timing on both
links. The core is 2044.32 x 1277.64 um with its lower left corner at
(10.08, 11.34) um and a utilization of 51.98%. Places are the lower left
corners of the macros in um:

========================================  ================================  ===========================
Instance                                  Macro                             Orientation, place
========================================  ================================  ===========================
``u_engine[i].u_unit.u_model_table``      RM_IHPSG13_1P_256x32_c2_bm_bist   R0, x = 286.56, 823.68,
                                                                            1360.80 at y = 1151.30
``u_engine[i].u_unit.u_window_buffer``    RM_IHPSG13_2P_256x16_c2_bm_bist   MX, x = 285.12, 822.24,
                                                                            1359.36 at y = 616.14
``u_report_queue.u_ram``                  RM_IHPSG13_2P_512x32_c2_bm_bist   MX at (1329.12, 30.24)
========================================  ================================  ===========================

Running the memory test
~~~~~~~~~~~~~~~~~~~~~~~

The test is asked for on the echo link and answered on the report link, so a
host at power-up and a tester at production use the same ports
(``doc/interface.rst``, section Memory test, and ``doc/plan.rst``, section
Memory-test derivative):

#. Send the request, a single beat ``c0000000_4d425354`` (bits 63:62 = 3,
   bits 61:32 = 0, bits 31:0 = ``4d425354``).
#. Keep taking reports. The request waits until every engine is idle and
   every earlier report has left the report RAM, and ``echo_ready`` stays low
   from then until the test ends.
#. Take the result, one report in the request's place in the report order.
   Accept it only when it is valid: bits 31:22 are 0, bits 47:32 are
   ``b157``, bits 63:48 are ``4ea8``, and for each port p bit p + 11 is the
   complement of bit p. The memories passed when bits 10:0 are all 0.
   ``4ea8b157_003ff800`` is the one passing result.
#. Load both tables again, and the clip level if it is not to stay, before
   the next window. The tables hold the test's checkerboard.

A reset during the test ends it with no result, and the tables must then be
loaded again. The test holds ``echo_ready`` low for at most
2 x (5,120 + max(257, 519 Th/Tc + 3) + 3 Th/Tc + 3) + 6 ``clk`` cycles, with
Tc and Th the ``clk`` and ``host_clk`` periods: 11,688 cycles (85.3 us) with
the nominal 7.30 and 10 ns. Each synchronizer can take one cycle more in
silicon, up to 2 Th + 2 Tc a background. The testbench measured 10,842,
11,683 to 11,685 and 12,126 cycles with ``host_clk`` at 4.1, 10 and 13.1 ns.

A failing flag names a macro port:

=====  ============================  =====  ============================
Bit    Port                          Bit    Port
=====  ============================  =====  ============================
3e     engine e window buffer A      9      report RAM A
3e+1   engine e window buffer B      10     report RAM B
3e+2   engine e model table A
=====  ============================  =====  ============================

The sticky flags are scan flops of the controller (``u_mbist``), so a scan
unload after a test also shows which port failed.

BIST pins
~~~~~~~~~

Every BIST pin of the seven SRAMs is connected inside the block, and none
reaches a port. For each port of each macro:

===========================  ==========================================================
Pin                          Connection
===========================  ==========================================================
``*_BIST_CLK``               the port's functional clock net, from the same tree point
                             as ``*_CLK``
``*_BIST_EN``                the collar's enable register, high only during a test
``*_BIST_MEN``,              the collar's control registers
``*_BIST_REN``
``A_BIST_WEN``               the collar's write register
``A_BIST_ADDR``,             the collar's address register and its two background
``A_BIST_DIN``               registers, fanned out to the even and odd data bits
``B_BIST_ADDR``              the collar's address register (the host-side collar for
                             the report RAM)
``*_BIST_BM``                all ones
``B_BIST_WEN``,              0, since port B is only read
``B_BIST_DIN``
``A_DLY``, ``B_DLY``         1, as in every design
===========================  ==========================================================

The enables have no timing arc in the Liberty. The collars switch them only
with the port idle for a cycle either side. The SRAM clock pins lead their
registers by 0.6 ns, and the report RAM's port A by 0.9 ns, since its read
into the collar register is the tightest path of the block.

Pins, power and views
~~~~~~~~~~~~~~~~~~~~~

=====================================  ======  =====  =========  =======================
Pins                                   Dir     Edge   Layer      Position
=====================================  ======  =====  =========  =======================
``echo_valid``, ``echo_ready``,        in/out  west   Metal3     y = 550.20 to 750.12,
``echo_data[63:0]``                                              level with their
                                                                 registers
``host_clk``, ``host_rst_n``,          in/out  east   Metal3     y = 260.82 to 339.78
``rpt_valid``, ``rpt_ready``,
``rpt_data[63:0]``
``clk``, ``rst_n``, ``scan_en``,       in/out  south  Metal2     x = 1020.00 to 1318.56
``scan_mode``, ``scan_in[7:0]``,
``scan_out[7:0]``
``VDD``, ``VSS``                       inout   --     TopMetal2  straps over the core
=====================================  ======  =====  =========  =======================

Power on the bench's ``workload`` run at the typical corner in ``func``, from
sign-off's power on the final netlist with its parasitics:

==========================================  =========  ==============
Condition                                   Memory     Merged-memory
                                            test
==========================================  =========  ==============
Workload, a window about every 63 cycles    29.0 mW    28.4 mW
Clocks running, no echoes (89,000 to        11.6 mW     11.2 mW
91,500 ns of the workload run)
==========================================  =========  ==============

Sign-off passed on the routed layout, static IR drop included. Its worst setup
is +0.452 ns, on the report RAM's port A read, and its worst hold +0.100 ns in
both modes. The flow repairs hold in both modes here, so the reset inputs hold
by +0.145 ns or more in ``shift`` at the fast corner (``make mbist-report``).

Its views come from ``make handoff`` (``HANDOFF_FINAL_mbist`` is
``build/mbist/final``, with ``SRR_REVISION=mbist``, which the constraints time
as the merged-memory derivative, and its stepping settings). Every read-back
passed: the GDS and LEF at the derivative's outline with 443 cells and 156
pins, Liberty at each corner, the netlist and its power netlist (159,631
cells, every cell on ``VDD`` and ``VSS``, every SRAM array supply on ``VDD``),
the SPEF and both modes' SDC. The mean clock insertion is 1.818 ns on ``clk``
and 1.787 ns on ``host_clk`` at the slow corner, and 0.803 and 0.781 ns at the
fast corner. The views give +0.214 ns setup at the slow corner and +0.079 ns
hold at the fast corner in both modes (section Views, under Flat timing).

Open items
----------

* Extraction rules. The views and sign-off extract with the kit's pattern
  rules, which the kit's typical stack supports against a closed-form model
  (section Rule files against the stack). Those rules hold no coupling at
  0.42 um spacing or more and carry that side's capacitance as ground, so a
  crosstalk analysis on the views sees too little coupling. The comparison is
  with a fitted formula, not with silicon.
* ``rst_n`` hold in ``shift`` on the tall-outline derivative. The views miss
  hold by 0.026 ns at the fast corner with an ideal input edge and by
  0.017 ns behind ``sg13g2_buf_4``, and sign-off holds by +0.016 ns. The
  released designs' flow repairs hold with the ``func`` constraints only,
  where the resets' hold is not timed, so the block relies on the top's cell
  on ``rst_n`` (section Scan).
* Shift hold of the base and the respin with driven clocks. With
  ``sg13g2_buf_4`` on every input the views miss hold in ``shift`` at the
  fast corner by 0.005 ns, from ``u_report_queue.core_up`` into its
  synchronizer's first stage, a crossing that ``shift`` times because both
  clocks run in phase. The top's scan clocks decide it (section Flat timing).
* The memory-test derivative's views and sign-off give no such miss, since
  its flow repairs hold in both modes. Its host-side collar clears with the
  host reset at once, so a host reset can upset a read word of the report
  RAM's port B, which the queue then flushes, and never the array.

