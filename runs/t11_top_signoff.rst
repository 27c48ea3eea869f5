T10 and T11: the top with port buffers, and its whole sign-off run
=================================================================

Layout T10 (commit 7cb323b) is the top of T7 placed again with a buffer on
every output port (``buffer_ports -outputs`` after global placement, 2,146
buffers), routed, repaired on its extracted wires and streamed to GDS. The
flow's own timing after the repair stage met setup and hold at SS and FF with
no router violation. The commit before it (2885e29) gave four loops of the
fabric's queue unit constant bounds, which let the sign-off command's RTL
reader read the whole top (10 GB and 6 minutes, where it had been killed at
38 GB); synthesis gives a byte-identical netlist.

Run T11 is the whole sign-off of T10, with eight jobs and ``--record``. Its
lines, with the notes left out::

    PASS  lock         2 of 2 items passed
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed
    OPEN  size         1 of 2 items passed
            fail cells: 76533 cells (at most 54000), buffers and ties aside; 36000
                planned  [pending row]
    PASS  structure    6 of 6 items passed
    PASS  bench        20 of 20 items passed
    PASS  coverage     3 of 3 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    OPEN  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved
                equivalent); see build/signoff/bejar_p2p/mutants/mutants.csv  [pending
                row]
    PASS  crossings    13 of 13 items passed
    PASS  rtl          6 of 6 items passed
    PASS  placement    4 of 4 items passed
    PASS  lvs          7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  power        8 of 8 items passed
    PASS  parasitics   3 of 3 items passed
    OPEN  electrical   12 of 13 items passed
            fail port_buffers: 2 ports meet logic with no buffer or pad between:
                rst_core_n, rst_p0_n  [pending row]
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.5331 % (at most 2), 24.7 mV at
                u_fabric.g_dest[1].u_dest.g_header_memory[0].u_header.u_macro (97.74,
                16.032)
            fail drop/VSS: 3.1819 % (at most 2), 22.3 mV at
                u_fabric.g_dest[2].u_dest.g_header_memory[1].u_header.u_macro (64.28,
                44.592)
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          25 of 25 items passed
    PASS  macros       15 of 15 items passed
    PASS  routing      5 of 5 items passed
    FAIL  levels       0 of 1 items passed
            fail bejar_port: build/signoff/bejar_port/report.json says PASS, but
                changed since: rtl/top/p2p_queues.sv
    PASS  goals        1 of 1 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared

The run took 4 hours 47 minutes; the timing audits of each mode at SS ran on
one thread, 70 and 66 minutes of it. Its verdict was::

    SIGNOFF FAIL bejar_p2p (not signed off): 24 passed; failed: ir, levels;
    open: mutants, size, electrical

Setup and hold are met in both modes at SS, TT and FF: +17.5 ps setup in
func at SS and +11.5 ps hold at FF. The levels check failed because the
partition's passing run P10 predates commit 2885e29: the partition's bench
environment is the whole top, so the change to the fabric's queue unit
counts as a change to the partition's inputs, though its RTL and GDS are
unchanged. The partition's whole run was then repeated on the same layout
with the new bench (run P11, 13 minutes with ten jobs) and gave SIGNOFF PASS
again, with the same figures, 100% coverage and 90% of both mutant draws;
the top's levels check alone then passed (run T11c).

The mutant check ran on the top for the first time. It caught 24 of 30
mutants (80%, bar 85%), and the control draw passed (14 of 20). The top
bench was then given checks that the six survivors showed missing (commit
7c5585c): round robin between sources, engine IDs whose bits take both
values, link data credits used up exactly after nullified writes, core
resets inside TLPs with idle cycles, the port status bit against rx_ready
after a port reset, and completions that arrive after their tag has timed
out. Run T11b repeated the function checks with that bench::

    PASS  design       14 of 14 items passed
    PASS  bench        20 of 20 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed

The survivors of T11b are one mutant of the "all" draw (an AtomicOp's
eligibility in one slot, which moves it by a cycle or two and changes
neither order nor rate) and three of the control draw (a refill read whose
data is never loaded, twice, and a drop flag that needs a port reset in the
one cycle in which an AtomicOp header waits). Two of the kills rest on
chance: mutant 7 on the random idle values of the rx pins, and mutant 90 on
about two passes in three of its run; both are caught with the bench's seed.

Three checks failed or stayed open in T11:

- The electrical check found two input ports, rst_core_n and rst_p0_n, that
  reach logic with no buffer between; the 1,372 outputs of T9 now have one.
  A trial layout (T12, not committed) that buffers every remaining bare
  input after the hold repair (nine ports) routed and met the flow's four
  repair corners, but missed setup by 161 ps after global routing, over the
  route stage's stop at 133 ps, so its stop was lowered for the trial. The
  sign-off command's electrical and slack checks alone passed on it (no
  bare port; setup +11.1 ps, hold +8.5 ps); it has not been through the
  whole sign-off.
- The IR check found 3.53% of static drop on VDD and 3.18% on VSS against
  the top's 2%, at register files of the elbow. Elsewhere the drop stays
  mostly under 0.7% (20 um tiles of VDD.voltage.csv). The IR run draws about
  331 mW: each register file counts its Liberty power at the workload's
  activity (6.3 mW per 128x64, 6.2 mW per 64x64, from the power check) with
  the limits' macro power added on top (3.0 and 2.0 mW), so 9.3 and 8.2 mW,
  where the requirements state 3.0 and 2.0 mW for IR and the specification's
  estimate (section 12) assumed 92 mW for the whole elbow. Trial X1, outside
  the committed flow (the same solver on a copy of T10, which reproduced
  24.7 and 22.3 mV exactly) split the worst VDD path into 11.6 mV on M6, 6.5
  mV on the fed M7 strap, 2.9 mV in V6 arrays and about 4 mV into the macro.
  The specification's estimate takes every M7 strap as fed, where only one
  in four per net carries a via point at the 20 um pitch, and leaves out the
  spread on M6. With the requirements' macro power the present grid would
  read about 2.03% (VDD) and 1.90% (VSS) in X1. M6 straps every 2 um, 1.6 um
  M7 straps on the via points' columns and M5 straps twice as dense brought
  X1 to 1.71% and 1.65% at the full 331 mW, at about twice the M5 and M6
  tracks and 36% of M7's; that grid has not been through routing or sign-
  off.
- The size check stays open at 76,533 cells against 54,000.

The project's own checks ran on T11's outputs and P10's (``make flat-timing
clock-trees slvt-share hold-buffers utilization equiv-top``, and ``make
scan-top SCAN_STAGE=6_final``):

======================================  ==========================  ========
Check                                   Figure                      Result
======================================  ==========================  ========
Equivalence, routed top against RTL     EQUIVALENT, 32 boxes        pass
Flat setup / hold, func, SS             -0.3 ps (1 end) / +35.5     miss
Flat setup / hold, func, FF             +247.1 / +9.4 ps            pass
Flat setup / hold, shift, SS            +445.7 / +35.5 ps           pass
Flat setup / hold, shift, FF            +716.9 / +9.4 ps            pass
core_clk insertion / skew, flat, SS     374.6 / 75.1 ps             pass
core_clk insertion / skew, flat, FF     266.4 / 71.6 ps             pass
pclk insertion / skew, flat, SS         190.3 / 7.6 ps              pass
reg_clk insertion, SS                   187.3 ps                    pass
Scheduled offsets, SS                   -83 to +51 ps               pass
SLVT share, top / partition             6.84% / 4.69% of cells      pass
Hold cells, top / partition             8.03% / 5.37% of area       pass
Partition utilization, routed           65.1%                       miss
Scan shift, 28 chains, routed           every pattern back          pass
======================================  ==========================  ========

The flat func miss is on p2_rx_valid into partition 2, where the top's
delay cells for hold take 282 ps at SS against the 150 ps that the partition
leaves to the top (specification, section 14). The top's own FF hold at that
pin has 28.6 ps to spare, so one delay cell fewer would meet both; that
change has not been made. The top's hold cells grew from 7.72% to 8.03% of
its area with the output buffers.
