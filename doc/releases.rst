Releases
========

A release is named by its commit. Each row gives the designs it holds, the
sign-off runs that judged them and what stayed open.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Designs and revisions
     - Sign-off runs
     - Open at release
   * - 1.0
     - ``c753fb14cb9d3645e77a8f2521410fd407ffa7aa``
     - ``srr`` base (``design.json``) and its metal-only respin
       (``designs/srr_respin.json``), layouts from commit ``ba29d9e``
     - ``signoff/srr.toml`` and ``signoff/srr_respin.toml``: ``SIGNOFF PASS``
       with record 16 of 16, and ``--release`` ``SIGNOFF PASS`` on both
       (``runs/signoff.rst``)
     - size 55,335 cells against the planned 32,000, small hold margins
       (+0.027 ns shift, +0.095 ns func), one global-route track of margin at
       the third window buffer, IR fed at every TopMetal2 strap, density rules
       not run, mutants 15, 99, 28, 102 and 104 listed
   * - 1.1
     - ``9e5e68860ecc3ab3dfba356a13373c29e1c68e2f`` (clean-checkout CI on ``6f3dcbe``, documents only after it)
     - base and respin as in 1.0, rebuilt to the same DEFs; compact stepping
       ``srr_compact`` (``designs/srr_compact.json``), layout of commit
       ``7f800a1``
     - ``signoff/srr.toml``, ``signoff/srr_respin.toml`` and
       ``signoff/srr_compact.toml``: ``SIGNOFF PASS`` with record 16 of 16,
       and ``--release`` ``SIGNOFF PASS`` on all three (``runs/signoff.rst``,
       ``runs/compact.rst``)
     - as 1.0, and in the compact stepping: hold +0.083 ns (shift), the
       solver 1,688 cells over its own budget, mutants 13, 108 and 110 not
       proved, a 105% gcell where the request buses meet

   * - 1.2
     - ``80759a04b51f528d657c1eac257863539139caa9`` (layouts and sign-off runs of ``d8fea5e``, documents only after it)
     - base, respin and compact as in 1.1, rebuilt to the same netlists and
       DEFs; speed grade ``srr_fast`` (``designs/srr_fast.json``), layout of
       commit ``d8fea5e``
     - ``make signoff`` on a clean checkout of ``d8fea5e``: ``SIGNOFF PASS``
       on all four with record 16 of 16, and ``--release`` ``SIGNOFF PASS`` on
       all four (``runs/signoff.rst``, ``runs/fast.rst``)
     - as 1.1, and in the speed grade: hold +0.085 ns (shift), 19 gcell edges
       one track over the router's adjusted capacity east of the report RAMs,
       mutants 13 and 108 (and 109 of the base and respin) not proved
   * - 1.3
     - ``c307b766da0b718a9ecd6fed8336fc6664f7fd23`` (layouts and sign-off runs of ``3dba8ac``, documents only after it)
     - base, respin, compact and grade as in 1.2, rebuilt to the same netlists
       and DEFs; low-power stepping ``srr_lp`` (``designs/srr_lp.json``),
       layout of commit ``f8dd37c``, rebuilt to the same netlist and DEF
     - ``make signoff`` on a clean checkout of ``3dba8ac``: ``SIGNOFF PASS``
       on all five with record 16 of 16; ``--release`` ``SIGNOFF PASS`` on
       the base, the respin, the compact and the grade, and ``SIGNOFF FAIL``
       on the low-power stepping for its mutants alone (``runs/signoff.rst``,
       ``runs/lp.rst``)
     - as 1.2, and in the low-power stepping: the bench's own runs catch 25 of
       its 30 mutants (26 with the twin-peak testbench), three gcell edges one
       track over the router's adjusted capacity in a window-buffer channel,
       hold +0.058 ns (shift)
   * - 1.3.1
     - ``6c9e2f594c8c719443012f62eb50d727e4205feb`` (release runs of this commit)
     - the five designs of 1.3, the same netlists, DEFs and GDS; the low-power
       stepping's ``vectors`` run reads the locked ``basic`` stream followed by
       the twin-peak windows (``tests/cases/basic_twin``)
     - ``--release`` ``SIGNOFF PASS`` on all five (``runs/signoff.rst``,
       section Release 1.3.1); the low-power stepping's own runs catch 26 of
       30 and 17 of 20 mutants
     - as 1.3 without the low-power stepping's mutant item
   * - 1.4
     - ``0aa9d2f80d4d67ad0eb58648b149aa754423a350`` (layouts and sign-off runs of ``c6fe281``, documents only after it)
     - the five designs of 1.3.1, rebuilt to the same netlists and DEFs;
       merged-memory derivative ``srr_merged`` (``designs/srr_merged.json``),
       layout of commit ``a1c5358``, rebuilt to the same netlist and DEF
     - ``make signoff`` on a clean checkout of ``c6fe281``: ``SIGNOFF PASS``
       on all six with record 16 of 16; ``--release`` ``SIGNOFF PASS`` on all
       six (``runs/signoff.rst``, section Release 1.4, ``runs/merged.rst``)
     - as 1.3.1, and in the derivative: spares at 3.35% against the floor of
       3%, hold +0.078 ns (both modes), views' hold +0.021 ns, power with no
       echoes not measured
   * - 1.5
     - ``4485f1621688512d2bf9304e515113a13539b4aa``
       (layouts of ``d06e0fc``, sign-off runs of ``374354a``, documents
       only after them)
     - the six designs of 1.4, rebuilt to the same netlists and DEFs;
       tall-outline derivative ``srr_tall`` (``designs/srr_tall.json``),
       the merged-memory derivative's netlist in a 1:1.6 outline, layout of
       commit ``d75614f``, rebuilt to the same netlist and DEF
     - ``make signoff`` on a clean checkout: ``SIGNOFF PASS`` on all seven
       with record 16 of 16; ``--release`` ``SIGNOFF PASS`` on all seven
       (``runs/signoff.rst``, section Release 1.5, ``runs/tall.rst``)
     - as 1.4, and in the tall-outline derivative: spares at 3.16% against
       the floor of 3%, hold +0.016 ns at ``rst_n`` in shift (views
       -0.026 ns with an ideal input), global route clean only with its own
       routing settings; the kit's corner extraction rules disagree with the
       pattern rules that sign-off and the views use
   * - 1.6
     - ``9d26cdf69a3267969bcb2b44a2c9da6fd245c520``
       (layouts and sign-off runs of ``5a19782``, documents only after it)
     - the seven designs of 1.5, rebuilt to the same netlists and DEFs;
       memory-test derivative ``srr_mbist`` (``designs/srr_mbist.json``),
       the merged-memory derivative with a March C- test of its seven SRAMs
       through their BIST ports, layout of commit ``5a19782``, rebuilt to the
       same netlist and DEF
     - ``make signoff`` on a clean checkout: ``SIGNOFF PASS`` on all eight
       with record 16 of 16; ``--release`` ``SIGNOFF PASS`` on all eight
       (``runs/signoff.rst``, section Release 1.6, ``runs/mbist.rst``)
     - as 1.5, and in the memory-test derivative: spares at 3.16% against
       the floor of 3%, global route clean only with its own Metal2 reserve,
       the report RAM's port A at a lead of 0.9 ns, density rules not run;
       the base's and the respin's views miss shift hold by 0.005 ns with the
       driving cell
   * - 1.6.1
     - ``2c399450bef00fa2a543388bcf659bd69aab8c50``
       (layout of ``6ea1fe9``, release runs of ``d4578ae``, documents only
       after them)
     - the seven designs of 1.6, rebuilt to the same netlists and DEFs;
       memory-test derivative ``srr_mbist`` whose request also waits for the
       input unit's table port register, so that a request straight behind a
       table load no longer switches the BIST enables at a table write, laid
       out again with each SRAM clock pin's lead counted from its own port's
       registers, layout of commit ``6ea1fe9``, rebuilt to the same netlist
       and DEF
     - ``make signoff`` on a clean checkout of ``d4578ae``: ``SIGNOFF PASS``
       on all eight with record 16 of 16; ``--release`` ``SIGNOFF PASS`` on
       all eight (``runs/signoff.rst``, section Release 1.6.1,
       ``runs/mbist.rst``)
     - as 1.6, and window buffer 2's port B clock pin leads by 0.489 ns,
       0.039 ns inside the plan's band; 1.6's memory-test derivative starts a
       request straight behind a table load at the last table write and is
       replaced by this one
