=====================================================================
Run record: SRAM input diodes chosen from the global route
=====================================================================

:Date:     2026-12-23
:Commit:   6c7e6f6+ (``flow/macro_antennas.tcl`` and ``flow/grt.tcl`` of
           the working tree)
:Stages:   the diode step of the global route stage on a copy of the
           release 1.0 global route database (``6_2_grt.odb``), with its
           fill taken out first and placed again after, at three threads

1 Cause
=======

The 117 MHz grade rebuilds the whole flow, so the diodes that the antenna
ECO of release 1.1 added to 81 SRAM inputs must come from the flow itself.
The router's antenna check still leaves out the macro's own ratio of each
input, so the global route stage chooses them from the net's guides and the
macro LEF before detailed routing (*bdec Physical Design*, section 9).

2 Selection
===========

With the joining layer of the driver left out, as on the routed database,
the guides give a lowest estimate of 52.4 among the 81 inputs, and a limit
of 100 selects 116 inputs and only 69 of the 81. Six of the 81 are joined to
their driver one layer lower by the guides than by the routed wire, and nine
are on nets that the timing rounds after routing changed. Counting the
joining layer as well, the lowest of the 81 is 94.3, so the stage selects at
90. The stage's own lines::

    macro antenna: 4124 macro inputs, worst estimate 349.9 at u_di6/u_macro/A_ADDR[5], 680 at 90 or more
    macro antenna: 680 diodes placed, farthest 110.8 um from its pin
    macro antenna: after the diodes, worst estimate 156.3 at u_di6/u_macro/A_ADDR[5], 0 at 200 or more

The step took 13 s. ``check_placement`` passed after fill, every diode pin
is on a net, and the router's own check on the guides counted 81 nets over
their ratio, against 83 in the release's own global route stage. The
figures before and after the diodes are compared in the following table.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - Diodes at SRAM inputs
     - 0
     - 680
   * - ECO inputs selected
     - --
     - 81 of 81
   * - Worst estimate, joining layer as the guides give it
     - 299.7
     - 156.3
   * - Inputs at 200 or more, same estimate
     - 5
     - 0

The same step with a limit of 1,000 placed no diode and stopped with
``5 macro inputs reach the strict antenna limit of 200 after the diodes``,
and on the clock tree database, which has no global route, it stopped with
``no global route in the database``.

3 Place in the Stage
====================

The step was first placed after the router's antenna repair and before
fill. On the copy, with the whole design routed again in the session first,
the parasitics estimate that follows the step stopped::

    [ERROR EST-0104] inconsistent parasitics state

Placed ahead of timing repair, with a whole global route after the diodes,
``repair_design`` stopped on the same error, while the same session without
the step went on into setup repair. The step therefore ends the stage,
after its timing reports, with the fill taken out and placed again. That
tail of ``flow/grt.tcl`` ran on the copy after a whole global route and a
parasitics estimate in the same session, and wrote its database::

    macro antenna: 4124 macro inputs, worst estimate 355.9 at u_tb/u_macro/A_ADDR[9], 660 at 90 or more
    macro antenna: 660 diodes placed, farthest 111.9 um from its pin
    macro antenna: after the diodes, worst estimate 169.5 at u_di6/u_macro/A_ADDR[9], 0 at 200 or more

The route of that session differs a little from the release's, so 660
inputs are selected there instead of 680. Stage repair does not see the
diodes' load. On the copy, the slew, capacitance and fanout report after the
diodes listed 15 violators against 6 in the release's own stage, among them
SRAM inputs at up to 0.64 ns against the macro's 0.60 ns (``u_di6``
``A_MEN``).

4 Not Run
=========

Detailed routing of the copy was not run. It took 36 minutes at 12 threads
for release 1.0, and at three threads it would have ended after the time set
for this change. The strict deck, timing on the diodes' extra load and the
flow's own rebuild at 117 MHz were not run either, so the effect of the 680
diodes on routing near the macro pin edges and on the macro input timing is
not yet known. The whole global route stage was started on a copy of the
release clock tree database and stopped by hand after 34 minutes, still in
its first setup repair at the 117 MHz period.
