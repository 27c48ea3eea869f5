W1: the whole sign-off of release 1.0
=====================================

Run W1 is one ``SIGNOFF_RECORD=1 make signoff`` in a clean clone of commit
f24d8a9, with ``build/`` linked to a build folder whose stages' input
hashes equal the clone's, so that no stage was rebuilt (runs RB1 and RB2
rebuilt the same outputs from empty folders). It started at 01:11 and took
5 hours 0 minutes 37 seconds on 15 cores: the views, then the partition's sign-off P16 (four
jobs) beside the top's sign-off T27 (ten jobs), then the own checks.

Excerpts of the sign-off logs
-----------------------------

The partition, run P16::

    signoff 1.6d: bejar_port (block, asap7); logs in build/signoff/bejar_port
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  size         2 of 2 items passed, 52 s
    PASS  structure    7 of 7 items passed, 57 s
    PASS  design       14 of 14 items passed, 87 s
    PASS  placement    4 of 4 items passed, 162 s
    PASS  lvs          7 of 7 items passed, 172 s
    PASS  equiv        5 of 5 items passed, 271 s
    PASS  grid         7 of 7 items passed, 392 s
    PASS  crossings    13 of 13 items passed, 494 s
    PASS  routing      5 of 5 items passed, 670 s
    PASS  rtl          5 of 5 items passed, 671 s
    PASS  coverage     3 of 3 items passed, 993 s
    PASS  parasitics   3 of 3 items passed, 1019 s
    PASS  electrical   13 of 13 items passed, 1019 s
    PASS  corners      11 of 11 items passed, 1020 s
    PASS  slack        36 of 36 items passed, 1022 s
    PASS  power        4 of 4 items passed, 1143 s
    PASS  bench        16 of 16 items passed, 1172 s
    PASS  ir           2 of 2 items passed, 1295 s
    PASS  constrained  19 of 19 items passed, 1682 s
    PASS  clocks       16 of 16 items passed, 1682 s
    PASS  exceptions   3 of 3 items passed, 1682 s
    PASS  sdc          21 of 21 items passed, 1686 s
    PASS  gatesim      24 of 24 items passed, 1984 s
    PASS  drc          3 of 3 items passed, 1999 s
    PASS  mutants      2 of 2 items passed, 2255 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bejar_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    run length: 2260 s

The top, run T27::

    signoff 1.6d: bejar_p2p (block, asap7); logs in build/signoff/bejar_p2p
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 104 s
    PASS  design       14 of 14 items passed, 108 s
    PASS  structure    6 of 6 items passed, 122 s
    PASS  bench        20 of 20 items passed, 210 s
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed, 302 s
    PASS  equiv        6 of 6 items passed, 339 s
    PASS  grid         7 of 7 items passed, 698 s
    PASS  placement    4 of 4 items passed, 732 s
    PASS  gatesim      24 of 24 items passed, 991 s
    PASS  rtl          6 of 6 items passed, 1067 s
    PASS  mutants      2 of 2 items passed, 1323 s
    PASS  lvs          7 of 7 items passed, 1980 s
    PASS  drc          3 of 3 items passed, 4111 s
    PASS  power        8 of 8 items passed, 4957 s
    PASS  macros       15 of 15 items passed, 4960 s
    PASS  crossings    13 of 13 items passed, 5257 s
    PASS  parasitics   3 of 3 items passed, 7067 s
    PASS  electrical   13 of 13 items passed, 7067 s
    PASS  slack        42 of 42 items passed, 7073 s
    PASS  corners      11 of 11 items passed, 7074 s
    PASS  exceptions   3 of 3 items passed, 15304 s
    PASS  clocks       16 of 16 items passed, 15304 s
    PASS  constrained  19 of 19 items passed, 15305 s
    PASS  sdc          25 of 25 items passed, 15311 s
    OPEN  ir           0 of 2 items passed, 15578 s
    fail drop/VDD: 2.4293 % (at most 2), 17 mV at u_fabric.g_dest[1].u_dest.g_header_memory[0].u_header. [open: tool: ...]
    fail drop/VSS: 2.0953 % (at most 2), 14.7 mV at u_fabric.g_dest[2].u_dest.g_header_memory[1].u_heade [open: tool: ...]
    PASS  routing      5 of 5 items passed, 16127 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN bejar_p2p (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    run length: 16166 s

Own checks
----------

The summary of ``make signoff``::

    PASS  views
    PASS  signoff bejar_port
    OPEN  signoff bejar_p2p (signoff/pending)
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

Length
------

The top's sign-off took 4 hours 29 minutes at ten jobs and set the length
of the whole run. The sign-off command ran its timing sessions one after
another (12 to 30 minutes each for three corners in two modes) and then one
audit per mode at SS of about an hour each, single-threaded, with the IR
solves between them, while the other groups had ended within 83 minutes.
The partition's run, 37 minutes, fitted beside the top's, and the layouts
and views were reused from the build folder (13 minutes 27 seconds and 2.5
minutes when rebuilt, run RB2).
