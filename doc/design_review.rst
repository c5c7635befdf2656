Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. A second
set of cases came later from a reading of the plan and the requirements. The
respin's clamp and flag, and the corrected size, had the same review (rows
R3), and so did the compact stepping's plan, once before it was written into
the specification (CR-1 to CR-3) and once after (CR-4 to CR-7). The speed
grade's timing plan had one review before sign-off (SG-1 to SG-4 against the
plan's starting set, SG-5 to SG-8 against the specification's section). The
low-power stepping's power plan carries four faults found before it was
written into the specification (LP-1 to LP-4), and had one review of the
specification's section by a reviewer with only the requirements and the plan
(LP-5 to LP-11). That review was held after the stepping's first RTL and
layout had been written, not before, so its fixes went into the plan's wording
and were checked against the RTL as it stood. The merged-memory derivative's
section had one review before its RTL (MD-1 and MD-2, with the minor items in
MD-3), and MD-4 was found while the host side's read rule was worked through
cycle by cycle ahead of the RTL. The tall-outline derivative's section had one
review (TD-1 and the minor items that the section carries), and TD-2 to TD-4
were found while its layout and hand-off were built. The memory-test
derivative's section had one review before its RTL (MT-1 to MT-4, with the
minor items in MT-5), and MT-6 to MT-8 were found while its RTL, testbench
and layout were built. Its state before release had one more review of the
documents, the testbench and the settings, which ran no flow (MR-1 to MR-6).
MR-7 was found in the derivative of release 1.6 and needed a new layout. Each
row below is a fault that was shown with a failing case, the fix that the plan
now carries, and the test or run that covers it. The status column says
whether that cover exists and passes at the commit named in the README.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 28 28 8

   * - Case
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - DR-1
     - A host reset after a header and three data beats cleared the framing, so the fourth data beat was decoded as a header and every later window was out of phase.
     - serious
     - Framing, configuration, tables and clip level are reset by ``rst_n`` only. A host reset drops accepted windows and the rest of an interrupted window.
     - Bench run ``host_reset``: the host reset in every beat position of a window and of a table-load packet, later reports compared with the model.
     - passes
   * - DR-2
     - The other domain's reset cleared a port flop asynchronously, so the host could capture ``rpt_valid`` in its setup window.
     - serious
     - Each reset enters the other domain through a two-flop synchronizer and acts at that clock's edge.
     - Bench run ``reset_cdc``: each reset in each cycle of a transfer on both links. The crossings check lists the scheme.
     - passes
   * - DR-3
     - The report was written two cycles after the final update, so a single spare flop for the later flag could hold another engine's comparison.
     - serious
     - The report is written at the edge after the final update register loads, through formatting logic only.
     - Solver assertion that every report write follows a final update by exactly one cycle, exercised by every bench run.
     - passes
   * - DR-4
     - The clip level reset to 0, so every sample counted as clipped and the determinant was zero.
     - serious
     - The clip level resets to 1023. A window with no weight, a zero determinant or a zero amplitude keeps amplitude and time and sets the degenerate flag.
     - Bench run ``edge`` on the ``noclip`` case (no clip-level packet), with an all-clipped and a flat window, bit for bit.
     - passes
   * - DR-5
     - The commit pointer could jump several slots, so several Gray bits changed at once across the crossing.
     - serious
     - The commit pointer advances by at most one slot a cycle.
     - Queue model (``make model``), the queue's assertion on the Gray code, bench runs in which engines finish out of order.
     - passes
   * - DR-6
     - ``echo_ready`` reserved room for one beat in flight while two can be, so an eleventh beat was pushed into a full FIFO.
     - serious
     - Ready counts the FIFO, the pin register, the current beat and the next, and the FIFO holds twelve beats.
     - Bench run ``stall`` with the dispatcher stalled and ``echo_valid`` held high, and the input unit's assertion that no beat is dropped.
     - passes
   * - DR-7
     - The solver had no slot to form 1/A, and the first iteration had no 1/A at all.
     - serious
     - A second reciprocal lane on the amplitude that each request carries.
     - Engine assertion on the solve loop (at most 20 cycles) in the ``workload`` run, where all engines meet at the solver.
     - passes
   * - DR-8
     - Multipliers cut after the partial products left 6.35 ns in the second stage.
     - serious
     - Cut each multiplier halfway through its reduction, about 3.4 ns a stage.
     - Placed timing at the slow corner with scan flops, OCV and uncertainty.
     - passes
   * - DR-9
     - A 250 um engine channel could not hold the datapath.
     - serious
     - A 400 um channel and tiles about 680 um tall.
     - Congestion map and density of the placed layout. The routed layout is clean, and global routing still ends 1 track over its reserve on 1 gcell edge beside the third window buffer.
     - open
   * - DR-10
     - Spares could not reach the core edge behind macros placed flush with it.
     - serious
     - 20 um strips of rows between the core edge and the tables and ``u_ram_low``, with spare clusters.
     - The spare-distance check on the placed layout.
     - passes
   * - DR-11
     - The core was sized from the cell area before repair.
     - serious
     - Size the core for 52% of the routed layout and fix the outline at RTL freeze.
     - The utilization check on the routed layout.
     - passes
   * - DR-12
     - A 0.3 ns clock offset at the echo port registers failed hold at the fast corner.
     - minor
     - Rely on the register at the pin, with an offset only where a path report shows that it helps.
     - Echo port paths in the placed timing reports.
     - passes
   * - DR-13
     - The engine's cycle budget left out the datapath depth.
     - minor
     - Budget about 190 cycles an echo, about 63 cycles with three engines.
     - ``FIGURE cycles_per_echo`` of the ``workload`` run.
     - passes (60)
   * - R2-1
     - The time update was added to a time that the tables were not read at, so the fit cycled between two values.
     - serious
     - Every iteration reads the tables at a time on their 1/16-sample grid, and the time carried between iterations is rounded to that grid. The 1/256 fraction is kept only for the report.
     - Bench run ``edge`` on the ``phase`` case, and the model's precision check.
     - passes
   * - R2-2
     - An asynchronous ``rst_n`` edge could change a table macro's address inside its hold window and corrupt tables that must survive the reset.
     - serious
     - The core reset is taken at a clock edge, the table enables drop one cycle before the other flops clear, and the flops that drive the tables have no asynchronous clear.
     - Bench runs ``resets`` (fixed and seeded random resets): windows after a fixed ``rst_n`` are fitted without reloading the tables.
     - passes
   * - R3-1
     - The 2.0 ns reserve of the update stage was stated, not derived. A clamp of seven levels of unit-size spare gates 100 to 150 um apart takes about 2.0 ns at the slow corner, and a metal-only respin cannot repair a shortfall.
     - serious
     - A spare cluster of the patch's mix sits at the delta register, and the reserve is measured on the layout: 3.0 ns in the base, 1.29 ns left in the respin with the clamp in place.
     - The respin's sign-off slack checks, and the stage's path in ``runs/respin.rst``.
     - passes
   * - R3-2
     - The size section named a ceiling of 64,000 cells without saying which netlist it holds, and the routed layout has about 69,700 cells.
     - minor
     - The plan says that the limit holds the synthesized netlist, buffers and ties aside.
     - Sign-off's size check.
     - passes
   * - R3-3
     - The respin's RTL sits in the frozen RTL behind defines, while the requirements keep an ECO's RTL change as a patch applied to a copy.
     - minor
     - None in the RTL. One source holds both revisions, as the respin's delivery asks, and the base's elaboration is proved unchanged by the equivalence of the placed base. The layout's changes are scripts and gate patches in ``eco/``.
     - ``make equiv`` and both sign-off runs.
     - accepted, listed
   * - R3-4
     - The interface notes bounded a window's engine time at 188 cycles and left out the wait before the final solve: 190 cycles, so 63.3 cycles a window with three engines, above the 63 that the workload was held to.
     - minor
     - The notes give 190 cycles and 64 cycles a window, and the bench holds the workload to 64.
     - ``FIGURE cycles_per_echo`` of the ``workload`` run in both revisions.
     - passes (60)
   * - CR-1
     - Forming both halves of a product on one multiplier would add a solver edge: the high half would share a period with the join, the shift and the saturation of stage 12, for a 21-edge loop and 194 cycles an engine (65 a window).
     - serious
     - No product is split over two edges. Each of 12 multipliers serves one stage-2 use and one odd-stage use, and the solver grants only where no two requests meet on a multiplier.
     - Assertions ``solve_loop_bound``, ``grant_wait_bound`` and ``shared_multiplier`` in every bench run of the compact stepping, the solver bench (``make solver-bench``), which reaches waits of 4 with three engines requesting in one cycle, and the placed timing of each shared multiplier's stages.
     - passes
   * - CR-2
     - Dropping the request and input registers left the valid chain and the registered grant, so stage 1 still loaded three edges after the sums: 22 edges with the new wait.
     - serious
     - The engine raises its request in the cycle before its last sum, so the grant loads with the sums and stage 1 reads them at the edge after: 16 + w, at most 20.
     - As CR-1, and the edge-by-edge table in the specification's solve loop.
     - passes
   * - CR-3
     - The cell budget did not reach its own goal: the named removals left the total near 46,300 against a goal of 46,000.
     - serious
     - The budget is recounted per means and the goal set at 48,000 synthesized cells and 2.95 mm2 of die.
     - The per-unit synthesis table in the specification's size plan, and sign-off's goal check.
     - passes
   * - CR-4
     - The plan did not say when an engine drops its request. A request still high two edges after its grant would be granted again, write its report twice and let a later slot commit before its report.
     - serious
     - The request is valid for one cycle and the solver's pending register holds it until the grant. The specification says so.
     - Assertions ``grant_pending`` and ``request_when_idle``, and the solver bench, which checks every response against the request's result alone.
     - passes
   * - CR-5
     - The grant rule held requests back for register 6, whose next products (stage 9) are not shared, against the plan's own multiplier table, and the assertion named register 8.
     - minor
     - The rule holds a grant back for registers 2, 4 and 8 only, and the assertion checks registers 2, 4, 6 and 10 against register 1, as the table gives.
     - ``shared_multiplier`` and the solver bench's case of a request meeting one in register 6 without a wait.
     - passes
   * - CR-6
     - A tag shift decoded from the word index alone would shift again on the iterations' reads of words 2 to 8 and send the report to a wrong slot.
     - minor
     - The shift runs only in the window's load pass, on words 0 to 8.
     - Assertion ``tags_held_in_fit``, and every bench run of the compact stepping, whose reports carry slot, channel and timestamp.
     - passes
   * - CR-7
     - The compact kept the base's outline target while its die shrinks, so either the utilization or the outline target could not hold.
     - minor
     - The compact stepping has its own outline, derived at 52% with the macro area written out and fixed from its first routed layout.
     - The floorplan notes, the utilization check and sign-off's die-area goal.
     - passes
   * - SG-1
     - The grade's plan named too few failing stages. With 0.63 ns less period, stage 5 (+0.58 ns at global route in the compact), stage 7 (+0.54) and stage 1 from the accumulators' wire (+0.45) fail as well, and a copy of the grant shortens none of them.
     - serious
     - The compact's layout and then the compact's RTL synthesized for 6.67 ns were laid out first, and every failing group was listed with its fix.
     - The failing-group table in the specification (section Speed grade), with each group's slack on the grade's layout, and sign-off's setup check.
     - passes
   * - SG-2
     - Stage 1 had no later stage to borrow from. A late capture of stage 1 by 0.16 ns would take that from stages 2, 3, 5, 7 and 11, which stood at -0.12 to +0.07 ns.
     - serious
     - No register is skewed. Stage 1's time comes from synthesis at the grade's period and from copies of the grant, one per sum bus, loaded at the grant's own edge.
     - The constraints hold no clock latency on a register, and the failing-group table gives stage 1 and every stage that it feeds on the grade's layout.
     - passes
   * - SG-3
     - An echo-interval goal of 560 ns failed a part at exactly 84 cycles an echo, which at 6.67 ns takes 560.28 ns.
     - serious
     - The interval goal was dropped. The cycle goal of 84 is the requirement.
     - The grade's limits as locked, and sign-off's goal check (58 cycles an echo).
     - passes
   * - SG-4
     - A skew of about 0.20 ns at the slow corner keeps about 0.10 ns at the fast one, more than the compact's shift hold margin of +0.083 ns, so every scan hop into a skewed register would fail hold.
     - serious
     - No register is skewed, so no hold repair beyond the flow's own is needed. The grade's hold figures come from its own sign-off.
     - Sign-off's hold checks at the fast corner in func and shift, and the scan shift simulation through all eight chains.
     - passes
   * - SG-5
     - The plan loaded each operand-select copy from ``|grant``. At a flush with a grant held, ``stage_valid[1]`` clears while such a copy would load 1, and a copy on the gated stage clock would hold 1 while the request sits in register 2.
     - minor
     - Each copy has its original's next value, asynchronous reset, flush clear and ungated ``clk``, and synthesis keeps every register.
     - Assertion ``select_copies`` in every bench run and in the extra testbench that raises ``host_rst_n`` at every ``clk`` cycle of three fits; the grade's netlist holds 24 flops more than the compact's.
     - passes
   * - SG-6
     - The release equivalence covered release 1.0 only, and a proof that pairs registers freely would also pass a copy of the grant that leaked out from under ``SRR_FAST``.
     - minor
     - ``make released-equiv`` also proves the compact of release 1.1, and ``make released-builds-check`` compares the netlists and DEFs of the base, the respin and the compact with those of release 1.1.
     - Both targets, seen to fail with the compact's defines left out and with an edited digest.
     - passes
   * - SG-7
     - The echo register region spans 220 um along the pins, so a register could sit legally up to 300 um from its pin.
     - minor
     - The floorplan check fails any of the 66 registers more than 150 um from its pin, in CI. Bands of the region per pin group are the next step if it fails.
     - ``make fast-flow`` in CI; the farthest register is 124.9 um from its pin.
     - passes
   * - SG-8
     - The interface notes gave ``clk`` as 7.30 ns for every revision, so a view written from them would clock the grade wrongly.
     - minor
     - The interface notes give 6.67 ns for the speed grade, and the four-state bench takes the period from the design file.
     - ``make bench-sim`` on the grade's design file at 6.67 ns.
     - passes
   * - LP-1
     - A stage-1 gate enabled by ``stage_valid[1]`` opens one edge after the grant, when the grant has cleared, so stage 1 loads zero sums. A registered copy of a late enable moves other loads the same way (tags after the header pop, report data after ``rpt_ready``), and a bank on the solve loop makes it 17 + w edges.
     - serious
     - A bank's enable is the condition that its next value is new at that same edge: stage 1 on the grant, stage k on ``stage_valid[k-1]``. Every enable is formed from registers in the same cycle; the report link's port data, whose load waits on ``rpt_ready``, keeps its multiplexer.
     - The locked bench bit-exact with the stepping's defines, ``solve_loop_bound`` with ``longest_wait`` hit in the solver testbench on the stepping's defines, and the report link's order checks in the bench.
     - passes
   * - LP-2
     - Recounted from the plan's own table, the flops fall to about 12.5 mW, the tree saves 2 to 4 mW and the gates cost about 1 mW, so the stepping lands at 31 to 33 mW, over a proposed goal of 32.0 mW.
     - serious
     - The goal is 34.0 mW or less, and the plan gives the range with its model.
     - The sign-off power figure of the stepping, with the table by bank before and after in its run record.
     - passes
   * - LP-3
     - Written as loading only at a commit or a read, ``done[0]`` misses the report write, so the commit pointer never moves and ``echo_ready`` stays low after 256 headers. Without the flush an out-of-order bit survives a host reset, and a host read in a ``clk`` gate's enable is an unsynchronized crossing.
     - serious
     - The ``done`` bits load at a report write, a commit step or a core flush, all on ``clk``.
     - The bench's ``workload`` and host-reset runs, the flush testbench, sign-off's crossing check with no new crossing, and ``done_load_event``.
     - passes
   * - LP-4
     - The compact loads ``clip_register`` every cycle. A mutant that forces the new load every cycle is the compact itself, so no port shows it, and the redraw also reaches the four released designs.
     - serious
     - Each new load condition is a named net with an assertion that ties it to its event. The sign-off command simulates its mutants without assertions, so the assertions answer forced loads in the project's own runs, and each survivor of the redraw is answered by a better test or listed with its reason.
     - ``make forced-loads``: each of 28 forced loads fires its assertion. Mutant runs of all five designs, with the survivors listed in the testbench notes.
     - passes
   * - LP-5
     - If ``stage_valid``, the term flags or the update register's valid bit sat behind the gates they enable, they could never return to 0, a flush could not clear them, and the sums would add the last term again at every edge.
     - serious
     - Every valid bit, term flag and count stays on the free ``clk`` with its reset and flush clear. Only data registers sit behind the gates. The plan now says so.
     - The flush testbench (a host reset at every ``clk`` cycle of three fits) and the bench's host-reset runs on the stepping.
     - passes
   * - LP-6
     - The plan did not say how gated banks are reset. A ``done`` bit set before a core reset would survive it if its gate stayed shut, and a gate shut in reset hides a reset value from a simulator that sees no reset edge at time zero.
     - serious
     - Every gated register whose reset value is read has an asynchronous clear, and the ``done`` gate opens with ``core_flush``, which the core reset sets. The clip level, whose reset value is read before any load, stays ungated.
     - The bench's reset runs in the two-state simulator from random start values and in the four-state simulator.
     - passes
   * - LP-7
     - Read as an assumed latency, a lead "set after the tree" would let sign-off credit 0.6 ns that the built tree does not give.
     - minor
     - No fault in the design: the lead is built from branch buffers and delay cells, measured on the built tree after the tree and again after the repairs, and sign-off times the propagated clocks with no latency on any pin. The plan now says so.
     - The clock tree stage's lead check on every SRAM pin, ``make lp-ram-shift`` with the report RAMs moved 10 um, and sign-off's timing of the SRAM pins.
     - passes
   * - LP-8
     - The plan named 28 forced-load cases but 30 gate enables, so two enables had no case.
     - minor
     - The plan lists all 66 gates with their enables and covers. The two without a case (``tag_shift`` and ``start_iteration``) were already enables in the compact, and a forced load of either changes the reports.
     - ``make forced-loads`` and the bench.
     - passes
   * - LP-9
     - The estimate mixed window rates of 63 and 84 cycles, and took a gate as two free-running flops against 2.7 uW measured.
     - minor
     - The estimate takes the workload's measured rate (a window every 63 cycles, a request every 16) and the measured gate cost.
     - The plan's model and the run record's measured table.
     - passes
   * - LP-10
     - The top of the estimated range equalled the goal, and the tree figure rested on an unmeasured branch share.
     - minor
     - The branch share was read from the compact's report (56% of the tree's power in the buffers that drive flops), which gives 32.5 to 33.2 mW, and the plan names the next banks if the goal were missed.
     - The stepping's sign-off power figure.
     - passes
   * - LP-11
     - One early arrival of 0.4 ns for every gate makes a large bank's enable 0.2 ns optimistic before the tree.
     - minor
     - Accepted. The flow and sign-off time every gating check on the built tree at the slow corner.
     - Sign-off's gating checks at the slow corner in func.
     - passes
   * - MD-1
     - Engine tiles as narrow as the 256x32 table leave about 80 um between window buffers, 35 to 40% fewer vertical tracks for the three request buses, where the low-power stepping's 117 um gaps already ended global route with three gcell edges one track over.
     - serious
     - The tile pitch comes from the buffer gaps, at least 117 um (a 537 um pitch), widened from the core's spare width where global route asks, and each gap keeps its spare cluster.
     - The derivative's global route report with no edge over capacity, the spare reach check, and the gap widths in the floorplan notes.
     - passes
   * - MD-2
     - The solver never grants in the cycle after a grant and its pipeline has a fixed length, so ``report_write`` is never high on two consecutive cycles. A second report holding register could never load, its assertion would be vacuous, and its mutants would survive every run.
     - serious
     - One 32-bit holding register for the high word, written at the edge after the low word. An assertion states that ``report_write`` is never high on consecutive cycles and that the holding register is empty when a report arrives.
     - The assertion in the bench runs and in the solver testbench with three engines colliding, the report queue's unit testbench, and the mutants of the queue's write path.
     - passes
   * - MD-3
     - The die at 52% by the project's outline rule is about 2.65 mm2, not 2.64. The table's bit mask needs a wrapper port. With two reads a slot, the low-power stepping's read rule gives transfer gaps of 2, 3, 2, 3 cycles and misses one report every two cycles.
     - minor
     - The plan gives 2.65 mm2 against the goal of 2.70, two new wrappers with the mask as a port, and a read rule that starts the next slot's low-word read while two reports are held or in flight.
     - The derivative's die in sign-off, the table mask testbench, and the report link's rate in the bench and the queue testbench.
     - passes
   * - MD-4
     - The read rule of MD-3 counts the port register, the skid or the capture, and the slot being read. The capture register of the low-power stepping holds a report for one cycle only, so with two reports held, a third read in flight and ``rpt_ready`` falling, the third report finds the port register and the skid full and is lost.
     - serious
     - The capture register keeps its report until the skid or the port register takes it, so the host side has three places for the two reports held and the one in flight. A read is issued only while at most two are held or in flight, and an assertion states that a high word never arrives at a full capture register.
     - The report queue's unit testbench with random ``rpt_ready`` and the link's rate with ``rpt_ready`` high, and the bench's report-link runs on the derivative.
     - passes
   * - TD-1
     - The constraints set the period, the clock gates' 0.4 ns lead and the drop of the 5.30 ns update reserve by revision name and know only base, respin, compact, fast, lp and merged. With ``SRR_REVISION=tall`` every tool stops on the period table; with only the period added, the gate enables lose their lead and the clamped update stage is held to 5.30 ns, so the netlist cannot equal the merged-memory derivative's.
     - serious
     - The constraints treat ``tall`` exactly as ``merged`` in all three places, and the sign-off configuration passes ``SRR_REVISION=tall``.
     - The synthesized netlist's digest equal to the merged-memory derivative's (``make tall-synth-digest``, seen to fail on a netlist changed in one byte) and the released designs' digests unchanged (``make released-builds-check``).
     - passes
   * - TD-2
     - The 3.68 um between a band's window buffer and model table, 3.89 um on the site grid, holds a few vertical tracks between two macros that block Metal1 to Metal4. Global route took it for a way across the band row and ended 24 gcell edges over capacity along it.
     - serious
     - The gap is closed to routing below Metal5 by obstructions over it.
     - The derivative's global route report with no edge over capacity.
     - passes
   * - TD-3
     - The section counts about 350 signals across a band row. The first layouts crossed band 1 with 250 to 420 nets, mostly the engines' sums on their way to the solver's first stage, and they turned round the ends of the pin edge, where global route stayed one or two tracks over on Metal2.
     - serious
     - Cells are held to 30% at the ends of each band's pin edge in global placement, placement aims at 80% of the route capacity, Metal2 keeps a reserve of 0.5 instead of 0.65, and the first global route goes by congestion alone (``flow/tall.tcl``). The fallback columns were built and judged on the same terms and did worse.
     - The derivative's global route report with no edge over capacity, and the runs in its run record.
     - passes
   * - TD-4
     - The hand-off paragraph says sign-off extracts each corner with the kit's minimum, nominal and maximum rules. Sign-off extracts once with the kit's pattern rules and scales capacitance to 0.88 and 1.12 at fast and slow. The kit's corner rules give about 2.5 times the capacitance, and every design then misses setup at the slow corner by 4 to 6 ns.
     - serious
     - The views' SPEFs are extracted as sign-off extracts, one per corner. The kit's typical interconnect stack settles the disagreement: by the closed-form model of Sakurai and Tamaru, "Simple formulas for two- and three-dimensional capacitances", a minimum-width wire between two neighbours at 0.21 um on Metal2 to Metal5 has 1.02 to 1.33 times the model's coupling in the pattern rules and 3.9 to 5.3 times in the magic rules, so the views keep the pattern rules.
     - ``make handoff`` on each design, each corner's views read with their own SPEF, and ``make capacitance-model`` with the table in the integration notes (``capacitance-model-bad`` fails on rules without Metal3).
     - passes
   * - MT-1
     - The queue can look empty while the last report is unwritten. The solver loads ``report_write`` at edge U, the engine is idle from U+1, the queue writes the low word at U+1 and the high word and ``done`` at U+2, and ``commit_ptr`` moves at U+3. At U+2 and U+3 every engine is idle and the synchronized read pointer equals ``commit_ptr``, so a request would start the test, M0 would overwrite the slot, and the host would read the March pattern as that window's report.
     - serious
     - A request waits until ``commit_ptr`` equals ``alloc_ptr``, the holding register is empty and the synchronized read pointer equals ``commit_ptr``.
     - The memory test's unit testbench with the request straight behind the last window and ``rpt_ready`` held low, then released.
     - passes
   * - MT-2
     - The report RAM's port A read is new. Its clock-to-output is 6.56 to 6.71 ns at the slow corner, and with the 5% derate, 0.22 ns uncertainty, about 0.1 ns setup and the 0.49 ns lead about +0.4 ns is left for a flop at the pin. An XOR, a 32-input OR and the sticky OR (1.0 to 1.2 ns) in the read's own cycle miss by about 0.7 ns.
     - serious
     - Every read word goes straight into a flop at the pin, the functional read register where the port has one and a collar register otherwise, and is compared at the next edge with an expected word delayed to match.
     - The report RAM's port A read slack as its own figure in the run record, and sign-off's timing.
     - passes
   * - MT-3
     - A result carried through a faulty report RAM can read as a pass. With port B's output bit j stuck at 0, where bit j carries port B's fail flag, the March through port A passes, the read-back sets the flag, and the result is written through port A and read through port B with bit j at 0. Bit j of both words of a slot comes from one data pin, so any single position of a flag can be hidden.
     - serious
     - Each flag is sent with its complement on another data pin (bits p and p + 11), beside a signature and its complement, and the host accepts only valid codes.
     - A fault case in the unit testbench with a stuck output bit of the report RAM's port B on the pin that carries a flag, whose result shows an invalid code.
     - passes
   * - MT-4
     - An extra testbench does not count at a release, a bench may not reach inside the design and has at most twelve runs, and the merged-memory derivative's design file has twelve. The main testbench alone never sends a request, so mutants drawn in the test logic survive and about 100 unreached lines take line coverage under 90%.
     - serious
     - The main testbench gains the memory test, folded into existing runs by plusarg: a pass with a table reload after it, and a fault in a project-written macro model selected by plusarg, none by default. The fault matrix runs in a unit testbench of its own.
     - ``signoff run --release`` on the derivative with the main testbench's own runs at the bars.
     - passes
   * - MT-5
     - Minor items: the random runs fill the ignored bits of reserved headers at random; the host-side collar needs its own clock gate on ``host_clk``; the fail flag must cross stable; the flow trims each macro clock pin with its own buffer, so a BIST clock pin cannot share the functional pin's net; an eighth design adds to CI; a wire alone does not tell the two rule files apart.
     - minor
     - The request is a 32-bit code with the other ignored bits 0; one gate on each clock for the test logic; the fail flag is stable from a cycle before done rises; the BIST clock pin is driven from the same tree point as the functional one, which the idle rule for the enables makes harmless; CI step times in the README; the extraction comparison uses wires between neighbours.
     - The main testbench's random runs on the derivative, the gating assertions, sign-off's crossing check, the SRAM clock lead report, CI times, and the capacitance table in the integration notes.
     - passes
   * - MT-6
     - The section had the host-side collar's pin registers cleared at ``host_clk`` edges by the host reset's level, as the table pins are on ``clk``. The host reset asserts at once, so its level is an asynchronous path into those registers' data and into the collar's gate enable, which sign-off's crossing check lists as unnamed crossings (518 with MT-7's).
     - serious
     - The host-side collar's pin registers clear with the host reset, as the host half's own read port registers do. Port B only reads, so a clear inside the macro's hold window can upset a read word, which the flush discards, and never the array.
     - Sign-off's crossing check on the derivative, and the unit testbench's host resets at each phase.
     - passes
   * - MT-7
     - The collars clear their controls on the early reset and their enables on the core reset. Synthesis merged the two scan bypasses of the core reset synchronizer into one gate with a redundant term that joins ``rst_n`` to ``stage[1]`` past the ``scan_mode`` select, so the raw reset reached every register that the early reset clears.
     - serious
     - In the derivative the bypasses are kit multiplexer cells, which synthesis keeps.
     - Sign-off's crossing check on the derivative.
     - passes
   * - MT-8
     - The section's length bound was not the built sequence: its constants gave 11,777 cycles where it said 11,770, and the host sweep takes 518 ``host_clk`` cycles to done and the window buffers' read-back 257 cycles, not 530 and 256. A controller in its result's last cycle at a host reset's flush also stayed in its abort state with its gate shut.
     - minor
     - The plan gives the bound from the built sequence, 11,688 cycles at the nominal clocks, and the controller lets a result or abort in its last cycle end as it would.
     - The unit testbench's length runs at three host periods and its host reset at every offset around the result write.
     - passes
   * - MR-1
     - The section's reset paragraph said that the collars' pin registers have no asynchronous clear and are cleared at clock edges. Since MT-6 the host-side collar's pin registers clear with the host reset, which asserts at once, and since MT-7 the core reset synchronizer's bypasses are kit multiplexer cells, so the text no longer matched the RTL and said nothing of a clear inside port B's hold window.
     - minor
     - The plan (Memory-test derivative, After the test) and the interface notes describe each reset as built. A host reset's clear can reach port B's BIST pins inside the macro's hold window and upset the word being read, which the reset discards; port B has both write enables tied low, so it never writes the array.
     - The unit testbench's host resets at each step (``+test=resets +reset=host``) and sign-off's crossing check on the derivative.
     - passes
   * - MR-2
     - The project's SRAM models carry every memory-test run of the sign-off command, and the only support for their matching the kit's functional models was a comparison that no committed script ran. A model whose ``DOUT`` changed between reads would have gone unseen.
     - serious
     - ``make model-compare`` runs each project model beside the kit's model of the same macro under random pins on both ports, with the enables, the bit mask and ``BIST_EN`` switching, and compares ``DOUT`` after every edge and pin change.
     - ``make model-compare`` (about 2.6 million compares, none mismatched) and ``make model-compare-bad`` (port B's ``DOUT`` unknown between reads: 326,849 mismatches), both in CI.
     - passes
   * - MR-3
     - The derivative's five new load conditions had each been forced once by hand, so a later change that broke an assertion's tie to its event would not be seen.
     - minor
     - The cases are a table (``tests/cases/forced_loads_mbist.tsv``) run as the other derivatives' are, with the project's SRAM models and a run that sends a request.
     - ``make forced-loads-mbist``: 5 of 5 fire their assertions, in CI.
     - passes
   * - MR-4
     - A request that waits when a reset comes was kept through a host reset by the text alone, no run exercised it, and the outcome of a core reset was not stated. A flush that dropped the request, or a drain check that passed on the host pointer's reset value, would have started a test over the host's reports or lost the result unseen.
     - serious
     - The plan states the outcome of each reset behind windows and in the drain wait: a host reset keeps the request and its result is the first report after the reset; a core reset, alone or with the host reset, drops it with no test, and the tables are kept.
     - The unit testbench's ``+test=waiting`` runs for each reset, which failed on scratch copies of the RTL whose flush drops the request, whose drain check leaves out the host read pointer, or whose FIFO survives ``rst_n``.
     - passes
   * - MR-5
     - The report RAM's port A leads by 0.9 ns in the built tree, but the constraints gave every SRAM clock pin 0.6 ns of ideal latency, so synthesis and placement timed that port against a lead that the tree does not build, and the derivative's one skew lived in the flow's settings.
     - minor
     - The constraints give port A and its BIST clock pin 0.9 ns where the memory test is built (found by its controller), in both modes, and the tree builds the leads that the constraints name. The derivative was rebuilt with it.
     - ``write_sdc`` of both modes, before and after the tree, identical to the earlier constraints for all seven released designs and different only in those two latencies for the derivative; ``make mbist-revision-digest``; the own clock tree check with the 0.9 ns plan; sign-off.
     - passes
   * - MR-6
     - The power with no echoes of the low-power stepping and the three later derivatives is read from 89,000 to 91,500 ns of the workload run, and no run showed that window to lie after the last report.
     - minor
     - ``make idle-window`` runs each design's workload on its RTL with a monitor bound into the testbench: the last report comes 314 ns (low-power stepping) and 294 ns (the derivatives) before the window opens, and no reset edge falls inside it. The recorded figures stand.
     - ``make idle-window`` and ``make idle-window-bad`` (a window opening at 85,000 ns fails), both in CI.
     - passes
   * - MR-7
     - A request sent as the beat straight after a table-load packet's last data beat started the test while that word was still in the input unit's table port register, so every model table's ``BIST_EN`` switched at the edge at which the macro took the functional write, against the rule of a cycle idle on either side.
     - serious
     - A request also waits for the table port register to empty. The engines' table pin registers follow it by one edge and the enables switch two edges after the start, so the last table write ends a cycle before them (plan, Memory-test derivative, Request). The window buffers' and the report RAM's functional accesses end before the existing conditions pass.
     - The unit testbench's ``+test=loads`` at two host periods: requests straight behind each table's full packet and behind six windows and a short load, failing where the enables rise at a table write's edge; it failed on the earlier RTL. The derivative was laid out again and signed off (``runs/mbist.rst``, runs 7 to 9).
     - passes
