T13 to T18: input buffers, the fed M7 straps, and the top's sign-off
====================================================================

Layout T13 (commit a2ef0df) is the top with three changes against T10. The
hold repair of the clock tree stage is followed by one BUFx4 at every input
port whose net still reaches more than buffers and delay cells (ten ports,
among them rst_core_n and rst_p0_n), the M7 strap of each net that the
chip's via point meets in every 20 um column is 1.6 um wide in place of
0.544 um, and the register files get M5 straps every 1 um in place of 2 um.
Global routing read 141 ps of setup miss at SS before the extracted repair,
against 161 ps in the trial T12, so the route stage's stop moved from 133 ps
to 200 ps. The extracted repair met setup and hold at the flow's four
corners, with no router violation.

Two denser grids from trial X1 were routed first and overflowed global
routing over the register files, so neither was kept:

==========================================  ==============  ==============
Grid, beyond the 1.6 um fed M7 straps       M6 congestion   Result
==========================================  ==============  ==============
T10 (none of the changes)                   8,989 edges     routed
M6 every 2 um, M5 every 2.7 um              20,980 edges    GRT-0116
M6 of 0.576 um every 4 um                   16,679 edges    GRT-0116
M6 and core M5 as T10 (T13)                 10,768 edges    routed
==========================================  ==============  ==============

Both failures name the same cut: over 2,300 nets must cross the column of
destination 1's data memories, where the macros block M1 to M4 and M6 is
the only horizontal layer left.

Trial X2 ran the sign-off's IR solver on a copy of layout T10 with a grid
like T13's (wide fed M7 straps, M5 every 1 um over the register files). It
read 2.71% on VDD with the sign-off's power, and 1.81% when each register
file draws the requirements' 3.0 or 2.0 mW, worst at a clock leaf buffer of
the elbow. Its scripts are not committed.

Runs that did not finish
------------------------

Run T14, the whole sign-off of T13 with eight jobs and ``--record``, and run
T17, the layout checks of T16, were cut off when their machine stopped; they
gave no verdict and wrote no record. Before it stopped, T14 had passed the
lock, design, structure, bench (20 of 20), coverage, equiv, gatesim, grid,
placement, rtl, mutants, lvs, crossings, parasitics, slack (42 of 42),
corners and power checks, and failed two:

- drc: the 1.6 um straps are over the deck's largest M7 width, 0.64 um
  (rule M7.W.2, 32 markers in the windows drawn);
- electrical: no bare port was left, and the check failed only because the
  pending row for the two bare inputs still stood. That row is gone.

Layout T16 (commit b2a409e) splits each 1.6 um strap, in the repair stage
on the routed database, into three straps of 0.48 um that stand 0.08 um
apart within the wide strap's outline, where no signal wire runs, with a V6
array of two columns under each at every M6 crossing (one column where the
M6 beneath ends short). Cells and signal wires of T16 are those of T13
exactly (their DEF sections compared equal); only the supply straps, their
vias and the supply pins changed, and the via points move onto the narrow
straps (``signoff/bejar_p2p.sources.toml``).

The bench and its function runs
-------------------------------

The top bench was given two checks that two survivors of the mutant draw
showed missing, both written from the specification: a TLP whose first
data beat follows its header costs no latency against a header-only TLP of
the same pair (section 4.1), sampled for every ordered pair at 16 phases of
pclk to core_clk, and a port reset among AtomicOps that wait at the
crossbar drops the dropped request's payload with it (section 8.2). With
the mutation applied by hand, the first check failed on each of the nine
slot and class instances of survivor 12 and the second on survivor 111
(a later AtomicOp left with the stale operand). Run T15 repeated the top's
function checks with that bench (lock, design, bench, coverage, mutants,
gatesim; all passed: coverage 99.7% of lines and 99.6% of branches, mutants
30 of 30 and 18 of 20 control), and run P12 the partition's whole run,
since the partition's bench includes the top's (SIGNOFF PASS). Both
finished; their folders were lost with the machine, and runs P13 and T18
below repeat them.

Two weaknesses of these checks stand:

- The port reset check's reset offsets were chosen against the present
  pipeline's timing, so that some fall while AtomicOps wait at the
  crossbar. A design with other pipeline depths could see none of its
  resets land there, and the check would then pass without testing it.
- Survivor 12 of the earlier draw is caught on all nine instances, but on
  slot 0 of class 2 by few samples.

Survivors 101 and 109 read the header RAM when a granted queue holds one
header, where the design reads it only with two. The head register loads
from the RAM only when its own condition, which the mutant leaves alone,
holds, and then a proper read came in the cycle before, so no register and
no output changes in any cycle. They stand as known survivors.

Both levels rebuilt, and their whole runs
-----------------------------------------

The machine was then replaced, with an empty build folder. ``make gds-port
abstract-port gds-top check-sources`` rebuilt both levels from commit
b2a409e in 13 minutes; the top's via points came out equal to the committed
``signoff/bejar_p2p.sources.toml``. Run P13 is the partition's whole run on
that layout (four jobs, 33 minutes)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        5 of 5 items passed
    PASS  rtl          5 of 5 items passed
    PASS  routing      5 of 5 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  corners      11 of 11 items passed
    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    PASS  bench        16 of 16 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          21 of 21 items passed
    PASS  ir           2 of 2 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bejar_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Run T18 is the top's whole run (ten jobs, ``--record``). Its checks::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
    OPEN  size         1 of 2 items passed
            fail cells: 76533 cells (at most 54000), buffers and ties
                aside; 36000 planned [open: 76,533 cells counted by the
                size check (runs T8, T9, T11) against 54,000 (1.5 x
                36,000); the head registers, side arrays and ordering
                masks of four destinations are about 20,000 registers,
                and nothing is cut to reach the figure]
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  bench        20 of 20 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    13 of 13 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  grid         7 of 7 items passed
    PASS  rtl          6 of 6 items passed
    PASS  placement    4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  power        8 of 8 items passed
    PASS  macros       15 of 15 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  exceptions   3 of 3 items passed
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 102.23 ps (at most 60), u_fabric.g_dest[1
                ].u_dest.u_queues.g_head[0].held[10]$_DFF_P_/CLK; 1 of
                19927 pins over
            fail slew/shift/TT: 102.23 ps (at most 60), u_fabric.g_dest[
                1].u_dest.u_queues.g_head[0].held[10]$_DFF_P_/CLK; 1 of
                19927 pins over
    PASS  constrained  19 of 19 items passed
    PASS  sdc          25 of 25 items passed
    PASS  routing      5 of 5 items passed
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 3.3119 % (at most 2), 23.2 mV at u_fabric.g_d
                est[1].u_dest.g_header_memory[0].u_header.u_macro
                (97.74, 16.032) [open: static drop 3.53% on VDD and
                3.18% on VSS against the top's 2% (run T11, layout T10),
                at register files of the elbow; the IR run counts each
                register file's Liberty power at the workload (6.3 mW
                per 128x64, 6.2 mW per 64x64) with the limits' macro
                power added (3.0 and 2.0 mW), where the requirements
                state 3.0 and 2.0 mW for IR; the grid's M6 spread and
                its one fed M7 strap in four, which the specification's
                estimate left out, take most of the drop, and denser M5
                and M6 straps with wider M7 straps on the via points'
                columns, which read 1.71% in a trial outside the flow,
                have not been routed or signed off]
            fail drop/VSS: 3.0653 % (at most 2), 21.5 mV at
                clkbuf_leaf_50_core_clk (79.002, 56.16) [open: static
                drop 3.53% on VDD and 3.18% on VSS against the top's 2%
                (run T11, layout T10), at register files of the elbow;
                the IR run counts each register file's Liberty power at
                the workload (6.3 mW per 128x64, 6.2 mW per 64x64) with
                the limits' macro power added (3.0 and 2.0 mW), where
                the requirements state 3.0 and 2.0 mW for IR; the grid's
                M6 spread and its one fed M7 strap in four, which the
                specification's estimate left out, take most of the
                drop, and denser M5 and M6 straps with wider M7 straps
                on the via points' columns, which read 1.71% in a trial
                outside the flow, have not been routed or signed off]
    PASS  levels       1 of 1 items passed
    PASS  goals        1 of 1 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared

Its verdict was::

    SIGNOFF FAIL bejar_p2p (not signed off): 26 passed; failed: clocks;
    open: size, ir; not applicable: frozen, antenna, rebuilt, faults,
    record

It took 4 hours 59 minutes and wrote its figures to ``runs/signoff.csv``.
The timing audits of the two modes at SS ran on one thread each, one after
the other, 80 and 72 minutes.

The clocks check failed on one clock pin: u_fabric.g_dest[1].u_dest.
u_queues.g_head[0].held[10] sees 102.2 ps of slew at TT against 60 ps. The
register stands at x 90 um, 47 um from the leaf buffer of its gated tree
(clkbuf_leaf_4__023392_ at x 137 um); the head registers of one queue sit
behind one clock gate across some 110 um, the spread that also sets the
skew miss below. It is not repaired and stands in ``signoff/pending``.

The IR check of T18 read 3.31% of static drop on VDD (23.2 mV at 0.7 V, at
a header memory of destination 1) and 3.07% on VSS (21.5 mV, at a clock
leaf buffer of the elbow) against the top's 2%. A first solve of the same
VDD script in that run folder, which the check's later solve overwrote,
read 5.36%; the figures below that rest on it (the tile map, the strap
currents, trial X4) come from that first solve, and the reason for the
difference was not found. In 20 um tiles of that first ``VDD.voltage.csv``,
west of x = 120 um, the drop read 4 to 5.4% in the bottom 40 um, 3 to 4%
from 40 to 100 um and 1.8 to 3.2% from 100 to 140 um; over the spines and
the partitions it stayed mostly under 1%. The run counts 331 mW, with each
register file's Liberty power at the workload and the limits' macro power
added (8.2 to 9.3 mW a register file, 28 of them).

The fed M7 strap under each via point is one 0.48 um strap in T16. The
current through the V6 arrays of VDD's fed band was 0.384 A on the strap
under the via points and 0.066 and 0.060 A on the two beside it, since the
deck allows no M7 link between them (a horizontal M7 bridge over 0.64 um
breaks rule M7.W.2 as well). A grid like T13's, whose fed strap was 1.6 um
wide, read 2.71% in trial X2.

Trial X4 ran the sign-off's own solver script on T16's sign-off layout with
each register file at the requirements' power for IR (3.0 mW a 128x64, 2.0
mW a 64x64; 156 mW in all): 1.91% on VDD, worst at the partitions' pins
rather than the elbow. The limits' figure, added to the Liberty power,
misstates the requirement, which takes 3.0 and 2.0 mW as each register
file's power for IR.

Own checks
----------

The project's own checks ran on the outputs of T18 and P13 (``make
flat-timing clock-trees slvt-share hold-buffers utilization equiv-top``,
and ``make scan-top scan-port SCAN_STAGE=6_final``), and the four-state
reset check and the fabric unit bench on the RTL of commit b2a409e (``make
reset-x fabric-test``).

======================================  ==========================  ========
Check                                   Figure                      Result
======================================  ==========================  ========
Equivalence, routed top against RTL     EQUIVALENT, 32 boxes        pass
Flat setup / hold, func, SS             -1.2 ps (1 end) / +35.5     miss
Flat setup / hold, func, FF             +211.0 / +9.4 ps            pass
Flat setup / hold, shift, SS            +412.2 / +35.5 ps           pass
Flat setup / hold, shift, FF            +698.8 / +9.4 ps            pass
core_clk insertion / skew, flat, SS     419.8 / 106.9 ps            miss
core_clk insertion / skew, flat, FF     291.2 / 91.7 ps             pass
pclk insertion / skew, flat, SS         192.6 / 7.6 ps              pass
reg_clk insertion, SS                   179.0 ps                    pass
Scheduled offsets, SS                   -105.5 to +13.9 ps          pass
SLVT share, top / partition             8.41% / 4.69% of cells      pass
Hold cells, top / partition             7.64% / 5.37% of area       pass
Partition utilization, routed           65.1%                       miss
Scan shift, 28 top and 4 partition      every pattern back          pass
chains, routed
Four-state reset check                  every control output known  pass
Fabric unit bench (run F3)              latency 7, issue 1.000      pass
======================================  ==========================  ========

These figures equal, within 0.1 ps, those that the same checks gave on
T14's outputs (layout T13): T16 has T13's cells and signal wires.

The flat func miss is on p3_rx_valid into partition 3, whose delay cells
for hold take 283 ps at SS against the 150 ps that the partition leaves to
the top (specification, section 14), as on p2_rx_valid in T11.

The flat core_clk skew at SS misses by 6.9 ps. Its latest sinks are the
head registers of destination 1's fourth queue, behind their clock gate,
whose gated tree spans 113 um (x from 89 to 202 um): one buffer of it
drives 69 fF over a long wire and the leaf after it takes 104 ps. The
earliest are partition 1's egress registers. At FF the skew is 91.7 ps.

Trial X3 gave every tree buffer below a clock gate that drives two or more
tree buffers over more than 40 um a repeater at their centre, in the
repair stage (49 repeaters). The flow's own extraction at SS then read the
latest top register's clock at 488.0 ps against 447.7 ps before: the
repeater of destination 1's fourth head tree stood between leaves on both
sides of its driver and took the near one further away. It was not kept,
and its script is not committed.

Trial X5 gave only that branch a repeater: in the repair stage, after the
hold repair, one BUFx12f at (165, 7) um takes the two far leaves of that
tree's east branch (at x 189 and 202 um) from their driver at x 137 um. It
routed with no violation, and the flow met setup and hold at its four
corners. With the sign-off command's extraction of that layout (``--only
parasitics``) the own clock check read core_clk at SS with 393.1 ps of
insertion and 80.3 ps of skew, and flat timing gave the same figures as
T18 in both modes at SS and FF (-1.2 ps on p3_rx_valid at SS in func, hold
+9.4 ps at FF). It has not been through the sign-off command's timing,
DRC or LVS, so it is not in the committed flow; its script is not
committed. It names the tree's generated nets, and a committed form would
pick the branch by its arrival instead.
