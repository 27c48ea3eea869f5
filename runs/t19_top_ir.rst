T19 to T24: the top's static IR drop
====================================

The changed limits count each register file at its own Liberty power at the
workload (6.25 mW for a 128x64 and about 6.2 mW for a 64x64 macro, 221 mW for
the top in all), with no macro power added. Run T19 repeated the sign-off
command's IR check alone on layout T16 with those limits::

    OPEN  ir           0 of 2 items passed
      fail drop/VDD: 2.6866 % (at most 2), 18.8 mV at clkbuf_leaf_73_core_clk (79.002, 27.81)
      fail drop/VSS: 2.6241 % (at most 2), 18.4 mV at clkbuf_leaf_50_core_clk (79.002, 56.16)

First and later solve
---------------------

Within run T19 the command solved VDD twice with the same script on the same
database. The first solve read 3.90% and the second 2.69%, which the check
reports; run T18 read 5.36% and then 3.31% in the same way. The current files
of the two solves show the cause. In the first, the via points in the rows at
y = 10, 90, 170, 250 and 330 um, every fourth row, drew 0.15 mA each on
average against 2.5 mA in the other rows, so a quarter of the feed was
missing and the bottom of the elbow was fed from 20 um further away. In the
second solve those rows drew 2.1 to 2.5 mA like the rest. The sources of
those rows are 0.53 um tall boxes (9.71 to 10.24 um) where the others are
0.48 um, but that is so in both solves, and why the first solve leaves them
unconnected was not found. Only the second solve's figure is used below.

Where the drop is
-----------------

In T19 the worst nodes are the first cells of the rows beside the data
columns' pin edges, for example a clock leaf buffer and the macro pin buffers
at (79.0, 27.8). Those cells draw much current, and the rails carried it to
the next M5 strap of the core grid, up to 5.4 um away. Next come the register
files themselves, whose current spreads sideways from the fed M7 straps
(20 um apart) on M6. The candidate grids were tried with the command's own
solver on copies of the routed T16 with straps added (VDD only), and the
project's own solve (``scripts/ir_spec_power.tcl``) gave the drop at the
specification's 3.0 and 2.0 mW a register file.

=====  ==========================================  =========  ==============  ===========================
Trial  Grid on layout T16                          VDD drop   VDD, specified  Routes
                                                   (Liberty)  macro power
=====  ==========================================  =========  ==============  ===========================
T19    as built                                    2.69%      1.85%           yes (T16)
X7a    M7 straps doubled over the elbow            2.67%      n/m             not tried
X7b    M6 straps doubled over the elbow            2.24%      n/m             not tried
X7c    M6 straps tripled over the elbow            1.80%      n/m             no (layout T21)
X7d    X7b and M7 doubled                          2.24%      n/m             not tried
X7e    an M5 strap beside each pin edge            2.42%      1.15%           yes (layout T24)
=====  ==========================================  =========  ==============  ===========================

Doubling M7 changed nothing, since M7 runs the same way as the fed straps
and cannot spread current across the 20 um between them. M6 does, and
tripling it reached 1.80%, but layout T21, which builds it over the elbow,
failed global routing with 60,487 tracks of overflow (17,355 edges short of
tracks) against 10,727 in layout T22: M6 is the only horizontal layer over the
register files, and the elbow's signals cross the macro columns on it.

Fix
---

Layout T24 takes trial X7e into the grid stage: a VDD and VSS strap pair on
M5 beside every register file's pin edge, 1.15 um from the macro, meeting
each rail and M6 strap it crosses (21 pin edges, seven having a core pair
there already). With it the worst nodes are the register files themselves,
whose current the specification takes at 3.0 and 2.0 mW and the sign-off at
their Liberty power, more than twice that. The grids that lower that part
either did not change it (M7) or did not route (M6 tripled here, and M6
every 2 um or 0.576 um wide in the trials of the T13 record). Run T25b
read::

    OPEN  ir           0 of 2 items passed
      fail drop/VDD: 2.428 % (at most 2), 17 mV at u_fabric.g_dest[1].u_dest.g_header_memory[0].u_header.u_macro (97.74, 16.032)
      fail drop/VSS: 2.0953 % (at most 2), 14.7 mV at u_fabric.g_dest[2].u_dest.g_header_memory[1].u_header.u_macro (64.28, 44.592)

and the own solve at the specification's macro power, on the same layout and
power report, 1.44% on VDD (at a clock leaf buffer at (80.3, 27.8)) and
1.17% on VSS, within the 2.0% share.

=================================  ==============  ==============
Figure                             T19 (T16)       T25b (T24)
=================================  ==============  ==============
Sign-off VDD drop                  2.69%           2.43%
Sign-off VSS drop                  2.62%           2.10%
Own solve, VDD, specified power    1.85%           1.44%
Own solve, VSS, specified power    n/m             1.17%
=================================  ==============  ==============

The own solve reads the sign-off run's layout and per-instance power, sets
the 28 register files to 3.0 and 2.0 mW, feeds the net at the committed via
points and solves it with the open tool's analyzer, at the kit's sheet and cut
resistances (its wire resistance per um at each layer's least width). Its
first version took each via point as a 0.48 um square and met the fault of
the first solves above: the analyzer's nodes on an M7 strap stand 0.64 um
apart, and the rows at y = 10 + 80k um held none inside their box, so they
fed nothing (0.025 to 0.091 mA against 1.9 mA). An earlier form of the
check, which compared each via point's current with its neighbours', failed
on that. Each via point is now taken 0.66 um along its strap, and the check
requires a mesh node inside every via point. The figures above are those
of the corrected solve, which was seen to fail with its limit lowered to
1.0% (1.15%). Both tests of the via points were seen to fail on bad inputs,
on run T25b's layout and power: with the via points shortened to 0.48 um
along the strap (ALONG_UM=0.48), "the via point at (10.140, 10.000) holds
no node of the analyzer's mesh", and with one via point moved 0.1 um off its
strap's centre line in a copy of the sources file, "no M7 strap under the
via point at (10.240, 10.000)"; each ended in FAIL. Moved 3 um off, onto no
metal, the analyzer itself stopped (PSM-0069) and the check failed.
