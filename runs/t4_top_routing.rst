T4 to T7: the top's clock trees, routing and repair
====================================================

The partition's timing views were first written from its placement, with
ideal clocks, so they carried no clock insertion. They are now written from
the routed partition with its extracted parasitics, one corner a session
(run P9). Each view then gives the partition's core_clk insertion as a clock
tree path of 118 to 166 ps at SS, and the top's tree builder balances the
partitions' pins against its own flip-flops with it.

The scheduled offsets are set as latencies on the register files' clock pins
before the tree is built, and the tree builder builds them as skew and
removes the latencies. After the tree the flow read these arrivals at SS:

==========================  =========  ==========================
Sinks                       Pins       Arrival at SS, T6 tree
==========================  =========  ==========================
Top flip-flops              19,232     328 to 357 ps, mean 343
Partition core_clk pins     4          188 to 200 ps
Data and tag read clocks    20         250 to 271 ps, mean 262
Header read clocks          8          329 to 347 ps, mean 338
Write clocks                28         268 to 287 ps, mean 276
==========================  =========  ==========================

T4 (commit ac12030) put thousands of delay cells on the root ports' inputs,
since the partitions' registers see pclk about 200 ps after the port. Leg A's
partitions stood 1.15 um above the die edge with no rows below them, so the
cells went to the elbow and the gaps, and the first global route failed::

    [WARNING GRT-9012] 9% of the die asks for more than detailed routing can
    fill, up to 725% near (182.4, 1.1) um.
    [ERROR GRT-0116] Global routing finished with congestion.

Leg A's partitions now stand over a hold channel of 32 rows (8.64 um). In T5
global routing passed (1.0% of the die above capacity), and detailed routing
ended with 3,086 faults, 2,530 of them at the pins of three of the four
mirrored data columns (x = 10.4, 43.9 and 110.8 um). The fourth column, at x
= 77.4 um, had none. The columns' pins lay at different offsets to the M3 and
M5 tracks, and each mirrored column now stands where the clean one did
relative to the tracks' 144 nm repeat. T6 (commit a7a45af) routed with no
fault, met setup and hold on the flow's extraction at SS and FF, and was
merged to GDS.

Sign-off's timing of T6 (run T8) found 35 slews over the kit's 320 ps limit
at SS on long nets, up to 79 ps over. A slew margin at global routing cost
149 ps of setup and was dropped. T7 (commit 5f4a073) repairs slew, setup and
hold on the route stage's extraction, and routes again only the nets at new,
resized or moved cells::

    eco: 4020 cells new or changed, 7822 nets routed again
    [INFO DRT-0199]   Number of violations = 0.

On the flow's extraction T7 meets setup and hold at SS and FF. Two slews
remain 12 and 14 ps over the limit, on nets the repair could not mend
(RSZ-9430).

==================================  =========  =========
Figure                              T6         T7
==================================  =========  =========
Router faults                       0          0
Setup, flow, SS                     met        met
Hold, flow, FF                      met        met
Slews over 320 ps, sign-off SS      35         n/m
Slews over 320 ps, flow SS          n/m        2
Hold repair, share of cell area     3.6%       n/m
Design area (flow), um2             48,875     49,670
==================================  =========  =========

The ECO stage's hold repair inserted 3,943 delay cells although it found 11
endpoints that missed hold. The rest went to ends under the 10 ps margin on
the extraction.
