Sign-off runs
=============

Both revisions were signed off on the layouts of commit ba29d9e (flow,
constraints and changes as committed there), each with the whole sign-off
command and ``--record``, and both gave ``SIGNOFF PASS``. The project's own
checks, the equivalence of each change, the layer comparison and the strict
antenna deck passed on the same layouts. These are the runs that
``runs/signoff.csv`` records.

Base
----

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  bench        16 of 16 items passed, 21 s
   PASS  coverage     3 of 3 items passed, 47 s
   PASS  structure    7 of 7 items passed, 56 s
   PASS  placement    3 of 3 items passed, 69 s
   PASS  grid         7 of 7 items passed, 94 s
   PASS  antenna      1 of 1 items passed, 100 s
   PASS  crossings    7 of 7 items passed, 119 s
   PASS  equiv        6 of 6 items passed, 140 s
   PASS  parasitics   3 of 3 items passed, 159 s
   PASS  electrical   19 of 19 items passed, 160 s
   PASS  macros       15 of 15 items passed, 164 s
   PASS  corners      12 of 12 items passed, 164 s
   PASS  slack        42 of 42 items passed, 165 s
   PASS  clocks       16 of 16 items passed, 274 s
   PASS  constrained  19 of 19 items passed, 274 s
   PASS  exceptions   3 of 3 items passed, 274 s
   PASS  sdc          23 of 23 items passed, 275 s
   PASS  gatesim      24 of 24 items passed, 275 s
   PASS  power        4 of 4 items passed, 369 s
   PASS  routing      6 of 6 items passed, 378 s
   PASS  mutants      2 of 2 items passed, 415 s
   PASS  ir           2 of 2 items passed, 455 s
   PASS  lvs          12 of 12 items passed, 626 s
   PASS  drc          3 of 3 items passed, 634 s
   PASS  rtl          7 of 7 items passed, 670 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS srr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Before this run, a run of the same layout failed ``crossings``: chain 7 ended
on the first stage of the queue's core-up synchronizer, whose name has no bit
index and slipped past the flow's first-stage patterns. The pattern was fixed
and the layout rebuilt (commit 3401477).

Respin
------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  bench        16 of 16 items passed, 16 s
   PASS  placement    3 of 3 items passed, 41 s
   PASS  structure    7 of 7 items passed, 54 s
   PASS  antenna      1 of 1 items passed, 79 s
   PASS  grid         7 of 7 items passed, 86 s
   PASS  coverage     3 of 3 items passed, 103 s
   PASS  crossings    7 of 7 items passed, 104 s
   PASS  parasitics   3 of 3 items passed, 130 s
   PASS  electrical   19 of 19 items passed, 133 s
   PASS  slack        42 of 42 items passed, 139 s
   PASS  corners      12 of 12 items passed, 145 s
   PASS  macros       15 of 15 items passed, 158 s
   PASS  equiv        6 of 6 items passed, 164 s
   PASS  mutants      2 of 2 items passed, 230 s
   PASS  clocks       16 of 16 items passed, 236 s
   PASS  constrained  19 of 19 items passed, 236 s
   PASS  exceptions   3 of 3 items passed, 236 s
   PASS  sdc          23 of 23 items passed, 237 s
   PASS  gatesim      24 of 24 items passed, 249 s
   PASS  frozen       7 of 7 items passed, 313 s
   PASS  power        4 of 4 items passed, 347 s
   PASS  routing      6 of 6 items passed, 420 s
   PASS  ir           2 of 2 items passed, 472 s
   PASS  lvs          12 of 12 items passed, 695 s
   PASS  drc          3 of 3 items passed, 701 s
   PASS  rtl          7 of 7 items passed, 745 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS srr_respin: 30 passed; not applicable: rebuilt, levels, faults, record

The respin's ``frozen`` check compares its DEF with the base's routed DEF: 0
changes of ports, placement, base layers, clock tree, pins, pin order and
outline, with 0 cells added, removed, resized or moved and 71 nets rerouted.
Its first run failed ``electrical`` (the sign bit's fanout of 23) and
``crossings`` (a scan chain ending on a synchronizer's source flop), as
``runs/respin.rst`` and the crossing entries of both configurations now
handle. ``--only faults`` then planted the moved-cell fault in 378 s and saw
the layer comparison fail.

Figures
-------

==========================================  ======================  ======================
Figure                                      Base                    Respin
==========================================  ======================  ======================
Setup slack, func, slow corner              +0.926 ns               +0.926 ns
Hold slack, func, fast corner               +0.095 ns               +0.095 ns
Hold slack, shift, fast corner              +0.027 ns               +0.027 ns
Setup slack, shift, slow corner             +18.11 ns               +18.11 ns
Clock latency, skew, port skew              2.258, 0.187, 0.101 ns  2.258, 0.187, 0.101 ns
Clock slew (typical)                        70.2 ps                 70.2 ps
Static IR drop, worst rail                  0.096% (1.16 mV)        0.096% (1.16 mV)
Power on the workload, typical corner       51.03 mW                51.04 mW
Utilization, die                            52.79%, 2261.76 x       52.79%
                                            1413.72 um
Placed cells, cell area                     70,000, 1,112,296 um2   70,000, 1,112,296 um2
Synthesized cells (logic cells)             55,335 (53,863)         55,065 (53,672)
Router violations, DRC markers, LVS         0, 0, clean             0, 0, clean
Coverage: lines, branches                   98.97%, 97.34%          98.98%, 97.37%
Mutants caught: all, control                28 of 30, 17 of 20      28 of 30, 16 of 20
Cycles per echo (workload run)              60                      60
Own checks (``make own-checks``)            5 of 5 pass             5 of 5 pass
Strict antenna deck, markers                0                       0
==========================================  ======================  ======================

The worst hold, +0.027 ns, is in shift mode at the fast corner, from the
queue's core-up flag into its synchronizer, a path that only shift times with
both clocks in phase. The worst functional hold is +0.095 ns. The respin's
synthesized count is lower than the base's because its netlist is the
resynthesized respin RTL, which sign-off's equivalence check compares with
the ECO layout.

Layer comparison
----------------

``make layer-compare`` (167 s) found every front-end and contact layer
identical and these metal and via layers changed, counted in polygons of the
XOR:

========  ======  ======  ======  ======  ======  ======  ======  ======
Layer     Metal2  Via1    Via2    Metal3  Via3    Metal4  Via4    Metal5
========  ======  ======  ======  ======  ======  ======  ======  ======
Polygons  2250    247     646     820     90      242     34      59
========  ======  ======  ======  ======  ======  ======  ======  ======

Metal1, TopMetal1 and TopMetal2 are unchanged.

Release
-------

``signoff run --release`` ran on both configurations on the same layouts:

===========================  ==============================================  ======
Configuration                Verdict                                         Time
===========================  ==============================================  ======
``signoff/srr.toml``         SIGNOFF PASS, 30 passed, record 16 of 16        811 s
``signoff/srr_respin.toml``  SIGNOFF PASS, 32 passed, faults and record 16   1425 s
                             of 16 among them
===========================  ==============================================  ======

The kit's extra DRC rules ran once on each GDS, apart from these runs, from a
copy of each configuration with ``extra_rules = true`` and a patience of 20,
with ``--only drc`` and an output folder of its own. Both passed: 862 KLayout
rules, no marker, in 2296 s (base) and 2320 s (respin). The SRAMs' insides
(the kit's black boxes) and density were not checked.

Clean checkout
--------------

``bash .ci/run`` ran on a clean clone of commit e2d42c5 with an empty build
folder and an empty ``HOME``, and passed every step in 4,357 s:

=================  ======  ============================================
Step               Time    Result
=================  ======  ============================================
``model-check``    2 s     both revisions within the precision bounds
``bench-sim``      24 s    every run of both revisions
``flow-ci``        46 s    placement report and floorplan check
``equiv``          35 s    placed netlist equivalent to the RTL
``early``          55 s    early sign-off
``signoff``        3714 s  base and respin ``SIGNOFF PASS``, record 16
                           of 16 on each, own checks 5 of 5 on each,
                           both changes equivalent, layers compared,
                           strict antenna deck 0 markers
``handoff``        481 s   views of both revisions written and read back
=================  ======  ============================================

The rebuilt layouts gave the recorded figures exactly (setup +0.92625 and
+0.92623 ns, hold +0.026745 and +0.026743 ns), and the rebuilt base matched
the committed front-end digest, so ``make signoff`` rebuilds what the README
gives. The lock check was not applicable there, since that clone had no
locked limits beside it. The commits after e2d42c5 change only documents.
This is release 1.0, commit ``c753fb1`` (``doc/releases.rst``).

Release 1.1
-----------

For release 1.1 the base and the respin were rebuilt from the current RTL,
flow and settings, which now also serve the compact stepping. Their synthesis
netlists and DEFs are byte for byte those of release 1.0, and ``make
released-equiv`` proves the current RTL equal to both released revisions.
``signoff run --release`` then ran on all three configurations, one at a time
beside other runs:

============================  ==================================================  ======
Configuration                 Verdict                                             Time
============================  ==================================================  ======
``signoff/srr.toml``          SIGNOFF PASS, 30 passed, record 16 of 16            646 s
``signoff/srr_respin.toml``   SIGNOFF PASS, 32 passed, faults and record 16 of    761 s
                              16 among them
``signoff/srr_compact.toml``  SIGNOFF PASS, 30 passed, record 16 of 16            537 s
============================  ==================================================  ======

The base and the respin gave the figures of release 1.0 exactly (setup
+0.92625 and +0.92623 ns, hold +0.026745 and +0.026743 ns). The kit's extra
DRC rules ran once on the compact stepping's GDS, in the same way as for
release 1.0, and passed with no marker in 1608 s. The strict antenna deck
found no marker on it (``make antenna-strict``).

``bash .ci/run`` then ran on a clean clone of commit 6f3dcbe with an empty
build folder and an empty ``HOME``, partly beside the release runs above, and
passed every step in 4,434 s (74 minutes, against the limit of 180):

==================  ======  ==================================================
Step                Time    Result
==================  ======  ==================================================
``model-check``     2 s     precision of both revisions, cases, grant rule
``bench-sim``       23 s    every run of the three designs
``solver-bench``    1 s     solver unit testbench, waits 0 to 4
``flow-ci``         38 s    placement report and floorplan check of the base
``equiv``           35 s    placed base against the RTL
``released-equiv``  31 s    current RTL equal to both revisions of release 1.0
``early``           38 s    early sign-off
``signoff``         3680 s  three designs ``SIGNOFF PASS``, each record 16 of 16
``handoff``         586 s   views of the three designs written and read back
==================  ======  ==================================================

The rebuilt layouts gave the recorded figures exactly (setup +0.926252,
+0.926232 and +0.474309 ns, hold +0.026745, +0.026743 and +0.082581 ns) and the
same DEFs as the layouts signed off here. The commits after 6f3dcbe change
only documents.

Release 1.2
-----------

For release 1.2 ``make signoff`` ran on a clean clone of commit d8fea5e with
an empty build folder and an empty ``HOME``, and passed in 4,729 s (79
minutes). It built the four designs to GDS and signed off each:

============================  ==================================================
Configuration                 Verdict
============================  ==================================================
``signoff/srr.toml``          SIGNOFF PASS, 29 passed, record 16 of 16
``signoff/srr_respin.toml``   SIGNOFF PASS, 31 passed, faults and record 16 of
                              16 among them
``signoff/srr_compact.toml``  SIGNOFF PASS, 29 passed, record 16 of 16
``signoff/srr_fast.toml``     SIGNOFF PASS, 29 passed, record 16 of 16
============================  ==================================================

The lock check had nothing to compare in a clone outside the project's own
folder and was not applicable there; it passed in the work tree. The own
checks passed on all four (0 of 5 failed each), as did the respin's change
equivalence, the placement checks and equivalence of the compact and the
grade, the layer comparison, ``make released-builds-check`` (the base's, the
respin's and the compact's netlists and DEFs equal to those of release 1.1)
and the strict antenna deck on the four GDS (no marker). The speed grade's
netlist and DEF are those of the work tree in which it was recorded.

.. code-block:: text

   SIGNOFF PASS srr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS srr_respin: 31 passed; not applicable: lock, rebuilt, levels
   SIGNOFF PASS srr_compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS srr_fast: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   the base, the respin and the compact rebuild exactly as released

``signoff run --release`` then ran on the four configurations in the same
clone, one at a time:

============================  ==================================  ======
Configuration                 Verdict                             Time
============================  ==================================  ======
``signoff/srr.toml``          SIGNOFF PASS, 29 passed             646 s
``signoff/srr_respin.toml``   SIGNOFF PASS, 31 passed             1276 s
``signoff/srr_compact.toml``  SIGNOFF PASS, 29 passed             618 s
``signoff/srr_fast.toml``     SIGNOFF PASS, 29 passed             597 s
============================  ==================================  ======

The kit's extra DRC rules ran once on the speed grade's GDS, from a copy of
its configuration with ``extra_rules = true`` and a patience of 20, with
``--only drc``, on a GDS streamed from the same DEF in the work tree. It
passed: 862 KLayout rules, no marker, in 1,474 s.

``bash .ci/run`` ran on a clean clone of commit 5f4a222 (documents only after
d8fea5e) with an empty ``HOME``, beside the release runs, and passed all eight
steps in 721 s (12 minutes, against the specification's aim of about 20). The
step times are in the README. ``make handoff`` then wrote and read back the
views of the four designs in the release clone (957 s, every read-back passed for each; the speed grade's views gave the same flat timing as those of the work tree).

Release 1.3
-----------

For release 1.3 ``make signoff`` ran on a clean clone of commit 3dba8ac with
an empty build folder and passed in 6,343 s (106 minutes, beside the CI run
below). It built the five designs to GDS and signed off each:

============================  ==================================================
Configuration                 Verdict
============================  ==================================================
``signoff/srr.toml``          SIGNOFF PASS, 29 passed, record 16 of 16
``signoff/srr_respin.toml``   SIGNOFF PASS, 31 passed, faults and record 16 of
                              16 among them
``signoff/srr_compact.toml``  SIGNOFF PASS, 29 passed, record 16 of 16
``signoff/srr_fast.toml``     SIGNOFF PASS, 29 passed, record 16 of 16
``signoff/srr_lp.toml``       SIGNOFF PASS, 29 passed, record 16 of 16
============================  ==================================================

The lock check had nothing to compare in a clone outside the project's own
folder and was not applicable there; it passed in the work tree. The own
checks passed on all five (0 of 5 failed each), as did the respin's change
equivalence, the placement checks and equivalence of the three steppings, the
layer comparison, ``make released-builds-check`` (the netlists and DEFs of the
base, the respin, the compact and the grade equal to their releases') and the
strict antenna deck on the five GDS (no marker). The low-power stepping's
netlist and DEF equal those of the work tree in which it was recorded, and its
figures repeat the record (power 29.413 mW, setup +0.782 ns, hold
+0.058 ns).

.. code-block:: text

   SIGNOFF PASS srr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS srr_respin: 31 passed; not applicable: lock, rebuilt, levels
   SIGNOFF PASS srr_compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS srr_fast: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS srr_lp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   the base, the respin, the compact and the grade rebuild exactly as released

``signoff run --release`` then ran on the five configurations in the same
clone, one at a time:

============================  ==================================  ======
Configuration                 Verdict                             Time
============================  ==================================  ======
``signoff/srr.toml``          SIGNOFF PASS, 29 passed             721 s
``signoff/srr_respin.toml``   SIGNOFF PASS, 31 passed             1161 s
``signoff/srr_compact.toml``  SIGNOFF PASS, 29 passed             601 s
``signoff/srr_fast.toml``     SIGNOFF PASS, 29 passed             595 s
``signoff/srr_lp.toml``       SIGNOFF FAIL, 28 passed, mutants    626 s
                              failed
============================  ==================================  ======

At a release the low-power stepping's mutants count the bench's own runs
alone, which catch 25 of its 30 (the bar is 26):

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 246 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
   SIGNOFF FAIL srr_lp (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults

Its twin-peak testbench catches the 26th, mutant 30, in the recorded run, but
extra testbenches do not count at a release (``tb/README.rst``, section
Mutants of release 1.3). Every other check of the stepping passes at the
release bars.

The kit's extra DRC rules ran once on the low-power stepping's GDS, from a
copy of its configuration with ``extra_rules = true`` and a patience of 20,
with ``--only drc``, on the work tree's GDS, whose DEF equals the clean
clone's. It passed: 862 KLayout rules, no marker, in 1,552 s.

``bash .ci/run`` ran on a clean clone of commit 3dba8ac with an empty
``HOME``, beside the clean-checkout sign-off, and passed all nine steps in
940 s (16 minutes, against the specification's aim of about 20). The step
times are in the README. ``make handoff`` then wrote and read back the views
of the five designs in the release clone (1,183 s, every read-back passed for
each; the low-power stepping's views gave the same flat timing as those of the
work tree).

Release 1.3.1
-------------

Release 1.3.1 changes only the low-power stepping's ``vectors`` run, which now
reads ``tests/cases/basic_twin`` (the locked ``basic`` stream followed by the
twin-peak windows, ``tb/README.rst``). No netlist, DEF or GDS changed. We ran
``signoff run --release`` on the five configurations in a work tree of commit
6c9e2f5 beside the project's folder, one at a time, on the builds whose
netlists and DEFs equal ``runs/released_builds.sha256``:

============================  ==================================  ======
Configuration                 Verdict                             Time
============================  ==================================  ======
``signoff/srr.toml``          SIGNOFF PASS, 30 passed             677 s
``signoff/srr_respin.toml``   SIGNOFF PASS, 32 passed             1091 s
``signoff/srr_compact.toml``  SIGNOFF PASS, 30 passed             590 s
``signoff/srr_fast.toml``     SIGNOFF PASS, 30 passed             583 s
``signoff/srr_lp.toml``       SIGNOFF PASS, 30 passed             879 s
============================  ==================================  ======

The lock check ran and passed in each. The stepping's mutants at the release
bars, by the bench's own runs:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 642 s
           all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 1 set aside)
           control: 85 % (at least 70), 17 of 20 caught (2 others proved equivalent, 1 set aside)
   SIGNOFF PASS srr_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its coverage is 99.00% of lines and 97.52% of branches, and every other figure
repeats release 1.3's (power 29.413 mW, setup +0.782 ns, hold +0.058 ns). The
other four gave the mutant and coverage figures of release 1.3.

Release 1.4
-----------

For release 1.4 ``make signoff`` ran on a clean clone of commit c6fe281 with
an empty build folder and passed in 8,150 s (136 minutes, beside the release
runs and a CI run). It built the six designs to GDS and signed off each:

============================  ==================================================
Configuration                 Verdict
============================  ==================================================
``signoff/srr.toml``          SIGNOFF PASS, 29 passed, record 16 of 16
``signoff/srr_respin.toml``   SIGNOFF PASS, 31 passed, faults and record 16 of
                              16 among them
``signoff/srr_compact.toml``  SIGNOFF PASS, 29 passed, record 16 of 16
``signoff/srr_fast.toml``     SIGNOFF PASS, 29 passed, record 16 of 16
``signoff/srr_lp.toml``       SIGNOFF PASS, 29 passed, record 16 of 16
``signoff/srr_merged.toml``   SIGNOFF PASS, 29 passed, record 16 of 16
============================  ==================================================

The lock check had nothing to compare in a clone outside the project's own
folder and was not applicable there; it passed in the release runs below. The
own checks passed on all six (0 of 5 failed each), as did the respin's change
equivalence, the placement checks and equivalence of the four later designs,
the layer comparison, ``make released-builds-check`` (the netlists and DEFs of
the five released designs equal to their releases') and the strict antenna
deck on the six GDS (no marker). The derivative's netlist and DEF equal those
of the work tree in which it was recorded, and its figures repeat the record
(power 28.386 mW, setup +0.726 ns, hold +0.078 ns).

.. code-block:: text

   SIGNOFF PASS srr_merged: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   own checks: 0 of 5 failed
   the base, the respin, the compact, the grade and the low-power stepping rebuild exactly as released
   antenna markers: 0, 0 over the standing ratio of 220 or unread

``signoff run --release`` ran on the six configurations in a work tree of
commit c6fe281 beside the project's folder, one at a time, on builds whose
netlists and DEFs equal the clean clone's:

============================  ==================================  ======
Configuration                 Verdict                             Time
============================  ==================================  ======
``signoff/srr.toml``          SIGNOFF PASS, 30 passed             729 s
``signoff/srr_respin.toml``   SIGNOFF PASS, 32 passed             1148 s
``signoff/srr_compact.toml``  SIGNOFF PASS, 30 passed             644 s
``signoff/srr_fast.toml``     SIGNOFF PASS, 30 passed             663 s
``signoff/srr_lp.toml``       SIGNOFF PASS, 30 passed             887 s
``signoff/srr_merged.toml``   SIGNOFF PASS, 30 passed             756 s
============================  ==================================  ======

Each counts the bench's own runs alone; the mutant and coverage figures are in
the README and ``tb/README.rst`` (section Mutants of release 1.4).

The kit's extra DRC rules ran once on the derivative's GDS, from a copy of its
configuration with ``extra_rules = true`` and a patience of 20, with ``--only
drc``, on the work tree's GDS, whose DEF equals the clean clone's. It passed:
862 KLayout rules, no marker, in 2,252 s. Density was not checked.

``make handoff`` wrote and read back the views of the six designs in the
clean clone (1,300 s, every read-back passed for each). ``bash .ci/run`` on a clean
clone of commit 8cfb91b with an empty ``HOME`` passed all ten steps in 1,090 s
(18 minutes, against the specification's aim of about 20), alone on the
machine; a first run on commit 6890268 beside the release runs passed in
1,333 s. The step times are in the README.

Not run or not judged
---------------------

* The kit's extra DRC decks are left out of the sign-off runs
  (``extra_rules = false``). They were run once on each GDS apart (above).
* Density rules, and the inside of the SRAM macros (the kit's black boxes).
* The IR drop is fed over all of the block's TopMetal2 straps as supply pins,
  so the chip's own feed points can add to it.

Release 1.5
-----------

For release 1.5 ``make signoff`` ran on a clean clone of commit d06e0fc, beside
the project's folder, with an empty build folder. Its first attempt ran four
sign-off runs side by side, took all 47 GB of the machine's memory and had the
respin's run killed; it was stopped after building the seven layouts. The
clone was brought to commit 374354a, which changes only the number of sign-off
runs side by side to two, and ``make signoff`` ran again on the same build
folder, reusing the layouts by their content sums. It passed in 5,574 s (93
minutes, beside the release runs below from the 50th minute on):

============================  ==================================================
Configuration                 Verdict
============================  ==================================================
``signoff/srr.toml``          SIGNOFF PASS, 30 passed, record 16 of 16
``signoff/srr_respin.toml``   SIGNOFF PASS, 32 passed, faults and record 16 of
                              16 among them
``signoff/srr_compact.toml``  SIGNOFF PASS, 30 passed, record 16 of 16
``signoff/srr_fast.toml``     SIGNOFF PASS, 30 passed, record 16 of 16
``signoff/srr_lp.toml``       SIGNOFF PASS, 30 passed, record 16 of 16
``signoff/srr_merged.toml``   SIGNOFF PASS, 30 passed, record 16 of 16
``signoff/srr_tall.toml``     SIGNOFF PASS, 30 passed, record 16 of 16
============================  ==================================================

The lock check passed in the clone, which stands beside the project's folder.
The own checks passed on all seven (0 of 5 failed each), as did the respin's
change equivalence, the placement checks and equivalence of the five later
designs, the tall-outline derivative's netlist digest against the
merged-memory derivative's, the layer comparison, ``make
released-builds-check`` (the netlists and DEFs of all seven designs equal to
their digests) and the strict antenna deck on the seven GDS (no marker). The
tall-outline derivative's figures repeat its record (power 30.19 mW, setup
+0.636 ns, hold +0.016 ns).

.. code-block:: text

   SIGNOFF PASS srr_tall: 30 passed; not applicable: frozen, rebuilt, levels, faults
   digests equal
   the base, the respin, the compact, the grade, the low-power stepping and both derivatives rebuild exactly as released
   antenna markers: 0, 0 over the standing ratio of 220 or unread

``signoff run --release`` ran on the seven configurations in the same clone,
two at a time:

============================  ==================================  ======
Configuration                 Verdict                             Time
============================  ==================================  ======
``signoff/srr.toml``          SIGNOFF PASS, 30 passed             832 s 
``signoff/srr_respin.toml``   SIGNOFF PASS, 32 passed             1382 s
``signoff/srr_compact.toml``  SIGNOFF PASS, 30 passed             672 s 
``signoff/srr_fast.toml``     SIGNOFF PASS, 30 passed             738 s 
``signoff/srr_lp.toml``       SIGNOFF PASS, 30 passed             725 s 
``signoff/srr_merged.toml``   SIGNOFF PASS, 30 passed             678 s 
``signoff/srr_tall.toml``     SIGNOFF PASS, 30 passed             653 s 
============================  ==================================  ======

Each counts the bench's own runs alone; the coverage and mutant figures, the
same as release 1.4's for the six earlier designs, are in the README.

The kit's extra DRC rules ran once on the tall-outline derivative's GDS, from a
copy of its configuration with ``extra_rules = true`` and a patience of 20,
with ``--only drc``, on the work tree's GDS, whose DEF equals the clean
clone's. It passed: 862 KLayout rules, no marker, in 1,273 s. A first attempt
beside four sign-off runs was stopped for memory. Density was not checked.

``make handoff`` wrote and read back the views of the seven designs in the work
tree, one SPEF per corner (``doc/integration.rst``), in 5.5 minutes with six
jobs. ``bash .ci/run`` on a clean clone of commit 374354a with an empty
``HOME`` passed all ten steps in 1,116 s (19 minutes, against the
specification's aim of about 20), alone on the machine. The step times are in
the README.

Not run or not judged
---------------------

* The kit's extra DRC decks are left out of the sign-off runs
  (``extra_rules = false``). They were run once on each GDS apart.
* Density rules, and the inside of the SRAM macros (the kit's black boxes).
* The IR drop is fed over all of the block's TopMetal2 straps as supply pins.

Memory-test derivative before release 1.6
-----------------------------------------

``signoff run signoff/srr_mbist.toml --record`` on the work tree's layout of
commit ef0c35c (``make mbist``) gave ``SIGNOFF PASS`` and wrote its 14 figures
into ``runs/signoff.csv`` at commit 1fb21b1. A run with ``--release`` on the
same files passed as well, with the main testbench alone at 27 of 30 and 19
of 20 mutants, 99.2% of lines and 98.4% of branches (``runs/mbist.rst``).
That layout was replaced in release 1.6 (run 6 in ``runs/mbist.rst``).

Release 1.6
-----------

The memory-test derivative's layout was rebuilt with the report RAM port A's
lead in the constraints (commit 5a19782), and ``signoff run
signoff/srr_mbist.toml --record`` on the work tree's layout gave ``SIGNOFF
PASS`` and rewrote its figures in ``runs/signoff.csv``. A first run on that
layout failed the crossing check alone: the last scan chain now ends on
``u_host_reset.stage[1]``, and the configuration's entry for the tester's
``scan_out`` crossing named ``u_report_queue.*``. The entry names the new
chain end, with the same reason.

``make signoff`` then ran on a clean clone of commit 5a19782, beside the
project's folder, with an empty build folder. It rebuilt the eight layouts,
every netlist and DEF equal to ``runs/released_builds.sha256`` (16 digests,
the memory-test derivative's among them), and passed in 6,677 s (111
minutes, beside the release runs below from the 69th minute on):

============================  ==================================================
Configuration                 Verdict
============================  ==================================================
``signoff/srr.toml``          SIGNOFF PASS, 30 passed, record 16 of 16
``signoff/srr_respin.toml``   SIGNOFF PASS, 32 passed, faults and record 16 of
                              16 among them
``signoff/srr_compact.toml``  SIGNOFF PASS, 30 passed, record 16 of 16
``signoff/srr_fast.toml``     SIGNOFF PASS, 30 passed, record 16 of 16
``signoff/srr_lp.toml``       SIGNOFF PASS, 30 passed, record 16 of 16
``signoff/srr_merged.toml``   SIGNOFF PASS, 30 passed, record 16 of 16
``signoff/srr_tall.toml``     SIGNOFF PASS, 30 passed, record 16 of 16
``signoff/srr_mbist.toml``    SIGNOFF PASS, 30 passed, record 16 of 16
============================  ==================================================

The lock check passed in the clone, with the main testbench and its fault
package in the lock. The own checks passed on all eight (0 of 5 failed each),
as did the respin's change equivalence, the placement checks and equivalence
of the six later designs, the tall-outline derivative's netlist digest, the
layer comparison, ``make released-builds-check`` and the strict antenna deck
on the eight GDS (no marker).

.. code-block:: text

   SIGNOFF PASS srr_mbist: 30 passed; not applicable: frozen, rebuilt, levels, faults
   digests equal
   the base, the respin, the compact, the grade, the low-power stepping and the three derivatives rebuild exactly as released
   antenna markers: 0, 0 over the standing ratio of 220 or unread

``signoff run --release`` ran on the eight configurations in the same clone,
two at a time:

============================  ==================================  ======
Configuration                 Verdict                             Time
============================  ==================================  ======
``signoff/srr.toml``          SIGNOFF PASS, 30 passed             809 s
``signoff/srr_respin.toml``   SIGNOFF PASS, 32 passed             1351 s
``signoff/srr_compact.toml``  SIGNOFF PASS, 30 passed             647 s
``signoff/srr_fast.toml``     SIGNOFF PASS, 30 passed             721 s
``signoff/srr_lp.toml``       SIGNOFF PASS, 30 passed             743 s
``signoff/srr_merged.toml``   SIGNOFF PASS, 30 passed             684 s
``signoff/srr_tall.toml``     SIGNOFF PASS, 30 passed             674 s
``signoff/srr_mbist.toml``    SIGNOFF PASS, 30 passed             604 s
============================  ==================================  ======

Each counts the bench's own runs alone. The seven earlier designs' coverage
and mutant figures are those of release 1.5; the memory-test derivative's
main testbench catches 27 of 30 and 19 of 20 mutants and covers 99.184% of
lines and 98.425% of branches.

.. code-block:: text

   mutants all 90 % (at least 85), 27 of 30 caught (3 others proved equivalent)
   mutants control 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
   coverage lines 99.184 % (at least 90), 1215 of 1225 covered
   coverage branches 98.425 % (at least 90), 375 of 381 covered

The kit's extra DRC rules ran once on the memory-test derivative's GDS, from
a copy of its configuration with ``extra_rules = true`` and a patience of 20,
with ``--only drc``, on the work tree's GDS, whose DEF equals the clean
clone's. It passed: 862 KLayout rules, no marker, in 1,522 s. Density was not
checked. ``make handoff`` wrote and read back the views of the eight designs
in the work tree in 1,879 s, every read-back passing.

Release 1.6.1
-------------

The memory-test derivative was laid out again on the RTL whose request also
waits for the input unit's table port register, with each SRAM clock pin's
lead counted from its own port's registers (commit 6ea1fe9, run 9 of
``runs/mbist.rst``). ``signoff run signoff/srr_mbist.toml --record`` on the
work tree's layout gave ``SIGNOFF PASS`` and rewrote its figures in
``runs/signoff.csv``. The seven earlier designs were rebuilt in the work tree
to their digests in ``runs/released_builds.sha256``.

``make signoff`` then ran on a clean clone of commit d4578ae, beside the
project's folder, with an empty build folder. It rebuilt the eight layouts,
every netlist and DEF equal to ``runs/released_builds.sha256``, and passed in
9,931 s, beside the release runs below:

============================  ==================================================
Configuration                 Verdict
============================  ==================================================
``signoff/srr.toml``          SIGNOFF PASS, 30 passed, record 16 of 16
``signoff/srr_respin.toml``   SIGNOFF PASS, 32 passed, faults and record 16 of
                              16 among them
``signoff/srr_compact.toml``  SIGNOFF PASS, 30 passed, record 16 of 16
``signoff/srr_fast.toml``     SIGNOFF PASS, 30 passed, record 16 of 16
``signoff/srr_lp.toml``       SIGNOFF PASS, 30 passed, record 16 of 16
``signoff/srr_merged.toml``   SIGNOFF PASS, 30 passed, record 16 of 16
``signoff/srr_tall.toml``     SIGNOFF PASS, 30 passed, record 16 of 16
``signoff/srr_mbist.toml``    SIGNOFF PASS, 30 passed, record 16 of 16
============================  ==================================================

The lock check passed in the clone. The own checks passed on all eight (0 of
5 failed each), as did the respin's change equivalence, the placement checks
and equivalence of the six later designs, the tall-outline derivative's
netlist digest, the layer comparison, ``make released-builds-check`` and the
strict antenna deck on the eight GDS (no marker).

``signoff run --release`` ran on the eight configurations in the same clone,
the memory-test derivative's first and the others two at a time beside
``make signoff``:

============================  ==================================  ======
Configuration                 Verdict                             Time
============================  ==================================  ======
``signoff/srr.toml``          SIGNOFF PASS, 30 passed             1259 s
``signoff/srr_respin.toml``   SIGNOFF PASS, 32 passed             2026 s
``signoff/srr_compact.toml``  SIGNOFF PASS, 30 passed             776 s
``signoff/srr_fast.toml``     SIGNOFF PASS, 30 passed             1105 s
``signoff/srr_lp.toml``       SIGNOFF PASS, 30 passed             1121 s
``signoff/srr_merged.toml``   SIGNOFF PASS, 30 passed             1190 s
``signoff/srr_tall.toml``     SIGNOFF PASS, 30 passed             1196 s
``signoff/srr_mbist.toml``    SIGNOFF PASS, 30 passed             780 s
============================  ==================================  ======

Each counts the bench's own runs alone. The memory-test derivative's main
testbench catches 27 of 30 and 19 of 20 mutants and covers 99.184% of lines
and 98.425% of branches, and every recorded figure was measured again within
its tolerance.

.. code-block:: text

   mutants all 90 % (at least 85), 27 of 30 caught (3 others proved equivalent)
   mutants control 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
   coverage lines 99.184 % (at least 90), 1215 of 1225 covered
   coverage branches 98.425 % (at least 90), 375 of 381 covered
   record setup_slack_ns 0.45229, recorded as 0.45229 (within 0.146)
   record power_mw 29.002, recorded as 29.002 (within 0.58)

The kit's extra DRC rules ran once on the memory-test derivative's GDS from
run 9, from a copy of its configuration with ``extra_rules = true`` and a
patience of 20, with ``--only drc``, on the work tree's GDS, whose DEF equals
the clean clone's. It passed: 862 KLayout rules, no marker, in 1,912 s.
Density was not checked. The derivative's hand-off (``make
build/handoff/mbist/passed``) wrote and read back its views in the work tree
in 282 s, every read-back passing. A clean ``.ci/run`` of commit d4578ae
passed all ten steps in 2,142 s, beside ``make signoff``.
