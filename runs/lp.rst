Low-power stepping layout and sign-off
======================================

The low-power stepping was built to GDS with ``make lp`` and signed off with
``signoff run signoff/srr_lp.toml``. Its power comes from the sign-off
command's power check: the final netlist with its parasitics at the typical
corner, on the bench's ``workload`` run at 7.30 ns. The tables by group and
bank below were gathered from the sign-off reports with
``flow/power_banks.py`` (banks as in ``flow/power_banks.tsv``, the three
engines summed).

Runs
----

=======  ================================  =========  ================  ===============  =================================
Run      Change                            Power      Setup (ns)        Hold (ns),       Outcome
                                           (mW)                         fast
=======  ================================  =========  ================  ===============  =================================
0        compact stepping, release 1.1     43.95      +0.474            +0.097 func,     the plan's starting point
         layout rebuilt                                                 +0.083 shift
1        ``SRR_LOW_POWER`` RTL on the      28.78      passed, figure    passed, figure   every check but the mutants
         compact's die                                not kept          not kept         (25 of 30 by the bench's own
                                                                                         runs) and the record; 19 gcell
                                                                                         edges over east of the report
                                                                                         RAMs
2        outline at 52%, 40 um channel     28.98      +0.863            +0.079 shift     no gcell edge over capacity;
         east of the report RAMs, SRAM                                                   echo registers up to 306 um from
         offsets set again after repair                                                  their pins
3        echo register region 80 x 220     29.41      +0.782            +0.094 func,     every check passes but the
         um                                                             +0.058 shift     record; three gcell edges one
                                                                                         track over in a window-buffer
                                                                                         channel
=======  ================================  =========  ================  ===============  =================================

Run 3 is the signed-off layout. Its sign-off figures are in
``runs/signoff.csv``, and the clean-checkout sign-off of release 1.3 repeats
them (``runs/signoff.rst``).

Two faults were met on the way. The first bench run in the sign-off command's
two-state simulator failed four tests with degenerate reports, where the
four-state simulator passed: the clip level had gone behind a gate that stays
shut in reset, and a simulator that sees no reset edge at time zero never
applied its asynchronous reset of 1023. The clip level, whose reset value is
read until the first clip-level packet, keeps its multiplexer. The first clock
tree then missed every SRAM lead by up to 1.24 ns, because the gates' ideal
latency from the constraints still overrode their propagated latency when the
flow measured the leads. The clock tree stage now removes that latency with
the SRAMs' own.

Power by group
--------------

=============  =======  =======  ========  ========  =========
Group          Compact  Compact  Stepping  Stepping  No echoes
               cells    mW       cells     mW        mW
=============  =======  =======  ========  ========  =========
Flip-flops     6,129    22.95    6,129     11.64     6.58
Clock tree     1,300    8.47     1,428     6.75      4.62
Clock gates    16       0.04     66        0.18      0.13
SRAMs          11       6.22     11        6.19      0.25
Other logic    47,822   6.27     47,231    4.65      0.35
Total                   43.95              29.41     11.93
=============  =======  =======  ========  ========  =========

The goal is 34.0 mW; the plan expected 32.5 to 33.2 mW. The flops came in at
11.6 mW against 14.3 expected, because held solver stages change their outputs
on 2 to 3% of the edges instead of 6 to 19%, and other logic fell by 1.6 mW
for the same reason. The tree fell by 1.7 mW, less than the 2.6 to 3.3 mW
expected, since the gates' branches add 128 tree cells.

The figure with no echoes is a run of our own (``signoff run
signoff/srr_lp_idle.toml --only power``): the same check on the last 2.5 us of
the workload run, after the last report has been taken (89,000 to 91,500 ns).
The window opens 314 ns after the last report, as ``make idle-window`` shows
from the workload's own run with a monitor bound into the testbench. It is
recorded, not bounded. Of its 11.9 mW, the spare flops take 1.05, the
ungated control registers and synchronizers 2.29, the echo pin registers 0.72
and the FIFO entries 2.19 mW; the last two come from the bench's
``echo_data``, which keeps changing while ``echo_valid`` is low.

Power by bank
-------------

Flops, share of their clock's edges seen, and power. "Gates" counts the gates
in front of the bank (one for each engine where the engines are summed).

==========================  =====  =====  ==============  ==============
Bank                        Flops  Gates  Compact         Stepping
                                          (edges, mW)     (edges, mW)
==========================  =====  =====  ==============  ==============
Report queue ``done``       256    1      100%   1.499    3.4%   0.052
Report queue capture        64     1      100%   0.235    2.2%   0.009
Report queue skid           64     1      100%   0.276    2.2%   0.006
Report queue port data      64     0      100%   0.235    100%   0.235
Engine intake               63     3      100%   0.389    17.0%  0.116
Engine clip register        30     3      100%   0.174    0.0%   0.000
Engine table write data     96     3      100%   0.572    4.3%   0.036
Engine table addresses      48     3      100%   0.268    38.3%  0.127
Engine table read words     96     3      100%   0.587    34.0%  0.299
Engine buffer read words    48     3      100%   0.306    51.0%  0.193
Engine tag register         135    3      100%   0.700    4.8%   0.069
Engine fit start            75     3      100%   0.348    2.1%   0.022
Engine fold                 192    3      100%   0.999    17.0%  0.196
Engine product halves       684    3      38.3%  2.124    34.0%  1.999
Engine products             444    3      38.3%  1.437    34.0%  1.369
Engine sums                 531    3      38.3%  1.589    34.0%  1.441
Solver stages 1 to 12       1,634  12     44.2%  6.489    6.4%   1.133
Solver update register      88     1      44.2%  0.242    6.4%   0.066
Input pin data              64     0      100%   0.397    100%   0.408
Input FIFO entries          804    12     1.3%   0.507    1.3%   0.505
Input window tags           44     1      100%   0.218    1.6%   0.011
Input table data            16     1      100%   0.096    4.3%   0.011
Input clip level            10     0      100%   0.058    100%   0.058
Spare flops                 178    0      100%   1.071    100%   1.063
Other registers             401    0      100%   2.128    100%   2.141
Total                       6,129  66            22.946          11.645
==========================  =====  =====  ==============  ==============

The 66 gates hold 5,412 flops. The 717 flops on ungated branches are the
report link's port data, the echo pin registers, the clip level, the spare
flops, and the control registers, valid bits and synchronizers.

Timing, gates and scan
----------------------

Sign-off's worst setup path and its worst hold, at the slow and fast corners:

.. code-block:: text

   setup/func/slow_1p08V_125C   0.78169 ns, u_solver.report_time[10]$_DFF_P_/Q to u_report_queue.u_ram_high.u_sram/A_DIN[7]
   hold/shift/fast_1p32V_m40C   0.057839 ns, u_report_queue.core_up$_DFF_PP0_/Q to u_report_queue.u_sync_core_up.stage1$_DFF_PP0_/D
   hold/func/fast_1p32V_m40C    0.093963 ns, spare_31_flop0/Q to u_solver.stage10_determinant_reciprocal[1]$_DFF_P_/SCD

``make lp-gates`` times each gate's enable on the final layout with the
flow's extraction: the worst is +1.759 ns at the slow corner in func, at
engine 2's intake gate, and the gates' clock pins arrive 0.31 to 0.78 ns ahead
of the mean register. The SRAM clock leads are 0.542 to 0.645 ns (own clock
tree check); with the report RAMs moved 10 um further west,
``make lp-ram-shift`` held them at 0.553 to 0.647 ns. The stitcher made 525
links between flops of different clock nets over the eight chains of 766; the
worst shift hold, +0.058 ns, is a link into a synchronizer, not a hop between
gates.

Global route
------------

The column east of the report RAMs carried no overflow once the stack stood
40 um off the core's edge (run 2: no gcell edge over capacity at the end of
the stage). With the echo register region of run 3, the global route ends with
three gcell edges one track over the router's capacity, none short of
physical tracks, in the channel between the second and third window buffers
(x = 1274 to 1375 um, y = 698 to 770 um), where the engines' request buses
cross to solver stage 1. Detailed routing is clean. Attempts that were judged
at global route and not kept:

* a routability-driven global placement, which saw no overflow at placement
  and placed the same cells;
* a target density of 0.50 instead of 0.60, which moved a single edge over
  capacity elsewhere;
* 100 rounds for the router instead of its own early end, which stopped at the
  same three edges;
* a channel of 90 um instead of 60 between tiles, and a region holding stage 1
  north of the middle window buffer, each of which left a core point more
  than 150 um from a spare and failed the spare stage.

The item stays open.

Update stage and report write
-----------------------------

``python3 flow/eco_room.py --def build/lp/final/srr.def --stepping lp``:

.. code-block:: text

   solver update stage: 72 cells in 1159 x 149 um at (539, 360)
     Metal2   vertical      2415      1570   343.8  2070.9
     Metal4   vertical      2415       362   320.3  2094.3
     spares near the update stage: nearest cluster 44 um, 2 clusters within 150 um of (1119, 435)
   queue pin of report bit 63: 2 cells in 356 x 71 um at (1711, 212)
     Metal2   vertical       742       482   116.0   626.0
     Metal4   vertical       742       111    50.3   691.7
     spares near the report write: nearest cluster 65 um, 2 clusters within 150 um of (1889, 248)

The columns are tracks, tracks kept back, used and free. The update stage has
at least 280 free horizontal and 2,000 free vertical tracks, and the report
write's neighbourhood 130 and 620, with two spare clusters within 150 um of
each.
