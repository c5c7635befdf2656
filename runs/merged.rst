Merged-memory derivative layout and sign-off
============================================

The merged-memory derivative was built to GDS with ``make merged`` and signed
off with ``signoff run signoff/srr_merged.toml``. It is the low-power
stepping's RTL with ``SRR_MERGED_MEMORIES``: one 256x32 model table in each
engine and one 512x32 report RAM, seven macros in all. The layout took four
runs on 4 threads (8 in detailed routing), each judged at placement and
global route before it was routed.

Macros
------

===============================  ===============  ==========================  ==========
Macro                            Size (um)        Count, stepping / merged    Area (um2),
                                                                              stepping / merged
===============================  ===============  ==========================  ==========
RM_IHPSG13_1P_256x16_c2_bm_bist  236.80 x 118.78  6 (value, slope) / 0        168,763 / 0
RM_IHPSG13_1P_256x32_c2_bm_bist  416.64 x 118.78  0 / 3 (model tables)        0 / 148,463
RM_IHPSG13_2P_256x16_c2_bm_bist  419.95 x 136.97  3 / 3 (window buffers)      172,564 / 172,564
RM_IHPSG13_2P_256x32_c2_bm_bist  702.83 x 136.97  2 (report) / 0              192,531 / 0
RM_IHPSG13_2P_512x32_c2_bm_bist  685.49 x 219.77  0 / 1 (report RAM)          0 / 150,650
Total                                             11 / 7                      533,858 / 471,677
===============================  ===============  ==========================  ==========

Runs
----

=======  ==========================================  =========  =========  ===============  ======================================
Run      Change                                      Die (um)   Setup      Hold (ns)        Outcome
                                                                (ns)
=======  ==========================================  =========  =========  ===============  ======================================
1        planned die 2052.48 x 1292.76, spare        planned    routed     flow only        spare stage failed first (a cell
         margin 25 um after the first try                                                   150.4 um from an east-edge point);
                                                                                            with the margin, seven echo registers
                                                                                            151 to 171 um from their pins
2        echo pins moved level with their            planned    +0.586     +0.096 (flow)    echo registers within 83.1 um; one
         registers after global placement                       (flow)                      buffer gap 116.69 um from site
                                                                                            rounding, now rounded up
3        outline fixed at 52% from run 2             2040.00 x  +0.902     +0.062 func,     sign-off passed but for the record;
                                                     1285.20               +0.051 shift     own spare check failed (a flop 153 um
                                                                                            from a gap point)
4        a spare cluster halfway up each buffer      2040.00 x  +0.726     +0.078 func,     every check passes but the record,
         gap, reach planned on 5 um samples          1285.20               +0.078 shift     own checks 5 of 5
=======  ==========================================  =========  =========  ===============  ======================================

Run 4 is the signed-off layout, and its figures are in ``runs/signoff.csv``.
Setup and hold in the table are sign-off's except where marked "flow", which
is the flow's own extraction at the routed stage.

Run 1 met two faults of the floorplan that the stepping had not shown. A
spare cluster's cells start 20 um west of its site, so a site in the last
column left the east edge 150.4 um from its nearest nor2; the spare margin is
25 um in the derivative. The echo pins were ordered at the floorplan, before
any register had a place, and the placer put seven registers up to 171 um
from their pins inside the region. After global placement each echo pin now
moves level with its register, inside the west pin span, and the farthest
register stands 83.9 um from its pin.

Run 3 passed sign-off, but the project's spare check found a flop 153 um from
a point in the gap between window buffers 1 and 2, where no cluster stood.
Each gap now has a cluster halfway up the buffers, and the spare plan is
checked on 5 um samples, since on 20 um samples a point between them lay 8 um
farther. A margin of 40 um was tried first and never ended: the middle of the
report RAM is 124 um from any free place, so no more than 25 um can be kept
back. The spare stage now stops with an error where a site repeats.

Outline
-------

Run 2 routed 852,354 um2 of cells beside 471,677 um2 of macros. At 52% that
needs a core of 2,546,213 um2, which at 1.6:1 is 334 rows (1262.52 um) by
2019.84 um, and a die of 2040.00 x 1285.20 um (2,621,808 um2) with the core
10.08 and 11.34 um inside it. The goal is 2,700,000 um2, and the stepping's
die is 2,762,763 um2. The signed-off layout has 51.92% utilization. The
derivation is also in the floorplan notes.

Power
-----

The same workload as the stepping (``test=workload``, func, typical corner),
gathered with ``flow/power_banks.py`` from each sign-off run (the derivative's
banks in ``flow/power_banks_merged.tsv``). The stepping's column is its
release 1.3.1 run.

=============  ========  ========  ========  ========
Group          Stepping  Stepping  Merged    Merged
               cells     mW        cells     mW
=============  ========  ========  ========  ========
SRAMs          11        6.189     7         5.956
Flip-flops     6,129     11.645    6,109     11.415
Clock tree     1,428     6.750     1,205     6.242
Clock gates    66        0.183     68        0.189
Other logic    47,231    4.646     46,463    4.585
Total                    29.413              28.386
=============  ========  ========  ========  ========

==============================  =====================  =====================
SRAM                            Stepping (mW)          Merged (mW)
==============================  =====================  =====================
Model tables                    4.347 (six 256x16)     4.108 (three 256x32)
Window buffers                  1.818                  1.818
Report RAM                      0.024 (two 256x32)     0.031 (one 512x32)
==============================  =====================  =====================

The tables save 0.24 mW, against about 0.3 mW in the plan, since one 32-bit
read replaces two 16-bit reads. The report RAM takes two accesses a slot on
each port and costs 7 uW more. The clock tree saves 0.5 mW with fewer macro
branches and a smaller die. The queue's new banks (the high-word hold, 40
flops, and the low word, 32 flops) take 15 uW behind their gates.

Report queue paths
------------------

``make merged-queue-paths`` reads the worst path into each port of the report
RAM and out of its read port, on the final layout with the flow's extraction
at the slow corner in func:

.. code-block:: text

   clk, into the write pins           2.132 ns slack, u_solver.report_time[8]$_DFF_P_/Q to u_report_queue.u_ram.u_sram/A_DIN[27]
   host_clk, into the read pins       6.088 ns slack, u_report_queue.host_active$_DFF_PP0_/Q to u_report_queue.u_ram.u_sram/B_MEN
   host_clk, out of the read port     2.667 ns slack, u_report_queue.u_ram.u_sram/B_DOUT[5] to u_report_queue.capture_data[37]$_DFF_PP0_/D
   host_clk, low word to the port     8.594 ns slack, u_report_queue.low_word[15]$_DFF_P_/Q to u_report_queue.capture_data[15]$_DFF_PP0_/D

The port B read path (6.56 ns clock-to-output at the slow corner) keeps
2.67 ns inside the 10 ns host period with the capture flops beside the pins.

Timing and clocks
-----------------

Sign-off's worst setup path and its worst hold in both modes:

.. code-block:: text

   setup/func/slow_1p08V_125C   0.72605 ns, u_engine[2].u_unit.accumulator_dy[0]$_DFF_P_/Q to u_engine[2].u_unit.accumulator_dy[30]$_DFF_P_/D
   hold/func/fast_1p32V_m40C    0.077706 ns, u_report_queue.hold_data[12]$_DFF_P_/Q to u_report_queue.u_ram.u_sram/A_DIN[12]
   hold/shift/fast_1p32V_m40C   0.077728 ns, u_report_queue.hold_data[12]$_DFF_P_/Q to u_report_queue.u_ram.u_sram/A_DIN[12]

The worst hold is the holding register into the report RAM's write data,
whose clock pin has its 0.6 ns lead. The SRAM clock leads are 0.491 to
0.620 ns (own clock tree check), and the 68 clock gates' worst enable slack is
+1.787 ns at the slow corner (``make merged-gates``). The eight scan chains
hold 763 to 764 flops.

Global route
------------

Global route ends with no gcell edge over the router's capacity in every run.
In run 4 the first routes were 5,148 tracks over on 3,895 edges, and the
router's extra rounds cleared them by the fourth; its final congestion report
reads 0 / 0 / 0 on every layer, and the tightest area, at (662, 360) to
(691, 389) um, is 104% of what detailed routing can fill. Detailed routing is
clean. The window-buffer gaps are 117.17 um, as planned, and did not need to
widen.

Update stage and report write
-----------------------------

``python3 flow/eco_room.py --def build/merged/final/srr.def --stepping merged``,
against the stepping's:

.. code-block:: text

   solver update stage: 72 cells in 415 x 239 um at (1164, 168)
     Metal2   vertical       864       561    93.1   770.6
     Metal3   horizontal     570       171    64.0   505.6
     Metal4   vertical       864       130    57.7   806.0
     Metal5   horizontal     570        85    35.7   534.0
     spares near the update stage: nearest cluster 80 um, 4 clusters within 150 um of (1371, 287)
   queue pin of report bit 63: 2 cells in 301 x 120 um at (1713, 235)
     Metal2   vertical       628       408    97.9   530.1
     Metal3   horizontal     287        86    72.7   214.2
     Metal4   vertical       628        94    60.9   567.1
     Metal5   horizontal     287        43    49.7   237.1
     spares near the report write: nearest cluster 43 um, 6 clusters within 150 um of (1864, 295)

The update stage sits in a tighter box than in the stepping (415 x 239 um
against 1159 x 149 um), with the free tracks in proportion, and four clusters
within 150 um instead of two. The report write now ends at the one RAM's
``A_DIN[31]``, which the holding register drives, with six clusters in reach.

Not run or not judged
---------------------

* The spare area is 3.35% of the cells against the floor of 3%.
* The kit's extra DRC rules and the density rules are not part of this run.
* The IR figure (0.18%) assumes the grid fed at every TopMetal2 strap.
