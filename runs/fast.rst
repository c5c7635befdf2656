Speed grade layout and sign-off
===============================

The speed grade was built to GDS with ``make fast`` and signed off with
``signoff run signoff/srr_fast.toml``. Each run below started from the
netlist, since the stage sums follow the defines and settings that changed.

Runs
----

=======  ================================  ==================  =================  ==================================
Run      Change                            Setup (ns)          Hold (ns), fast    Outcome
=======  ================================  ==================  =================  ==================================
1        compact RTL synthesized for       +0.240 (sign-off)   +0.101 func,       stage 1 from ``grant[2]`` worst;
         6.67 ns, compact outline                              +0.058 shift       one endpoint at -0.003 at global
                                                                                  route
2        grant and operand-select copies   +0.463 (sign-off)   +0.089 func,       echo input ``echo_data[23]``
         (``SRR_FAST``)                                        +0.075 shift       worst; echo registers up to 315 um
                                                                                  from their pins
3        outline derived at 52%, echo      +0.374 (flow)       not signed off     one echo register 152.9 um from
         region 100 x 240 um                                                      its pin
4        echo region 80 x 220 um           +0.356 (sign-off)   +0.105 func,       every check passes but the record;
                                                                                  farthest echo register 124.9 um
                                                               +0.085 shift
5        report RAMs 10 um off the east    not timed           not timed          the clock tree missed the SRAM lead
         edge                                                                     at one table (0.398 ns); taken back
=======  ================================  ==================  =================  ==================================

Run 1 showed that most of the 0.63 ns comes back from synthesis itself. The
compact's netlist, laid out again at 6.67 ns, failed 146 endpoints at global
route (TNS -15.99 ns); synthesized for 6.67 ns, the same RTL failed one. The
failing-group table is in the specification (section Speed grade).

In run 1 stage 1 still began at the grant register, whose three bits drive
about 250 multiplexer selects over the five sum buses. Six copies, one per
bus, took stage 1 from -0.003 to +0.574 ns at global route in run 2, and the
copies of ``stage_valid[1]`` took the shared stages from +0.28 to +0.51 ns.

Sign-off's worst path then moved to the echo link:

.. code-block:: text

   setup/func/slow_1p08V_125C  0.46316 ns, echo_data[23] to u_input.pin_data[23]$_DFF_P_/D

The placer had pulled ``pin_valid`` and ``echo_ready`` 315 and 307 um east of
their pins. Runs 3 and 4 hold the 66 registers in a region along the west
pins, and the floorplan check now fails any register more than 150 um from
its pin. Run 3's region of 100 x 240 um left one register at 152.9 um; run 4's
80 x 220 um left the farthest at 124.9 um. Run 4 is the signed-off layout.

Failing groups before and after
-------------------------------

Worst setup slack in ns at the slow corner, from the router's estimate at
global route before repair, with the failing endpoints in brackets
(``make fast-groups``, ``flow/group_paths.py --plan``, ``make fast-stages``).
"Before" is the compact stepping's own layout timed at 6.67 ns, "after" the
grade's run 4. Sign-off reads the whole routed layout and gives only the worst
path, +0.356 ns from ``u_engine[0].u_unit.accumulator_pp[5]`` to
``u_solver.stage1_e[1]``, so the groups were not read one by one there.

=====================================  ===============  ===============
Group                                  Before           After
=====================================  ===============  ===============
Stage 1 from the grant select          -0.353 (45)      +0.321
Stage 1 from the engines' sums         -0.182           +0.386
Stage 2, shared even use               -0.118 (12)      +0.407
Stage 3, shared odd use                +0.065           +0.425
Stage 5, shared odd use                -0.051 (3)       +0.438
Stage 7, shared odd use                -0.095 (3)       +0.407
Stage 9, own multipliers               -0.203 (3)       +0.467
Stage 11, shared odd use               -0.118 (6)       +0.421
Other solver stages                    -0.136 (4)       +0.397
Next grant                             above +1.0       +0.700
SRAM pins (report queue write side)    -0.188 (3)       +0.585
Model-address return                   +0.744           above +1.0
Echo link in / out                     +0.374 / +0.761  +0.427 / +0.833
Engine products and sums               -0.344 (67)      +0.361
Everything else                        +0.161           +0.455
=====================================  ===============  ===============

Global route
------------

Global routing of run 4 ends with 19 gcell edges one track over the adjusted
capacity, all with free tracks, in the 13 um column between the report RAMs
and the die's east edge (x = 2081 to 2094 um, y = 266 to 400 um), where routes
from the north pass down to the report pins. The compact stepping has one such
edge. Detailed routing is clean, and sign-off's routing check passes. Run 5
held the report RAM stack 10 um off the core's east edge to widen that column,
but the changed placement left one table's clock pin 0.398 ns ahead of its
registers, outside the flow's 0.5 to 0.7 ns window, and the change was taken
back. The tightest area elsewhere, where the request buses meet, is filled to
95% of what detailed routing can use.

Update stage and report write
-----------------------------

``python3 flow/eco_room.py --def build/fast/final/srr.def --stepping fast``:

=====================================  =======  =======  =======  =======
Free tracks                            Metal2   Metal3   Metal4   Metal5
=====================================  =======  =======  =======  =======
Update stage (1120 x 133 um)           1,938    243      2,052    264
Queue pin of bit 63 (65 x 287 um)      125      650      125      651
=====================================  =======  =======  =======  =======

The nearest spare cluster is 34 um from the update stage's centre (three
within 150 um) and 92 um from the report write (two within 150 um).
