W2: the release sign-off of release 1.1
=======================================

Run W2 is one ``SIGNOFF_RELEASE=1 make signoff`` in a clean clone of commit
895cb65, with ``build/`` linked to a build folder whose stages' input hashes
equal the clone's. That folder was filled from an empty one in run O1 (the
layouts in 11 minutes 4 seconds), so no stage was rebuilt. Both sign-off
runs applied the release bars (``--release``), under which an open item
fails. The sign-off command refuses ``--record`` beside ``--release``: a
release run compares its figures with ``runs/signoff.csv`` (written by run
W1 on the same layouts) and its record check passed at both levels. The
first start with both options ended at once with that message and was
stopped; ``make signoff`` now refuses the pair before any work.

The run started at 16:13 and took 2 hours 42 minutes 41 seconds on 15
cores: the views, the partition's sign-off P17 (four jobs, 21 minutes)
beside the top's sign-off T28 (ten jobs, 2 hours 27 minutes), then the own
checks. Layouts T26 and P14 are those of release 1.0: run O1 rebuilt them
from an empty folder, and the offset check on O1's extraction read every
group range of run W1 to the ps, as did W2's. The top's sign-off took 4
hours 29 minutes in run W1 on the same layout; its timing sessions and
audits ended here after 2 hours 12 minutes, with no change to the
configuration or the layout; the cause was not looked into.

Excerpts of the sign-off logs
-----------------------------

The partition, run P17::

    signoff 1.6d: bejar_port (block, asap7); logs in build/signoff/bejar_port
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 28 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  structure    7 of 7 items passed, 31 s
    PASS  design       14 of 14 items passed, 53 s
    PASS  lvs          7 of 7 items passed, 90 s
    PASS  parasitics   3 of 3 items passed, 153 s
    PASS  corners      11 of 11 items passed, 154 s
    PASS  electrical   13 of 13 items passed, 154 s
    PASS  slack        36 of 36 items passed, 154 s
    PASS  equiv        5 of 5 items passed, 326 s
    PASS  routing      5 of 5 items passed, 369 s
    PASS  crossings    13 of 13 items passed, 484 s
    PASS  exceptions   3 of 3 items passed, 538 s
    PASS  clocks       16 of 16 items passed, 539 s
    PASS  constrained  19 of 19 items passed, 539 s
    PASS  sdc          21 of 21 items passed, 542 s
    PASS  grid         7 of 7 items passed, 552 s
    PASS  power        4 of 4 items passed, 628 s
    PASS  rtl          5 of 5 items passed, 709 s
    PASS  ir           2 of 2 items passed, 799 s
    PASS  bench        16 of 16 items passed, 858 s
    PASS  coverage     3 of 3 items passed, 908 s
    PASS  gatesim      24 of 24 items passed, 1093 s
    PASS  drc          3 of 3 items passed, 1132 s
    PASS  mutants      2 of 2 items passed, 1281 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bejar_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    run length: 1285 s

The top, run T28::

    signoff 1.6d: bejar_p2p (block, asap7); logs in build/signoff/bejar_p2p
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 59 s
    PASS  design       14 of 14 items passed, 61 s
    PASS  structure    6 of 6 items passed, 66 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        20 of 20 items passed, 130 s
    PASS  coverage     3 of 3 items passed, 171 s
    PASS  equiv        6 of 6 items passed, 172 s
    PASS  placement    4 of 4 items passed, 277 s
    PASS  rtl          6 of 6 items passed, 716 s
    PASS  gatesim      24 of 24 items passed, 750 s
    PASS  mutants      2 of 2 items passed, 1024 s
    PASS  grid         7 of 7 items passed, 1556 s
    PASS  crossings    13 of 13 items passed, 1660 s
    PASS  power        8 of 8 items passed, 1965 s
    PASS  lvs          7 of 7 items passed, 2474 s
    PASS  drc          3 of 3 items passed, 3453 s
    PASS  parasitics   3 of 3 items passed, 3908 s
    PASS  electrical   13 of 13 items passed, 3908 s
    PASS  slack        42 of 42 items passed, 3928 s
    PASS  corners      11 of 11 items passed, 3928 s
    PASS  macros       15 of 15 items passed, 3929 s
    PASS  clocks       16 of 16 items passed, 7894 s
    PASS  exceptions   3 of 3 items passed, 7894 s
    PASS  constrained  19 of 19 items passed, 7895 s
    PASS  sdc          25 of 25 items passed, 7898 s
    PASS  ir           2 of 2 items passed, 8487 s
    PASS  routing      5 of 5 items passed, 8784 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bejar_p2p: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    run length: 8813 s

Figures
-------

The sign-off figures below come from each run's ``report.json``, the own
checks' from their logs in ``build/signoff-summary``. The figures of
``runs/signoff.csv`` equal W1's to the file's six digits, and every figure
below equals the one that run W1 reported.

==========================================  ==================  ==================
Figure                                      Partition (P17)     Top (T28)
==========================================  ==================  ==================
Setup slack, worst of both modes, SS        +13.4 ps            +15.3 ps
Hold slack, worst of both modes, FF         +10.0 ps            +13.2 ps
Static IR drop (share)                      0.36% (0.5%)        2.43% VDD, 2.10%
                                                                VSS (2.5%)
Clock-pin slew, TT                          35.1 ps             28.2 ps
Coverage, lines / branches                  100% / 100%         99.7% / 99.6%
Mutants, all / control                      90% / 90%           100% / 90%
Die area                                    7,630 um2           147,796 um2
==========================================  ==================  ==================

==========================================  ==================
Own check                                   Figure
==========================================  ==================
Flat setup, func, SS                        +0.8 ps
Flat hold, func and shift, FF               +10.0 ps
core_clk insertion, skew, SS                373.2 ps, 61.1 ps
core_clk skew, FF                           45.4 ps
Scheduled offsets from the balanced tree    -94.1 to +16.6 ps
Offsets against their endpoint rows         all within 0.0 ps
Top IR drop at the specified macro power    1.37% VDD, 1.14% VSS (2.5%)
SLVT share, partition / top                 4.29% / 8.66%
Hold cells, partition / top                 5.33% / 8.10%
Partition utilization                       57.2%
Scan shift, partition / top                 4 / 28 chains pass
Top equivalence                             EQUIVALENT
==========================================  ==================

Own checks
----------

The summary of ``make signoff``::

    PASS  views
    PASS  signoff bejar_port
    PASS  signoff bejar_p2p
    PASS  top_equivalence
    PASS  flat_timing
    PASS  clock_trees
    PASS  offset_check
    PASS  ir_spec_power
    PASS  slvt_share
    PASS  hold_buffers
    PASS  port_utilization
    PASS  port_scan_shift
    PASS  top_scan_shift
    PASS  reset_x
    PASS  fabric_bench
    SIGNOFF SCRIPT DONE: every miss is listed in signoff/pending

The offset check compared each of the 56 scheduled endpoints with its own
row, which run O1's extraction wrote, and with its group's range. The rows
held with them at 0.0 ps were seen to fail beforehand with 51 misses.

Not checked
-----------

``runs/signoff.csv`` was not written by this run, since the release bars
exclude it; W1's figures stand there. The routed pictures that the run
drew differ from the committed ones in their bytes and were not compared
pixel by pixel; the committed pictures are W1's of the same layouts.
