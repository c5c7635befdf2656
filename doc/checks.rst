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
     - SRAM clock lead 0.6 ns within 0.15 ns at the slow corner, or the
       pin's own planned lead (``CHECK_CLOCK_LEADS``). BIST clock pins that a
       clock reaches are judged with the others, and tied ones are left out.
       Skew and insertion delay are reported only.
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

Both revisions
--------------

``make signoff`` runs the five checks on the base and again on the respin
(``CHECKS=build/checks/respin`` with the respin's DEF and netlist; the chains
are the base's). These checks serve the two revisions beside them:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Check
     - What it measures
     - Bound, and the bad input that it was seen to fail on
   * - ``checks/layer_compare.py`` (``make layer-compare``)
     - XOR of every layer of the base and respin GDS, flattened, with the
       layer names from the kit's KLayout layer table.
     - Every front-end and contact layer identical, the same layers and top
       cell in both. Fails on a copy with one cell moved by a site (the
       respin's ``[[fault]]``) and on one with a rectangle added on Activ
       (``tests/faults/move_cell.py``).
   * - ``flow/base_digest.py --check`` (first step of ``make respin``)
     - SHA-256 over the top cell's references to cells with front-end layers
       and its own front-end shapes, against ``eco/base_frontend.sha256``.
     - Equal digests. Fails on the moved-cell and added-Activ copies.
   * - ``checks/antenna_markers.py`` (``make antenna-strict``)
     - Markers of the kit's antenna deck made stricter at run time, on each
       revision's GDS.
     - No marker, except a metal ratio up to 220 on a rule Ant.b. Fails on
       ``tests/cases/antenna_over.lyrdb`` (a ratio of 245).
   * - ``flow/spare_map.py`` (``make spare-map``)
     - Writes ``doc/spare_cells.csv`` (its first line is a comment that a
       reader must skip) from both DEFs.
     - Fails if a spare moved, changed type or is missing in the respin.

``flow/eco_room.py`` measures the free tracks over the update stage and the
flag's path in the base's detailed route (``runs/base_closure.rst``). It
bounds nothing.

Compact stepping
----------------

``make own-checks`` runs on the compact stepping with its own DEF, netlist and
scan chains (``COMPACT_CHECKS`` in ``flow/compact.mk``), with the same bounds.
Three more checks of ours and one measurement serve the compact stepping and
the release:

* ``model/grant_rule.py`` searches the solver's grant rule over every arrival
  pattern of three engines and fails on two requests on one multiplier, a wait
  above 4 or a loop above 20 edges. It failed on the rule without the hold-back
  for register 8 and on four engines.
* ``make solver-bench`` (``tb/README.rst``) fails on a wrong result or a wait
  that differs from its model. It failed on the RTL without the hold-back.
* ``make released-equiv`` proves the RTL of release 1.0, synthesized with the
  base's and the respin's defines, equal to the current RTL with the same
  defines. It failed (not equivalent) when the current side was given the
  compact's defines.
* ``flow/eco_room.py --stepping compact`` measures free tracks and spare reach
  at the update stage and the report write. It is a measurement and judges
  nothing.


Speed grade
-----------

``make own-checks`` runs on the speed grade with its own DEF, netlist and scan
chains (``FAST_CHECKS`` in ``flow/fast.mk``), with the same bounds. These
checks and measurements serve the grade and release 1.2:

* ``flow/check_floorplan.py`` also reads a stepping's settings after the common
  ones. Where they hold the echo link registers in a region, it fails any of
  the 64 data registers, ``pin_valid`` or the ``echo_ready`` flop more than
  150 um (x plus y) from its pin. It failed on the placement of a run whose
  region was 100 x 240 um (152.9 um) and on one with the report RAMs moved off
  the east edge (152.4 um).
* ``make released-equiv`` now also proves the RTL of release 1.1, synthesized
  with the compact's defines, equal to the current RTL. It failed (not
  equivalent, 2,633 registers without a partner) when the current side was
  given the respin's defines only.
* ``make released-builds-check`` compares the synthesis netlists and routed
  DEFs of the base, the respin and the compact with the digests in
  ``runs/released_builds.sha256``, written by ``make released-builds`` from
  builds of release 1.1. An equivalence proof pairs registers freely, so only
  the digests show that a released design rebuilds exactly. It failed on a
  copy of the file with one digest edited.
* ``make fast-groups`` writes every setup endpoint under a slack bar at the
  slow corner, at placement and at global route, and ``flow/group_paths.py``
  gathers them into register groups or, with ``--plan``, into the groups of
  the speed grade's timing plan. It stops on a missing header or a line that
  does not parse. Like ``make fast-stages`` and ``flow/eco_room.py --stepping
  fast``, it is a measurement and judges nothing.

Low-power stepping
------------------

``make own-checks`` runs on the low-power stepping with its own DEF, netlist
and scan chains (``LP_CHECKS`` in ``flow/lp.mk``), with the same bounds. These
checks and measurements serve the stepping and release 1.3:

* ``make forced-loads`` forces each of the stepping's 28 new load conditions to
  load every cycle, in a copy of the RTL, and runs the bench's ``config`` test
  on it in the four-state simulator. A case passes only when the run fails and
  its log holds the message of the assertion that ties that condition to its
  event; a run that passes, fails with other messages only, or cannot start
  fails the case. It failed on a row whose line is not in the RTL and on a row
  whose forced line is the original one.
* ``flow/power_banks.py`` gathers, from a sign-off power run, the power by
  group (flip-flops, clock tree, clock gates, SRAMs, other logic) and by
  register bank, with each bank's flops, share of clock edges seen and output
  changes, and the gates that its flops sit behind. It stops on a missing file,
  a line that does not parse, a flop without activity, a bank pattern that
  matches nothing or a flop in two banks, and failed on a power report cut
  short. It is a measurement and judges nothing.
* ``flow/check_floorplan.py`` reads the stepping's 40 um channel east of the
  report RAMs and holds its echo link registers within 150 um of their pins,
  as in the speed grade. It failed on the stepping's DEF read with the
  compact's settings.
* ``make lp-ram-shift`` lays the stepping out through the clock tree with the
  report RAMs 10 um further west, and passes only if every SRAM clock pin keeps
  its lead.
* The global route stage prints whether any gcell edge stays over the router's
  capacity at its end, from the router's own congestion report, which the
  router writes only when one does.
* ``make released-equiv`` also proves the RTL of release 1.2, synthesized with
  the speed grade's defines, equal to the current RTL. It did not pass (no
  proof, exit 2) when the current side was given the compact's defines.
  ``make released-builds-check`` holds the grade's netlist and DEF as well;
  the two new digests equal those of a build of release 1.2 in a work tree of
  its own.

Release 1.3.1
-------------

* ``make model-check`` also compares the head of each joined case stream
  (``tests/cases/basic_twin``) and of its expected reports in both revisions
  with the locked ``basic`` files, byte for byte (``model/gen_cases.py
  --check-prefix``). ``make prefix-check-bad`` changes one byte of the locked
  part in a copy and passes only when the comparison fails; it runs inside
  ``make model-check``.

Merged-memory derivative
------------------------

``make own-checks`` runs on the derivative with its own DEF, netlist and scan
chains (``MERGED_CHECKS`` in ``flow/merged.mk``), with the same bounds. These
checks and measurements serve the derivative and release 1.4:

* ``make unit-benches`` runs the report queue's testbench (``tb/queue_tb.sv``,
  with ``host_clk`` at 10.0, 4.1 and 13.1 ns) and the model table's testbench
  (``tb/table_tb.sv``) on the derivative's defines. ``make queue-bench-bad``
  sets a slot's ``done`` bit at its low word in a copy of the RTL, and ``make
  table-bench-bad`` writes both halves of the table at every write; each
  passes only when its bench fails on the reports or the table contents.
  ``make queue-bench-lp`` and ``make table-bench-lp`` run the same benches on
  the low-power stepping.
* ``make forced-loads-merged`` runs the forced-load cases of
  ``tests/cases/forced_loads_merged.tsv`` on the derivative: the stepping's
  rows that apply, the restated ``done`` and capture conditions, and the new
  hold and low-word conditions.
* ``make solver-bench-merged`` runs the solver's testbench on the derivative's
  defines, where ``report_write_spacing`` must hold with three engines
  colliding.
* ``flow/check_floorplan.py`` checks the engine columns, the window-buffer
  gaps of at least 117 um, the report RAM's place and orientation and the
  report pins beside it. It failed on a gap of 116.69 um, a turned model
  table, a moved RAM and a misplaced pin.
* The spare stage plans the reach on 5 um samples in the derivative and stops
  with an error where a site repeats, instead of looping.
* ``make merged-queue-paths`` reports the worst path into each port of the
  report RAM and out of its read port on the final layout. It is a
  measurement and judges nothing; it stops when a port has no timed path.
* ``make released-equiv`` also proves the RTL of release 1.3, synthesized with
  the low-power stepping's defines, equal to the current RTL, and ``make
  released-builds-check`` holds the stepping's netlist and DEF. Source files
  added after a release are left out of that release's synthesis.

Tall-outline derivative
-----------------------

``make own-checks`` runs on the derivative with its own DEF, netlist and scan
chains (``TALL_CHECKS`` in ``flow/tall.mk``). The utilization check takes the
outline's ratio as an argument (``CHECK_ASPECT``, 0.625 here, 1.6 for the
other designs) and judges the die within 1% of it. These checks and
measurements serve the derivative and release 1.5:

* ``make tall-synth-digest`` compares the SHA-256 of the derivative's
  synthesized netlist with the merged-memory derivative's and fails unless
  they are equal. ``make tall-synth-digest-bad`` changes one cell name in a
  copy and passes only when the comparison fails. It runs in CI
  (``ci-equiv``) and in ``make signoff``.
* ``flow/check_floorplan.py`` with ``flow/tall.tcl`` checks the 1:1.6 core
  within a site and a row, the portrait die, the bands (or the fallback
  columns), the strip widths, the report RAM and every pin side, with ``clk``
  at the foot of the west strip. ``make tall-floorplan-bad`` turns engine 1's
  model table to MX and moves ``clk`` under the report RAM in a copy of the
  placed DEF, and passes only when the check reports both.
* ``make tall-stages``, ``make tall-gates`` and ``make tall-queue-paths``
  report the solve loop's stage slack (also on the final layout with its own
  extraction, as ``make merged-stages`` now does), the clock gates' enable
  slack and the report RAM's paths. They are measurements and judge nothing.
* ``signoff/srr_merged_idle.toml`` and ``signoff/srr_tall_idle.toml`` take the
  power with no echoes from the last 2.5 us of the workload run, with
  ``--only power``; they bound nothing beyond the designs' own limits.
* ``make released-equiv`` also proves the RTL of release 1.4, synthesized with
  the merged-memory derivative's defines, equal to the current RTL.

Memory-test derivative
----------------------

``make own-checks`` runs on the derivative with its own DEF, netlist and scan
chains (``MBIST_CHECKS`` in ``flow/mbist.mk``), with the report RAM's port A
clock pin and its BIST clock pin planned at a lead of 0.9 ns. Without that
plan the clock tree check fails on those two pins. These checks and
measurements serve the derivative:

* ``make mbist-unit`` runs the memory test's unit testbench
  (``tb/mbist_tb.sv``) with the project's SRAM models, and ``make
  mbist-unit-bad`` holds the collars' compare at no mismatch in a copy of the
  RTL and passes only when every fault run fails on its result. Both run in
  CI (``unit-benches-ci``).
* ``make model-compare`` runs each of the project's three SRAM models beside
  the kit's functional model of the same macro under random pins and compares
  every ``DOUT`` after each edge and pin change (``tb/README.rst``, SRAM
  models). ``make model-compare-bad`` passes only when a copy of one model
  whose port B ``DOUT`` goes unknown between reads fails. Both run in CI
  (``unit-benches-ci``).
* ``make forced-loads-mbist`` forces each of the derivative's five load
  conditions (``tests/cases/forced_loads_mbist.tsv``) in a copy of the RTL and
  runs the bench's ``config`` test with ``+mbist=traffic``, which sends one
  memory-test request, and the project's SRAM models. A case passes only when
  the run fails with its assertion's message, and all five pass. The three
  capture nets are driven by collar outputs, so their rows force the net
  itself. It runs in CI (``unit-benches-ci``).
* ``flow/check_floorplan.py`` with ``flow/mbist.tcl`` also checks the collar
  strips, the controller's region and that each BIST clock pin is on its
  port's clock net. ``make mbist-floorplan-bad`` moves a register of engine
  1's table collar under the report RAM and takes that table's BIST clock pin
  off ``clk`` in a copy of the placed DEF, and passes only when the check
  reports both.
* ``make mbist-report`` measures the clock tree, the SRAM, collar and gate
  leads, the report RAM's reads, the table read registers, the echo
  registers, the chains, shift hold at the reset inputs and the spares on the
  final layout, beside the merged-memory derivative's. It judges nothing.
* ``make capacitance-model`` compares the kit's two extraction rule sets with
  a closed-form model of its typical stack (``doc/integration.rst``), and
  ``make capacitance-model-bad`` passes only when the script refuses pattern
  rules without their Metal3 tables. The bad case runs in CI.
* ``signoff/srr_mbist_idle.toml`` takes the power with no echoes, as the
  other derivatives' do.
* ``make idle-window`` runs the workload of the low-power stepping and of the
  three later derivatives on their RTL with ``tb/idle_monitor.sv`` bound into
  the testbench, which logs every beat and report taken and every reset edge.
  It passes when each design's last beat and last report come before its idle
  configuration's ``from_ns`` and no reset edge falls in the window, and stops
  on a run that fails, a log without reports or a line it cannot parse. ``make
  idle-window-bad`` opens the stepping's window at 85,000 ns and passes only
  when the check fails. Both run in CI (``unit-benches-ci``).
* ``make released-equiv`` also proves the RTL of release 1.5, synthesized with
  the tall-outline derivative's defines, equal to the current RTL.
