Tall-outline derivative layout and sign-off
===========================================

The tall-outline derivative was built to GDS with ``make tall`` and signed off
with ``signoff run signoff/srr_tall.toml``. It is the merged-memory
derivative's netlist (the same RTL, defines and constraints, revision ``tall``)
in a 1:1.6 outline, width to height. ``make tall-synth-digest`` reads the same
SHA-256 for both synthesized netlists
(``10a62a07...9085f``), which is also the merged-memory derivative's digest
of release 1.4. The floorplan has a script of its own,
``flow/floorplan_tall.tcl``, which finds the macros by master and instance
name. Every run used 4 threads (8 in detailed routing) and was judged at
placement and global route before it was routed.

Macro places
------------

==================================  ====================  =========  ==================
Macro                               Place (um)            Turned     Role
==================================  ====================  =========  ==================
``u_engine[0]...u_window_buffer``   (160.32, 1878.66)     R0         band 0, west
``u_engine[0]...u_model_table``     (584.16, 1878.66)     R0         band 0, east
``u_engine[1]...u_window_buffer``   (160.32, 1338.12)     R0         band 1, west
``u_engine[1]...u_model_table``     (584.16, 1338.12)     R0         band 1, east
``u_engine[2]...u_window_buffer``   (160.32, 797.58)      R0         band 2, west
``u_engine[2]...u_model_table``     (584.16, 797.58)      R0         band 2, east
``u_report_queue.u_ram.u_sram``     (550.56, 30.24)       MX         report RAM
==================================  ====================  =========  ==================

The macros of a band stand 3.89 um apart (3.68 um rounded up to the site
grid), with their pin edges on one row boundary. The west strip is 150.24 um
and the east strip 275.52 um wide. The report RAM ends 40 um from the core's
east edge and 18.9 um above its south edge. ``clk`` is at x = 130.08 um, at
the foot of the west strip, and ``rst_n`` and the scan pins stand at 241 to
540 um, west of the report RAM.

Outline
-------

The first routed layout, on the planned die of 1281.60 x 2041.20 um (run 6
below), took 864,126 um2 of cells beside 471,677 um2 of macros. At 52% that
needs a core of 2,568,852 um2, which at 1:1.6 is 536 rows (2026.08 um) by
1266.24 um, and a die of 1286.40 x 2048.76 um (2,635,525 um2) with the core
10.08 and 11.34 um inside it. The goal is 2,700,000 um2. The signed-off layout
has 52.05% utilization. The derivation is also in the floorplan notes.

Runs
----

Each run is one change on the one before, unless marked. Slacks are the
flow's worst setup slack at each stage (global placement, the placed layout,
global route); "edges" counts the gcell edges over the router's capacity at
the end of global route.

====  ===========================================  ========  =======  =======  ======  ==========================================
Run   Change                                       Placed    Place    Global   Edges   Outcome
                                                   (ns)      (ns)     route
                                                                      (ns)
====  ===========================================  ========  =======  =======  ======  ==========================================
1     bands on the planned die, merged-memory      +0.54     +0.65    +0.175   27      all on Metal2 within 36 um east of band
      derivative's settings                                                            1's model table
2     each engine's cells held in the channel      -2.41     +0.31    -1.133   1177    the placer closes a region to all other
      below its band (cells joined by their                                            cells, so the solver lost the strips'
      neighbours' engine)                                                              middle; dropped
3     strips beside the band rows held to 40%      --        --       --       --      spare stage failed: legalization pushed a
      cell density                                                                     cluster out, a nand2 168 um from a point
4     as 3, the density in global placement only   +0.52     +0.53    +0.053   38      24 edges in the 3.9 um gap inside a band
                                                                                       row, which the router used as a channel
5     gaps inside the band rows closed to routing  +0.13     +0.71    +0.646   21      routed clean; band 1's east corner again
      below Metal5, no strip density
6     (5, routed to GDS)                           +0.13     +0.71    +0.646   21      final +0.452 / +0.032 ns (flow); source
                                                                                       of the outline
7     Metal2 reserve cut to 0.3 beside the band    --        --       +0.579   73      a region adjustment only takes capacity
      rows (from 6)                                                                    away; dropped
8     fallback: columns, 117 um gap, planned die   +0.46     +0.61    +0.258   5       all in the gap between the north buffers
9     fallback, gap 141 um                         -0.71     +0.38    +0.285   6       at buffer 0's corner and the gap's mouth
10    fallback, gap 141 um, wide mouths            +0.03     +0.61    +0.467   13      in the gap
11    more rounds for the router (from 6)          --        --       +0.646   21      the router stops once no edge lacks real
                                                                                       tracks, after 9 rounds; dropped
12    Metal2 reserve 0.5 (global route of 6)       --        --       +0.658   5       fallback of run 8 at 0.5: 4 edges
13    derived outline and Metal2 reserve 0.5       +0.26     +0.63    +0.620   5       fallback on the same terms: +0.651 ns, 24
                                                                                       edges
14    placement aims at 90% of route capacity      +0.19     +0.36    +0.553   3
15    partial density at the ends of each pin      +0.52     +0.71    +0.575   3
      edge, in global placement only
16    placement aims at 80% of route capacity      +0.06     +0.66    +0.627   1       one edge by one track at band 1's model
                                                                                       table, the engines' sums
17    first global route by congestion alone       +0.06     +0.66    +0.439   0       signed off
====  ===========================================  ========  =======  =======  ======  ==========================================

Run 17 is the signed-off layout, and its figures are in ``runs/signoff.csv``.
With Metal2 back at 0.65 its global route left 3 edges, so the reserve stays
at 0.5.

Every miss at global route was by one or two tracks on Metal2, on the edges
where the routes between the bands turn round a macro row: the engines' sums
for the solver cross band 1 on their way south, 250 to 420 nets at band 1's
row against about 350 planned. The router's own message reads "all have free
tracks", so the misses were against its reserve, and every routed run was
clean. The gap of 3.9 um between the two macros of a band held a few
vertical tracks that the router took across the row (run 4); those gaps are
now closed to routing below Metal5.

Bands against columns
---------------------

The bands failed global route at first, so the section's fallback was built
(``tall_arrangement columns`` in ``flow/tall.tcl``): engines 0 and 1 as
columns in the north half, 117 um apart, and engine 2 as a column at the
south-west corner, its model table at the south edge, with the south pins in
the gap between it and the report RAM. Both were judged at placement and
global route:

=================================  =====================  =====================
Terms                              Bands                  Columns
=================================  =====================  =====================
planned die, common settings       +0.65 / +0.175 ns, 27  +0.61 / +0.258 ns, 5
derived die, Metal2 reserve 0.5    +0.63 / +0.620 ns, 5   +0.73 / +0.651 ns, 24
=================================  =====================  =====================

(placed / global route setup slack, and gcell edges over capacity.) The
columns' misses moved with each change of the gap and stayed in it, since the
one gap carries engines 0 and 1 and the sums of engine 2 to the solver's first
stage. The bands are the plan's arrangement, their misses were fewer on the
same terms, and their timing was no worse, so the bands were kept. The
columns stay selectable in the settings.

Timing and clocks
-----------------

Sign-off's worst setup path and its worst hold in both modes:

.. code-block:: text

   setup/func/slow_1p08V_125C   0.63551 ns, u_solver.stage11_amplitude_high[0]$_DFF_P_/Q to u_solver.stage12_amplitude[4]$_DFF_P_/D
   hold/func/fast_1p32V_m40C    0.090579 ns, spare_47_flop0/Q to u_engine[0].u_unit.accumulator_pd[11]$_DFF_P_/SCD
   hold/shift/fast_1p32V_m40C   0.016308 ns, rst_n to u_core_reset.stage[0]$_DFF_P_/D

The worst hold is at the reset port in shift, where the tester drives
``rst_n`` and the constraints' driver is ``sg13g2_buf_4``. The flow repairs
hold with the functional constraints, in which the resets' hold is not timed,
so this path got no repair. In the hand-off views, which have no driving
cell, it reads -0.026 ns at the fast corner (``doc/integration.rst``).

The project's own scripts on the final layouts, against the merged-memory
derivative's of release 1.4:

==========================================  ==================  ==================
Figure                                      Merged              Tall
==========================================  ==================  ==================
clk insertion, slow (mean, skew)            1.722, 0.216 ns     2.179, 0.167 ns
clk insertion, fast (mean, skew)            0.768, 0.095 ns     1.016, 0.086 ns
host_clk insertion, slow (mean, skew)       1.794, 0.035 ns     2.278, 0.040 ns
SRAM clock leads, slow                      0.491 to 0.620 ns   0.497 to 0.669 ns
Clock gates, worst enable slack, slow       +1.787 ns           +1.327 ns
Echo registers, farthest from its pin       83.9 um             80.8 um
Report RAM port B read                      +2.667 ns           +2.609 ns
Solve loop, stage 1 from the sums           +1.046 ns           +0.707 ns
Solve loop, worst of stages 1 to 11         +0.690 ns           +0.631 ns
Spare area, farthest core point             3.35%, 143.3 um     3.16%, 129.1 um
Scan chains                                 763 to 764 flops    762 to 763 flops
==========================================  ==================  ==================

The insertion figures and leads come from the own clock-tree check
(``checks/clock_tree.tcl``), the gates from ``make tall-gates``, the read path
from ``make tall-queue-paths``, the stages from ``make tall-stages`` on the
final layout with its own extraction, and the spares and chains from the own
checks and the floorplan check. The clock trunk from ``clk`` at the south-west
corner to band 0 is about 2 mm, which adds about 0.46 ns of insertion at the
slow corner. Sign-off reads 0.158 ns of clock skew and a mean arrival of
2.250 ns at the slow corner.

Global route
------------

In run 17 the first routes were over on 7,000 or so edges, and the router's
rounds cleared them; its final congestion report reads 0 / 0 / 0 on every
layer, and the stage reports no gcell edge over capacity after the repairs.
Detailed routing is clean.

Power
-----

The same workload as the merged-memory derivative (``test=workload``, func,
typical corner), gathered with ``flow/power_banks.py`` from each sign-off run
(banks in ``flow/power_banks_merged.tsv``). The merged column is its release
1.4 run.

=============  ========  ========  ========  ========
Group          Merged    Merged    Tall      Tall
               cells     mW        cells     mW
=============  ========  ========  ========  ========
SRAMs          7         5.956     7         5.944
Flip-flops     6,109     11.415    6,102     11.416
Clock tree     1,205     6.242     1,448     7.875
Clock gates    68        0.189     68        0.187
Other logic    46,463    4.585     46,682    4.768
Total                    28.386              30.190
=============  ========  ========  ========  ========

The outline costs 1.8 mW, 1.6 mW of it in the clock tree: the trunk is longer
and the tree has 243 more buffers. With no echoes (the last 2.5 us of the same
run, 89,000 to 91,500 ns, ``signoff run signoff/srr_tall_idle.toml --only
power`` and the same for the merged-memory derivative) the tall derivative
takes 12.206 mW and the merged-memory derivative 11.206 mW.

Not run or not judged
---------------------

* The hold at ``rst_n`` in shift is +0.016 ns in sign-off and -0.026 ns in the
  views without a driving cell.
* The window opens 294 ns after the last report of the workload for both
  derivatives (``make idle-window``, added after this run).
* The kit's extra DRC rules ran once apart from these runs
  (``runs/signoff.rst``, release 1.5); the density rules are not run.
* The IR figure (0.12%) assumes the grid fed at every TopMetal2 strap.
