=====================================================================
Run record: antenna ECO on the release 1.0 layout
=====================================================================

:Date:     2026-12-22
:Commit:   7966ab2 (RTL of e1c7627, flow of release 1.0)
:Stages:   run 47: ``make gds NUM_CORES=12`` from an empty build folder at
           aae07c5, then, in the same build folder at 7966ab2, ``make
           signoff RECORD=1 NUM_CORES=12`` (antenna ECO, final stage, GDS,
           sign-off of ``signoff/bdec_eco.toml`` and the project's own
           steps); the strict antenna deck on the release 1.0 GDS of the
           same build

1 Build
=======

The flow scripts, RTL, constraints, bench and cases are the same at aae07c5
and 7966ab2, so the release 1.0 stages of run 47 are those that 7966ab2 builds.
They were made first, from an empty build folder, because the ECO scripts
were written while they ran. Run 47 is therefore not a sign-off from an empty
build folder at one commit, which release 1.1 still needs.

2 Cause
=======

The strict copy of the kit's antenna deck (``make antenna-strict``) fails on
the release 1.0 GDS of run 47 with 20 markers, four on each layer from Metal3
to TopMetal2, on two gates::

    antenna-strict: Ant.b_Metal3 in bdec at (322.06, 338.82) to (322.19, 339.38), cumulative ratio 274.0
    antenna-strict: Ant.b_Metal3 in bdec at (1453.31, 2061.22) to (1453.43, 2062.21), cumulative ratio 207.0
    antenna-strict: 20 markers over the ratio limit of 200

Both gates lie inside SRAMs, under ``u_bb0`` ``B_ADDR[7]`` and ``u_di1``
``A_ADDR[7]``. The estimate of ``eco/antenna_nets.py`` on the same database
gives 273.7 and 206.7 for these pins, with the driver joined on Metal4. The
router's own check (``check_antennas -net ... -verbose``) shows why its repair
left them::

    Pin:   u_bb0/u_macro/B_ADDR[7] (RM_IHPSG13_2P_1024x32_c2_bm_bist)
      Layer: Metal3
        Cumulative area ratio:  191.20
        Required ratio:  200.00 (Cumulative area)

It adds the routed ratio alone. The macro's LEF gives the pin its own
cumulative ratio inside the macro, ``ANTENNAMAXAREACAR 82.440129 LAYER
Metal2``, and 191.2 + 82.4 = 273.6. For ``u_di1`` ``A_ADDR[7]`` the figures are
143.9 and 72.5.

3 Change
========

Every SRAM input whose estimate reaches 100 gets a diode: 81 inputs on all 14
macros, from 11 on ``u_bb0`` and ``u_di6`` to 2 on ``u_di3``. Their drivers join
them on Metal3 (52), Metal4 (25) and Metal5 (4). The diodes were legalized 43.7
to 94.4 um from their pins (median 55.4 um), outside the 40 um halo.

+-----------------------------------+-------------+-------------+
| Item                              | Release 1.0 | Run 47      |
+===================================+=============+=============+
| Cells (sign-off, placed)          | 65,496      | 65,577      |
+-----------------------------------+-------------+-------------+
| Cells moved, removed, resized     | --          | 0, 0, 0     |
+-----------------------------------+-------------+-------------+
| Nets whose wire changed           | --          | 199 (79 with|
|                                   |             | a diode, 93 |
|                                   |             | clock nets, |
|                                   |             | 27 others); |
|                                   |             | sign-off    |
|                                   |             | counts 219  |
+-----------------------------------+-------------+-------------+
| Signal wire length                | 4,660,778 um| 4,661,508 um|
+-----------------------------------+-------------+-------------+
| Signal vias                       | 471,097     | 471,326     |
+-----------------------------------+-------------+-------------+
| Router violations after the ECO   | --          | 0           |
+-----------------------------------+-------------+-------------+
| Antenna repair rounds             | --          | 0           |
+-----------------------------------+-------------+-------------+
| Strict estimate, worst SRAM input | 273.7       | 163.3       |
+-----------------------------------+-------------+-------------+

The ECO stage took 709 s and the final stage 109 s at 12 threads. The detailed
router also rerouted clock root nets and neighbours of the touched nets, as it
does on any incremental route; their wire changed by 730 um in all.

4 Result
========

Run 47 signed off the ECO with SIGNOFF PASS (``bdec-eco``, 29 checks
passed, the lock not applicable in its clone) and the strict deck gave no
marker on the ECO's GDS. Run 48 repeated the same ECO from an empty build
folder with the same cells, wire and via counts. Its margins against
release 1.0 are given in *Run record: release 1.1*, section 3.
