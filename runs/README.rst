=========
bdec Runs
=========

Every run that decided something is listed in the following table, newest
last. Timing is setup at the slow corner unless the column says otherwise, and
area is the standard-cell area without fill. Hold is the worst hold slack at
the slow corner. A commit marked + stands for the working tree after that
commit, with flow scripts not yet committed. DRC is the detailed router's
violation count, and the antenna nets that remain are given in the records.
"clean" means no violating endpoint, and a dash means that the run gave no
figure for the column.

+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| No | Run              | Commit   | Stage reached  | WNS ns   | TNS ns   | Hold ns   | Overflow | DRC | Area mm2 | Record                                 |
+====+==================+==========+================+==========+==========+===========+==========+=====+==========+========================================+
| 1  | first placement, | 1042272  | placement      | -0.088   | -2.57    | -0.64     | --       | --  | 1.065    | 2026-12-20-placement-first.rst         |
|    | EQ_LANES = 4     |          |                |          |          | (no tree) |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 2  | placement,       | fff5e48+ | placement      | -0.190   | -26.916  | --        | --       | --  | 1.040    | 2026-12-20-placement-three-lanes.rst   |
|    | EQ_LANES = 3,    |          |                |          |          |           |          |     |          |                                        |
|    | first outline    |          |                |          |          |           |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 3  | stock clock tree | 63da0ca+ | clock tree     | -3.726   | --       | --        | --       | --  | --       | 2026-12-20-clock-tree-stock.rst        |
|    |                  |          |                | (before  |          |           |          |     |          |                                        |
|    |                  |          |                | repair)  |          |           |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 4  | ABC_AREA = 1,    | 63da0ca+ | placement      | -0.038   | -0.464   | --        | --       | --  | 1.040    | 2026-12-20-synthesis-script.rst        |
|    | core 3,738 x     |          |                |          |          |           |          |     |          |                                        |
|    | 2,336 um         |          |                |          |          |           |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 5  | ABC_AREA = 0,    | 63da0ca+ | placement      | +0.023   | 0        | --        | --       | --  | 1.077    | 2026-12-20-synthesis-script.rst        |
|    | core 3,738 x     |          |                |          |          |           |          |     |          |                                        |
|    | 2,336 um         |          |                |          |          |           |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 6  | own trunks,      | 63da0ca+ | clock tree     | -4.275   | --       | --        | --       | --  | --       | 2026-12-20-scan-enable-multicycle.rst  |
|    | scan_en at one   |          |                | (before  |          |           |          |     |          |                                        |
|    | core period      |          |                | repair)  |          |           |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 7  | own trunks,      | 63da0ca+ | clock tree     | --       | --       | -84.647   | --       | --  | --       | 2026-12-20-scan-enable-multicycle.rst  |
|    | scan_en -end 4,  |          |                |          |          |           |          |     |          |                                        |
|    | -hold 3          |          |                |          |          |           |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 8  | own trunks,      | ad6e44d+ | clock tree     | clean    | --       | -0.041    | --       | --  | 1.173    | 2026-12-20-clock-tree-trunks.rst       |
|    | final outline    |          |                |          |          | (TNS      |          |     |          |                                        |
|    |                  |          |                |          |          | -0.107)   |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 9  | global route     | ad6e44d+ | global route   | -0.116   | -0.554   | -0.433    | 0        | --  | --       | 2026-12-20-global-route.rst            |
|    |                  |          |                |          |          | (fast     |          |     |          |                                        |
|    |                  |          |                |          |          | -0.230)   |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 10 | split tree nets, | ad6e44d+ | clock tree     | -0.025   | -0.049   | clean     | --       | --  | 1.174    | 2026-12-20-clock-tree-fixes.rst        |
|    | sink buffers     |          |                |          |          |           |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 11 | detailed route,  | ad6e44d+ | detailed route | --       | --       | --        | --       | 0   | --       | 2026-12-20-detailed-route.rst          |
|    | first attempt    |          | (stopped in    |          |          |           |          |     |          |                                        |
|    |                  |          | antenna        |          |          |           |          |     |          |                                        |
|    |                  |          | repair)        |          |          |           |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 12 | detailed route,  | 26f3875+ | GDS            | -0.009   | -0.015   | -0.433    | --       | 0   | 1.180    | 2026-12-20-detailed-route.rst          |
|    | final, GDS       |          |                |          |          | (fast     |          |     |          |                                        |
|    |                  |          |                |          |          | -0.195)   |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 13 | whole sign-off   | 26f3875+ | sign-off (drc  | -0.470   | -5.32    | -0.312    | --       | --  | 1.180    | 2026-12-20-signoff-first.rst           |
|    | of run 12        |          | not finished)  |          |          | (fast     |          |     |          |                                        |
|    |                  |          |                |          |          | -0.176)   |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 14 | second pass to   | e90aa55  | global route   | -0.198   | -0.972   | -0.009    | 0        | --  | 1.241    | 2026-12-20-second-pass-tree.rst        |
|    | global route,    |          |                |          |          |           |          |     |          |                                        |
|    | sign-off RC,     |          |                |          |          |           |          |     |          |                                        |
|    | gate copies      |          |                |          |          |           |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 15 | RTL proof on the | 885707d+ | logic check    | --       | --       | --        | --       | --  | --       | 2026-12-20-rtl-proof.rst               |
|    | scan database,   |          |                |          |          |           |          |     |          |                                        |
|    | naming hook      |          |                |          |          |           |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 16 | route and ECO of | 2f3a67d  | GDS            | clean    | 0        | clean     | --       | 0   | 1.246    | 2026-12-20-eco-signoff.rst             |
|    | run 14           |          |                |          |          |           |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 17 | whole sign-off   | 2f3a67d  | sign-off       | +0.149   | 0        | +0.039    | --       | 0   | 1.246    | 2026-12-20-eco-signoff.rst             |
|    | of run 16        |          |                |          |          | (fast)    |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 18 | third pass,      | 22e7cc7  | GDS            | clean    | 0        | -0.002    | 0        | 0   | 1.266    | 2026-12-20-third-pass.rst              |
|    | frozen RTL       |          |                |          |          | (fast     |          |     |          |                                        |
|    | to GDS           |          |                |          |          | -0.007)   |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 19 | make signoff on  | c2cc2e9  | sign-off       | +0.100   | 0        | -0.001    | --       | 0   | 1.266    | 2026-12-20-signoff-third.rst           |
|    | run 18           |          |                |          |          | (fast     |          |     |          |                                        |
|    |                  |          |                |          |          | -0.007)   |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 20 | second ECO round | 0ac1311  | ECO            | clean    | 0        | clean     | --       | 0   | 1.266    | 2026-12-20-eco-second-round.rst        |
|    | on run 18, trial |          |                |          |          |           |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 21 | both ECO rounds, | 66d6260  | GDS            | clean    | 0        | clean     | --       | 0   | 1.267    | 2026-12-20-eco-macro-outputs.rst       |
|    | macro output     |          |                |          |          |           |          |     |          |                                        |
|    | buffers, on      |          |                |          |          |           |          |     |          |                                        |
|    | run 18           |          |                |          |          |           |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 22 | clock wire       | 2a2295c  | clock tree     | clean    | --       | clean     | --       | --  | 1.216    | 2026-12-20-clock-estimate.rst          |
|    | estimate and     |          |                |          |          |           |          |     |          |                                        |
|    | lead trim, on    |          |                |          |          |           |          |     |          |                                        |
|    | run 18's         |          |                |          |          |           |          |     |          |                                        |
|    | placement        |          |                |          |          |           |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 23 | fourth pass,     | 7f05b30  | GDS            | clean    | 0        | clean     | 0        | 0   | 1.236    | 2026-12-20-fourth-pass.rst             |
|    | RTL of 82497fc,  |          |                |          |          |           |          |     |          |                                        |
|    | clock estimate,  |          |                |          |          |           |          |     |          |                                        |
|    | lead trim        |          |                |          |          |           |          |     |          |                                        |
|    | in the ECO       |          |                |          |          |           |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 24 | whole sign-off   | 82497fc  | sign-off       | +0.105   | 0        | +0.060    | --       | 0   | 1.267    | 2026-12-20-eco-macro-outputs.rst       |
|    | of run 21        |          |                |          |          | (fast     |          |     |          |                                        |
|    |                  |          |                |          |          | +0.042)   |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 25 | make signoff on  | 7f05b30  | sign-off       | +0.146   | 0        | +0.060    | --       | 0   | 1.236    | 2026-12-20-fourth-pass.rst             |
|    | run 23           |          |                |          |          | (fast     |          |     |          |                                        |
|    |                  |          |                |          |          | +0.040)   |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 26 | fifth pass,      | 18974de  | GDS            | clean    | 0        | clean     | 0        | 0   | 1.231    | 2026-12-20-fifth-pass.rst              |
|    | RTL of 18974de   |          |                |          |          |           |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 27 | make signoff on  | 18974de  | sign-off       | +0.329   | 0        | +0.079    | --       | 0   | 1.231    | 2026-12-20-fifth-pass.rst              |
|    | run 26           |          |                |          |          | (fast     |          |     |          |                                        |
|    |                  |          |                |          |          | +0.047)   |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 28 | ECO trial: clock | 657b234+ | first ECO      | clean    | 0        | -0.605    | --       | 0   | --       | 2026-12-21-eco-clock-slew.rst          |
|    | slew rule and    |          | round          |          |          |           |          |     |          |                                        |
|    | lead trim timed  |          |                |          |          |           |          |     |          |                                        |
|    | again, run 26    |          |                |          |          |           |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 29 | sixth pass,      | 43fd636  | GDS            | clean    | 0        | clean     | 0        | 0   | 1.228    | 2026-12-21-sixth-pass.rst              |
|    | RTL of 657b234   |          |                |          |          |           |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 30 | make signoff on  | 43fd636  | sign-off       | +0.172   | 0        | +0.061    | --       | 0   | 1.228    | 2026-12-21-sixth-pass.rst              |
|    | run 29           |          |                |          |          | (fast     |          |     |          |                                        |
|    |                  |          |                |          |          | +0.038)   |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 31 | clocks alone on  | 43fd636+ | sign-off       | --       | --       | --        | --       | --  | 1.228    | 2026-12-21-sixth-pass.rst              |
|    | run 29           |          | (clocks)       |          |          |           |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 32 | both ECO rounds  | 2cc8d08  | GDS            | clean    | 0        | clean     | 0        | 0   | 1.228    | 2026-12-21-lead-trim-behind.rst        |
|    | of run 29, trim  |          |                |          |          |           |          |     |          |                                        |
|    | behind the pin   |          |                |          |          |           |          |     |          |                                        |
|    | buffer           |          |                |          |          |           |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 33 | make signoff on  | 2cc8d08  | sign-off       | +0.172   | 0        | +0.037    | --       | 0   | 1.228    | 2026-12-21-lead-trim-behind.rst        |
|    | run 32           |          |                |          |          | (fast     |          |     |          |                                        |
|    |                  |          |                |          |          | +0.021)   |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 34 | rtl check alone  | 66d0225+ | sign-off (rtl) | --       | --       | --        | --       | --  | --       | 2026-12-21-rtl-random-runs.rst         |
|    | on run 29's      | trials,  |                |          |          |           |          |     |          |                                        |
|    | databases and on | d1bf73c  |                |          |          |           |          |     |          |                                        |
|    | scan netlists of |          |                |          |          |           |          |     |          |                                        |
|    | trial RTL        |          |                |          |          |           |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 35 | seventh pass,    | 99e8538  | GDS            | clean    | 0        | clean     | 0        | 0   | 1.234    | 2026-12-21-seventh-pass.rst            |
|    | RTL of d1bf73c   |          |                |          |          |           |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 36 | make signoff on  | 99e8538  | sign-off       | +0.134   | 0        | +0.060    | --       | 0   | 1.234    | 2026-12-21-seventh-pass.rst            |
|    | run 35: SIGNOFF  |          |                |          |          | (fast     |          |     |          |                                        |
|    | PASS             |          |                |          |          | +0.026)   |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 37 | ECO rounds of    | 2f4307a  | GDS (sign-off  | clean    | 0        | clean     | --       | --  | 1.234    | 2026-12-21-nearest-trim.rst            |
|    | run 35 again,    |          | cut off)       |          |          |           |          |     |          |                                        |
|    | nearest trim     |          |                |          |          |           |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 38 | make signoff     | 45472ac  | sign-off       | +0.137   | 0        | +0.060    | 0        | 0   | 1.234    | 2026-12-21-nearest-trim.rst            |
|    | from an empty    |          |                |          |          | (fast     |          |     |          |                                        |
|    | build: SIGNOFF   |          |                |          |          | +0.030)   |          |     |          |                                        |
|    | PASS, R6 36/36   |          |                |          |          |           |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 39 | make signoff,    | 842dc60  | global route   | -0.844   | -14.681  | -0.437    | 0        | --  | 1.226    | 2026-12-21-release.rst                 |
|    | clean clone,     |          | (GRT-0232 in   | (before  |          |           |          |     |          |                                        |
|    | 8 threads        |          | repair)        | repair)  |          |           |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 40 | global route     | 6ec05db  | global route   | -0.844   | -14.681  | -0.437    | 0        | --  | 1.226    | 2026-12-21-release.rst                 |
|    | stage on run     |          | (GRT-0229 in   | (before  |          |           |          |     |          |                                        |
|    | 39's tree        |          | repair)        | repair)  |          |           |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 41 | make signoff,    | 6ec05db  | global route   | -0.844   | -14.681  | -0.437    | 0        | --  | 1.226    | 2026-12-21-release.rst                 |
|    | clean clone,     |          | (GRT-0229 in   | (before  |          |           |          |     |          |                                        |
|    | 12 threads       |          | repair)        | repair)  |          |           |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 42 | make signoff,    | b873777  | GDS after two  | -0.012   | -0.012   | clean     | 0        | 0   | 1.240    | 2026-12-21-release.rst                 |
|    | clean clone,     |          | ECO rounds     |          |          |           |          |     |          |                                        |
|    | 12 threads       |          | (sign-off      |          |          |           |          |     |          |                                        |
|    |                  |          | refused)       |          |          |           |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 43 | third ECO round  | e47de4c  | sign-off       | -0.029   | -0.029   | +0.089    | 0        | 0   | 1.240    | 2026-12-21-release.rst                 |
|    | and sign-off on  |          | (slack fails)  |          |          | (fast     |          |     |          |                                        |
|    | run 42's build:  |          |                |          |          | +0.050)   |          |     |          |                                        |
|    | SIGNOFF FAIL     |          |                |          |          |           |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 44 | last ECO round   | 7d46084  | sign-off       | +0.237   | 0        | +0.089    | 0        | 0   | 1.240    | 2026-12-22-release.rst                 |
|    | of 7d46084 and   |          | (slack fails:  |          |          | (fast     |          |     |          |                                        |
|    | sign-off on run  |          | pending rows)  |          |          | +0.050)   |          |     |          |                                        |
|    | 42's second      |          |                |          |          |           |          |     |          |                                        |
|    | round            |          |                |          |          |           |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 45 | make signoff     | 67e18f8  | sign-off       | +0.237   | 0        | +0.089    | 0        | 0   | 1.240    | 2026-12-22-release.rst                 |
|    | from an empty    |          |                |          |          | (fast     |          |     |          |                                        |
|    | build: SIGNOFF   |          |                |          |          | +0.050)   |          |     |          |                                        |
|    | PASS             |          |                |          |          |           |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 46 | release bars on  | 3159873  | sign-off       | +0.237   | 0        | +0.089    | 0        | 0   | 1.240    | 2026-12-22-release.rst                 |
|    | run 45's build:  |          | (--release)    |          |          | (fast     |          |     |          |                                        |
|    | SIGNOFF PASS     |          |                |          |          | +0.050)   |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 47 | antenna ECO on   | 7966ab2  | sign-off       | +0.237   | 0        | +0.088    | 0        | 0   | 1.241    | 2026-12-22-antenna-eco.rst             |
|    | release 1.0 and  |          | (bdec-eco)     |          |          | (fast     |          |     |          |                                        |
|    | sign-off of the  |          |                |          |          | +0.0498)  |          |     |          |                                        |
|    | ECO in one       |          |                |          |          |           |          |     |          |                                        |
|    | build: SIGNOFF   |          |                |          |          |           |          |     |          |                                        |
|    | PASS             |          |                |          |          |           |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 48 | make signoff     | 522d0b4  | sign-off       | +0.237   | 0        | +0.088    | 0        | 0   | 1.241    | 2026-12-22-release-1.1.rst             |
|    | from an empty    |          | (bdec-eco)     |          |          | (fast     |          |     |          |                                        |
|    | build, release   |          |                |          |          | +0.0498)  |          |     |          |                                        |
|    | 1.1: SIGNOFF     |          |                |          |          |           |          |     |          |                                        |
|    | PASS             |          |                |          |          |           |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 49 | release bars on  | 84a6f02  | sign-off       | +0.237   | 0        | +0.088    | 0        | 0   | 1.241    | 2026-12-22-release-1.1.rst             |
|    | run 48's build:  |          | (--release)    |          |          | (fast     |          |     |          |                                        |
|    | SIGNOFF PASS     |          |                |          |          | +0.0498)  |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 50 | clock root       | 6c7e6f6+ | grid estimate  | --       | --       | --        | --       | --  | --       | 2026-12-23-clock-root-rail.rst         |
|    | columns, 117 MHz |          | on release 1.1 |          |          |           |          |     |          |                                        |
|    | current          |          | layout, tree   |          |          |           |          |     |          |                                        |
|    |                  |          | stage to the   |          |          |           |          |     |          |                                        |
|    |                  |          | balanced tree  |          |          |           |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 51 | SRAM diodes from | 6c7e6f6+ | global route   | --       | --       | --        | --       | --  | --       | 2026-12-23-antenna-selection.rst       |
|    | the guides, on a |          | (release copy) |          |          |           |          |     |          |                                        |
|    | release copy     |          |                |          |          |           |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 52 | clock wiring of  | 6c7e6f6+ | tables of the  | --       | --       | --        | --       | --  | --       | 2026-12-23-held-clock-wires.rst        |
|    | run 48's routed  |          | routed stages  |          |          |           |          |     |          |                                        |
|    | stages           |          |                |          |          |           |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 53 | first ECO round, | 6c7e6f6+ | detailed route | --       | --       | --        | --       | --  | --       | 2026-12-23-held-clock-wires.rst        |
|    | 117 MHz, clock   |          | (DRT-0218)     |          |          |           |          |     |          |                                        |
|    | wires held       |          |                |          |          |           |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 54 | first ECO round, | 6c7e6f6+ | detailed route | -0.465   | --       | +0.050    | --       | --  | --       | 2026-12-23-held-clock-wires.rst        |
|    | 117 MHz, clock   |          | (stopped in    | (repair  |          | (repair   |          |     |          |                                        |
|    | wires held       |          | pass 3)        | count)   |          | count)    |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 55 | 117 MHz RTL,     | 6c7e6f6+ | second ECO     | -0.004   | --       | clean     | none     | 0   | --       | 2026-12-23-117mhz-first-pass.rst       |
|    | flow of release  |          | round (machine | (round 2)|          | (round 2) |          |     |          |                                        |
|    | 1.1              |          | stopped)       |          |          |           |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 56 | release 2.0      | 2284a6f  | sign-off       | +0.0989  | 0        | +0.0286   | none     | 0   | 1.236    | 2026-12-23-release-2.0.rst             |
|    | candidate, empty |          | (strict deck   |          |          | (fast)    |          |     |          |                                        |
|    | build folder     |          | failed)        |          |          |           |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 57 | antenna repair   | 140b60a  | sign-off       | +0.0989  | 0        | +0.0286   | none     | 0   | 1.236    | 2026-12-23-release-2.0.rst             |
|    | after every      |          | (strict deck   |          |          | (fast)    |          |     |          |                                        |
|    | route            |          | failed)        |          |          |           |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 58 | third round:     | cf34ba4  | sign-off:      | +0.0989  | 0        | +0.0503   | none     | 0   | 1.236    | 2026-12-23-release-2.0.rst             |
|    | macro hold,      |          | SIGNOFF PASS   |          |          | (fast)    |          |     |          |                                        |
|    | 95% antenna      |          |                |          |          |           |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 59 | release bars on  | cd4c025  | sign-off       | +0.0989  | 0        | +0.0503   | --       | 0   | 1.236    | 2026-12-23-release-2.0.rst             |
|    | run 58's build   |          | (--release):   |          |          | (fast)    |          |     |          |                                        |
|    |                  |          | SIGNOFF PASS   |          |          |           |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 60 | release 2.0      | cf34ba4  | final stage,   | --       | --       | --        | --       | --  | 1.236    | 2026-12-23-release-2.1.rst             |
|    | built again,     |          | power runs     |          |          |           |          |     |          |                                        |
|    | power runs       |          |                |          |          |           |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 61 | trial: gates at  | 757b322+ | tree stage     | -0.454   | --       | clean     | --       | --  | --       | 2026-12-23-release-2.1.rst             |
|    | branch heads     |          |                |          |          |           |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 62 | trial, BIST pins | 648650e  | tree stage     | -0.412   | --       | clean     | --       | --  | --       | 2026-12-23-release-2.1.rst             |
|    | gated            |          |                |          |          |           |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 63 | trial, RTL of    | c65c671+ | global route   | -0.254   | --       | clean     | none     | --  | --       | 2026-12-23-release-2.1.rst             |
|    | release 2.1      |          | (first stopped |          |          |           |          |     |          |                                        |
|    |                  |          | on an antenna) |          |          |           |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 64 | release 2.1      | 1d50979  | sign-off:      | +0.0868  | 0        | +0.0287   | none     | 0   | 1.254    | 2026-12-23-release-2.1.rst             |
|    | candidate, empty |          | SIGNOFF FAIL   |          |          | (fast)    |          |     |          |                                        |
|    | build folder     |          | (rtl)          |          |          |           |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 65 | extra DRC rules  | 1d50979  | no result      | --       | --       | --        | --       | --  | --       | 2026-12-23-release-2.1.rst             |
|    | on run 64's GDS  |          | (session ended |          |          |           |          |     |          |                                        |
|    |                  |          | after 105 min) |          |          |           |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 66 | new RTL freeze,  | 6bd646f  | sign-off:      | +0.121   | 0        | +0.0324   | none     | 0   | 1.261    | 2026-12-24-release-2.1.rst             |
|    | empty build      |          | SIGNOFF PASS   |          |          | (fast)    |          |     |          |                                        |
|    | folder           |          |                |          |          |           |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 67 | release bars on  | 94e37e5  | SIGNOFF PASS,  | +0.121   | 0        | +0.0324   | --       | 0   | 1.261    | 2026-12-24-release-2.1.rst             |
|    | run 66           |          | 30 checks      |          |          | (fast)    |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 68 | third ECO round  | aba2c15  | sign-off:      | +0.121   | 0        | +0.0446   | none     | 0   | 1.261    | 2026-12-24-release-2.1.rst             |
|    | again on run     |          | SIGNOFF PASS   |          |          | (fast)    |          |     |          |                                        |
|    | 66's build       |          |                |          |          |           |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 69 | extra DRC rules  | 6bd646f  | FAIL, 9        | --       | --       | --        | --       | 9   | --       | 2026-12-24-release-2.1.rst             |
|    | on run 66's GDS  |          | Slt.c.TM2      |          |          |           |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 70 | release bars on  | f79ba30  | SIGNOFF PASS,  | +0.121   | 0        | +0.0446   | --       | 0   | 1.261    | 2026-12-24-release-2.1.rst             |
|    | run 68           |          | 30 checks      |          |          | (fast)    |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 71 | slotted edge     | f7717e4  | sign-off:      | +0.121   | 0        | +0.0446   | none     | 0   | 1.261    | 2026-12-25-release-2.2.rst             |
|    | straps, empty    |          | SIGNOFF PASS   |          |          | (fast)    |          |     |          |                                        |
|    | build folder     |          |                |          |          |           |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 72 | kit's decks on   | f7717e4  | main and extra | --       | --       | --        | --       | 0   | --       | 2026-12-25-release-2.2.rst             |
|    | nine windows of  |          | rules; no      |          |          |           |          | (*) |          |                                        |
|    | run 71's edge    |          | TopMetal2 or   |          |          |           |          |     |          |                                        |
|    | straps           |          | slit marker    |          |          |           |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 73 | extra DRC rules  | f7717e4  | drc: pass, no  | --       | --       | --        | --       | 0   | --       | 2026-12-25-release-2.2.rst             |
|    | on run 71's GDS  |          | marker         |          |          |           |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+
| 74 | release bars on  | f7717e4  | SIGNOFF PASS,  | +0.121   | 0        | +0.0446   | --       | 0   | 1.261    | 2026-12-25-release-2.2.rst             |
|    | run 71           |          | 30 checks      |          |          | (fast)    |          |     |          |                                        |
+----+------------------+----------+----------------+----------+----------+-----------+----------+-----+----------+----------------------------------------+

The layout picture of run 1 is ``placement.png``, and ``routed.png`` shows the
routed block of run 71, and ``edge_straps.png`` a window of its TopMetal2 edge
straps. In runs 19, 24, 25, 27, 30, 33, 36, 38, 43, 44, 45, 46, 47, 48, 49, 56 to 59, 64 and 66 to 74 the DRC column counts the
markers of the kit's deck (main and well rules, and in runs 69, 72 and 73 the
extra rules); in the other rows it is the detailed router's count. (*) Run 72
counts markers away from the windows' cut edges; the 9,013 markers within
0.5 um of a cut edge are not counted (its record).
