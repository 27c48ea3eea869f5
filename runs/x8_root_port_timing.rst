X8: root-port timing across the hierarchy
=========================================

In run T18 flat setup at SS in ``func`` missed by 1.2 ps on p3_rx_valid::

    Startpoint: p3_rx_valid (input port clocked by pclk3)
    Endpoint: u_port3/u_rx.input_valid$_DFF_P_
      201.4 ^ u_port3/u_ingress_fifo.g_entry[4].word[10]$_DFF_P_/CLK   (reference, the mean)
      651.4 v input external delay
      761.1 v hold23424/Y (HB3xp67_ASAP7_75t_R)
      ...
      955.1 v hold23426/Y (BUFx2_ASAP7_75t_R)                           (283 ps of delay cells)
     1121.8 v u_port3/u_rx.input_valid$_DFF_P_/D
     1170.1 ^ u_port3/u_rx.input_valid$_DFF_P_/CLK
       -1.2   slack (VIOLATED)

The top's sign-off times the root ports from the clock port, since the
partitions' registers lie inside their timing views, so hold at FF asks for
delay cells worth the partition's insertion and the top's own. At SS the same
cells take about 1.8 times their FF delay, and flat timing counts the input's
450 ps from the mean arrival of the partition's registers, about 200 ps after
the port. The flat setup slack of a root-port input is therefore about

    550 ps - setup - r x (C_FF + hold + 8 ps + margin) + (C_SS - M_SS)

where C is the capturing register's clock arrival from the port, M the mean
arrival that the budget counts from, and r the ratio of the delay cells' SS
and FF delays. An early clock for the root-port registers alone (C lower by
d at both corners, M nearly unchanged) gains r x d_FF - d_SS, about a third
of d_FF, while a faster pclk tree as a whole gains r x d_FF.

Trials
------

Both trials changed the partition's clock tree stage only and were judged at
the tree (the flow's estimate at SS) and in the partition's timing views.

- X8a: the 321 registers that take a root-port input were given a latency of
  -35 ps for the tree builder to build as skew. The builder could not make
  them earlier, since they sit behind clock gates two levels down, and
  delayed the rest instead: pclk went from 171 to 177 ps to 163 to 203 ps, and
  the views' hold arcs on the root-port inputs grew by 25 to 45 ps (rx_valid
  at FF from 51.6 to 79.1 ps). Taken back.
- X8b: a faster tree for all of pclk: clock gates upsized to ICGx4, a BUFx24
  root, and leaf clusters of 12 to 24 sinks or at most 12 or 20 um. Every
  variant stayed within 5 ps of the stock tree's 171 to 181 ps, which the
  depth of the gated branches sets (pclk, two levels, the gate, two more).

The top's share was looked at too. pclk0 and pclk1 reach their partitions
from a port 10 um below the pin, but pclk2 and pclk3 run about 80 um from
the west die edge to the partition's pin, which lies a third of the way
along its south edge: 42 ps at SS in T18 against about 28 ps. Moving the
partition's pclk pin to the end of the edge would lengthen the partition's
own trunk by the same distance, so it was left.

Layout T24
----------

The clock leaves within 20 um and the hold channel kept free of fabric logic
(layouts T22 and T24) changed the top's delay cells and the
flat result:

=====================================  ==============  ==============
Figure                                 T18 (T16)       T24
=====================================  ==============  ==============
Flat setup, func, SS, worst root port  -1.2 ps         -38.3 ps
Root-port delay cells, p0              683             999
Root-port delay cells, p1              947             988
Root-port delay cells, p2              1,023           1,053
Root-port delay cells, p3              1,021           1,048
Hold channel under leg A               32 rows         32 rows
=====================================  ==============  ==============

On T24 the miss grew to 38.3 ps on p2_rx_valid, where the top put 316 ps of
delay cells at SS (283 ps on p3_rx_valid in T18). The partition's timing view
asks little more than before (the hold arc of rx_valid at FF is 53.6 ps, 51.6
ps in P13), and the top's pclk2 reaches the partition 6 ps later. The two
readings differ by far more than the miss. In the top's own view, run T25a
leaves 114 ps of hold at SS on p2_rx_data[5], and read flat at FF the same
p2_rx_valid input keeps 144 ps of hold beyond its limit, since the flat
reading counts the input from the partition's mean register arrival. Delay
cells sized for hold at FF take about twice their delay at SS, and the flat
setup at SS pays for that.

The cause, one budget read from two references, stands: the partition's pclk
tree cannot be made shallow enough by the tree builder to close the gap, and
an early tap for the root-port registers gains only a third of its size. The
fix that remains is a clock gate for the root-port registers driven from the
pclk pin's first buffer, with its branch one level deep, built by hand after
the tree and held within the 80 ps pclk skew.

X8c and layout T26: the flow reads the flat reference
-----------------------------------------------------

The two readings cannot both be met by trading delay on one pin, but they
can be met together. With r about 2.2 (HB3xp67 79.4 ps at SS against 35.2
ps at FF on p2_rx_valid, BUFx2 49 ps against 22 ps), taking d ps of delay
cells at FF out of a root-port input gains about r x d of flat setup at SS
and costs d of the top's hold at FF. On T24 the top's hold at FF on
p2_rx_valid was 37.2 ps and on p3_rx_valid 30.7 ps (run T25a, against a
repair margin of 10 ps), so each miss had room: -38.3 + 2.2 x 27 = +21 ps,
-16.2 + 2.2 x 21 = +30 ps. The excess came from the route and repair stages,
whose hold repair could not see the flat setup it spent: at the tree stage
hold repair added the same 505.4 um2 in T24 and T26.

The fix gives the layout flow the flat reference. Once the tree is built,
the constraint file without a mode (the flow's) adds to every root-port
input, and to the scan inputs of the chains on pclkN, a second maximum
delay of 450 ps counted from the partition's clock pin plus the
partition's mean register arrival at SS. The partition's flow writes that
mean from its routed layout without input drivers, as its timing views are
written (138.5 ps at SS for pclk, 135.8 ps for core_clk). Hold repair, which
inserts no delay cell that breaks setup, then stops where flat setup would
go negative. The sign-off modes keep the pin reference and their budgets
unchanged.

Before the layout was rebuilt, the bound was read on the routed T24 in one
session of the flow (trial X8c, no layout change): p2_rx_valid read -36.9
ps at SS, against -38.3 ps in the own flat check on the same layout, so the
flow's reading stands within 1.4 ps of flat timing.

Layout T26 (commit f24d8a9) rebuilt the top from the floorplan at the
default thread counts. The placement is byte-identical to T24's and the
tree stage's hold repair added the same area; the route and repair stages
then differ. The flow's own extraction reads (flow reference for setup at
SS, pin reference for hold at FF):

==================  =========================  ==========================
Root port           Setup at SS, flat bound    Hold at FF, pin reference
==================  =========================  ==========================
p0                  +20.8 ps (rx_valid)        +19.9 ps (fc_npd_limit[1])
p1                  +17.7 ps (rx_valid)        +20.2 ps (fc_nph_limit[1])
p2                  +11.9 ps (rx_data[161])    +19.1 ps (rx_valid)
p3                  +12.6 ps (rx_data[255])    +22.3 ps (rx_valid)
==================  =========================  ==========================

The top's other paths are met at both corners in the flow's reading (worst
setup +6.5 ps at SS on a header memory's read address, hold +14.5 ps at FF),
and the router leaves no marker. The sign-off of T26 and the own flat check
on it are in run W1 below.

Run W1 on layout T26
--------------------

The whole run W1 (commit f24d8a9) read T26 as below, against T24 in run
T25. The sign-off figures are those of the top's run T27, the flat ones the
own check on T27's and P16's extraction.

==========================================  ================  ================
Figure                                      T24 (T25)         T26 (W1)
==========================================  ================  ================
Flat setup, func, SS, worst                 -38.3 ps          +0.8 ps
  its end                                   p2_rx_valid       p2_rx_data[161]
Flat hold, func, FF, worst                  +10.0 ps          +10.0 ps
Top's hold at FF on p2_rx_valid             +37.2 ps          +18.1 ps
Top's setup at SS on p2_rx_valid            +159.4 ps         +212.2 ps
Top's setup at SS / hold at FF, worst       +25.0 / +12.2 ps  +15.3 / +13.2 ps
Root-port hold cells, p0                    999 (83.1 um2)    1,004 (83.4 um2)
Root-port hold cells, p1                    988 (82.5 um2)    1,002 (83.3 um2)
Root-port hold cells, p2                    1,053 (83.7 um2)  1,107 (86.9 um2)
Root-port hold cells, p3                    1,048 (83.4 um2)  1,087 (85.6 um2)
All hold cells of the top                   7.62%             8.10%
Hold channel under leg A                    32 rows           32 rows
==========================================  ================  ================

Flat setup at SS now meets on every root-port input, with 0.8 ps on
p2_rx_data[161] and under 10 ps on nine more ends, where the flow read +11.9
ps. The flow's bound falls short of flat timing by up to 11 ps: the
partition's mean is read alone with an ideal edge at its clock pin, where
the top's tree gives about 20 ps of slew, and the flat reference, the
register nearest the mean, sat 207.5 ps after the clock port against about
190 ps in the flow's sum (the pin's 52 ps and the mean's 138.5 ps). The
margin is thin, and reading the mean with the top's slew at the pin would
bring the bound closer to flat timing; that is not done.

The number of delay cells on root-port paths did not fall: hold repair
still pads every root-port input to the pin reference at FF, and now stops
on the critical inputs where flat setup would fail, with finer cells (p2:
1,107 cells of 86.9 um2). The top's hold cells rose from 7.62% to 8.10% of
its cell area, within the 10% limit, most of it in scan shift (9,834 to
10,394 cells) and other paths, which the bound does not touch and which
the route and repair stages, starting from a different state, padded
differently. The hold channel under leg A keeps its 32 rows.
