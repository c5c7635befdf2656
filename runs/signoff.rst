Sign-off run
============

The whole sign-off command ran on the layout of the fixed outline, with the
lockup latch listed under ``[[allow]]`` and the bound on the solver's update
stage in the constraints, with ``--record``, and gave ``SIGNOFF PASS``. The project's own checks
(``make own-checks``) passed on the same layout. The verdict lines of the run:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  bench        16 of 16 items passed, 13 s
   PASS  placement    3 of 3 items passed, 32 s
   PASS  coverage     3 of 3 items passed, 37 s
   PASS  structure    7 of 7 items passed, 41 s
   PASS  grid         7 of 7 items passed, 66 s
   PASS  antenna      1 of 1 items passed, 69 s
   PASS  crossings    7 of 7 items passed, 89 s
   PASS  equiv        6 of 6 items passed, 108 s
   PASS  parasitics   3 of 3 items passed, 113 s
   PASS  electrical   19 of 19 items passed, 117 s
   PASS  slack        42 of 42 items passed, 118 s
   PASS  corners      12 of 12 items passed, 118 s
   PASS  macros       15 of 15 items passed, 122 s
   PASS  constrained  19 of 19 items passed, 203 s
   PASS  clocks       16 of 16 items passed, 204 s
   PASS  exceptions   3 of 3 items passed, 204 s
   PASS  sdc          23 of 23 items passed, 204 s
   PASS  gatesim      24 of 24 items passed, 232 s
   PASS  power        4 of 4 items passed, 316 s
   PASS  routing      6 of 6 items passed, 349 s
   PASS  ir           2 of 2 items passed, 403 s
   PASS  mutants      2 of 2 items passed, 432 s
   PASS  lvs          12 of 12 items passed, 598 s
   PASS  drc          3 of 3 items passed, 607 s
   PASS  rtl          7 of 7 items passed, 650 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS srr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The first run of the fixed outline failed two checks. ``structure`` found the
lockup latch of the last scan chain, which is now listed with its reason, and
``record`` found no row in ``runs/signoff.csv``. A second run with
``--record`` passed. A path report of that layout then showed that the stage
from the solver's delta register to its update register had only 1.858 ns of
setup slack at the slow corner, short of the 2.0 ns that the later clamp
needs. The functional constraints now bound that stage to 5.30 ns, the flow
repairs it, and this third run measures it: the stage has 0.846 ns left under
its bound after the flow's extraction, 2.85 ns of the period.

===================================  ==============  ===============
Run                                  Update stage    Verdict
===================================  ==============  ===============
First, fixed outline                 1.858 ns        FAIL (2 checks)
Second, with ``--record``            1.858 ns        PASS
Third, update stage bounded          2.85 ns         PASS
===================================  ==============  ===============

``make signoff`` from a clean checkout of commit 88e8cf0, with an empty build
folder, rebuilt the layout to GDS, gave ``SIGNOFF PASS`` with every recorded
figure within the 2% of ``runs/signoff.csv`` (record 16 of 16), and passed the
own checks with the figures below. The lock check was not applicable there,
since that checkout had no locked limits beside it.

Figures
-------

==========================================  ============================
Figure                                      Value
==========================================  ============================
Setup slack, func, slow corner              +0.635 ns
Hold slack, func and shift, fast corner     +0.069 ns and +0.055 ns
Setup slack, shift, slow corner             +18.84 ns
Clock skew, port skew                       0.240 ns, 0.122 ns
Clock latency, clock slew (typical)         1.840 ns, 68.2 ps
Static IR drop, worst rail                  0.114% (1.37 mV)
Power on the workload, typical corner       50.2 mW
Utilization, die                            52.15%, 2261.76 x 1413.72 um
Placed cells, cell area                     67,009, 1,092,363 um2
Synthesized cells (logic cells)             55,575 (53,919)
Router violations, DRC markers, LVS         0, 0, clean
Coverage: lines, branches                   99.0%, 97.3%
Mutants caught: all, control                26 of 30, 16 of 20
Cycles per echo (workload run)              60
==========================================  ============================

Not run or not judged: the kit's extra DRC decks (left out as at a release of
over 10,000 cells), density rules, the inside of the SRAM macros (the kit's
black boxes). The IR drop is fed over all of the block's TopMetal2 straps as
supply pins, so the chip's own feed points can add to it.
