S1: scan-shift hold cells and chains ordered by the clock tree
==============================================================

In run W1 scan shift took 10,394 of the top's 18,998 hold cells (4.09% of
its cell area) and 3,123 of the partition's 3,638 (4.43%). The chains were
stitched by place from a trial placement, before any clock tree existed.
``scripts/scan_hold_steps.tcl`` walks every chain from its scan input to its
scan output and sorts each step (one flop's QN to the next flop's SI) by
where the two clock pins meet in the tree: on one leaf net, on one branch
(leaf drivers fed from one net), on different branches of one clock, or on
different clocks. It counts the hold cells on each step's wire. Its scan
total equals the hold-buffer tally's scan-shift class at both levels. On a
copy of the partition with one flop's SI tied low it stopped with "chain 2
stops at ... which feeds no scan input" and FAIL.

Run S1 is that script on the release layouts rebuilt in run O1 (P14 and
T26, byte-identical to W1's), after the clock tree stage and routed. The
table gives steps and hold cells:

====================  ===================  ===================  ===================  ===================
Class                 Partition, tree      Partition, routed    Top, tree            Top, routed
                      (steps / cells)      (steps / cells)      (steps / cells)      (steps / cells)
====================  ===================  ===================  ===================  ===================
One leaf              1,961 / 0            1,961 / 0            10,302 / 0           10,302 / 0
One branch            185 / 0              185 / 0              1,610 / 1            1,610 / 10
Different branches    5,631 / 2,473        5,631 / 3,119        7,987 / 3,124        7,987 / 10,351
Different clocks      0 / 0                0 / 0                0 / 0                0 / 0
Chain ends            8 / 3                8 / 4                24 / 13              24 / 17
Partition boundary    n/a                  n/a                  32 / 12              32 / 16
All                   7,785 / 2,476        7,785 / 3,123        19,955 / 3,150       19,955 / 10,394
====================  ===================  ===================  ===================  ===================

Steps on one leaf took no hold cell and steps on one branch ten in all. Every
other cell sits on a step whose flops meet three to thirteen levels up the
tree, and 94% of the partition's and 88% of the top's lie between flops under
two different clock gates, which share only the root. At the top 70% of the
scan cells came in the route stage's repair (3,150 after the tree stage,
10,394 routed).

The worst steps, timed flat in shift mode at FF on run O1's extraction, share
only the tree's root. In the partition the launching flop sits behind an
ingress or egress FIFO's clock gate and the capturing one does not: 63 to 67
ps of unshared clock on the launch side and 83 to 87 ps on the capture side,
3.0 ps of clock reconvergence pessimism removed, two delay cells of about 28
ps and +27 to +32 ps of hold slack with them. At the top the five worst
steps run between head registers of destination 3 under different head
clock gates, parting at clkbuf_1_0_0_core_clk: about 162 ps unshared on the
launch side and 192 to 201 ps on the capture side, 4.9 ps removed, five cells
of 90 to 110 ps and +69 to +89 ps of hold slack with them.

The cause is the order of the chains, not the margin alone: a step between
two gated branches carries the skew of two branches and 5% of each branch's
delay against about 35 ps of clock-to-output. The fix orders each chain by
the built tree, flops of one leaf together and leaves in placement order,
and puts a lock-up latch where a step must still cross between branches
whose arrivals differ by more than a stated bound.

Chains ordered by the tree
--------------------------

After clock tree synthesis each level's own chains are ordered again
(``flow/scan.tcl``, specification section 13.2): a chain keeps its first and
last flops, the flops of one clock net follow one another, and the nets run
in a serpentine of their drivers' places. A step between clock nets whose
capturing clock comes later than a bound (4.4 ps in the partition, 6.4 ps at
the top, from the FF clock-to-QN less SI hold, uncertainty and the hold
margin) gets a lock-up latch (DLLx1) clocked by the launching flop. A first
try put a latch after a synchronizer's first stage, and the sign-off's
crossings check failed on it (run P18, ``lockup_1_37``); such steps are now
left to hold repair (one in the partition, two at the top).

Layouts P19 and T29 are both levels built from an empty folder with the
ordered chains, at the flow's thread counts. The hold tally reads the stage
databases; the release figures are those of layouts P14 and T26.

================================  ===========  ===========  ===========  ===========
Hold cells and latches            Partition    Partition    Top          Top
                                  P14          P19          T26          T29
================================  ===========  ===========  ===========  ===========
Scan shift, after the tree stage  2,476        3            3,150        21
Scan shift, routed                3,123        4            10,394       43
Root-port paths, routed           404          386          4,200        4,391
Other, routed                     111          200          4,402        6,213
All hold cells, routed            3,638        590          18,998       10,669
Share of cell area, routed        5.33%        1.03%        8.10%        4.91%
Lock-up latches                   0            191          0            946
Standard-cell area, routed        4,118.5 um2  3,963.6 um2  15,631 um2   15,383 um2
Workload power                    9.46 mW      9.46 mW      260.7 mW     n/m
================================  ===========  ===========  ===========  ===========

The targets of this work, at most 1,561 scan-shift hold cells in the
partition and 5,197 at the top, are met. By class, 187 of the partition's
latches and 942 of the top's sit on steps between branches; the top's 43
remaining scan cells are at chain ends and at the partitions' boundary. The
top's other hold cells rose from 4,402 to 6,213 and its root-port cells from
4,200 to 4,391; no cause was looked for.

Checks on P19 and T29
---------------------

============================================  ==============================================
Check                                         Result
============================================  ==============================================
Sign-off, partition, logic, layout and        18 passed (run P19): setup +18.4 ps, hold
timing groups                                 +11.9 ps (+13.4 and +10.0 ps on P14)
Sign-off, top, structure and crossings        pass, with the latches listed
Scan shift, 6_final, partition / top          4 / 28 chains pass
Equivalence, routed partition and top         EQUIVALENT (exit 0) both
Floorplan and chain check, tree stage, top    pass
Floorplan and chain check, tree stage,        fail: chains pass, utilization 55.0% against
partition                                     the placement window of 53 +- 2%
Partition utilization, routed                 fail: 55.0% against 56% to 58%
Flow timing, top, SS setup / FF hold          +6.6 / +16.8 ps (+6.5 / +14.5 ps on T26)
Flat setup, func, SS                          fail: -8.9 ps on 14 ends of ports 2 and 3
Flat hold, FF / shift setup and hold          +15.2 ps / pass
core_clk insertion and skew, flat, SS         347.4 ps, 56.3 ps (373.2 and 61.1 on T26)
Offsets against release 1.1's rows            fail: 14 misses, up to 36 ps
============================================  ==============================================

The flat misses are root-port inputs of ports 2 and 3 (u_port2 beat_data[178]
at -8.9 ps worst). Release 1.1 met them with 0.8 ps. The flow's bound on
those inputs reads the partition's mean register arrival with an ideal
clock edge at its pin; a top built anew against the ordered partition's
views lands on the wrong side of that gap. The scheduled offsets moved
because the top's tree was built again; the specification has them measured
again on a new layout, which waits for release 1.2's extraction.

Root-port bound at the tree's slew
----------------------------------

Trial X9 counted the bound from the partition's mean late register arrival,
tabled against clock-pin slew and read at the slew of the top's tree at each
partition's pclk pin, on the release chains. It routed, and flat setup at SS
rose from +0.8 to +17.4 ps (p2_rx_data[240]) with the flow's reference within
3 ps of flat timing's; flat hold at FF fell to +0.7 ps on scan_in[26], a
core_clk chain input that the bound does not touch. Joined with the ordered
chains (trial X10) the route stage stopped at its setup floor: after hold
repair at FF on the ``fc_`` inputs of port 2 (-59.6 ps before repair), setup at
SS read -252.3 ps on 25 ends. X9's scripts are not committed; the flat
misses of T29 stay open with X9 as the candidate fix.

Not run
-------

The top's sign-off timing, clocks, power, IR, DRC, LVS and function groups
were not run on T29, and neither was a whole sign-off of either level. The
top's workload power after the change is not measured. Release 1.2 is not
made.
