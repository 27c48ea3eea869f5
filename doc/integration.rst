==============================
Bejar-P2P Integration Notes
==============================

1 Design
--------

Bejar-P2P is placed on the I/O die as one hard block, ``bejar_p2p``, whose
L-shaped outline wraps the IOMMU. The block contains the four port
partitions ``u_port0`` to ``u_port3``, which are one hardened partition,
``bejar_port``, placed four times, and the 28 register files of the
fabric. It uses the metal layers M1 to M7 and is fed by the chip's grid at
via points on its M7 straps. Its ports, registers and protocols are given
in the Bejar-P2P Interface document, and its design in the Bejar-P2P
Specification.

Release 1.1 is signed off: both levels gave SIGNOFF PASS under the release
bars in run W2 (README, section 1). Section 10 lists the items that bore on
integration and how each was closed.

The figures that depend on the layout are those of the top's layout T26
and the partition's layout P14, measured in the whole run W1 and again,
equal, in the release run W2. Layout T26
has layout T24's floorplan, pins, grid, placement and clock trees (its
placement is byte-identical); it differs in the delay cells and repairs
after the clock tree, so the tables below that name T24 hold for T26. Each of them stands in a table or sentence
that names the layout or the run that gave it, and the pin tables of
sections 3 and 6.1 are written from the views by ``make pin-map``. The rest
of this document holds for any layout of the same RTL.

2 Outline
---------

2.1 Outline and notch
~~~~~~~~~~~~~~~~~~~~~

The origin is at the outer corner of the L. Leg A runs along the south
edge, leg B along the west edge, and the notch that the IOMMU fills is the
north-east part of the bounding box. The outline of layout T24 is given
below.

=========================  ====================================================
Item                       Layout T24
=========================  ====================================================
Bounding box               379.08 x 389.88 um
Corners of the L           (0, 0), (379.08, 0), (379.08, 154.98),
                           (154.98, 154.98), (154.98, 389.88), (0, 389.88) um
Notch                      (154.98, 154.98) to (379.08, 389.88) um
Notch edge of leg A        y = 154.98 um, faces north
Notch edge of leg B        x = 154.98 um, faces east
Area of the L              95,155 um2
Partition outline          95.472 x 79.92 um (layout P14)
=========================  ====================================================

The LEF abstract of the top has the bounding box as its size. Its
obstructions cover M1 to M7 over the L only, so the notch is free on every
layer, and M8 and M9 are free over the whole block for the chip's grid.
The kit's technology LEF defines no overlap layer, so the abstract cannot
state the L as an overlap shape. A placer that reads the abstract alone
sees the whole bounding box as taken, and the IOMMU must be placed in the
notch by the coordinates above.

2.2 Partitions
~~~~~~~~~~~~~~

The partitions are placed as below in layout T24. An origin is the lower
left corner of the placed outline. The partitions route M1 to M6 and have
their supply pins on M6.

==========  ===================  ===========  ==========================
Instance    Origin (um)          Orientation  Place
==========  ===================  ===========  ==========================
u_port0     (155.088, 9.792)     R0           leg A, at the elbow
u_port1     (262.530, 9.792)     MY           leg A, far end
u_port2     (1.170, 186.432)     MY           leg B, at the elbow
u_port3     (1.170, 278.424)     R180         leg B, far end
==========  ===================  ===========  ==========================

On leg A the partitions stand above a hold channel along the south edge,
which holds the root ports' delay cells for hold (section 5). The placer
keeps fabric logic out of it until hold repair. On leg B the root ports'
pins and delay cells lie in a pclk channel between each partition and the
elbow or the north edge.

3 Pins
------

3.1 Top pin groups
~~~~~~~~~~~~~~~~~~

Each port's pins face its controller from a die edge, ports 0 and 1 on
the south edge in front of their partitions and ports 2 and 3 on the west
edge in front of their pclk channels. The register port, the scan ports,
core_clk and rst_core_n enter on the notch edges near the notch corner. The
groups of the top's signal pins in layout T24 are listed below, with the
range of pin centres along their edge.

.. pin map: bejar_p2p pins, from flow/views/pin_map.py (make pin-map)

=========  =================  ==============  ====  =========  =======
Group      Edge               Layers          Pins  From (um)  To (um)
=========  =================  ==============  ====  =========  =======
reg_*      east, x = 154.98   M4 80           80    157.020    172.572
scan_*     north, y = 154.98  M3 58           58    157.293    165.501
p0_tx_*    south, y = 0       M3 242, M5 19   261   157.113    185.229
p0_fc_*    south, y = 0       M3 60           60    185.337    191.745
p0_rx_*    south, y = 0       M3 261          261   192.069    220.221
p0_host_*  south, y = 0       M3 261          261   220.329    248.445
p1_host_*  south, y = 0       M3 261          261   264.645    292.761
p1_rx_*    south, y = 0       M3 261          261   292.869    321.021
p1_fc_*    south, y = 0       M3 60           60    321.345    327.753
p1_tx_*    south, y = 0       M3 261          261   327.861    355.977
p2_tx_*    west, x = 0        M4 131, M6 130  261   161.580    169.932
p2_rx_*    west, x = 0        M4 142, M6 119  261   169.936    177.488
p2_host_*  west, x = 0        M4 149, M6 112  261   177.516    184.656
p2_fc_*    west, x = 0        M4 35, M6 25    60    184.668    186.300
p3_fc_*    west, x = 0        M4 35, M6 25    60    358.188    359.820
p3_host_*  west, x = 0        M4 149, M6 112  261   359.824    366.972
p3_rx_*    west, x = 0        M4 149, M6 112  261   366.992    374.124
p3_tx_*    west, x = 0        M4 149, M6 112  261   374.160    381.276
=========  =================  ==============  ====  =========  =======

.. pin map end

3.2 Clock and reset pins
~~~~~~~~~~~~~~~~~~~~~~~~

The clock and reset pins of the top in layout T24 are these, with their
centres.

.. pin map: bejar_p2p clocks, from flow/views/pin_map.py (make pin-map)

==========  =================  =====  =======  =======
Pin         Edge               Layer  x (um)   y (um)
==========  =================  =====  =======  =======
core_clk    north, y = 154.98  M3     157.005  154.908
pclk0       south, y = 0       M3     191.853  0.018
pclk1       south, y = 0       M3     321.237  0.018
pclk2       west, x = 0        M6     0.035    161.552
pclk3       west, x = 0        M4     0.042    381.324
reg_clk     east, x = 154.98   M4     154.908  159.708
rst_core_n  north, y = 154.98  M3     157.149  154.908
rst_p0_n    south, y = 0       M3     156.357  0.018
rst_p1_n    south, y = 0       M5     262.476  0.042
rst_p2_n    west, x = 0        M4     0.042    161.532
rst_p3_n    west, x = 0        M6     0.035    358.160
rst_reg_n   east, x = 154.98   M4     154.908  172.764
==========  =================  =====  =======  =======

.. pin map end

3.3 Partition pins
~~~~~~~~~~~~~~~~~~

The partition's pins in layout P14 are listed below in its own
coordinates. Its pclk side is on the south edge (M3) and its core side,
``cfg_`` and scan pins on the west edge (M4). The top's orientations of
section 2.2 mirror these edges.

.. pin map: bejar_port pins, from flow/views/pin_map.py (make pin-map)

=========  ============  ======  ====  =========  =======
Group      Edge          Layers  Pins  From (um)  To (um)
=========  ============  ======  ====  =========  =======
tx_*       south, y = 0  M3 261  261   2.025      30.141
fc_*       south, y = 0  M3 60   60    30.249     36.657
rx_*       south, y = 0  M3 261  261   36.981     65.133
host_*     south, y = 0  M3 261  261   65.241     93.357
egress_*   west, x = 0   M4 411  411   2.028      42.924
ingress_*  west, x = 0   M4 294  294   43.212     72.444
cfg_*      west, x = 0   M4 44   44    72.540     76.860
scan_*     west, x = 0   M4 10   10    76.956     77.820
=========  ============  ======  ====  =========  =======

.. pin map end

.. pin map: bejar_port clocks, from flow/views/pin_map.py (make pin-map)

==========  ============  =====  ======  ======
Pin         Edge          Layer  x (um)  y (um)
==========  ============  =====  ======  ======
core_clk    west, x = 0   M4     0.042   43.020
pclk        south, y = 0  M3     36.765  0.019
rst_core_n  west, x = 0   M4     0.042   43.116
rst_pclk_n  south, y = 0  M3     36.873  0.019
==========  ============  =====  ======  ======

.. pin map end

4 Clocks
--------

4.1 Clock ports
~~~~~~~~~~~~~~~

The block has six clocks, each asynchronous to every other in ``func``.
In ``shift`` every clock runs at 100 MHz. The chip must deliver them as
below.

==========  ============  ============  ===================  ===================================
Clock       func period   Uncertainty   Source               Logic clocked
==========  ============  ============  ===================  ===================================
core_clk    888.889 ps    26.7 ps       I/O fabric PLL       the fabric, the core side of every
                                                             partition
pclk0..3    1000 ps       30 ps         each port's PHY,     the pclk side of that port's
                                        spread spectrum      partition
reg_clk     4000 ps       120 ps        management complex   the register block
==========  ============  ============  ===================  ===================================

The uncertainty for setup is 3% of the period in ``func`` and 300 ps in
``shift``. For hold it is 8 ps in both modes.

4.2 Insertion delay
~~~~~~~~~~~~~~~~~~~

core_clk is built from its pin near the notch corner as a balanced trunk
to the four partitions and the elbow. Each pclk runs from its pin to its
partition's pclk pin, and reg_clk stays within the register block. The
clock-tree stage bounds the top's leaf clusters to 20 um across, and in
layout T24 the registers of any one leaf buffer lie within 20.1 um of one
another. The insertion delays and skews measured on layouts T26 and P14 are
these. Those of core_clk and the pclks are read flat across both levels.

==============================  ==========  ==========  ==========  ==========
Clock                           Insertion   Skew        Target      Run
==============================  ==========  ==========  ==========  ==========
core_clk, SS                    373.2 ps    61.1 ps     600, 100    W1
core_clk, FF                    246.6 ps    45.4 ps     600, 100    W1
pclk0..3, SS                    197.4 ps    9.6 ps      600, 80     W1
reg_clk, SS                     172.5 ps                350         W1
Partition clocks, own tree      160 ps      14 ps       600, 80     P14
==============================  ==========  ==========  ==========  ==========

The skew targets exclude the scheduled endpoints. The register files'
clock pins are scheduled early against the balanced tree, by up to 130
ps. Their endpoints, the paths that each offset serves, and the planned
and routed values are given in the Bejar-P2P Clock Offsets document.

4.3 Reference of the port budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port delays of section 5 count from one of two references, and the
integrator must time the chip against the same one.

- The root ports' delays count from the pclkN pin of the block, because
  the top has no registers of its own on pclk and the partitions'
  registers lie inside their timing views. Read flat, from the mean
  arrival at the partitions' registers, about 190 ps later at SS, the same
  budgets also hold on layout T26 (run W1).
- The register port's delays, and those of the scan ports on core_clk and
  reg_clk, count from the mean arrival of the clock at the top's own
  registers. Each mode's SDC names the register whose arrival serves as
  that reference (``-reference_pin``), so the insertion delay of section
  4.2 adds to the chip's clock latency at the pin.

5 Port budgets and loads
------------------------

The budgets below are the delays allowed outside the block, at its pins,
as a maximum and a minimum. Every input is driven by a BUFx4_ASAP7_75t_R in
the constraints.

====================================================  ===========  =============  =============  =====
Pins                                                  Clock        Input delay    Output delay   Load
====================================================  ===========  =============  =============  =====
``pN_`` inputs and outputs                            pclkN        450 ps, 0 ps   400 ps, 0 ps   5 fF
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``  reg_clk      2000 ps, 0 ps
``reg_ack``, ``reg_rdata``, ``reg_err``               reg_clk                     2000 ps, 0 ps  10 fF
``scan_in``, ``scan_out``, ``shift``                  chain clock  4000 ps, 0 ps  4000 ps, 0 ps  10 fF
``scan_in``, ``scan_out``, ``func``                   chain clock  45% of the     40% of the     10 fF
                                                                   period, 0 ps   period, 0 ps
``rst_core_n``, ``rst_pN_n``, ``rst_reg_n``           none         static
``scan_en``, ``scan_mode``                            none         static
====================================================  ===========  =============  =============  =====

The resets are asynchronous (section 7). scan_en and scan_mode are held at
0 in ``func`` and at 1 in ``shift``. On reg_clk the chain ends keep the
register port's 2000 ps in ``func``.

The minimum input delay of 0 ps at the root ports means that the
controller's data may change at the pclkN edge at the pin. Every root-port
input of the top therefore has delay cells for hold, because the
partitions' registers see pclk about 200 ps after the pin (specification,
section 14). The budgets of the partition's own pins are given in the same
section.

Static timing uses on-chip variation derates of 0.95 and 1.05 at both
levels, and 0.90 and 1.10 on the register files' cells, whose kit view is
typical only. Every figure that rests on the register files' timing is an
estimate.

6 Power
-------

6.1 Connection
~~~~~~~~~~~~~~

The block's supply pins are its M7 straps, which run north to south over
each leg. Each rail has a strap every 5 um. In every 20 um column the
strap of each net on which the chip's via point lands is a band of three
straps of 0.48 um, 0.08 um apart, and the other straps are 0.544 um wide.
Inside the block the M7 straps join the partitions' M6 pins and the top's
own M6 straps, which reach the register files through M5 straps every
1 um. Beside each register file's pin edge a VDD and VSS pair of M5 straps
meets every rail and M6 strap that it crosses (specification, section 12).
The supply pins of layouts T24 and P14 are listed below as the abstracts
give them.

.. pin map: bejar_p2p supplies, from flow/views/pin_map.py (make pin-map)

===  =====  ========  ======  =======================
Net  Layer  Straps    Shapes  Widths (um)
===  =====  ========  ======  =======================
VDD  M7     vertical  113     57 of 0.48, 56 of 0.544
VSS  M7     vertical  114     57 of 0.48, 57 of 0.544
===  =====  ========  ======  =======================

.. pin map end

.. pin map: bejar_port supplies, from flow/views/pin_map.py (make pin-map)

===  =====  ==========  ======  ===========
Net  Layer  Straps      Shapes  Widths (um)
===  =====  ==========  ======  ===========
VDD  M6     horizontal  8       8 of 0.288
VSS  M6     horizontal  8       8 of 0.288
===  =====  ==========  ======  ===========

.. pin map end

The chip's grid must land on the straps at the via points below, one for
each net on a 20 x 20 um grid. The sign-off takes the same points as its
ideal sources (``signoff/bejar_p2p.sources.toml``, written from the routed
DEF by ``scripts/power_sources.py``).

========  ==============================  ======================  ======================
Net       x of the via points (um)        y of the via points     Points in layout T24
========  ==============================  ======================  ======================
VDD       10.14 + 20 i                    10 + 20 j               240
VSS       11.52 + 20 i                    10 + 20 j               240
========  ==============================  ======================  ======================

Here i and j run from 0 to 18. Of the 361 points of each net over the
bounding box, the 121 that fall in the notch, where no strap lies, are left
out.

6.2 IR drop
~~~~~~~~~~~

The static drop of 3% per rail is shared by the two levels, whose drops
add. It is judged at the typical corner's 0.7 V and counts from the via
points, so the chip's grid above M7 must be budgeted apart. The top takes
2.5% (17.5 mV) and the partition 0.5% (3.5 mV), set from the routed
figures below with the sum held at 3% (Bejar-P2P Specification, section
12; the first split was 2.0% and 1.0%).

===============================  =====  =================================  ==========
Level and power                  Share  Measured                           Run
===============================  =====  =================================  ==========
Top, sign-off power              2.5%   2.43% on VDD, 2.10% on VSS         T27
Top, requirements' macro power   2.5%   1.37% on VDD, 1.14% on VSS         W1
Partition, sign-off power        0.5%   0.36% on VDD, 0.36% on VSS         P16
===============================  =====  =================================  ==========

On layouts T24 and T26 the worst drop of the top lies at the register files of the
elbow (destination 1's first header memory on VDD). The sign-off counts
each register file at its own Liberty power at the workload, where the
requirements state 3.0 mW for a 128x64 and 2.0 mW for a 64x64. The
project's own solve (``make ir-spec-power``) gives the drop with the
requirements' figures on the same layout and power report.

7 Resets
--------

Every reset is active low, may assert asynchronously, and is released
through a two-stage synchronizer in each domain that it reaches. The
resets and their effects are these.

=============  ===============================  ===============================
Reset          Synchronized into                Effect
=============  ===============================  ===============================
rst_core_n     core_clk and every pclk, and     specification, section 8.3
               reg_clk
rst_pN_n       pclkN and core_clk of            specification, section 8.2
               partition N, and reg_clk
rst_reg_n      reg_clk, and every pclk and      specification, section 8.4
               core_clk as ``cfg_reset_n``
=============  ===============================  ===============================

The chip must keep each clock running for at least 8 of its cycles while its
reset is asserted. In ``func`` only two clocks may stop. reg_clk may stop while
no register request, broadcast or replay is in progress and no reset is
asserted. pclkN may stop while rst_pN_n is asserted, after 8 of its cycles, and
must run again 8 cycles before the release. A raw reset reaches every
synchronizer within 1000 ps of its pin, and its release needs no timing against
any clock. Each reset may be asserted and released alone. The fabric's core
reset is released by the register block two reg_clk cycles after it has advanced
the tag generation, so reg_clk must run when rst_core_n is released. In
``scan_mode`` the synchronizers pass the raw resets, so that a tester controls
them.

8 Scan
------

The scan flip-flops of both levels are mux-D flip-flops on 28 chains.
Each chain has its own ``scan_in`` and ``scan_out`` pin and shifts on one
clock, and the partitions' chains are wired straight to the top's pins. In
``shift``, scan_en and scan_mode are held at 1 and every clock runs at
100 MHz. The chains of layouts T24 and P14 are these, counted along the
scan connections of the routed netlists.

==============  ===========  ===============================  ==============
Chains          Clock        Logic                            Flip-flops
==============  ===========  ===============================  ==============
4p              pclkp        partition p, pclk side           2,218
4p+1            pclkp        partition p, pclk side           2,219
4p+2, 4p+3      core_clk     partition p, core side           1,672 each
16 to 26        core_clk     top                              1,748 each
27              reg_clk      register block                   683
==============  ===========  ===============================  ==============

The kit's scan flip-flop has an inverting output only, so a chain inverts
at each stage, and a chain of odd length returns the inverse of what it
was given. The project's scan shift test passes a pattern through every
chain of the routed netlists (run W1, 28 chains of the top and 4 of the
partition).

9 Views and databases
---------------------

The views are built by ``make views`` from the commit that the README's
results table names. It writes them from the routed databases of both
levels into ``build/views/``, one folder for each level, and lists every
file with its size and SHA-256 sum in ``build/views/README.rst``. On
writing, it checks that the abstract, the netlist and the Liberty of every
corner give one port list with the same directions. The views are these.

===========  =====================================  ===============================================
View         File                                   Content
===========  =====================================  ===============================================
Layout       ``LEVEL.gds``                          the merged GDS of the routed layout, the top
                                                    with its partitions' GDS
Abstract     ``LEVEL.lef``                          size, pins, supply pins and obstructions cut to
                                                    the outline
Netlist      ``LEVEL.v``                            Verilog of the routed database, fill and tap
                                                    cells included
Timing       ``LEVEL_SS.lib``, ``LEVEL_TT.lib``,    one Liberty cell for each corner
             ``LEVEL_FF.lib``
Parasitics   ``LEVEL_SS.spef``, ``LEVEL_TT.spef``,  extraction of the routed database for each
             ``LEVEL_FF.spef``                      corner
Constraints  ``LEVEL_func.sdc``,                    each sign-off mode's constraints as read on
             ``LEVEL_shift.sdc``                    the routed layout, with their reference pins
===========  =====================================  ===============================================

The routed databases themselves are ``build/flow/LEVEL/6_final.odb`` in
the layout tool's own format (``tools/README.rst``) and
``build/flow/LEVEL/final.def``.

Each timing view is written in a session of its own corner, from the
level's SDC without its input drivers, which the model would otherwise
count into every arc, and with scan_mode held low. The model leaves out
path exceptions that name ``-through`` or ``-to`` points, so the reset
pins, whose bound in the SDC names its end points, carry setup checks
against the clocks in its place. The top's views name the register files'
arcs as estimates in their Liberty comment. The register files have no
layout in the kit, so they are empty cells in the top's GDS. The kit's
extraction rules hold one model, so the three SPEF files of a level
describe the same wires.

The hold-buffer tally of each level is printed by ``make hold-buffers``.
Hold cells take 8.10% of the top's cell area in layout T26 (run W1) and
5.33% of the partition's in layout P14 (run W1), against limits of 10% and
8%. The table
below splits them by the class of path that each cell's ends stand for.

====================================  ==================  ==================
Path class                            Top, cells (area)   Partition, cells
                                                          (area)
====================================  ==================  ==================
Root-port inputs and outputs          4,200 (339.2 um2)   404 (30.2 um2)
Crossbar writes into register files   2 (0.1 um2)         0
Scan shift                            10,394 (639.1 um2)  3,123 (182.6 um2)
Other                                 4,402 (288.4 um2)   111 (6.8 um2)
All, share of the cell area           18,998, 8.10%       3,638, 5.33%
====================================  ==================  ==================

Of the top's root-port cells, ports 0 to 3 take 1,004, 1,002, 1,107 and
1,087.

10 Open items
-------------

The items below were open on layout T16 and bear on integration. Their
figures on layout T26 come from the whole run W1, and each item that stays
open stands in the sign-off's list of open items (``signoff/pending``) with
its figure.

=======================  ================================  ==========  ===================================
Item                     Figure                            Run         Bearing on integration
=======================  ================================  ==========  ===================================
Top static IR drop       2.43% VDD, 2.10% VSS, closed      T27         within the top's 2.5% share (2.0%
                                                                       under the first split) at the register
                                                                       files' Liberty power, 1.37% at the
                                                                       specified macro power
Flat setup, func, SS     +0.8 ps, closed                   W1          a root-port input may arrive 450 ps
                                                                       after the mean register clock read
                                                                       flat, with 0.8 ps to spare
Flat core_clk skew, SS   61.1 ps, closed                   W1          none
Clock slew, TT           28.2 ps, closed                   T27         none
=======================  ================================  ==========  ===================================

The partition's utilization, 65.1% in run P13, is 57.2% in run P14, within
the band of 56% to 58% that sized it, so that item is closed.

The other open items do not change the interface and are listed in the
README, section 2.
