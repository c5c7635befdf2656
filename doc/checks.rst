Own checks
==========

The sign-off command judges most of the block, but it does not shift the scan
chains, look for unknown outputs after reset, or measure what the plan asks of
utilization, spares and the SRAM clock lead. We check those ourselves on the
final layout (``build/flow/final``) with the five scripts in ``checks/``.
``make own-checks`` runs all five, even after one has failed, and fails if any
of them fails. Each leaves its output in ``build/checks/NAME.log``, whose last
line is a summary with the check's figure and ``PASS`` or ``FAIL``. A missing
file, a line that cannot be read or a crash is a failure too.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 14 40 22 24

   * - Check
     - What it measures
     - Bound
     - Source of the bound
   * - ``scan_shift.sh``
     - Gate-level simulation of ``srr.v`` in shift mode (``scan_en`` and
       ``scan_mode`` high, both clocks at 40 ns and in phase). A random pattern
       is shifted through all eight chains at once, and each chain's length is
       the one delay at which its ``scan_out`` repeats its ``scan_in``.
     - Every chain returns its pattern at exactly the length listed in
       ``scan_chains.txt``. The longest chain is at most 10% longer than the
       shortest.
     - Shift mode in ``doc/plan.rst``. Chain balance in
       ``flow/settings.tcl`` (``chain_balance``).
   * - ``xcheck.sh``
     - Four-state simulation of ``srr.v`` from an unknown state. Both resets
       are held for their minimum length, then the first packets of
       ``tests/cases/basic.stream.hex`` (two table loads and four windows) are
       sent and 1,000 clk cycles are run.
     - ``echo_ready`` is never X or Z at a clk edge from the fourth after
       ``rst_n`` falls, and ``rpt_valid`` never at a host_clk edge after
       ``host_rst_n`` falls.
     - Reset lengths and the edges at which each reset acts in
       ``doc/interface.rst`` (Resets).
   * - ``utilization.py``
     - Standard cells (spares, clock tree and repair buffers included) and
       macros over the core area, from ``srr.def``. Fill and decap cells are
       left out. It also gives the die that 52% would need.
     - Utilization from 50% to 54%. Die width over height within 1% of 1.6.
     - 52% and 1.6:1 in ``doc/floorplan.rst`` and ``flow/settings.tcl``. The
       two points and the 1% are our margins.
   * - ``spares.py``
     - Spare gates and flops by name (``spare_N_ROLE``), their area against
       all standard cells, the distance from every core point to the nearest
       spare of each type, the clock of each spare flop and whether a scan
       chain passes through it.
     - Spare area at least 3%. Every core point within 150 um of each of the
       eleven gate types and of a flop. Every spare flop on ``clk`` (an even
       number of inversions) and on a chain.
     - ``spare_share``, ``spare_reach`` and ``spare_gates`` in
       ``flow/settings.tcl``, and Scan and spares in ``doc/floorplan.rst``.
   * - ``clock_tree.tcl``
     - In OpenROAD on ``srr.def`` with freshly extracted parasitics, at the
       slow and fast corners: insertion delay (least, greatest, mean) and skew
       of each clock at its flops, the same at the SRAM clock pins, and each
       SRAM clock pin's lead on the registers that its port's data pins meet.
     - SRAM clock lead 0.6 ns within 0.15 ns at the slow corner. Skew and
       insertion delay are reported only.
     - Lead in ``constraints/func.sdc`` (SRAM clock offsets). The tolerance is
       the skew bound given to the tree builder.

Notes
-----

* Both simulations run the netlist with the kit's cell and SRAM models and
  without specify blocks, so every cell has zero delay. The command line is
  ``GATE_SIM`` in the tools' make include.
* The lockup latch of chain 7 adds no cycle, so the shifted length of every
  chain equals its count of scan flops.
* The reach is sampled on a 10 um grid and again on a 0.5 um grid around the
  worst squares. The figure adds half a fine diagonal, so it is an upper bound.
* Arrivals in the clock check are the mean of the early and late rising
  arrival, with the constraint file's derates taken off. One extraction serves
  both corners.
* The registers on port paths are held near the mean arrival by the sign-off
  command's clocks check, so we do not repeat that bound here.

The inputs can be changed on the make command line, for example
``make own-checks CHECK_DEF=/tmp/other.def``. ``CHECK_NETLIST`` and
``CHECK_CHAINS`` name the netlist and the chain table.
