=================
Memories and BIST
=================

Every SRAM macro of bdec sits in a wrapper that registers all of its inputs
and captures its read data in a register at the pins. Each wrapper also holds
the BIST collar of its macro. One controller runs a March C- test on all 14
macros at once through the macros' BIST ports. Clock gates, synchronizers and
reset synchronizers have small wrappers of their own, described in section 3.

1 Memory wrappers
=================

1.1 Instances
-------------

The wrappers in ``bdec`` are listed in the following table. The macro inside
each wrapper is the instance ``u_macro``, and the BIST collar is ``u_collar``.

================== =========== ===================================== ================
Instances          Wrapper     Macro                                 ``bist_fail`` bit
================== =========== ===================================== ================
``u_bb0..u_bb3``   ``sram_2p`` ``RM_IHPSG13_2P_1024x32_c2_bm_bist``  0 to 3
``u_di0..u_di8``   ``sram_1p`` ``RM_IHPSG13_1P_1024x64_c2_bm_bist``  4 to 12
``u_tb``           ``sram_1p`` ``RM_IHPSG13_1P_1024x64_c2_bm_bist``  13
================== =========== ===================================== ================

1.2 Access timing
-----------------

A request presented in cycle n is registered in the wrapper at the end of n,
and the macro takes it at the end of n+1. Read data is captured in the
wrapper's register at the end of n+2 and is available from that register in
cycle n+3. It holds until the data of the next read arrives. Requests may
follow in every cycle. The address and data registers are clocked through a
clock gate only in a cycle with a request, and the read-data register only in
the cycle in which a read returns, so an idle macro draws no clock power in
its wrapper. The read access of the macros at the slow corner
(*bdec Specification*, section 9.2) leaves no room for logic between the macro
pins and a register.

Writes always write the whole word. The bit masks are tied to all ones on the
ports that write and to zero on those that do not. A read and a write in the
same cycle of ``sram_1p`` is a write-through, which no unit uses.

1.3 Ports
---------

The ports of ``sram_1p`` are listed in the following table. All are on the
core clock.

================== === ===== ==================================================
Port               Dir Width Function
================== === ===== ==================================================
``clk``            in  1     core clock, also the macro's ``A_CLK``
``rst_n``          in  1     synchronized core reset
``test_mode``      in  1     blocks both memory enables at the pins
``scan_en``        in  1     opens the wrapper's clock gates for scan shift
``read_enable``    in  1     read request
``write_enable``   in  1     write request
``address``        in  10    word address
``write_data``     in  64    write word
``read_data``      out 64    read word, from the register at the pins
``bist_clk``       in  1     gated BIST clock of the collar
``bist_en``        in  1     BIST mode, straight to ``A_BIST_EN``
``bist_read``      in  1     BIST read, from the controller
``bist_write``     in  1     BIST write, from the controller
``bist_address``   in  10    BIST address, from the controller
``bist_data``      in  1     BIST background bit, from the controller
``bist_check``     in  1     compare ``read_data`` in this cycle
``bist_expect``    in  1     expected background bit
``bist_fail``      out 1     sticky fail flag of the collar
================== === ===== ==================================================

``sram_2p`` has the same core-clock and BIST ports, with the read port only
on the core clock and a write port on the front-end clock. Its own ports are
listed in the following table.

=================== === ===== =================================================
Port                Dir Width Function
=================== === ===== =================================================
``write_clk``       in  1     ``fe_clk``, the macro's ``A_CLK``
``write_rst_n``     in  1     synchronized front-end reset
``write_enable``    in  1     write request on port A
``write_address``   in  10    port-A word address
``write_data``      in  32    port-A word
``clk``             in  1     core clock, ``B_CLK`` and both BIST clocks
``rst_n``           in  1     synchronized core reset
``read_enable``     in  1     read request on port B
``read_address``    in  10    port-B word address
``read_data``       out 32    port-B word, from the register at the pins
=================== === ===== =================================================

Port A is only written and port B only read, so ``A_DOUT`` is left open, and
``A_REN``, ``B_WEN`` and the port-B data and mask inputs are tied low.

1.4 Memory enables and the BIST_EN rule
---------------------------------------

The macros allow no read or write in the cycle before and the cycle after
``BIST_EN`` changes. ``bist_en`` changes only while both resets are asserted.
The wrappers make sure that no access comes near such a change:

- ``MEN`` and ``BIST_MEN`` come from flops that reset to 0, through a gate that
  holds them low while ``test_mode`` is 1. Scan shift toggles every flop, and
  the gate keeps those toggles away from the macros.
- ``A_BIST_EN`` and ``B_BIST_EN`` are driven from the ``bist_en`` port without a
  flop, so no scan flop can change them.
- Each port clock has an assertion in the wrapper. At every rising edge it
  checks that ``MEN`` and ``BIST_MEN`` were low at the previous edge and are low
  at this one when ``bist_en`` changed in between, and low at the next edge.
  The flops that hold the previous values exist for the assertion alone, and
  synthesis reads the RTL with assertions ignored.

``A_DLY`` and ``B_DLY`` are tied to 1, as the macro datasheets require.

2 Memory BIST
=============

2.1 Structure
-------------

``mbist_ctrl`` (instance ``u_mbist_ctrl``) steps through the March elements and
broadcasts one operation per cycle to the 14 collars: read, write, address,
background bit, and three cycles later the compare strobe with the expected
bit. Each ``mbist_collar`` registers the operation into the BIST pins of its
macro. The background is solid, so one flop drives every data pin. The 2P
macros are written through the port-A BIST pins and read through the port-B
BIST pins, both on ``clk``. The collar compares its wrapper's read-data
register with the expected bit on every pin and sets its fail flag on a
mismatch. The controller and the collars run on ``bist_clk``, the core clock
gated by ``bist_en`` (``u_bist_clock_gate``), so they draw no clock power in
normal operation.

2.2 March C-
------------

The elements of the test are listed in the following table. Each address
takes one cycle for each operation, so the test issues 10,240 operations.

======= ========== ========== ======
Element Order      Operations Cycles
======= ========== ========== ======
0       ascending  w0         1,024
1       ascending  r0, w1     2,048
2       ascending  r1, w0     2,048
3       descending r0, w1     2,048
4       descending r1, w0     2,048
5       ascending  r0         1,024
======= ========== ========== ======

The read and the write of one address fall in consecutive cycles, so a 2P
macro never sees a read and a write of one address in the same cycle. The
test finds stuck-at, transition, address-decoder and inter-word coupling
faults. With solid backgrounds it does not look for coupling between the bits
of one word.

2.3 Timing
----------

An operation broadcast in cycle n reaches the BIST pins in n+1, is taken by the
macro at the end of n+1, is captured in the wrapper's read-data register at the
end of n+2 and is compared in n+3. The fail flags are registered once more in
the controller before they reach ``bist_fail``. After the last operation the
controller waits seven cycles, so the last access is followed by idle cycles,
and then raises ``bist_done``. It rises at the 10,248th rising edge of ``clk``
after the edge that first reads ``bist_start`` high, 87.6 us at 117 MHz
(98.5 us at 104 MHz).

2.4 Sequence at the ports
-------------------------

The test is run in the following steps.

1. Assert ``rst_n`` and ``fe_rst_n``, then raise ``bist_en``.
2. Release ``rst_n`` and keep ``fe_rst_n`` asserted for the whole test.
3. Raise ``bist_start``. The controller starts at the first edge at which it
   sees ``bist_start`` and ``bist_en`` high after the reset synchronizer
   has released, so the first access comes at least three cycles after the
   release. With ``test_mode`` at 1 the synchronizer is bypassed, and
   ``bist_start`` is read from the first rising edge of ``clk`` after ``rst_n``
   rises.
4. Wait for ``bist_done``, then read ``bist_fail``. Both hold until ``rst_n``
   is asserted.
5. Assert ``rst_n``, lower ``bist_en``, and release both resets.

3 Clock gate and synchronizers
==============================

The small wrappers are listed in the following table.

================ ================================ =================================================
Wrapper          Ports                            Function
================ ================================ =================================================
``clock_gate``   ``clk``, ``enable``,             ``sg13g2_slgcp_1``. The cell latches ``enable``
                 ``scan_en``, ``gated_clk``       while ``clk`` is low, and ``scan_en`` opens the
                                                  gate for shift.
``sync_2ff``     ``clk``, ``rst_n``, ``d``, ``q`` Two flops, ``stage1`` and ``stage2``, reset to
                 (parameter ``WIDTH``)            0, for levels only. ``stage1`` is the only flop
                                                  that samples the other clock and is kept out of
                                                  scan.
``reset_sync``   ``clk``, ``rst_n``,              Asynchronous assertion and release at the second
                 ``test_mode``, ``reset_n``       edge. In test mode ``rst_n`` passes straight
                                                  through, so scan shift cannot reset the chains.
================ ================================ =================================================

The synchronizers of the timeslot handshake are ``u_fe_status_sync``
(``req[1:0]`` and ``fe_up`` into the core clock) and ``u_core_status_sync``
(``ack[1:0]`` and ``core_up`` into the front-end clock). The reset
synchronizers are ``u_fe_reset_sync`` and ``u_core_reset_sync``.

4 Verification
==============

``tests/unit/fe/mbist_tb.sv`` runs the test through the ``bdec`` top with the
kit's macro models. The runs are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Run
     - Result
   * - no fault
     - ``bist_done`` at the 10,248th edge after the start, no fail bit
   * - stuck-at-0 read bit in BB0, BB2, DI0, DI5 and TB, one at a time
     - only the fail bit of that macro set
   * - second pass with ``test_mode`` at 1
     - every fail bit set, because test mode holds every memory enable low
       (a wrapper without that block leaves its bit clear)
   * - ``bist_en`` dropped in mid-test
     - the wrapper assertion fails
   * - expected mask wrong
     - the bench fails

The bench also checks that ``bist_done`` and ``bist_fail`` are cleared by
``rst_n``. The no-fault run also passes under Icarus Verilog.

5 Size
======

The cell counts from a Yosys synthesis of each part alone to the kit's
slow-corner library, before scan insertion, are listed in the following table.
They are estimates, and the flow's synthesis of the whole block is given in
*bdec Specification*, section 6.1. A wrapper's count includes its collar.

=========================== ====== ========== ================
Part                        Cells  Flip-flops Count in bdec
=========================== ====== ========== ================
``sram_1p`` with collar     233    155        10
``sram_2p`` with collar     140    101        4
``mbist_collar``, 64 bits   83     14         in each ``sram_1p``
``mbist_collar``, 32 bits   48     14         in each ``sram_2p``
``mbist_ctrl``              128    55         1
BIST in total               1,150  251
=========================== ====== ========== ================
