Metal-only respin
=================

The respin adds the time-update clamp and the large-update flag to the routed
base, in metal and via layers only. ``make respin`` checks the base's
front-end digest, synthesizes each change's gates from the spare cell types,
and runs ``eco/clamp.tcl`` and then ``eco/flag.tcl`` on the base's routed
database. Each script places the gates on the nearest free spares, rewires
them, and reroutes only the nets it touched. ``make respin-equiv`` proves each
stage's netlist against the RTL with the changes made so far.

Stages
------

========  =====  ======  ========  ==========  ====  ===============================
Change    Gates  Spares  Nets      Router      Run   Equivalence with the RTL
                 used    rerouted  violations  time  (changes so far)
========  =====  ======  ========  ==========  ====  ===============================
Clamp     23     25      42        0           5 s   equivalent, ``SRR_TIME_CLAMP``
Flag      11     15      29        0           5 s   equivalent, both defines
========  =====  ======  ========  ==========  ====  ===============================

Besides its gates, the clamp takes two spare buffers that share the loads of
the delta register's sign bit, and the flag takes the spare flop, a small and
a strong buffer toward the queue's bit-63 pin, and one more fanout buffer.
All but two of the 40 spares come from the update stage cluster, and the two
others are buffers of regular clusters (``doc/spare_cells.csv``). No antenna
violation was left after either stage.

What the first runs found
-------------------------

* The spares carry dont_touch, which also bars new connections
  (ODB-0369). The script clears it on the spare it wires and sets it again.
* The repairs had given some spare inputs tie cells of their own, so a spare
  is now free when every input's driver is a tie cell, whatever the net's name.
* The flag's output port was named ``large``, a Verilog keyword, and came back
  escaped from synthesis. The port is now ``flag``, and the patch reader drops
  escapes.
* The stage from the delta register to the update register failed by
  0.927 ns against the base's 5.30 ns bound. That bound holds the reserve in
  the base; the respin spends the reserve, so its constraints
  (``SRR_REVISION`` respin) time the stage to the period.
* The queue's bit-63 pin missed hold by 0.008 ns with only the strong buffer
  behind the flop. A small spare buffer ahead of it gives the delay that the
  flow's hold repair gives the other data pins.
* Sign-off found the sign bit driving 23 pins, over the library's fanout of 8,
  once the clamp had moved the loads of bits 8 to 14 onto it. Every touched
  net is now held to eight loads with spare buffers.

Timing of the changed paths
---------------------------

From the flow's extraction of each final layout, slow corner, with the
constraints of each revision:

=============================================  ==================  ==================
Path, slow corner                              Base                Respin
=============================================  ==================  ==================
Delta register to update register, setup       +1.017 ns under     +1.289 ns against
                                               the 5.30 ns bound   the 7.30 ns period
                                               (3.0 ns reserve)
Flag flop to the queue's bit-63 pin, hold      (tie cell)          +0.083 ns
Delta register to the flag flop, setup         (no path)           +3.790 ns
=============================================  ==================  ==================

The clamp took about 1.7 ns of the reserve.

Sign-off and layer comparison
-----------------------------

``signoff run signoff/srr_respin.toml --record`` gave ``SIGNOFF PASS`` with 30
checks, ``frozen`` among them (ports, placement, base layers, clock tree, pins,
pin order and outline, with no exception). The layer comparison of the two
GDS (``make layer-compare``) is identical on every front-end and contact layer
and lists the changed metal and via layers in ``runs/signoff.rst``. It fails on
a copy of the respin with one cell moved by a site (Activ, GatPoly, Cont and
pSD differ), which the respin's configuration plants as a ``[[fault]]``.
