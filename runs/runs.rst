====
Runs
====

Every run that decided something is listed below, failed ones too. Runs at
placement report setup at SS with 5% derates and 3% uncertainty and ideal
clocks, so hold, DRC and routing overflow are not measured yet. Areas are
standard-cell areas after placement, without taps and macros.

=====  ===========  ==========  ==============  ==========  ==========  ========  =====  ===========  =====================================
Run    Level        Commit      Stage           WNS         TNS         Hold      Ovfl   DRC          Area, cells
=====  ===========  ==========  ==============  ==========  ==========  ========  =====  ===========  =====================================
P1     bejar_port   d9b550a     placement       -60.2 ps    -1019 ps    n/m       n/m    n/m          n/r, 16,465 cells     
T1     bejar_p2p    7f64942     placement       -83.5 ps    -1186 ps    n/m       0      n/m          12,699 um2, 90,963 cells
P2     bejar_port   cda3c7c     placement       -85.1 ps    -288 ps     n/m       n/m    n/m          3,771 um2, 17,491 cells
T2     bejar_p2p    cda3c7c     placement       -57.6 ps    -1863 ps    n/m       n/m    n/m          14,447 um2, 93,102 cells
P3     bejar_port   685a9d0     placement       -7.2 ps     -22 ps      n/m       n/m    n/m          3,772 um2, 17,385 cells
T3     bejar_p2p    265a4aa     placement       -35.0 ps    -744 ps     n/m       n/m    n/m          13,971 um2, 90,291 cells
P5     bejar_port   ceb3735     sign-off        -83.2 ps    -8983 ps    -1.6 ps   0      0            3,966 um2, 19,341 cells
P7     bejar_port   610d436     sign-off        +2.3 ps     0           -5.0 ps   0      0 (router)   4,157 um2 (66%)
P8     bejar_port   9061476     sign-off        +5.3 ps     0           +9.3 ps   0      0            4,150 um2 (65.8%)
P9     bejar_port   fb25e4e     sign-off        +14.1 ps    0           +9.4 ps   0      0            4,106 um2 (65.1%)
T4     bejar_p2p    ac12030     global route    n/m         n/m         n/m       725%   n/m          14,571 um2, 4.0% hold cells
T5     bejar_p2p    fb25e4e\*   routed          met (flow)  0           met       0      3,086        n/r
T6     bejar_p2p    a7a45af     routed          met (flow)  0           met       0      0            14,537 um2, 3.6% hold cells
T7     bejar_p2p    a12e02e     routed, repair  met (flow)  0           met       0      0            n/r
P10    bejar_port   c4d40ad     sign-off        +14.1 ps    0           +9.4 ps   0      0            4,106 um2 (65.1%), PASS
T8     bejar_p2p    a7a45af     sign-off, part  n/m         n/m         n/m       0      n/m          layout T6, stopped early
T9     bejar_p2p    c4d40ad     sign-off        +239.7 ps   0           +7.6 ps   0      0            15,240 um2, layout T7
T10    bejar_p2p    7cb323b     routed, repair  met (flow)  0           met       0      0            output port buffers
T11    bejar_p2p    7cb323b     sign-off        +17.5 ps    0           +11.5 ps  0      0            15,554 um2, layout T10
P11    bejar_port   7c5585c     sign-off        +14.1 ps    0           +9.4 ps   0      0            layout of P10, PASS
T13    bejar_p2p    a2ef0df     routed, repair  met (flow)  0           met       0      0            input buffers, 1.6 um fed M7 straps
T14    bejar_p2p    a2ef0df     sign-off, cut   n/m         n/m         n/m       0      32 (M7.W.2)  layout T13, no verdict (machine stop)
T15    bejar_p2p    bd1c5f3     function        n/m         n/m         n/m       n/m    n/m          lock, design, bench, coverage, mutants, gatesim
P12    bejar_port   bd1c5f3     sign-off        +14.1 ps    0           +9.4 ps   0      0            layout of P10, new top bench, PASS
T16    bejar_p2p    b2a409e     routed, repair  met (flow)  0           met       0      0            fed M7 straps split in three
T17    bejar_p2p    b2a409e     sign-off, part  n/m         n/m         n/m       0      n/m          layout T16, no verdict (machine stop)
P13    bejar_port   b2a409e     sign-off        +14.1 ps    0           +9.4 ps   0      0            rebuilt from b2a409e, PASS
T18    bejar_p2p    b2a409e     sign-off        +18.5 ps    0           +10.4 ps  0      0            15,428 um2, layout T16 rebuilt
P14    bejar_port   da1d819     sign-off        +13.4 ps    0           +10.0 ps  0      0            4,148 um2 (57.2%), record changed
T19    bejar_p2p    b2d3f31     sign-off, IR    n/m         n/m         n/m       0      n/m          layout T16, changed limits
T20    bejar_p2p    da1d819\*   routed          n/m         n/m         n/m       78     90           larger outline, 20 um leaves
T21    bejar_p2p    a8a0dd5\*   global route    n/m         n/m         n/m       17355  n/m          T22 with M6 tripled over the elbow
T22    bejar_p2p    feda55b     routed, repair  met (flow)  0           met       30     0            hold channel kept for delay cells
T23    bejar_p2p    8f5b44b\*   routed          n/m         n/m         n/m       n/m    2,438        pin-edge M5 straps, RectOnly on M3
T24    bejar_p2p    78b8756     routed, repair  met (flow)  0           met       17     0            pin-edge M5 straps, M3 pads
T22d   bejar_p2p    8f5b44b     function        n/m         n/m         n/m       n/m    n/m          lock to gatesim on layout T22, PASS
P15    bejar_port   8a48a1c     sign-off        +13.4 ps    0           +10.0 ps  0      0            layout P14, PASS, figures recorded
T25    bejar_p2p    78b8756     split sign-off  +25.0 ps    0           +12.2 ps  0      0            15,653 um2, layout T24, IR open
T26    bejar_p2p    f24d8a9     routed, repair  met (flow)  0           met       12     0            root-port inputs from the partition's registers
P16    bejar_port   f24d8a9     sign-off        +13.4 ps    0           +10.0 ps  0      0            layout P14, PASS, in run W1
T27    bejar_p2p    f24d8a9     sign-off        +15.3 ps    0           +13.2 ps  0      0            layout T26, whole run in W1
O1     both         e0c638f     extraction      n/m         n/m         n/m       0      n/m          layouts T26, P14 rebuilt, offset rows
P17    bejar_port   895cb65     release         +13.4 ps    0           +10.0 ps  0      0            layout P14, PASS, in run W2
T28    bejar_p2p    895cb65     release         +15.3 ps    0           +13.2 ps  0      0            layout T26, PASS, in run W2
S1     both         e0c638f     step classes    n/m         n/m         n/m       n/m    n/m          layouts P14, T26, chain steps by tree
P18    bejar_port   7b781cc\*   sign-off, part  +16.6 ps    0           +12.2 ps  0      0            ordered chains, crossings FAIL
X9     bejar_p2p    0185b42\*   routed, repair  met (flow)  0           met       n/r    0            root-port bound at the tree's slew
X10    bejar_p2p    56560e1\*   global route    -252.3 ps   -1222 ps    n/m       n/r    n/m          X9 with ordered chains, stopped
P19    bejar_port   719a89e     sign-off, part  +18.4 ps    0           +11.9 ps  0      0            ordered chains, 191 latches, 1.03%
T29    bejar_p2p    719a89e     routed, repair  met (flow)  0           met       n/r    0            15,383 um2, 946 latches, 4.91%
P20    bejar_port   8152ab7     routed          +12.6 ps    0           +13.4 ps  0      0            repaired RTL, 16,630 cells synthesized
T30    bejar_p2p    8152ab7     routed, repair  +2.2 ps     0           +17.1 ps  0      0            repaired RTL, 79,897 cells synthesized
W3     both         d347d69     sign-off, cut   n/m         n/m         n/m       n/m    n/m          layouts P20, T30, top crossings FAIL
P21    bejar_port   76106a8     sign-off        +15.3 ps    0           +13.7 ps  0      0            layout P20, PASS, in run W4
T31    bejar_p2p    76106a8     sign-off        +14.0 ps    0           +16.8 ps  0      0            layout T30, FAIL on the bounding box
P22    bejar_port   92983fe     routed          +15.4 ps    0           +10.8 ps  0      0            sized at 52.5%, routed at 56.9%
T32    bejar_p2p    92983fe     routed, repair  +10.2 ps    0           +15.6 ps  0      0            bounding box 145,721 um2
P23    bejar_port   682bd83     sign-off        +22.9 ps    0           +9.2 ps   0      0            layout P22, PASS, in run W5
T33    bejar_p2p    682bd83     sign-off        +34.9 ps    0           +16.4 ps  0      0            layout T32, PASS, in run W5
P24    bejar_port   e82b200     routed          +17.9 ps    0           +12.2 ps  0      0            second repairs, sized at 52.5%, 57.0% routed
T34    bejar_p2p    e82b200     global route    -248.0 ps   -3853 ps    n/m       13241  n/m          stopped at the route stage's floor
T35    bejar_p2p    7f17b15     routed, repair  +12.0 ps    0           +16.8 ps  0      0            setup repaired again after hold
P25    bejar_port   18b7a39     sign-off        +19.9 ps    0           +11.7 ps  0      0            layout P24, PASS, in run W6
W6     both         18b7a39     sign-off, cut   n/m         n/m         n/m       n/m    n/m          layouts P24, T35, top crossings FAIL
P26    bejar_port   6acf722     sign-off        +19.9 ps    0           +11.7 ps  0      0            layout P24, PASS, in run W7
T36    bejar_p2p    6acf722     sign-off        +27.4 ps    0           +16.7 ps  0      0            layout T35, PASS, in run W7
T38    bejar_p2p    8069c51     routed, repair  +9.7 ps     0           +17.0 ps  0      0            tick due bits, 81,308 cells synthesized
W8     both         8069c51     sign-off, cut   n/m         n/m         n/m       n/m    n/m          layouts P24, T38, top crossings FAIL
P28    bejar_port   1b5cae2     sign-off        +19.9 ps    0           +11.7 ps  0      0            layout P24, PASS, in run W9
T39    bejar_p2p    1b5cae2     sign-off        +16.4 ps    0           +16.9 ps  0      0            layout T38, PASS, in run W9
=====  ===========  ==========  ==============  ==========  ==========  ========  =====  ===========  =====================================

P5, P7, P8 and P9 are routed, and their WNS, TNS and hold are the sign-off
command's at SS (setup) and FF (hold). P9 is the partition with the changed
reset synchronizer; every check passed but the record, whose figures were
then taken into runs/signoff.csv. T5 ran with the hold channel of a7a45af
but without its placement of the mirrored register-file columns (marked
with an asterisk).
"met (flow)" is the flow's own extraction at SS and FF, not the sign-off's. P7 ran the sign-off command's slack,
clocks and electrical checks only, after structure, crossings, equivalence
and the rest had passed on the same constraints (run P6, not kept as a row
because it was superseded by P7's hold margin). The overflow of T1 comes from
a trial global route outside the flow. "n/m"
means not measured at that stage, and "n/r" not recorded.

The top's sign-off rows (T9, T11, T18, T25, T27) give the worst setup and
hold slack of the sign-off command's slack check over both modes and its
corners: T18 and T27 from the figures that the run wrote to
``runs/signoff.csv`` (setup_slack_ns, hold_slack_ns), T9, T11 and T25
(its part T25a) from the slack reports quoted in their run records. TNS is
0 in each, since the slack check passed with no negative slack.

T11b and T11c are runs of some of the sign-off command's checks on layout T10:
the function checks with the stronger top bench (commit 7c5585c), and the
levels check after P11. P11 repeats P10's whole run on the same layout after
the top's bench and queue unit, which the partition's bench includes, had
changed.

P14 is the resized partition's whole run; every check passed but the
record, whose area and wire-length figures had moved with the outline. T19
is the sign-off command's IR check alone on layout T16 under the changed
limits. T20, T21 and T23 are top layouts that were not kept, each built from
the commit named with that row's change on top (marked with an asterisk):
T20 left 90 routing markers over destination 0's header column, T21 failed
global routing, and T23 left 2,438 RectOnly markers on M3. For T20 to T24
the overflow column gives the global router's gcell edges short of tracks.
T25 is the sign-off command on layout T24 in four runs side by side
(``--only``, each with its own folder), which together hold every check of a
whole run; T22d ran the function checks on layout T22.

T26 is the top rebuilt with the root-port inputs timed in the flow from the
partitions' registers (``runs/x8_root_port_timing.rst``); its placement is
byte-identical to T24's. W1 is one ``make signoff`` from a clean clone of
commit f24d8a9 with figures recorded (``SIGNOFF_RECORD=1``): the partition's
sign-off P16 beside the top's sign-off T27, then the project's own checks.
RB1 and RB2 rebuilt both levels from clean clones of commits fad4e50 and
f24d8a9 (whose layout inputs are the same) into empty build folders at the
default thread counts, in 18 min 49 s beside run W1 and 13 min 27 s: every
stage's output compared equals W1's, the netlists, timing views, SPEF and
routed DEF files byte for byte and the GDS files once the dates in their
library and structure headers are left out (a comparison made outside the
project's scripts). ci6 is ``.ci/run`` in a clean clone of fad4e50 with an
empty HOME: CI PASS in 20 min 51 s.

O1 rebuilt both levels of commit e0c638f (whose layout inputs are those of
f24d8a9) into an empty build folder in 11 min 4 s and ran the sign-off
command's extraction alone (``--only parasitics``) on each, for the offset
table's endpoint rows. W2 is one ``SIGNOFF_RELEASE=1 make signoff`` from a
clean clone of commit 895cb65 on O1's build folder: the partition's release
run P17 beside the top's release run T28, then the own checks, 2 h 42 min 41
s in all (``runs/w2_release_signoff.rst``). ci8 is ``.ci/run`` in a clean
clone of 895cb65 with an empty HOME, at the lowest priority beside run W2:
CI PASS in 21 min 7 s. ci9 is the same on commit 9f23c62, with the chains
ordered along the clock trees, on an idle machine: CI PASS in 11 min 23 s.

P20 to T31 lay out and sign off the repairs of six RTL faults
(``runs/w4_repairs_signoff.rst``). P20 and T30 are both levels built anew
from the repaired RTL, their slack the flow's own at SS and FF. W3 was the
first ``SIGNOFF_RECORD=1 make signoff`` on them, stopped when the top's
crossings check failed on a reset synchronizer bypass that synthesis had
merged anew. W4 is the same on commit 76106a8, with the crossing list
mended: the partition's run P21 beside the top's run T31, then the own
checks. ci10 is ``.ci/run`` in a clean clone of commit d347d69 with an
empty HOME, at the lowest priority beside runs W3 and W4: CI PASS in 52 min
17 s.

P22 to T33 size the partition again from layout P20's growth and sign off
both levels (``runs/w5_resize_signoff.rst``). P22 and T32 are both levels
laid out anew with the partition sized at 52.5%, their slack the flow's own
at SS and FF. W5 is ``SIGNOFF_RECORD=1 make signoff`` on commit 682bd83: the
partition's run P23 beside the top's run T33, then the own checks, 3 h 8 min
in all. ci11 is ``.ci/run`` in a clean clone of commit 682bd83 with an empty
HOME, at the lowest priority beside run W5: CI PASS in 47 min 22 s.

P24 to W7 lay out and sign off the repairs of three more RTL faults
(``runs/w6_repairs_signoff.rst``). P24 and T35 are both levels built anew
from the repaired RTL, their slack the flow's own at SS and FF; T34 is the
top's first try, stopped by the route stage's floor on the global routes.
W6 was the first ``SIGNOFF_RECORD=1 make signoff`` on them, stopped after
the top's crossings check failed on a reset bypass that synthesis had
merged anew; its partition run P25 had passed. ci14 is ``.ci/run`` in a
clean clone of commit 18b7a39 with an empty HOME, at the lowest priority
beside run W6: CI FAIL in 33 min 17 s on the partition's placed
utilization check alone (55.1% against 53 +- 2%), whose band commit
009840f derives again. W7 is ``SIGNOFF_RECORD=1 make signoff`` on commit
6acf722, with the crossing list mended: the partition's run P26 beside the
top's run T36, then the own checks, 1 h 53 min in all. T37 and P27 are the
sign-off command's lock, design, bench, coverage and mutant checks of each
level on commit 5aa610f, whose testbench checks two mutants that T36 and a
first rerun left alive. ci15 is ``.ci/run`` in a clean clone of commit
c1f1bf8 with an empty HOME, on an idle machine: CI PASS in 12 min 56 s.

T38 to W9 lay out and sign off the repair of the tick that the receive
path held back (``runs/w8_tick_signoff.rst``). T38 is the top built anew
from the repaired RTL beside the partition's layout P24, its slack the
flow's own at SS and FF. W8 was the first ``SIGNOFF_RECORD=1 make signoff``
on it, stopped after the top's crossings check failed on the fabric's reset
bypass, which synthesis merged into a gate again. W9 is ``SIGNOFF_RECORD=1
make signoff`` on commit 1b5cae2, with the crossing list mended: the
partition's run P28 beside the top's run T39, then the own checks. ci16 is
``.ci/run`` in a clean clone of commit 1b5cae2 with an empty HOME, beside
the end of run T39: CI PASS in 15 min 1 s; ci17 is the same on commit
d7bee0c, whose later commits change documents and records only, on an idle
machine: CI PASS in 17 min 32 s.

S1 to T29 are the work towards release 1.2 (``runs/s1_scan_hold.rst``). S1
classes the release layouts' chain steps by where their clock pins meet in
the tree. P18, P19 and T29 are the levels with their chains ordered again
along the clock trees, P18 and P19 the sign-off command's logic, layout and
timing groups on the partition, before and after a synchronizer's first
stage was kept from lock-up latches; T29 was judged by the sign-off
command's structure and crossings checks and the project's own checks. X9
counted the root-port bound at the slew of the top's tree, and X10 joined it
with the ordered chains. Commits marked with an asterisk are not on main;
their changes are described in the record.

X6 to X8 are trials of this closure, with scripts not committed: X6a to X6d
route-stage variants on T20's tree (a higher M6 adjustment, a 30 um leaf
bound, the old tree, less M6 over the register files), X7a to X7e the
sign-off's IR solver on copies of T16 with straps added (VDD only), and X8a
and X8b the partition's pclk tree with early root-port registers and with
faster trees, judged at the tree, and X8c the flow's bound from the
partition's registers read on the routed T24 without rebuilding it.

T12, X1 to X5 are trials whose scripts are not committed: T12 a top
layout that also buffers the inputs left bare (electrical and slack checks
only), X1 and X2 the sign-off's IR solver run on copies of layout T10 with
other grids, X3 repeaters on the long branches of the gated clock trees of
layout T16 (the flow's own extraction only), X4 the sign-off's IR solver on
T16 with the requirements' macro power, and X5 one repeater on the latest
gated branch of T16 (the sign-off's extraction and the own checks only). T14 and T17 were cut off when
their machine stopped. P13 and T18 ran on both levels rebuilt from commit
b2a409e on a new machine with an empty build folder; T16's cells and
signal wires are those of T13.

The function runs below measure the specification's throughput and latency.

=====  ==========  ===============================  ============================================
Run    Commit      Bench                            Result
=====  ==========  ===============================  ============================================
F1     265a4aa     fabric unit bench, five runs     all pass, latency 7 cycles, issue 1.000
B1     265a4aa     top bench, twelve runs           all pass, port_rate_pct 100.00
F2     aa06d7d     fabric unit bench, five runs     all pass, latency 7 cycles, issue 1.000
B2     c4d40ad     top bench in sign-off run T9     all pass, port_rate_pct 100, coverage 99.4% lines, 99.1% branches
B3     7c5585c     top bench in run T11b            all pass, mutants 29 of 30 and 17 of 20 control, coverage as B2
B4     bd1c5f3     top bench in run T15             all pass, mutants 30 of 30 and 18 of 20 control, coverage 99.7% lines, 99.6% branches
B5     b2a409e     top bench in sign-off run T18    all pass (20 of 20), mutants 30 of 30 and 18 of 20 control, coverage 99.7% lines, 99.6% branches
F3     b2a409e     fabric unit bench, five runs     all pass, latency 7 cycles, issue 1.000
B6     8f5b44b     top bench in run T22d            all pass (20 of 20), mutants 30 of 30 and 18 of 20 control, coverage 99.7% lines, 99.6% branches
M1     8f646fb     issue-pipeline model             no error, 1,708,928 states in 103 to 132 s
F4     8152ab7     fabric unit bench, five runs     all pass
M2     8152ab7     both Murphi models               no error, 1,206,434 and 1,708,928 states in 72 and 110 s
B7     76106a8     top bench in sign-off run T31    all pass (20 of 20), mutants 30 of 30 and 18 of 20 control, coverage 99.85% lines, 99.79% branches
B8     4fea8ee     partition bench and mutants      16 of 16 pass, mutants 28 of 30 and 18 of 20 control, coverage 100% and 100%
B9     e82b200     top bench, twelve runs, seeds    36 of 36 pass, with the three new checks
                   1 to 3
F5     e82b200     fabric unit bench, five runs     all pass
M3     18b7a39     both Murphi models               no error, 1,206,434 and 1,708,928 states in 175 and 237 s beside run W6
B10    5aa610f     top bench, twelve runs, seeds    36 of 36 pass, tag_receive_hold at four tables,
                   1 to 3                           tag_timeout_streaming added
T37    5aa610f     top function checks, layout T35  all pass, mutants 30 of 30 and 18 of 20 control,
                                                    coverage 100% and 100%
P27    5aa610f     partition function checks        all pass, mutants 28 of 30 and 18 of 20 control,
                                                    coverage 100% and 100%
B11    8069c51     top bench, twelve runs, seeds    36 of 36 pass, tag_tick_after_hold at four ports
                   1 to 3
=====  ==========  ===============================  ============================================

Records:

- ``p1_partition_first_placement.rst``: the partition's core-side inputs and
  their fix (P1, P2, P3).
- ``t1_top_first_placement.rst``: off-track pins of mirrored partitions,
  reset pin budgets and the fabric's issue path (T1, T2).
- ``t3_top_fabric_paths.rst``: the fabric's second pass at placement (T3).
- ``first_synthesis.rst``: cell counts per unit and the choice of DEPTH (S1).
- ``p5_partition_first_signoff.rst``: the partition routed, its first full
  sign-off and the fixes of its core-side input budgets (P5, P7).
- ``p8_partition_signoff_pass.rst``: the scan input budget and hold margin
  that closed the partition's sign-off (P8, SIGNOFF PASS).
- ``t4_top_routing.rst``: the top's clock trees, hold channel, register-file
  columns on track and the repair stage on extracted wires (T4 to T7).
- ``t9_top_signoff.rst``: the top's sign-off runs and the project's own
  checks on them (T8, T9).
- ``t11_top_signoff.rst``: the top with port buffers, its whole sign-off run,
  the function checks with the stronger bench and the own checks (T10, T11,
  T11b).
- ``p14_partition_resize.rst``: the partition sized for 57% after routing
  (P14).
- ``t20_top_clocks_routing.rst``: bounded clock leaves, the hold channel
  kept for delay cells, and the top's clocks in sign-off (T20 to T25).
- ``t19_top_ir.rst``: the top's IR drop under the changed limits, the
  analyzer's unconnected via points, the grid trials and the pin-edge
  straps (T19, X7, T21, T24, T25).
- ``w1_release_signoff.rst``: the whole sign-off of release 1.0, its log excerpts, summary and length (W1, P16, T27).
- ``s1_scan_hold.rst``: scan-shift hold cells by chain step, the chains
  ordered along the clock trees with lock-up latches, and the root-port
  bound at the tree's slew (S1, P18, P19, T29, X9, X10).
- ``w4_repairs_signoff.rst``: six RTL faults repaired with their checks, both
  levels laid out anew and signed off, the crossing that synthesis merged
  anew (P20, T30, W3, W4, P21, T31).
- ``w5_resize_signoff.rst``: the partition sized again from its routed
  growth, both levels laid out anew and signed off, the own checks and the
  offset rows generated again (P22, T32, W5, P23, T33, ci11).
- ``w6_repairs_signoff.rst``: three more RTL faults repaired with their
  checks, both levels laid out anew with a second setup repair in the top's
  route stage, the crossing that synthesis merged anew, and sign-off (P24,
  T34, T35, W6, P25, ci14, W7).
- ``w8_tick_signoff.rst``: the tick that the receive path held back, its
  repair and check, the top laid out anew, the crossing that synthesis
  merged again, and sign-off (T38, W8, W9, P28, T39, ci16, ci17).
- ``w2_release_signoff.rst``: the release sign-off of release 1.1 under the
  IR shares set anew, its log excerpts, figures and own checks (O1, W2, P17,
  T28).
- ``x8_root_port_timing.rst``: the root ports' budget read from two
  references, the partition's pclk trials and the flat result (X8, T25).
- ``t13_top_signoff.rst``: the top's input buffers and fed M7 straps, the
  denser grids that did not route, the bench checks of two survivors, the
  rebuilt levels' whole runs and the own checks on them (T13 to T18, P12,
  P13, X2 to X5).
