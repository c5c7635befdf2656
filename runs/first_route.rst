First routed layout and the fixed outline
=========================================

The back end was added after placement: clock trees, global and detailed
routing, final views and the merged GDS. The whole flow from synthesis to GDS
runs in about a minute and a half.

First routed layout
-------------------

On the first outline (core 2304 x 1440 um) the sign-off command's timing and
layout groups passed on the routed design: setup +0.836 ns at the slow corner,
hold +0.073 ns at the fast corner, clock skew 0.225 ns, port skew 0.133 ns.
Three faults came out of the first sign-off runs and were fixed in the flow:

* Shift mode failed hold at the synchronizers' first stages by 0.226 ns,
  because the tester clocks both domains in phase and the clk tree was 0.6 ns
  later than the host_clk tree. The clock stage now balances the two register
  trees.
* The kit's rules NBL.c, NBL.d and NW.b1 failed 36 times between the value and
  slope tables of each tile, which stood 0.32 um apart. They now stand 3.68 um
  apart.
* Hold from each scan input into the first flop of its chain failed by 4 ps in
  shift mode, which the repair does not time. A delay cell follows each scan
  input.

Global routing first overflowed by 90 tracks on 56 gcell edges at the mouths of
the gaps between the window buffers, where the routes between the engines and
the solver turn. A partial blockage over each gap cut that to 6 tracks.

Fixed outline
-------------

The routed cells took 1,086,668 um2 beside 533,858 um2 of macros, 48.8% of the
first core. A die of 2261.76 x 1413.72 um (1.6:1, 3,197,495 um2) holds them
at 52%, and the floorplan now uses that die. Two further faults followed from
the smaller core:

* The spares fell to 2.92% of the cell area, because they were sized at 3% of
  the area present at their stage and the tree and repair added 8%. They are
  now sized at 3.4%.
* Legalization after the spares stage moved three spare flops by up to 22 um,
  and one core point came to lie 151.7 um from a spare buffer. The spares are
  now held in place from their stage on.

The remaining overflow follows the column x = 1454 to 1483 um, on the west
edge of the third window buffer beside the mouths of the gap. A TopMetal1 strap
stands at x = 1484 um, and its via stacks take horizontal tracks, so we moved
the mesh by a third of its pitch (strap at 1472 um). The overflow fell to 3
tracks but stayed in the same column, so the strap is not its cause, and the
mesh went back to its first offset.

=================================================  ==========  =============  ======
Layout                                             Overflow    Router DRC     Util.
=================================================  ==========  =============  ======
First outline, gap blockages                       6 tracks    0              48.8%
Fixed outline, Metal3 reserve 0.5                  5 tracks    0              52.1%
Metal3 reserve 0.3                                 1 track     0              52.1%
Tile gap 80 um                                     8 tracks    0              52.0%
Wider upper mouth                                  3 tracks    0              52.0%
Wider upper mouth, spares held in place            13 tracks   0              52.0%
Both mouths wider (spare reach then 152.7 um)      4 tracks    0              52.2%
Upper mouth, mesh a third of a pitch over          3 tracks    0              52.0%
Upper mouth, update-stage bound (new synthesis)    1 track     0              52.2%
=================================================  ==========  =============  ======

Every overflow above is against the capacity that global routing reserves, and
the router reported free tracks on every such edge. Detailed routing was clean
each time. We kept the wider upper mouth with the spares held in place, the
only one of these with every own check passing, and list the overflow as open.
The bound on the solver's update stage (see ``signoff.rst``) changed the
synthesis, and the same floorplan then ended at 1 track on 1 edge.
The tile gap of 80 um made the overflow worse and went back to 60 um. The
column carries the buses between the third engine and the solver's input
registers, so the next step is a region that keeps those registers next to the
solver, which is not yet tried.
