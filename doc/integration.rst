=======================
bdec Integration Notes
=======================

bdec is a flat hard block for IHP SG13G2 that decodes the GSM/EDGE uplink
bursts of 12 carriers. It takes a 32-bit sample stream on a 26 MHz clock and
sends decoded blocks on a 32-bit valid/ready stream on a 104 MHz clock. These
notes give what the chip needs to place, supply, clock, reset and test it. The
ports and their behaviour are specified in *bdec Interface*.

1 Outline and pins
==================

The outline is a rectangle with a 1.6:1 aspect ratio at 56% utilization. The
first outline, sized from the planned cell area, was too small for the cells as
built, and the outline was derived again (*bdec Specification*, section 10). It
is frozen at a die of 3,765.60 x 2,362.50 um (8,896,230 um2) with a core of
3,756.00 x 2,347.38 um (*bdec Physical Design*, section 1), and the chip must
reserve that outline. The pins are placed as the following table lists.

.. list-table::
   :header-rows: 1
   :widths: 11 49 40

   * - Edge
     - Pins
     - Height along the edge
   * - west
     - ``fe_clk``, ``fe_rst_n``, ``fe_valid``, ``fe_data``
     - band of the burst buffers
   * - east
     - ``clk``, ``rst_n``
     - east connector between the two logic bands
   * - east
     - output stream, scan and BIST pins
     - upper logic band
   * - north, south
     - none
     - supply taps only

Signal pins are on Metal3, 5.04 um apart. Signals inside the block use Metal1 to
TopMetal1, including tracks over the macros. TopMetal2 carries supply only,
so the chip may route nothing across the block on that layer except the supply
connection.

2 Supply
========

The block has one supply, ``VDD`` at 1.2 V, and one ground, ``VSS``. The
macros' array supply is joined to ``VDD`` inside the block. Supply enters only
at five taps per rail on TopMetal2, where the chip's core ring drops in. Each
rail has three taps on the north edge and two on the south edge, placed as
pairs with VDD on the west side, at the positions in the following table.

===== ============= ======================================
Edge  Taps per rail Position along the edge, from the west
===== ============= ======================================
north 3             1/6, 1/2 and 5/6 of the die width
south 2             1/3 and 2/3 of the die width
===== ============= ======================================

The north edge carries more taps because the deinterleave row along it draws
more than the burst-buffer row along the south edge. The current of each tap at
peak load is given in *bdec Power Grid*, section 2.2. The block's grid is
designed to hold its static drop within 2% of 1.2 V per rail at 1.25 times
peak power, measured from the taps, and this is signed off on the routed
block. The chip's drop up to the taps adds to it, so the chip's budget for the
block must leave that share to the block.

Peak load is the larger of two workloads: memory BIST on all 14 macros at once,
and a sustained run of back-to-back MCS-9 blocks on four carriers. Memory BIST
is the larger by far, as *bdec Power Grid*, section 2.1, shows.

3 Clocks
========

The clocks are listed in the following table.

========== ========= ============================ ===============================
Port       Frequency Source                       Relation
========== ========= ============================ ===============================
``clk``    104 MHz   8 times the 13 MHz reference core clock, also the BIST clock
``fe_clk`` 26 MHz    the digital front end        asynchronous to ``clk``
both       25 MHz    the chip's scan clock        scan shift only
========== ========= ============================ ===============================

The block contains no clock generator. Its clock gates, in every unit and
memory wrapper, create no generated clocks, and their test enable is
``scan_en``. The clocks cross only through internal two-port buffers and
two-flop synchronizers, so the chip needs no relation between ``clk`` and
``fe_clk``. The port budgets count from the mean arrival of the clock at the
block's registers, and the Liberty view gives that arrival as the latency of
each clock port.

4 Resets
========

``rst_n`` and ``fe_rst_n`` are active low and may be asserted at any time,
asynchronously, and released in either order. Each is released through a
synchronizer inside the block, so the chip needs no release timing. A normal
start-up proceeds as follows.

1. Hold both resets asserted while both clocks run, with ``test_mode``,
   ``scan_en``, ``bist_en`` and ``bist_start`` at 0.
2. Release both resets.
3. Send the configuration words of every channel in use.
4. Send the start word, a timeslot-end word that comes at least 100 ``fe_clk``
   cycles after the later release (*bdec Interface*, section 6.1), then the
   stream.

A reset of one domain alone is allowed in operation. A core-only reset loses the
blocks queued for output and keeps the configuration. A front-end reset clears
the configuration, which must then be sent again, and closes every partly
received block as incomplete.

5 Memory BIST
=============

BIST runs at 104 MHz on ``clk`` and is controlled from the chip's test
controller through ``bist_en``, ``bist_start``, ``bist_done`` and ``bist_fail``.
The sequence of *bdec Interface*, section 4, must be followed exactly,
because the macros forbid any access in the cycle before and after their BIST
enable changes. In particular ``bist_en`` changes only while both resets are
asserted, and ``fe_rst_n`` stays asserted through the test. The length of a
test is given in *Memories and BIST*, section 2.3. All 14 macros run at once,
which is one of the two peak loads of section 2.

6 Scan
======

The block has eight scan chains, seven on ``clk`` (chains 0 to 6) and one on
``fe_clk`` (chain 7), with inputs ``scan_in`` and outputs ``scan_out``. Shift
runs at 25 MHz on both clocks with ``test_mode`` at 1 and ``scan_en`` at 1.
With ``test_mode`` at 1 the reset ports act directly, and every macro is held
disabled. The chain order and lengths are part of the hand-off netlist and the
scan report.

7 Hand-off views
================

The views of the following table are handed over. They are written from the
final routed database.

======= ==========================================================================================
View    Content
======= ==========================================================================================
GDS     the layout, for merging into the chip
LEF     the abstract with pins, blockages and the supply taps
Liberty timing views at the slow (1.08 V, 125 C) and fast corners, written one corner to a session
netlist the final Verilog netlist with scan
SPEF    the extracted parasitics at the slow and fast corners
SDC     constraints for each mode (``func``, ``shift``, ``bist``)
======= ==========================================================================================

The SDC files state the clocks, the port budgets of *bdec Specification*,
section 9.4, and the case analysis of each mode. Every timing exception in them
carries its reason. The SRAM timing comes from the kit's Liberty views of the
macros at both corners.

8 Status
========

The block is at the trial netlist stage, and sign-off is open. The following
table gives the stage reached by each part of the work.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Part
     - Stage
   * - RTL and bench
     - Every unit is joined at the top. The nine runs of the top-level bench
       pass at three and at four lanes. Their coverage and mutant figures are
       given in *bdec Test Plan*, section 9.
   * - Synthesis and placement
     - The flow runs from synthesis through the power grid and scan to
       placement. At four lanes the placed design overfills the first
       outline, and the outline is being derived again.
   * - Clock tree, routing and sign-off
     - Not yet run, so no routed database exists and none of the views of
       section 7 has been written.
   * - Power grid
     - Built by the flow. Static drop and current density on the two peak
       workloads are estimated on the placed database (*bdec Power Grid*). The
       sign-off IR check waits for a routed database.

The README lists which targets are met.
