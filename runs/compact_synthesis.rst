Compact stepping synthesis by unit and block
============================================

The compact stepping feeds the engines' sums straight into solver stage 1,
serves the solver's 26 product halves with 14 multipliers, drops each
engine's request register and carries the window tags in the buffer words. We
synthesized release 1.0 and the compact stepping in the same way and split
both by unit and by block, to see where the cells went and to check the size
plan of the compact stepping.

The figures come from ``make area`` (``flow/area.mk``). Release 1.0 is the RTL
of commit c753fb1 without defines. The compact stepping is the RTL of commit
e3fde48 with ``SRR_TIME_CLAMP``, ``SRR_UPDATE_FLAG`` and ``SRR_COMPACT``.

Method
------

Both designs go through the project's synthesis script with the four units
kept in place (``tools/synth_units.tcl``), on four threads. Each unit is built
where it stands, with the timing of the whole design, and keeps its own module
in the netlist. The constraints are ``constraints/func.sdc`` with the patterns
for the SRAM clock pins, the solver's update registers and the queue's
synchronizers rewritten to the slash that a kept border puts into a cell name.
The compact run sets ``SRR_REVISION`` to ``compact``, so its update stage is
timed to the full period as in the respin.

Inside a unit, every gate counts for the register groups, clock gates, macros
and output ports that its output cone reaches (``flow/area/netlist_groups.py``).
A group is a register without its bit index, such as ``stage2_ae_low`` or
``store_timestamp[3]``. The groups are gathered into blocks
(``flow/area/blocks.py``). A gate whose cone reaches groups of several blocks
goes to the block with most of them. Groups that belong to no block, which are
plain copies of the stage before, do not vote.

The multiplier rows are named by use, so both designs fill the same rows. In
release 1.0 every use has its own multiplier. In the compact stepping one
multiplier serves a stage-2 use and an odd-stage use, and its logic feeds two
product registers of the same row.

The partition is exact. The target fails unless the blocks of the solver and
of each of the three engines hold exactly the cells, flops and standard-cell
area that the synthesis cell report gives for the unit, and unless the units
add up to the design. To see the check fail, we removed the row of
``stage2_ae_low`` from the compact's solver groups. ``make area`` then stopped
at the solver's block table:

::

   build/area_report/compact/solver_groups.tsv: the blocks of u_solver hold 17064 cells, the unit 17088
   make: *** [flow/area.mk:62: build/area_report/compact/solver_blocks.tsv] Error 1

Units
-----

Cells include the 11 SRAM macros, three in each engine and two in the queue.
Area is standard-cell area in um2.

==============  =========  =========  =======  =========  =========  =========  =========
Unit            1.0        Compact    Change   1.0 area   Compact    1.0 flops  Compact
                cells      cells                          area                  flops
==============  =========  =========  =======  =========  =========  =========  =========
u_solver        22,611     17,088     -5,523   308,487    231,500    2,343      1,747
u_engine[0]     9,239      7,613      -1,626   144,311    106,998    1,444      878
u_engine[1]     9,287      7,608      -1,679   144,639    106,688    1,444      878
u_engine[2]     9,241      7,605      -1,636   144,265    106,718    1,444      878
u_input         2,349      2,372      +23      62,314     62,557     1,005      1,005
u_report_queue  2,505      2,527      +22      44,258     44,530     558        558
Top level       32         34         +2       523        530        6          6
Total           55,264     44,847     -10,417  848,797    659,522    8,244      5,950
==============  =========  =========  =======  =========  =========  =========  =========

The compact stepping has 18.8% fewer cells and 22.3% less standard-cell area
than release 1.0. Synthesis meets the 7.30 ns clock by its layout estimate
with 0.08 ns to spare for release 1.0 and 0.10 ns for the compact stepping.
The release figures are the same, unit for unit, as the 1.0 column of the
size plan.

Solver by block
---------------

=============================================================  ======  =====  =======  =======  =======  =======
Block                                                          1.0     1.0    1.0      Compact  Compact  Compact
                                                               cells   flops  area     cells    flops    area
=============================================================  ======  =====  =======  =======  =======  =======
Input registers (captured)                                     600     597    29,339
Multipliers, stage 2 high halves and stages 3, 5, 7 (12 uses)  6,499   264    71,864   4,320    264      51,662
Multipliers, stage 2 low halves and stages 7, 11 (12 uses)     6,549   288    74,260   3,741    288      46,735
Multipliers, stage 9 (2 uses)                                  1,113   40     12,155   1,118    40       12,154
Stage 1 grant multiplexer and normalization                    2,362   112    26,140   2,374    112      26,305
Joins, 24+24 signed (stages 3, 8)                              906     224    18,253   911      224      18,260
Differences (stage 4)                                          533     96     9,872    551      96       9,865
Reciprocal seed ROMs                                           346     32     4,245    345      32       4,229
Reciprocal corrections and limits                              376     64     6,116    373      64       6,107
Normalization, stages 5 and 9                                  1,170   85     14,241   1,189    85       14,144
Shift counts and limits                                        250     36     4,006    245      36       3,970
Stage 12 joins and saturating shifters                         970     32     10,526   979      32       10,537
Stage 11 readout of time and last                              49      10     803      49       10       803
Update register (stage 13)                                     134     41     2,919    146      42       3,086
Tag selection                                                  216     47     3,759    215      47       3,740
Report formatting                                              107     0      1,074    97       0        973
Arbitration, valid bits, pipeline clock gate                   115     59     3,431    119      59       3,451
Pipeline copies (no logic in front)                            316     316    15,482   316      316      15,480
Total                                                          22,611  2,343  308,487  17,088   1,747    231,500
=============================================================  ======  =====  =======  =======  =======  =======

The first multiplier row holds the signed x signed high halves of stage 2 and
the unsigned products of stages 3, 5 and 7, which the compact stepping forms
on six shared 17 x 9 multipliers. The second holds the signed x unsigned uses,
on six shared multipliers. Stage 9 keeps its two multipliers. Every product
register stays, so the flops of the multiplier rows do not change. A shared
17 x 9 multiplier takes 676 logic cells on average against 520 for one use in
release 1.0, and a shared signed x unsigned one 576 against 522.

Stage 1 now reads the engines' sums instead of the input registers and grew
by only 12 cells. The compact's update register holds the respin's clamp and
flag (``large_update``), which the base does not have.

The voting rule puts into the release's multiplier rows 13,569 logic cells,
one more than the size plan quotes. That gate also feeds a plain pipeline
copy, and the earlier count gave it to no block.

Gates that reach groups of several blocks make up 440 cells of the release's
solver (1.9%) and 128 of the compact's (0.7%). A block figure is good to about
that share.

Engine by block
---------------

The table is for u_engine[0]. Every engine of both designs was checked for an
exact partition, and the three engines of a design differ by at most 48 cells.

================================================  =====  =====  =======  =======  =======  =======
Block                                             1.0    1.0    1.0      Compact  Compact  Compact
                                                  cells  flops  area     cells    flops    area
================================================  =====  =====  =======  =======  =======  =======
SRAM macros (3) and their tie cells               6      0      18       6        0        18
Window intake (write, word, data, commit)         25     23     1,145    25       23       1,145
Intake tag registers                              44     44     2,156
Tag store, 8 x 44 bits                            1,194  352    24,242
Tag registers with store read or shift            385    44     5,799    157      50       3,353
Held-window pointers and count                    47     12     922      47       12       916
Table pin registers                               121    52     3,155    121      52       3,140
Read capture (value, slope, sample words)         43     43     2,148    43       43       2,132
Partial-product multipliers, 16 x 8 (6)           2,983  144    33,935   2,990    144      34,008
Partial-product multipliers, 16 x 5 (4)           1,242  84     14,947   1,249    84       15,172
Product adds                                      762    148    13,250   750      148      13,162
Accumulators (with weight_count)                  1,224  177    19,216   1,240    177      19,263
Request register                                  178    174    8,584
Clip, peak and estimate                           779    106    11,272   780      106      11,298
Control (phase, term, index, read and tag flags)  206    41     3,523    205      39       3,390
Total                                             9,239  1,444  144,311  7,613    878      106,998
================================================  =====  =====  =======  =======  =======  =======

The compact's tag row is the 45-bit ``tag_register`` and the 5-bit
``tag_word`` that feeds it, with a load hold in place of the store's 8:1 read
multiplexer. Gates that reach several blocks make up 206 cells (2.2%) of the
release's engine and 185 (2.4%) of the compact's.

Against the size plan
---------------------

The size plan in the plan's section on the compact stepping lists the saving
that each change should bring. Engine figures are for u_engine[0].

=================================  ======  ======  ========  ===========================================
Change                             Unit    Plan    This run  Blocks
=================================  ======  ======  ========  ===========================================
No input registers                 solver  -600    -600      input registers
14 shared multipliers for 26 uses  solver  -5,100  -4,982    the three multiplier rows
Rest of the solver                 solver          +59       all other rows, 12 of them in the update register
No request register                engine  -178    -178      request register
Tags in the buffer words           engine  -1,240  -1,466    intake tag registers, tag store, tag row
Rest of the engine                 engine          +18       all other rows (-35 and +13 in the others)
Tag bits into the buffer words     input   +40     +23       whole unit
Queue and top level                                +24       unchanged RTL, built in a new context
=================================  ======  ======  ========  ===========================================

The shared multipliers save 118 cells less than planned, and the tags save
226 cells more than planned, because the tag registers shrink from 385 to 157
cells. Unit by unit:

==========================  ======  ======  ========  ========
Unit                        1.0     Budget  Estimate  This run
==========================  ======  ======  ========  ========
Solver                      22,611  15,400  16,900    17,088
Engine (average of 3)       9,256   8,100   7,840     7,609
Input unit                  2,349   2,350   2,390     2,372
Report queue and top level  2,537   4,350   2,537     2,561
Total                       55,264  46,400  44,850    44,847
==========================  ======  ======  ========  ========

The total lands within 3 cells of the estimate and 1,553 cells under the
budget. The solver misses its budget by 1,688 cells, and each engine comes in
491 cells under its own.

The size plan's synthesized column gives these figures. An earlier run, whose
RTL was not recorded, had given 44,901 cells with the same flops.

What was not checked
--------------------

- The figures were made with the constraints that time the compact's update
  stage to the full period, as in the respin. With the base's 2.0 ns reserve
  on that stage the compact stepping synthesizes to 44,759 cells.
- Only four threads were run. We did not check whether another thread count
  or another version of synthesis moves the counts.
- The target builds neither the flat design nor any unit alone, so the plan's
  flat count of 44,619 cells was not rerun. The multiplier wrappers behind the
  plan's basis column are not part of the target either.
- The netlists were not simulated or proved against the RTL here.
- We did not find the cause of the 54 cells between the size plan's
  synthesized column and this run.
