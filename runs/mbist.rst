Memory-test derivative layout and sign-off
==========================================

The memory-test derivative was built to GDS with ``make mbist`` and signed off
with ``signoff run signoff/srr_mbist.toml``. It is the merged-memory
derivative's RTL with the define ``SRR_MBIST`` (revision ``mbist``, which the
constraints time as ``merged``) and the merged-memory derivative's floorplan,
with the collars at their macros' pin edges (``flow/mbist.tcl``, floorplan
notes). The flow repairs hold with the ``func`` and the ``shift``
constraints, a setting that the released designs leave off, so they rebuild
to their recorded digests. Every run used 4 threads (8 in detailed routing)
and was judged at placement and global route before it was routed.

Constraints
-----------

The constraints treat revision ``mbist`` exactly as ``merged``: the period
table (7.30 ns), the clock gates' lead of 0.4 ns and the list that drops the
5.30 ns update reserve. The BIST clock pins' lead, and the report RAM's port A
lead of 0.9 ns on ``A_CLK`` and ``A_BIST_CLK`` (``sram_pin_leads``, in both
modes), are set where the controller exists, not by the revision's name, and
the clock tree builds the leads that the constraints name. The synthesis run shows it:
its log gives "the clock of 7.30 ns", its paths start at the gates' clock
latency of -0.4000, and ``make mbist-revision-digest`` synthesizes the
derivative's RTL under revision ``merged`` and finds the same netlist as
under ``mbist``, byte for byte (``eeb50711...`` since run 7). The comparison fails on a
netlist changed in one byte (``make mbist-revision-digest-bad``). It runs in
CI.

Size
----

Synthesis keeps every register by name. The derivative synthesizes to 45,921
cells since run 7 (46,030 in run 6, 45,924 before it) against the
merged-memory derivative's 44,406. The table below counts the memory-test
modules in a synthesis of run 6's RTL with those modules kept in place
(46,730 cells in all there, since the kept boundaries stop some sharing); run
7 changed the input unit only, outside these modules:

========================================  =====  ===========  ==========
Module                                    Count  Cells each   Flops each
========================================  =====  ===========  ==========
controller ``u_mbist``                    1      317          47
window buffer A collar ``u_collar_wa``    3      96 to 97     37
window buffer B collar ``u_collar_wb``    3      81 to 82     19
model table collar ``u_collar_ta``        3      122 to 124   21
report RAM A collar ``u_collar_ra``       1      158          54
host-side collar ``u_collar_rb``          1      124          20
Total                                     12     1,502        352
========================================  =====  ===========  ==========

The plan gave about 1,600 to 2,600 cells and 300 flops.

Macro places
------------

==================================  ====================  =======
Macro                               Place (um)            Turned
==================================  ====================  =======
``u_engine[0]...u_model_table``     (286.56, 1151.30)     R0
``u_engine[1]...u_model_table``     (823.68, 1151.30)     R0
``u_engine[2]...u_model_table``     (1360.80, 1151.30)    R0
``u_engine[0]...u_window_buffer``   (285.12, 616.14)      MX
``u_engine[1]...u_window_buffer``   (822.24, 616.14)      MX
``u_engine[2]...u_window_buffer``   (1359.36, 616.14)     MX
``u_report_queue.u_ram.u_sram``     (1329.12, 30.24)      MX
==================================  ====================  =======

The collars' strips are 40 um deep along each pin edge, the host-side
collar's between the report RAM's port B pins and the core's east edge, and
the controller's region is 60 um deep below engine 1's window buffer.

Outline
-------

The first routed layout, on the planned die of 2078.40 x 1296.54 um (run 1),
took 883,326 um2 of cells beside 471,677 um2 of macros. At 52% that needs a
core of 2,605,775 um2, which at 1.6:1 is 338 rows (1277.64 um) by
2044.32 um, and a die of 2064.48 x 1300.32 um (2,684,485 um2) against the
goal of 2,800,000 um2. The signed-off layout has 52.00% utilization.

Runs
----

Each run is one change on the one before. Slacks are the flow's worst setup
slack after the tree and at global route; "edges" counts the gcell edges over
the router's capacity at the end of global route.

====  ==========================================  =======  =======  ======  ============================================
Run   Change                                      Tree     Global   Edges   Outcome
                                                  (ns)     route
                                                           (ns)
====  ==========================================  =======  =======  ======  ============================================
1     planned die, collar strips 40 um, the       +0.128   +0.103   0       routed clean; the report RAM's port A read
      controller's region 60 um                                             into its collar register kept +0.017 ns:
                                                                            the derates take 0.16 ns of its 0.6 ns lead
2     outline derived at 52%; the report RAM's    +0.469   +0.426   0       sign-off slack: setup +0.424, hold +0.094
      port A clock pin leads by 0.9 ns                                      in both modes
3     run 2 on the RTL with the memory test's     +0.452   +0.457   1       one vertical edge one track over at window
      finished controller                                                   buffer 0's south-west corner after the
                                                                            repair's incremental route
4     Metal2 reserve 0.5 instead of 0.65, as in   +0.452   +0.476   0       sign-off slack: setup +0.518, hold +0.084
      the tall-outline derivative                                           (func) and +0.075 (shift); crossings failed
                                                                            on 518 unlisted paths
5     reset bypasses as cells and the host-side   +0.439   +0.467   0       signed off: setup +0.419, hold +0.099 in
      collar cleared with the host reset (RTL)                              both modes (release 1.5's work tree)
6     port A's 0.9 ns lead in the constraints,    +0.363   +0.294   0       signed off: the port A read is the worst
      so synthesis and placement time it                                    setup path at +0.507 ns (release 1.6)
7     a request waits for the input unit's table  +0.404   +0.470   0       sign-off passed (setup +0.415, hold
      port register to empty (RTL)                                          +0.100); the own clock-tree check failed:
                                                                            window buffer 2's port B led its read
                                                                            registers by 0.420 ns after routing
8     each clock pin's lead counted from its own  not      +0.512   0       that lead 0.439 ns after routing, 0.525 ns
      port's registers and collar                 kept                      in the flow's count
9     the lead counted from its own port's        +0.398   +0.531   0       signed off (below): setup +0.452, hold
      functional registers, as the plan counts                              +0.100 in both modes; own checks 5 of 5,
      it                                                                    that lead 0.489 ns
====  ==========================================  =======  =======  ======  ============================================

Run 4's crossing check found ``rst_n`` reaching every register that the early
reset clears, and ``host_rst_n`` most of the host half. Synthesis had merged
the two scan bypasses of the core reset synchronizer, which the collars read
together, into one gate with a redundant term that joins ``rst_n`` to
``stage[1]`` past the ``scan_mode`` select. With ``scan_mode`` held at 0 it is
masked in logic but not in structure. The bypasses are now kit multiplexer
cells in the derivative (``rtl/srr_reset_sync.sv``). The host-side collar's
pin registers had read the host reset's level at clock edges, an asynchronous
path into their data; they now clear with the reset, as the host half's own
read port registers do.

A comparison run with the hold repair in ``func`` only (run 4's settings
otherwise) ended global route one edge over, held the synchronizers' first
stages in ``shift`` by -0.004 ns against +0.007 ns, and used 520 hold buffers
against 632.

Run 6 gave synthesis and placement the report RAM port A's lead of 0.9 ns
through the constraints, where runs 2 to 5 had timed that port with the
common 0.6 ns until the tree built 0.9. Synthesis then made 106 more cells,
and the tree's slack fell from +0.439 to +0.363 ns and the global route's
from +0.467 to +0.294 ns in the flow's own estimate, while sign-off's worst
setup rose from +0.419 to +0.507 ns and the port A read from the own
extraction's +0.376 to +0.413 ns. ``write_sdc`` of both modes, before and
after the tree, read onto each design's netlist, is identical for the seven
released designs with the earlier and the new constraints, and for the
derivative differs only in the two lines that set port A's latency before
the tree:

.. code-block:: text

   < set_clock_latency -0.6000 [get_pins {u_report_queue.u_ram.u_sram/A_CLK}]
   < set_clock_latency -0.6000 [get_pins {u_report_queue.u_ram.u_sram/A_BIST_CLK}]
   > set_clock_latency -0.9000 [get_pins {u_report_queue.u_ram.u_sram/A_CLK}]
   > set_clock_latency -0.9000 [get_pins {u_report_queue.u_ram.u_sram/A_BIST_CLK}]

The layout's last chain now ends on ``u_host_reset.stage[1]``, a host_clk
flop as before, and the sign-off configuration's entry for the tester's
``scan_out`` crossing names it. Runs 7 to 9 end it there too.

Run 7 rebuilt the derivative on the RTL whose memory-test request waits for
the input unit's table port register to empty. Before it, a request sent as
the beat straight after a table-load packet's last data beat started the test
while that word was still in the register, and every model table's BIST_EN
switched at the edge at which the macro took the functional write
(``bist_enable_idle`` in all three engines, seen in the unit testbench's
``+test=loads`` on a copy of the earlier RTL; tb/README.rst). Synthesis gave
109 cells fewer, and sign-off passed on run 7's layout. The own clock-tree
check failed it: window buffer 2's port B clock pin led the registers of its
functional pins by 0.420 ns after routing, against the planned 0.60 +- 0.15,
since the pin arrived 0.16 to 0.20 ns after those of the other two buffers
behind a trim that the tree had sized for the mean of both ports' registers
and their collars. Run 8 counted each pin's lead over its own port's
registers and collar registers (0.525 ns in the flow, 0.439 ns after routing),
and run 9 over its own port's functional registers alone, as the plan and the
check count it (``macro_port_neighbours`` in ``flow/mbist.tcl``; the released
designs keep the old count and rebuild to their digests).

Global route
------------

The first routes of run 9 were 3,824 tracks over on 2,866 gcell edges, and
the extra rounds took them to none. The flow's last line reads "global
route: no gcell edge over capacity at the end". Detailed routing ended with
no violation.

Timing
------

Sign-off (``signoff run signoff/srr_mbist.toml``) on the final layout of run
9, worst slack at each check:

=================  ==========  =========  ===================================================================
Check              Corner      Slack      Path
=================  ==========  =========  ===================================================================
setup, func        slow        +0.452 ns  the report RAM's ``A_DOUT[1]`` to ``u_collar_ra``'s
                                          ``read_register[1]``
hold, func         fast        +0.100 ns  ``spare_35_flop0`` to ``u_engine[1].u_unit.model_table_address[7]``
                                          (scan data)
hold, shift        fast        +0.100 ns  the same path
hold, func         slow        +0.170 ns  ``u_engine[2].u_unit.u_collar_wb.bist_address[3]`` to the window
                                          buffer's ``B_BIST_ADDR[3]``
removal, shift     fast        +0.190 ns  ``rst_n`` to ``u_engine[1].u_unit.peak_value[5]``
recovery, func     slow        +1.679 ns  the core reset to ``u_engine[0].u_unit.u_collar_wa.captured``
=================  ==========  =========  ===================================================================

``make mbist-report`` measures, on the final layout with the flow's own
extraction, against the merged-memory derivative's release layout:

==========================================  ==========================  ==========================
Figure                                      Memory test                 Merged-memory
==========================================  ==========================  ==========================
Report RAM port A read into its collar      +0.356 ns                   (no such read)
register, slow
Report RAM port B read, slow                +2.520 ns                   +2.667 ns
Solve loop at the table address, slow       +5.477 ns                   +5.098 ns
Table read registers into the products,     +0.544 ns, fanout 7         +0.605 ns, fanout 8
slow (the comparators' load)
SRAM clock leads, slow                      0.415 to 0.687 ns, the      0.439 to 0.593 ns
                                            report RAM's A 0.837 ns,
                                            each BIST clock pin on its
                                            port's net
Collar registers, lead of their macro       0.381 to 0.832 ns
clock pin
Clock gates ``u_mbist.u_gate``,             1.120 / 0.467 ns ahead,
``u_collar_rb.u_gate``                      enable slack 1.194 /
                                            8.012 ns
Hold in shift from ``rst_n``, fast          +0.145 ns                   +0.185 ns
Hold in shift from ``host_rst_n``, fast     +0.283 ns                   +0.094 ns
Echo registers, farthest from its pin       78.8 um                     83.9 um
Chains                                      8 of 808 to 809 flops       8 of 763 to 764 flops
Spares                                      3.16%, 143.1 um             3.35%, 143.3 um
``clk`` insertion and skew, slow            1.756 / 0.240 ns            1.677 / 0.214 ns
``host_clk`` insertion and skew, slow       1.865 / 0.089 ns            1.797 / 0.038 ns
==========================================  ==========================  ==========================

The report RAM's port A read is sign-off's worst setup path, at +0.452 ns.
The flow's own extraction here counts leads with the derates and reads window
buffer 2's port B at 0.415 ns; the own clock-tree check, with nominal
arrivals, reads 0.489 ns (0.60 +- 0.15 planned).

Power
-----

The same workload as the merged-memory derivative (``test=workload``, func,
typical corner), gathered with ``flow/power_banks.py`` from the sign-off run
(banks in ``flow/power_banks_merged.tsv``). The merged column is its release
1.4 run.

=============  ========  ========  ========  ========
Group          Merged    Merged    Memory    Memory
               cells     mW        test      test mW
                                   cells
=============  ========  ========  ========  ========
SRAMs          7         5.956     7         5.948
Flip-flops     6,109     11.415    6,466     11.494
Clock tree     1,205     6.242     1,322     6.643
Clock gates    68        0.189     70        0.190
Other logic    46,463    4.585     47,173    4.726
Total                    28.386              29.002
=============  ========  ========  ========  ========

The memory-test column is run 9's sign-off run. The test logic costs
0.62 mW on the workload, 0.40 mW of it in the clock tree (117 more buffers,
most for the hold repair in both modes and the collars), while its 352 flops
stay behind their gates. With no echoes (the last 2.5 us
of the same run, 89,000 to 91,500 ns, after the last report as ``make
idle-window`` shows, ``signoff run signoff/srr_mbist_idle.toml --only
power``) the derivative takes 11.647 mW on run 9's layout (11.851 on run
6's) and the merged-memory derivative 11.206 mW.

Test length
-----------

The memory test's unit testbench measures the span of ``echo_ready`` low for a
request into an idle block against the plan's bound:

==============  ================  =========
``host_clk``    Measured          Bound
==============  ================  =========
4.1 ns          10,842            10,844
10.0 ns         11,683 to 11,685  11,688
13.1 ns         12,126            12,131
==============  ================  =========

Release bars
------------

``signoff run signoff/srr_mbist.toml --release`` ran on the clean clone of
commit d4578ae for release 1.6.1, on run 9's layout rebuilt there
(``runs/signoff.rst``, section Release 1.6.1): ``SIGNOFF PASS``, 30 checks
passed, with only the main testbench's runs counting.

==================  =================================  ===================================
Check               Bar                                Result
==================  =================================  ===================================
mutants, all        at least 85% of 30                 27 of 30 caught (90%), 3 others
                                                       proved equivalent
mutants, control    at least 70% of 20                 19 of 20 caught (95%), 2 others
                                                       proved equivalent
coverage, lines     at least 90%                       99.184% (1,215 of 1,225)
coverage, branches  at least 90%                       98.425% (375 of 381)
record              within 2% of ``runs/signoff.csv``  every figure equal
==================  =================================  ===================================

The same bars passed on run 6's layout at commit 5a19782 (release 1.6) and
on run 5's at commit 1fb21b1.

Not run or not judged
---------------------

* The kit's extra DRC rules ran once on run 9's GDS, from a copy of the
  configuration with ``extra_rules = true`` and a patience of 20, with
  ``--only drc``: 862 KLayout rules, no marker, in 1,912 s (1,522 s on run
  6's GDS, which also had none). The density rules were not run.
* The strict antenna deck found no marker on run 9's GDS (1,592 diodes).
* No ECO script or patch belongs to runs 7 to 9: each was a new layout from
  synthesis.
* The IR figure assumes the grid fed at every TopMetal2 strap.
* The derivative passes global route only with its own Metal2 reserve of 0.5.
* Spares are at 3.16% against the 3% floor.
