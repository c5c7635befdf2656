Closure of the base layout
==========================

The base was signed off at commit 527c348 with one gcell edge over its global
routing reserve, the SRAM clock lead known only to the clock stage, and no
check of the antennas on the SRAM nets. These runs fix those at their causes,
prove that the respin fits the base, and end with a new recorded sign-off of
the base (``runs/signoff.rst``).

Global routing
--------------

The overflow sat at the north mouth of the gap between the second and third
window buffers (x = 1447 to 1454 um, y = 857 to 864 um). The nets there were
the solver's first stage, the third engine's capture registers and an
accumulator of that engine. The solver sat below that gap, so every engine's
request bus crossed the buffer row there.

We first tried fences for the solver's capture registers south of the buffer
row. Both made routing worse, because the fence then collects 600 capture
outputs in one box and the solver's first stage has to reach them all:

==========================================================  ============================
Run (global route after repair, same reserves)              Overflow
==========================================================  ============================
Base at 527c348                                             1 track on 1 edge
One fence per engine below its own buffer (300 x 80 um)     27 tracks on 27 edges
One fence for all three below the middle buffer             213 tracks on 97 edges
Base at 527c348 with only the SRAM lead in the constraints  1 track on 1 edge, moved to
                                                            the third buffer's south-east
                                                            corner (3 nets)
This commit (lead, update-stage spares, macro diodes)       none
This commit, lead left out of placement                     none
This commit, global-route repair on ideal clocks            none
This commit, without the macro diodes                       none
==========================================================  ============================

The lead is what moved the solver. With the SRAM clock pins 0.6 ns early, the
write paths into the report queue lose that much slack at placement, and the
timing-driven placer pulls the solver's pipeline toward the queue: the mean of
its second stage moved from x = 1493 to 1789 um. The third engine's bus then
passes east of its own buffer, and the gap between the second and third
buffers carries only the first two engines. That alone cleared the gap. The
one track left at the third buffer's south-east corner went with the update
stage cluster, which changed the scan order there. The tightest area is now
east of the third buffer at 90% of what detailed routing can fill, and 0.0% of
the die is above 100%. Detailed routing is clean.

The margin at that corner is small, and a later change of placement can bring
a single edge back. No reserve was lowered.

Free tracks for the respin
--------------------------

``flow/eco_room.py`` measures, in the detailed route of the base, how many
tracks of each layer the wires use on average across an area, against the
tracks there and what global routing keeps back
(``python3 flow/eco_room.py --def build/flow/final/srr.def``):

================================  =======  ======  =========  =====  ======
Area                              Layer    Tracks  Kept back  Used   Free
================================  =======  ======  =========  =====  ======
Update stage, 506 x 156 um        Metal2   1055    686        172    883
                                  Metal3   372     111        80     292
                                  Metal4   1055    158        132    923
                                  Metal5   372     56         41     331
Flag flop and buffer, 64 x 71 um  Metal2   133     86         24     109
                                  Metal3   170     51         43     127
                                  Metal4   133     20         14     119
                                  Metal5   170     25         31     139
Queue pin of bit 63, 60 x 60 um   Metal2   125     81         22     103
                                  Metal3   143     43         37     106
                                  Metal4   125     19         7      118
                                  Metal5   143     21         28     115
================================  =======  ======  =========  =====  ======

The update stage is the box around the delta, update and report registers and
the update stage cluster. Every layer has most of its tracks free there. This
is an average over the box and says nothing about one crowded gcell.

Antennas at the macros
----------------------

The SRAM abstracts carry no antenna values. The global-route stage now puts an
``sg13g2_antennanp`` beside every SRAM input pin and beside every gate input on
a net that an SRAM drives: 1,889 diodes. The router's own check then found 53
antenna violations after global routing and repaired them, and none after
detailed routing.

The kit's antenna deck, made stricter at run time as the kit notes describe
(``make antenna-strict``, deck generated into ``build/antenna/``), reported:

=====================================  ===================================
GDS                                    Markers
=====================================  ===================================
Base at 09a77db, before the diodes     0 (937 s)
Base with the diodes                   0 (about 930 s)
Respin                                 0 (about 930 s)
=====================================  ===================================

The deck found nothing before the fix either, so the diodes are a guard that
no run here has shown to be needed, and the strict deck has not been seen to
flag a marker on this design. The marker count (``checks/antenna_markers.py``)
fails on a report with a ratio of 245 (``tests/cases/antenna_over.lyrdb``) and
lets a ratio of 212 stand, as the kit notes allow up to 220.

SRAM clock lead in the constraints
----------------------------------

The constraints now give the SRAM clock pins a latency of -0.6 ns while the
clocks are ideal, and leave it out once the tree is built, because a pin
latency would override the propagated latency of the branches. Synthesis,
placement and the early check now time the clock that the tree will build.
Placement slack at the slow corner, clocks ideal, wires estimated:

==============================  =================  =================
Group                           Before (09a77db)   After
==============================  =================  =================
clk setup                       +0.772 ns          +0.836 ns
clk hold                        -0.541 ns, 205     +0.091 ns
                                ends failing
host_clk setup                  +2.936 ns          +2.134 ns
==============================  =================  =================

=============================================  =========  =========
SRAM path (worst, setup)                       Before     After
=============================================  =========  =========
Engine 0 value table, write side               +6.117 ns  +5.522 ns
Engine 0 value table, read side                +1.023 ns  +1.702 ns
Queue RAM ``u_ram_low``, write side            +1.674 ns  +1.336 ns
Queue RAM ``u_ram_low``, read side             +3.522 ns  +4.037 ns
=============================================  =========  =========

The read sides gain and the write sides lose about the lead, as the tree
builds it. The hold misses at placement were the SRAM input pins, whose hold
needs the lead to be met.

Room for the respin
-------------------

The respin's two changes were written into the RTL and their gates synthesized
alone from the spare cell types (``eco/time_clamp.sv``,
``eco/update_flag.sv``, ``make respin``):

==========  =====  =====  =====  =====  =====  =====
Change      and2   nor2   nand2  a21oi  or2    Flop
==========  =====  =====  =====  =====  =====  =====
Clamp       9      6      4      2      2      0
Flag        3      4      2      2      0      1
==========  =====  =====  =====  =====  =====  =====

The regular clusters hold one gate of each type about every 131 um, so the
clamp's nine AND gates would have come from nine clusters, each up to 150 um
from the delta register, with up to four such hops in series. That would not
fit the 2.0 ns reserve with unit-size gates. The base therefore gets a cluster
of the patch's mix at the delta register, half again as many of each type, a
few of the others and two strong buffers for the 1 mm route to the queue (71
cells, ``update_spare_gates`` in ``flow/settings.tcl``). The respin used 38 of
its cells and two buffers of the regular clusters.
