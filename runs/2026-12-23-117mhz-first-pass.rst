=====================================================================
Run record: first pass of the 117 MHz grade
=====================================================================

:Date:     2026-12-23
:Commit:   6c7e6f6 (the 117 MHz RTL and period), with the crossing bound of
           f32de14 from the clock tree on
:Stages:   run 55: ``make place NUM_CORES=8``, then ``make final NUM_CORES=8``
           from the placed database, in the main build folder

1 Purpose
=========

Run 55 takes the RTL of the 117 MHz grade through the flow of release 1.1,
without the later changes of the flow (SRAM input diodes at global route and
clock branch buffers in columns), to judge the three new register stages at
placement and global route and to see whether the ECO rounds close timing at
8.547 ns before a release run starts from an empty build folder.

2 Flow
======

The figures of each stage are listed in the following table. Setup is at the
slow corner on the flow's own estimate of each stage, and the placement and
clock tree figures use ideal and propagated clocks without extraction.

+--------------------------+------------------------------------------------+
| Stage                    | Figures                                        |
+==========================+================================================+
| Synthesis                | 48,558 cells, 43,317 logic cells, 9,119 flops; |
|                          | 218 s                                          |
+--------------------------+------------------------------------------------+
| Floorplan, grid, scan    | 15, 15 and 113 s                               |
+--------------------------+------------------------------------------------+
| Placement                | 58,532 cells, 54.8%; setup -0.312 ns (TNS      |
|                          | -5.76 ns) on the SRAM read path of ``u_bb0``   |
|                          | with ideal clocks; 823 s                       |
+--------------------------+------------------------------------------------+
| Clock tree               | 62,814 cells, 55.7%; setup -0.074 ns (TNS      |
|                          | -0.19 ns), no hold violation at slow or fast   |
|                          | on the tree's own estimate; 379 s              |
+--------------------------+------------------------------------------------+
| Global route             | no overflow (Metal2 30.0%, Metal3 28.9%); 125  |
|                          | router diodes; setup -0.464 ns (TNS -31.26 ns),|
|                          | hold -1.074 ns at slow before the rounds;      |
|                          | 1,259 s                                        |
+--------------------------+------------------------------------------------+
| Detailed route           | 0 violations, 115 router diodes after one      |
|                          | antenna round; 3,639 s at 8 threads beside     |
|                          | other runs                                     |
+--------------------------+------------------------------------------------+
| First ECO round          | on extraction before the round: setup -0.375   |
|                          | ns (TNS -0.44 ns, 11 endpoints), hold -0.002   |
|                          | ns at slow and -0.083 ns at fast; 12 cells     |
|                          | resized for setup, 130 hold buffers            |
+--------------------------+------------------------------------------------+

3 Paths at placement
====================

With ideal clocks the SRAM read paths of the burst buffers miss by up to
0.312 ns. The macro access at slow is 7.90 ns with derate, and the macro clock
lead of 0.75 to 0.9 ns that the clock tree builds adds to these paths, as the
specification's section 9.2 plans. The worst register paths were at -0.014 ns
and above, in the following tier.

- ``u_blind_detector/delay[0]`` to the accumulators ``sum_q`` (34 levels),
  -0.014 ns.
- ``u_mbist_ctrl.expect_pipe[2]`` to the collar fail flag of ``u_bb2`` (24
  levels across the die), -0.003 ns.
- ``u_block_decoder/u_puncture/group[0]`` through the punctured bits, the
  step's end and the advance back to the exception counter ``left[1]`` (32
  levels), +0.003 ns. The three changed paths no longer lead.
- ``u_equalizer/u_acs/bypass`` to a lane's ``redundant_i`` (21 levels),
  +0.005 ns.

Placement was within 5% of the period with scan flops, clock gates, OCV and
uncertainty in (3.6% on the read path with ideal clocks, 0.2% on register
paths), so the flow went on to routing without a further RTL change.

4 ECO rounds
============

The first round read the extraction of the routed database: setup -0.375 ns
(TNS -0.44 ns, 11 endpoints), hold -0.002 ns at slow and -0.083 ns at fast. It
resized 12 cells for setup, added 130 hold buffers, took two antenna rounds and
ended with an estimate of +0.039 ns; it took 3,653 s.

The second round stopped at its first macro output buffer with ``invalid
command name "NULL"``: the round named its buffers as the first round had, so
``dbInst_create`` refused the repeated name and returned no instance. The
buffers now take the round in their name, and the insertion stops with a
message where no instance is made (commit 8796714). Started again from the
first round's database, the second round read setup -0.004 ns and no hold
violation at slow or fast on its own extraction, and changed 48 cells and 98
nets.

The machine stopped during the second round's detailed route, so run 55 gave
no final database, no GDS and no sign-off figure. Its figures served only to
decide that the release run could start from an empty build folder at
8796714.
