W4: repairs of the decode and the tag table, laid out and signed off
====================================================================

Six faults of the RTL were found by driving the top and the partition at
their ports. Each has a check in the top-level testbench that failed on the
RTL before its repair and passes after it. The repairs were laid out by a new
layout run of both levels from the committed flow (layouts P20 and T30), not
by an ECO on the routed databases, and both levels went through one whole
``SIGNOFF_RECORD=1 make signoff`` (run W4). No ECO script or metal patch was
retired: the flow's routed repair stage is part of every layout run.

Faults and checks
-----------------

The table gives each fault, its repair and the check that covers it, with
the check's first error line on the RTL before the repair.

==  ===============================  ===================================  ===============================  ==========================================
No  Fault                            Repair                               Check, run                       Error before the repair
==  ===============================  ===================================  ===============================  ==========================================
1   A read cut at its header kept    port_decode takes no credit for a    test_cut_reads, errors           rx0: rx_np_ok low 2 us after 4 reads cut
    its admission credit, so         header of a TLP without data that                                     at their header
    rx_np_ok stayed low              carries abort
2   A request ended with tx_abort    p2p_issue frees the entry as it      tag_abort_release, errors        read behind AtomicOps ended with tx_abort
    kept its tag entry               loads the abort beat                                                  never issued
3   A request held behind tx_ready   an entry ages only at ticks after    tag_egress_stall, reads          MRd ... reuses tag index 0 of MRd ...
    timed out and its tag was        the top has seen its request leave                                    (nine such lines)
    reused before it left            the transmit stream (cohorts
                                     against the non-posted sent count)
4   The entry of a reset requester   draining split into timed out and    tag_orphan_completion,           MRd ... reuses tag index 63 of MRd ...
    was freed before the request's   orphan; an orphan ages as any        reset_port
    own timeout                      other entry
5   A TLP held in decode was routed  the window enables travel in the     test_held_decode, regs           unexpected MWr ... at tx2
    by parts of two configurations   stage 1 record, so every shadow
                                     term is taken at one point
6   Moving a window sent the         lookups gated by an ENGINE_ID        test_window_move, reads;         unexpected CplD ... at host2
    completions of outstanding       written mark (bit 16 of the          test_unwritten_engine_id, regs
    requests to the host             configuration word) instead of
                                     CONTROL[0]
==  ===============================  ===================================  ===============================  ==========================================

The top's mutant check on the repaired RTL (before run W4) left two
survivors in the new tag table logic, 104 (an allocation compare of entry 9
stuck) and 109 (the timed-out set of entry 47 stuck). The check
tag_timeout_free (reads run) holds 64 reads at each destination, times 60 of
them out at a short tick while four entries carry answered reads, and then
fills every table again. It failed under each mutant inserted by hand in a
scratch copy of the RTL ("tx1: 63 of 64 reads taking the tag table
forwarded", and a completion to a freed entry that reached tx0) and passes
on the RTL. The top's mutant check in run W4 caught both; its survivors are
100 and 110, the queue unit's refill read that no output shows (101 and 109
in the draw of release 1.0).

The constraint comments and the crossing reasons of both levels now say that
the configuration word loads on the reg_clk edge that flips its toggle, and
that the partition's core_running level gates rx_ready only. Timing did not
change.

Function checks on the merged RTL
---------------------------------

These ran on commit 8152ab7 (the tag_timeout_free check came after it and
ran in run W4).

==============================  ==============================================
Check                           Result
==============================  ==============================================
Top bench, twelve runs          20 of 20 items pass, port_rate_pct 100
Top coverage                    99.85% lines, 99.79% branches
Partition bench and coverage    16 of 16 pass, 100% lines and branches
Partition mutants               27 of 30, 18 of 20 control
Fabric unit bench               pass
Four-state reset check          pass
Murphi models                   1,206,434 and 1,708,928 states, no error
==============================  ==============================================

Layouts
-------

Synthesis of the repaired RTL gave 79,897 cells and 20,735 registers at the
top, against 76,777 and 19,927 on commit aa4ebf4 (3,120 cells more; the tag
tables' left, cohort and orphan bits and their boundary registers are 804
of them). The
partition gave 16,630 cells and 7,802 registers, against 16,443 and 7,789.
The layout run took 14 minutes 36 seconds for the top and under 2 minutes
for the partition on 15 cores. The flow's last timing at SS and FF read
these.

===============  =====================  =====================
Layout           Setup, SS              Hold, FF
===============  =====================  =====================
P20, partition   core_clk +12.6 ps,     core_clk +14.5 ps,
                 pclk +101.7 ps         pclk +13.4 ps
T30, top         core_clk +2.2 ps,      core_clk +17.1 ps,
                 pclk2 +3.6 ps          pclk0 +20.5 ps
===============  =====================  =====================

Sign-off
--------

Run W3 was the first ``SIGNOFF_RECORD=1 make signoff`` on commit d347d69.
The top's crossings check failed after 9 minutes, and the run was stopped::

    FAIL  crossings    11 of 13 items passed, 557 s
        fail unlisted/func: 10290 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to u_fabric.timeout_tick (core_clk), u_regs.u_core_reset.second_stage (reg_clk) to u_fabric.timeout_tick (core_clk).
        fail other/rst_reg_n: rst_reg_n, u_cfg_core.cpl_timeout, u_cfg_core.engine_id, u_cfg_core.tag_gen: matches no crossing that an earlier entry has not taken

Synthesis now merges the fabric's reset synchronizer bypass (second stage OR
scan_mode AND raw input) into one AO32 gate with the second stage, whose
other inputs are the raw input's terms and scan_mode. With scan_mode at 0
that gate's output is the second stage alone, but the paths stay in the
netlist, so every fabric register showed two crossings. The same merge in
the core receiver, which the top's list carried as a structural crossing,
is no longer made. The list now names the new merge with its reason and
drops the old one (commit 76106a8), as it did before for the receiver.

Run W4 is ``SIGNOFF_RECORD=1 make signoff`` on commit 76106a8, started at
05:01 on 15 cores with both layouts built.

The partition's run P21 (four jobs) gave SIGNOFF PASS in 40 minutes, and
the top's run T31 (ten jobs) passed 28 checks and failed one in 2 hours 36
minutes::

    === bejar_port: SIGNOFF PASS bejar_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record, run length: 2401 s
    === bejar_p2p: SIGNOFF FAIL bejar_p2p (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults, record, run length: 9357 s
    FAIL  goals        1 of 2 items passed, 0 s
        fail die_area_um2: 1.4842e+05 (at most 1.48e+05)

The partition is sized from its synthesized cell area at 50.5% placement
utilization. The repaired RTL's 187 more cells grew it to 95.53 x 80.46 um,
and the top's L, built around four partitions, to 379.62 x 390.96 um
(148,416 um2, against 147,796 um2 on T26 and the specification's 148,000).
The routed partition sits at 54.8%, under the 56% to 58% band that its
sizing aims at, since the chains ordered along the clock trees took most of
its hold cells. Deriving the sizing utilization again from the routed
figures shrinks the partition and the L; that needs a new layout and
sign-off, which this run did not have. The item stands in
``signoff/pending``.

The sign-off figures of both levels are these.

==============================  ==================  ====================
Figure                          Partition, P21      Top, T31
==============================  ==================  ====================
Setup, worst of modes, SS       +15.3 ps            +14.0 ps
Hold, worst of modes, FF        +13.7 ps            +16.8 ps
Static IR drop, VDD / VSS       0.35%               2.43% / 2.10%
Clock pin slew, TT                                  26.8 ps
Coverage, lines / branches      100% / 100%         99.85% / 99.79%
Mutants, all / control          90% / 90%           100% / 90%
Power                           9.43 mW             264.1 mW
Cells (sign-off count)          16,600              79,604
Bounding box                                        148,416 um2 (miss)
==============================  ==================  ====================

The partition's mutant draw left 3, 20, 28, 92 and 100. Commit 4fea8ee,
after run W4, added a check to the reset_core run that catches 3; with it
the partition's mutant check caught 28 of 30 and 18 of 20 (run B8). The
other four change partition pins that the top does not pass on, or load the
credit snapshot sooner, which no bound of the specification forbids.

The timed endpoints that a max_delay or false path covers rose from 9,912
(run W1) to 21,746: with the bypass merged into the fabric's reset gate,
the core reset's bounded paths end at the fabric registers' inputs as well.

The own checks of ``make signoff`` ran after both sign-off runs and gave
these results. The whole run took 3 hours 13 minutes and ended SIGNOFF
SCRIPT FAIL on the top's sign-off alone.

=============================  ==========================================  ======
Own check                      Result                                      Status
=============================  ==========================================  ======
Top equivalence                routed top EQUIVALENT to the RTL            pass
Flat timing                    func SS setup -10.6 ps on 2 root-port       open
                               inputs of port 3, hold +15.3 ps at FF;
                               shift mode met
Clock trees                    core_clk 404.7 ps insertion, 93.9 ps skew   pass
                               at SS (92.0 ps at FF); pclk skew at most
                               11.8 ps; reg_clk 178.6 ps
Offsets against their rows     34 endpoints off release 1.1's rows by up   open
                               to 19.5 ps, every group in its window
Partition utilization          54.8% against 56% to 58%                    open
=============================  ==========================================  ======

The top's IR drop at the specification's macro power was 1.32%, the SLVT
share 4.95% of the partition's cells and 8.50% of the top's, hold cells
1.31% of the partition's area and 4.80% of the top's (scan shift 5 and 44
cells, lock-up latches 187 and 1,017), and the scan shift test of every
chain, the four-state reset check and the fabric unit bench passed.
