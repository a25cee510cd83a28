====================================================
Run record: clock slew rule and lead re-timing trial
====================================================

:Date:     2026-12-21
:Commit:   657b234 with the working copy of ``flow/eco.tcl`` that became
           43fd636, plus the re-timed lead trim described below
:Stages:   first ECO round alone (``flow/eco.tcl``, 4 threads) on the routed
           database and extraction of run 26, in a build folder of its own
           (run 28)

1 Purpose
=========

Run 27 failed sign-off's clock slew on one pin::

    fail slew/func/typ_1p20V_25C: 173.68 ps (at most 150), u_blind_detector/detect_tsc[1]$_DFFE_PP_/CLK; 1 of 8759 pins over

On run 26's final database with its extraction the pin had 284 ps at slow.
Its leaf buffer (``sg13g2_buf_8``) drove 0.33 pF of wire to three far-sink
buffers and this flop; the flop was 330 um from the buffer, inside the
first round's 400 um far-sink distance, so no rule had touched it. The
ratio of typical to slow slew on this pin is 0.61.

Run 26 had also ended with 5 of 36 macro clock pins outside the lead window
of review finding R6, where the trim's fixed delay estimates had overshot.
This run tried two changes to the first ECO round:

- every register clock pin with more than 0.2 ns of slew at slow (about
  122 ps at typical) gets a buffer beside it;
- the lead trim times the lead again after each change to a pin (up to three
  times) instead of trusting the estimates.

2 Results
=========

The slew rule found three pins::

    ECO: u_bb1/write_q$_DFF_PN0_/CLK clock slew 0.203 ns at slow
    ECO: u_blind_detector/detect_tsc[1]$_DFFE_PP_/CLK clock slew 0.282 ns at slow
    ECO: u_softbit_writer/store_address[6]$_DFF_P_/CLK clock slew 0.230 ns at slow
    ECO: 3 register clock pins over 0.200 ns of slew at slow buffered

After the round, on its own extraction, the worst register clock pin was
``u_fe_ingest/mode[0]`` at 0.217 ns at slow (about 132 ps at typical); the
second round, not run here, would buffer it as well.

The re-timed trim reported every trimmed pin within 0.062 ns of the target,
but after routing the round ended with hold at slow of -0.605 ns (run 26's
first round: -0.080 ns)::

    after the ECO
    slow hold: worst -0.605 ns, total -28.910 ns
    fast hold: worst -0.296 ns, total -25.691 ns

The worst path ends at ``u_di0/u_macro/A_DIN[2]``: the macro clock pin now
lags its registers by 0.12 ns at slow (3.21 against 3.09 ns), against a
hold time of 1.00 ns. Its clock path after the trim::

    3    0.52    0.79    0.48    0.99 ^ clock_branch_13/X (sg13g2_buf_4)
    1    0.00    0.06    1.45    2.44 ^ clock_trim_1_13/X (sg13g2_dlygate4sd3_1)
    1    0.00    0.07    0.61    3.05 ^ clock_trim_1_14/X (sg13g2_dlygate4sd3_1)
    1    0.01    0.05    0.16    3.21 ^ clock_branch_13_end/X (sg13g2_buf_4)

The trim had taken out delay cells beside the branch buffer, which handed
the branch's long wire to the net in front of them. That wire is not in the
extraction until the net is routed again, so the re-timed lead looked right
and two more delay cells went in; routed, the first of them sees 0.79 ns of
input slew and takes 1.45 ns instead of 0.62 ns.

3 Outcome
=========

The slew rule went into both ECO rounds (43fd636). The re-timed trim was
left out and the trim keeps its fixed estimates, as in run 26. The sixth
pass's first ECO round, started with the re-timed trim, was stopped and
started again without it.
