Compact stepping layout and sign-off
====================================

The compact stepping was built to GDS with ``make compact`` from commit
7f800a1 (RTL of commit e3fde48) and signed off with ``signoff run
signoff/srr_compact.toml --record``. Its figures, recorded in
``runs/signoff.csv``, were reproduced by the release run of commit 58804e7.

First layout and outline
------------------------

The first layout used an outline sized for the goal of 48,000 synthesized
cells (2164.80 x 1353.24 um). The design synthesized to 44,620 cells, and the
routed cells with spares, tree and repair took 853,773 um2 beside the
533,858 um2 of macros: 48.6% of the core. Sign-off passed every check but the
record, and the project's utilization check failed (50% to 54% required). The
outline was then derived from that layout at 52% (``doc/floorplan.rst``,
section Compact stepping) and the layout rebuilt.

========================  ======================  ======================
Figure                    First outline           Fixed outline
========================  ======================  ======================
Die                       2164.80 x 1353.24 um    2088.48 x 1315.44 um
Die area                  2,929,494 um2           2,747,270 um2
Utilization               48.6%                   52.1%
Placed cells              56,614                  57,172
Setup slack (sign-off)    +0.694 ns               +0.474 ns
Hold slack (sign-off)     +0.044 ns               +0.083 ns
========================  ======================  ======================

The layout of the fixed outline took about one minute from the netlist to GDS.
Global routing ends with no overflow. Its tightest area, at (893, 821) um where
the three request buses meet below the second tile, is filled to 105% of what
detailed routing can use, and detailed routing is clean.

Solver stages
-------------

``make compact-stages`` reports the worst setup slack at the slow corner into
solver stage 1 and into every stage that a shared multiplier feeds. Stage 1's
registers were placed at (882, 685) um, between the engines' accumulators at
y = 906 to 932 um and the rest of the solver further south, without a region or
fence.

=================================  ==========  ============  ==================================
Stage                              Placement   Global route  Worst start
=================================  ==========  ============  ==================================
1, all paths                       +0.814      +0.277        ``grant`` (select lines)
1, from the engines' sums          +0.864      +0.448        ``accumulator_*`` of engine 0 or 2
2, shared even use                 +0.803      +0.512        ``stage_valid[1]`` (operand select)
3, shared odd use                  +0.854      +0.695        ``stage1_c``
5, shared odd use                  +0.823      +0.579        ``stage_valid[1]``
7, shared odd use                  +0.846      +0.535        ``stage1_a``
9, own multipliers                 +0.816      +0.427        ``stage8_determinant_seed``
11, shared odd use                 +0.803      +0.512        ``stage_valid[1]``
=================================  ==========  ============  ==================================

Global-route figures use the router's estimate before repair. Sign-off's worst
setup path is also in stage 1, from ``grant[0]`` to ``stage1_z[15]``
(+0.474 ns), so the grant multiplexer's select, not the wire from the tiles,
limits the stage. No stage needed a floorplan change.

Update stage and report write
-----------------------------

``python3 flow/eco_room.py --def build/compact/final/srr.def --stepping compact``
measures the detailed route's use of each layer over the solver's update stage
and over the report queue pin of bit 63, and the reach of the regular spares.
The compact stepping has no update-stage cluster, since the clamp and the flag
are in its RTL.

=====================================  =======  =======  =======  =======
Free tracks                            Metal2   Metal3   Metal4   Metal5
=====================================  =======  =======  =======  =======
Update stage (1082 x 319 um)           1,919    625      1,923    668
Queue pin of bit 63 (61 x 234 um)      119      531      115      528
=====================================  =======  =======  =======  =======

Without the base's 5.30 ns bound, the update registers spread toward the
engines and the queue that they feed. The nearest spare cluster is 115 um from
the update stage's centre (four within 150 um) and 113 um from the report
write (one within 150 um). The own spare check finds every core point within
144.6 um of a spare of each type.

Sign-off
--------

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_echo=58 synth_cells=44620 die_area_um2=2.7473e+06 ...
            setup_slack_ns=0.47431 hold_slack_ns=0.082581
   SIGNOFF PASS srr_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks passed (``make own-checks`` with the compact's DEF, netlist and
chains): eight chains of 766 flops, unknown outputs, utilization 52.08%,
spares 3.72% with 178 spare flops on ``clk`` and a chain, and the clock tree
(skew 0.191 ns, SRAM clock lead 0.519 to 0.648 ns). ``make compact-ci`` passed
the placement report in both modes, the floorplan check and the equivalence
of the placed netlist with the RTL. ``make handoff`` wrote and read back the
compact's views.

Mutants and coverage
--------------------

Coverage is 99.18% of lines and 97.76% of branches. The testbench caught 27 of
30 mutants and 16 of 20 in control logic, above the bars of 26 and 14.
Survivors:

* 15 and 98: the solver's round-robin pointer. They change only the order of
  grants, which the interface notes leave free (the same as 15 and 99 of the
  base).
* 27: the input unit's engine choice, an order only (28 of the base).
* 101: the early core reset held high, which changes a table's memory enable
  during a reset (102 of the base).
* 13 and 108: a flush that sets ``first_captured`` or ``term_sampled``. The
  spurious flag loads an engine's accumulators once, and the next iteration
  reloads them before any request, so no port shows it. In the base the
  sign-off command set the same mutant aside, because there it reaches only a
  register that feeds nothing in use. In the compact stepping the
  accumulators drive the solver's ports, and it survives.
* 110: the datapath clock gate held open one cycle longer, power only.

The testbench is locked, so no better test could be added there. The solver's
unit testbench (``make solver-bench``) is not counted by the sign-off command.

Not run or not judged
---------------------

* The kit's extra DRC decks are left out of the sign-off runs and were run once
  apart (``runs/signoff.rst``). Density rules were not run.
* Mutants 13 and 108 were not proved equivalent by the equivalence checker.
* The IR figure assumes the grid fed at every TopMetal2 strap, as in the base.
