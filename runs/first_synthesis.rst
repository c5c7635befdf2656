First synthesis and the engine count
====================================

The plan sets the number of engines from the first synthesis of the full RTL:
three or four, whichever gives a cell count nearer 32,000. We synthesized the
whole design at the slow corner with the layout-aware wire estimate, once with
three engines (the committed RTL) and once with ``ENGINES`` set to four in a
scratch copy.

=========  ======  =========  ===========================  ====================
Engines    Cells   Registers  Area with macros (um2)       Estimated slack (ns)
=========  ======  =========  ===========================  ====================
3          55,485  8,244      1,385,797                    +0.22
4          64,975  9,892      1,656,691                    +0.14
=========  ======  =========  ===========================  ====================

Three engines lie nearer 32,000, so ``ENGINES`` stays at 3 and the floorplan
keeps its 11 macros. Four engines would also let a request wait three cycles at
the solver, one more than the solve loop's budget of 20 cycles allows.

Both counts are far above the plan's 32,000. The units synthesized alone show
where the cells are:

============  ======  ==========  ================================================
Unit          Cells   Plan        Main content
============  ======  ==========  ================================================
solver        22,678  5,500       13 multipliers cut in two stages, 2,343 flops
engine (x3)   8,722   7,000       five multipliers, 1,414 flops, 8-entry tag store
input         2,292   3,500       twelve-beat FIFO of flops, 1,005 flops
============  ======  ==========  ================================================

The solver is four times its budget. The plan's solve forms four products and
two reciprocal lanes; ours forms six products because it solves for the new
amplitude directly (no difference of large numbers), and adds the product of
the time numerator with the amplitude reciprocal. Each 16x16 multiplier cut in
two stages registers two 24-bit partial products. The count stays under the
specification's ceiling of 64,000 cells, but the standard-cell area of about
852,000 um2 before scan (972,000 after the scan swap) against 650,000 planned
made the floorplan grow the core to 2304 x 1440 um to keep 52% utilization.

Ways to bring the count down are listed for a later change: drop the solver's
per-engine input registers (597 flops, the engines already hold their
requests), present the accumulators as the request outputs (174 flops an
engine), and move the engines' tag stores into the input unit.
