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
   * - First routed layout
     - f0f6874
     - GDS
     - +0.836 (sign-off)
     - 0
     - +0.073 (sign-off, fast)
     - 6 tracks
     - 0 (router)
     - 1,086,668 cells + 533,858 macros, 48.8%
     - ``first_route.rst``
   * - Fixed outline, spares held in place
     - 000d731
     - GDS
     - +0.687 (clock stage)
     - 0
     - +0.100 (clock stage, fast)
     - 13 tracks
     - 0 (router)
     - 1,088,455 cells + 533,858 macros, 52.0%
     - ``first_route.rst``
   * - Sign-off, update stage bounded
     - 527c348
     - sign-off
     - +0.635 (sign-off)
     - 0
     - +0.055 (sign-off, fast)
     - 1 track
     - 0 (DRC and router)
     - 1,092,363 cells + 533,858 macros, 52.15%
     - ``signoff.rst``
   * - Capture registers fenced below each buffer
     - 5a55faa (scratch)
     - global route
     - +0.435 (global route)
     - 0
     - +0.100 (global route)
     - 27 tracks
     - n/a
     - not routed further
     - ``base_closure.rst``
   * - Capture registers fenced below the middle buffer
     - 5a55faa (scratch)
     - global route
     - +0.299 (global route)
     - 0
     - +0.100 (global route)
     - 213 tracks
     - n/a
     - not routed further
     - ``base_closure.rst``
   * - Base with the SRAM lead, diodes and update-stage spares
     - 5a55faa
     - GDS
     - +0.726 (flow's extraction)
     - 0
     - +0.078 (flow's extraction)
     - 0
     - 0 (router)
     - 1,102,801 cells + 533,858 macros, 52.5%
     - ``base_closure.rst``
   * - Respin, first build
     - 48c35ed
     - sign-off, failed fanout and crossings
     - passed (sign-off)
     - 0
     - passed (sign-off)
     - n/a (metal only)
     - 0 (router)
     - base's placement
     - ``respin.rst``
   * - Base, sign-off recorded
     - ba29d9e
     - sign-off
     - +0.926 (sign-off)
     - 0
     - +0.027 (sign-off, fast, shift)
     - 0
     - 0 (DRC and router)
     - 1,112,296 cells + 533,858 macros, 52.79%
     - ``signoff.rst``
   * - Respin, sign-off recorded
     - ba29d9e
     - sign-off
     - +0.926 (sign-off)
     - 0
     - +0.027 (sign-off, fast, shift)
     - n/a (metal only)
     - 0 (DRC and router)
     - 1,112,296 cells + 533,858 macros, 52.79%
     - ``signoff.rst``, ``respin.rst``
   * - Compact stepping, synthesis by unit
     - dc1140d
     - synthesis
     - +0.10 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 659,522 cells (44,847 cells, units kept)
     - ``compact_synthesis.rst``
   * - Compact stepping, outline for the 48,000-cell goal
     - e3fde48
     - sign-off
     - +0.694 (sign-off)
     - 0
     - +0.044 (sign-off, fast)
     - 0
     - 0 (DRC and router)
     - 853,773 cells + 533,858 macros, 48.6%
     - ``compact.rst``
   * - Compact stepping, sign-off recorded
     - 7f800a1
     - sign-off
     - +0.474 (sign-off)
     - 0
     - +0.083 (sign-off, fast, shift)
     - 0
     - 0 (DRC and router)
     - 858,603 cells + 533,858 macros, 52.08%
     - ``compact.rst``
   * - Compact layout timed at 6.67 ns
     - 8dc9744
     - global route (timing only)
     - -0.353 (global route)
     - -15.99 (146 endpoints)
     - n/a
     - 1 track (as built)
     - n/a
     - compact's layout
     - ``fast.rst``
   * - Speed grade 1, compact RTL synthesized for 6.67 ns
     - f3440d6 (compact's defines)
     - sign-off timing
     - +0.240 (sign-off)
     - 0
     - +0.058 (sign-off, fast, shift)
     - 1 track
     - 0 (router)
     - 870,856 cells + 533,858 macros, 52.5% (compact's die)
     - ``fast.rst``
   * - Speed grade 2, grant and select copies
     - f3440d6 (compact's outline)
     - sign-off timing
     - +0.463 (sign-off)
     - 0
     - +0.075 (sign-off, fast, shift)
     - 1 track
     - 0 (router)
     - 865,719 cells + 533,858 macros, 52.3% (compact's die)
     - ``fast.rst``
   * - Speed grade 4, own outline and echo region
     - f3440d6
     - sign-off
     - +0.356 (sign-off)
     - 0
     - +0.085 (sign-off, fast, shift)
     - 19 tracks on 19 edges, all with free tracks
     - 0 (DRC and router)
     - 871,001 cells + 533,858 macros, 52.24%
     - ``fast.rst``
   * - Low-power stepping 1, compact's die
     - 767b6e5
     - sign-off
     - passed (figure not kept)
     - 0
     - passed (sign-off)
     - 19 tracks on 19 edges east of the report RAMs
     - 0 (DRC and router)
     - 861,468 cells + 533,858 macros, 52.2% (compact's die)
     - ``lp.rst``
   * - Low-power stepping 2, own outline, east channel
     - 2cbd897
     - sign-off
     - +0.863 (sign-off)
     - 0
     - +0.079 (sign-off, fast, shift)
     - none at the end of the stage
     - 0 (DRC and router)
     - 867,515 cells + 533,858 macros, 52.1%
     - ``lp.rst``
   * - Low-power stepping 3, echo region
     - f8dd37c
     - sign-off
     - +0.782 (sign-off)
     - 0
     - +0.058 (sign-off, fast, shift)
     - 3 tracks on 3 edges, all with free tracks
     - 0 (DRC and router)
     - 864,331 cells + 533,858 macros, 51.99%
     - ``lp.rst``
   * - Merged-memory derivative 1, planned die
     - work tree before a1c5358
     - routed
     - routed (flow)
     - 0
     - flow only
     - none at the end of the stage
     - 0 (router)
     - planned die 2052.48 x 1292.76 um; echo registers up to 171 um from their pins
     - ``merged.rst``
   * - Merged-memory derivative 2, echo pins at their registers
     - work tree before a1c5358
     - routed
     - +0.586 (flow)
     - 0
     - +0.096 (flow)
     - none at the end of the stage
     - 0 (router)
     - 852,354 cells + 471,677 macros on the planned die; outline derived from it
     - ``merged.rst``
   * - Merged-memory derivative 3, own outline
     - work tree before a1c5358
     - sign-off
     - +0.902 (sign-off)
     - 0
     - +0.051 (sign-off, fast, shift)
     - none at the end of the stage
     - 0 (DRC and router)
     - 51.83%; own spare check failed (153 um in a buffer gap)
     - ``merged.rst``
   * - Merged-memory derivative 4, gap spare clusters
     - a1c5358
     - sign-off
     - +0.726 (sign-off)
     - 0
     - +0.078 (sign-off, fast, both modes)
     - none at the end of the stage
     - 0 (DRC and router)
     - 852,285 cells + 471,677 macros, 51.92%
     - ``merged.rst``
   * - Tall-outline derivative 6, bands on the planned die
     - work tree before 8fee4be
     - routed
     - +0.452 (flow)
     - 0
     - +0.032 (flow)
     - 21 gcell edges over at band 1's east corner
     - 0 (router)
     - 864,126 cells + 471,677 macros; outline derived from it; runs 1 to 16 in ``tall.rst``
     - ``tall.rst``
   * - Tall-outline derivative 8, fallback columns
     - work tree before 8fee4be
     - global route
     - +0.258 (flow, global route)
     - 0
     - --
     - 5 gcell edges over in the north gap
     - --
     - judged at placement and global route against the bands; not kept
     - ``tall.rst``
   * - Tall-outline derivative 17, signed off
     - d75614f
     - sign-off
     - +0.636 (sign-off)
     - 0
     - +0.016 (sign-off, fast, shift)
     - none at the end of the stage
     - 0 (DRC and router)
     - 863,705 cells + 471,677 macros, 52.05%
     - ``tall.rst``
   * - Memory-test derivative 1, planned die
     - a530d75
     - detailed route
     - +0.017 (flow extraction)
     - 0
     - +0.043
     - none at the end of the stage
     - 0 (router)
     - 883,326 cells + 471,677 macros, the outline's source
     - ``mbist.rst``
   * - Memory-test derivative 4, Metal2 reserve 0.5
     - a530d75
     - sign-off slack
     - +0.518 (sign-off)
     - 0
     - +0.075 (sign-off, fast, shift)
     - none at the end of the stage
     - 0 (router)
     - 52.00%; crossings failed on 518 unlisted paths
     - ``mbist.rst``
   * - Memory-test derivative 5, signed off
     - ef0c35c
     - sign-off
     - +0.419 (sign-off)
     - 0
     - +0.099 (sign-off, fast, both modes)
     - none at the end of the stage
     - 0 (DRC and router)
     - 885,108 cells + 471,677 macros, 52.00%
     - ``mbist.rst``
   * - Memory-test derivative 6, port A lead in the constraints
     - 5a19782
     - sign-off
     - +0.507 (sign-off)
     - 0
     - +0.099 (sign-off, fast, both modes)
     - none at the end of the stage
     - 0 (DRC and router)
     - 885,444 cells + 471,677 macros, 51.96%
     - ``mbist.rst``
   * - Memory-test derivative 7, request waits for the table port register
     - 3bee9e0
     - sign-off
     - +0.415 (sign-off)
     - 0
     - +0.100 (sign-off, fast, both modes)
     - none at the end of the stage
     - 0 (DRC and router)
     - 884,921 cells + 471,677 macros; own clock-tree check failed (window buffer 2 port B lead 0.420 ns)
     - ``mbist.rst``
   * - Memory-test derivative 8, lead counted per port with the collars
     - 3bee9e0 and a flow change not kept
     - detailed route
     - +0.330 (flow)
     - 0
     - +0.043 (flow)
     - none at the end of the stage
     - 0 (router)
     - own clock-tree check failed (that lead 0.439 ns)
     - ``mbist.rst``
   * - Memory-test derivative 9, lead counted per port as the plan
     - 6ea1fe9
     - sign-off
     - +0.452 (sign-off)
     - 0
     - +0.100 (sign-off, fast, both modes)
     - none at the end of the stage
     - 0 (DRC and router)
     - 885,890 cells + 471,677 macros, 51.98%
     - ``mbist.rst``
