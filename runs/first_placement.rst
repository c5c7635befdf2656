First placement
===============

The first placement of the full design ran through synthesis, floorplan, scan
swap, power grid, global placement, spares and scan stitching, port buffers,
repair and detailed placement (``make flow-ci``), in about a minute on four
threads.

Results
-------

=====  ========  =========  =========  =========  =========  ==============
Mode   Clock     Setup WNS  Setup TNS  Hold WNS   Hold TNS   Hold failures
=====  ========  =========  =========  =========  =========  ==============
func   clk       +0.751     0          -0.456     -63.9      200
func   host_clk  +3.126     0          +0.071     0          0
func   reset     +1.806     0          +0.440     0          0
shift  clk       +19.47     0          -0.456     -63.9      200
=====  ========  =========  =========  =========  =========  ==============

Clocks are ideal and wires are estimated from placement. The worst setup paths
are the solver's determinant seed into the first half of its next multiply
(+0.696 ns) and the engines' 36-bit accumulators (+0.701 ns). Every hold
failure ends at an SRAM address or data pin, where the macros need up to 1.0 ns
of hold. They are left to the clock tree, which feeds the macro clocks early,
and to hold repair at the fast corner.

The core came out at 2304 x 1440 um with 47.8% utilization at placement,
leaving about four points for the tree and hold buffers. There are eight chains
of 1,052 to 1,053 flops, with the 247 ``host_clk`` flops at the end of the last
chain behind one lockup latch, and 177 spare clusters (3.16% of the cell area)
on a 146 um grid.

Not checked at this stage: clock skew, parasitics from extraction, IR drop.
