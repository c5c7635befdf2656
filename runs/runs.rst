Runs
====

One row a run that decided something. Timing is at the slow corner (1.08 V,
125 C) with 5% derates and the specification's uncertainties, hold at the
stage's corner as noted. Area is standard cells plus macros unless noted.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS clk (ns)
     - TNS clk (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - First synthesis, three engines
     - 1cdb84d
     - synthesis
     - +0.22 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 1,385,797 (55,485 cells)
     - ``first_synthesis.rst``
   * - Trial synthesis, four engines
     - 1cdb84d
     - synthesis
     - +0.14 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 1,656,691 (64,975 cells)
     - ``first_synthesis.rst``
   * - First placement
     - 1cdb84d
     - placement
     - +0.751
     - 0
     - -0.456 (ideal clocks)
     - n/a
     - n/a
     - core 2304 x 1440 um, 47.8%
     - ``first_placement.rst``
