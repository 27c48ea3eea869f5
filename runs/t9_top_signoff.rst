T8 and T9: the top's sign-off runs
==================================

Run T8 ran the sign-off command on the routed top T6 (commit a7a45af) with
every check but drc and mutants, to find the misses early. It was stopped
after its crossing, placement and first timing checks, once T7 had replaced
the layout. T8 found three things that T7 and the configuration then changed:

- 35 slews over the kit's 320 ps limit at SS (run T7's repair stage).
- The crossings check found 90 paths from rst_reg_n to registers of the core
  receiver. With scan_mode held at 0 the raw reset cannot switch them, but
  synthesis merged the synchronizer's bypass into the receiver's logic, so
  they stay on gates. They are listed as structural only, with the top's
  equivalence proof behind them, and the core reset's entry no longer names
  the fabric's reset synchronizer, which follows the generation level.
- The RTL check's reader was killed by the kernel for memory at 38 GB.

Run T9 is the whole sign-off of the routed top T7 (commits a12e02e and
c4d40ad for its configuration), after the partition's whole run P10 passed.
It ran with six jobs. Its lines, with the notes left out::

    PASS  lock         2 of 2 items passed
    OPEN  size         1 of 2 items passed
            fail cells: 76533 cells (at most 54000), buffers and ties aside
    PASS  design       14 of 14 items passed
    PASS  structure    6 of 6 items passed
    PASS  bench        20 of 20 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    ERROR rtl          0 of 1 items passed
            error run: read_slang: yosys exited with -9: no output
    PASS  gatesim      24 of 24 items passed
    PASS  lvs          7 of 7 items passed
            note: black boxes with no layout, taken as their LEF pins:
            fakeregfile_128x64, fakeregfile_64x64
    ERROR mutants      0 of 1 items passed
            error run: Yosys cannot read the RTL: 2. Executing SLANG frontend.
    PASS  power        8 of 8 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 289 of the die's 1443 windows
            note: 177807 markers lie in 15 rules that stock blocks break too,
            and are not judged
    PASS  grid         7 of 7 items passed
    PASS  crossings    13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1372 ports meet logic with no buffer or pad
            between: p0_host_data[0], p0_host_data[100], ... and 1367 more
    PASS  slack        42 of 42 items passed
            note: timed by the project's Liberty views as given, not flat:
            bejar_port
    PASS  corners      11 of 11 items passed

The placement, macros, routing, ir, clocks, sdc, constrained, exceptions,
levels, goals and record checks had not reported after 2 hours 35 minutes,
while the timing audit of shift at SS ran on one thread; they are not judged
here, and the IR drop from the chip grid's via points is not known yet.

Setup and hold are met in both modes at SS, TT and FF. The worst top-level
slacks are +239.7 ps setup and +41.8 ps hold in func at SS, and +7.6 ps hold
at FF in both modes. The top's outputs that the partitions drive have no
buffer at the port, since the top's placement buffers none of its ports; the
fix (buffer_ports on the outputs at placement) has not been run yet.

The kernel's log shows both readers of the whole top's RTL killed for
memory in T9, at 18 and 28 GB while they ran side by side, and at 38 GB in
T8, where the reader ran alone::

    Out of memory: Killed process 25047 (yosys.bin) ... anon-rss:38024336kB

The project's own checks ran on T9's outputs and P10's (``make flat-timing
clock-trees slvt-share hold-buffers utilization equiv-top``, and the scan
shift test on the routed netlists):

======================================  ==========================  ========
Check                                   Figure                      Result
======================================  ==========================  ========
Equivalence, routed top against RTL     EQUIVALENT, 32 boxes        pass
Flat setup / hold, func, SS             -18.9 ps (3 ends) / +35.5   miss
Flat setup / hold, func, FF             +249.2 / +7.6 ps            pass
Flat setup / hold, shift, SS            +458.9 / +35.5 ps           pass
Flat setup / hold, shift, FF            +728.0 / +7.6 ps            pass
core_clk insertion / skew, flat, SS     374.6 / 83.5 ps             pass
core_clk insertion / skew, flat, FF     255.3 / 70.9 ps             pass
pclk insertion / skew, flat, SS         191.9 / 7.6 ps              pass
reg_clk insertion, SS                   189.1 ps                    pass
Scheduled offsets, SS                   -84 to +17 ps               pass
SLVT share, top / partition             7.87% / 4.69% of cells      pass
Hold cells, top / partition             7.72% / 5.37% of area       pass
Partition utilization, routed           65.1%                       miss
Scan shift, 4 and 28 chains, routed     every pattern back          pass
======================================  ==========================  ========

The flat func miss is on three inputs of partitions 2 and 3: scan_in[12]
into the head of chain 12 (-18.9 ps), and p3_rx_valid and p2_rx_valid
(-3.6 and -3.5 ps). On p3_rx_valid the top's delay cells for hold take
287 ps at SS, which the top's own sign-off asks for because it counts the
root ports' budgets from the clock port (specification, section 14). The
first flat shift run reported 23 ends up to 196 ps over the top's 1000 ps
reset bound; the flat check had carried that bound through the partitions'
raw reset pins to every endpoint, where the partition bounds them only to
the synchronizers' clears, and was corrected (commit aa06d7d).
