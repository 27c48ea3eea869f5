===========================
Bejar-P2P Specification
===========================

1 Design
--------

Bejar-P2P forwards PCI Express TLPs between the four root ports of one I/O
quadrant of a server processor. Each root port has its own port partition, which
takes inbound TLPs from the port's Gen5 x8 controller on the port clock and
decodes each header against the memory windows and bus ranges of the other three
ports. Misses leave on a host-bound output. Hits cross to core_clk through an
asynchronous FIFO into the top level, which queues every TLP by destination,
source and class, applies the PCI Express ordering rules, remaps the tags of
forwarded non-posted requests and issues one beat per core cycle to each
destination partition. The destination partition carries the beat back to its
port clock through a second FIFO and sends it to its controller within the link
partner's flow-control credits.

Each destination takes and issues one beat per core cycle, so four disjoint port
pairs can forward at full port rate together. The block is built in ASAP7 and is
signed off at SS 0.63 V 100 C for setup and at SS and FF for hold. The ports,
the registers and the beat layouts are given in the Bejar-P2P Interface
document.

1.1 Levels and names
~~~~~~~~~~~~~~~~~~~~

The names below are used by the constraints, the flow scripts and the sign-off
configuration.

=============================  ==================================================
Item                           Name
=============================  ==================================================
Top level                      ``bejar_p2p``
Partition                      ``bejar_port``, placed as ``u_port0`` to ``u_port3``
Fabric at the top              ``u_fabric`` (``p2p_fabric``)
Ingress stages in the fabric   ``u_ingress0`` to ``u_ingress3`` (``p2p_ingress``)
Destinations in the fabric     ``u_dest0`` to ``u_dest3`` (``p2p_dest``)
Register block                 ``u_regs`` (``p2p_regs``)
Modes                          ``func`` and ``shift``
=============================  ==================================================

1.2 Clocks and modes
~~~~~~~~~~~~~~~~~~~~

The block has six clocks. Every clock is asynchronous to every other in
``func``.

===========  ==========  ==============================  ===========================================
Clock        Period      Source                          Logic
===========  ==========  ==============================  ===========================================
core_clk     888.889 ps  I/O fabric PLL                  top level, core side of each partition
pclk0..3     1000 ps     each port's PHY, spread         pclk side of that port's partition
                         spectrum
reg_clk      4000 ps     management complex              ``p2p_regs``
===========  ==========  ==============================  ===========================================

Clock uncertainty is 3% of the period for setup and 8 ps for hold in both modes.
scan_en and scan_mode are held at 0 in ``func``. In ``shift`` every clock runs
at 100 MHz and both are held at 1. core_clk is faster than any port clock, so
crossing and arbitration cost no port rate. A 256-byte write is 9 beats and takes 9 ns at the port but
8.0 ns at core_clk.

2 Floorplan
-----------

2.1 Outline and placement
~~~~~~~~~~~~~~~~~~~~~~~~~

The outline is an L that wraps the IOMMU, which fills the notch. The origin is
at the outer corner. Leg A runs along the south edge and holds ports 0 and 1,
leg B runs along the west edge and holds ports 2 and 3, and the elbow is the
south-west square. The outline's bounding box is 375.84 x 387.72 um, and its
corners are (0, 0), (375.84, 0), (375.84, 154.98), (154.98, 154.98), (154.98,
387.72) and (0, 387.72) in um, so the notch corner is at (154.98, 154.98). The
notch edges face north on leg A and east on leg B.

A partition keeps R0, MY, MX or R180, because ASAP7 cells and routing layers
must keep their direction. One partition therefore cannot face the south and the
west die edges at once. The partition has its pclk pins on its south edge and
its core-side pins on its west edge, and is placed as follows.

==========  ==================  ===========  =====================  ===========================  =============================
Instance    Origin (um)         Orientation  Place                  pclk pins face               Core pins face
==========  ==================  ===========  =====================  ===========================  =============================
u_port0     (155.088, 9.792)    R0           leg A, at the elbow    hold channel, south edge     the elbow
u_port1     (262.530, 9.792)    MY           leg A, far end         hold channel, south edge     end channel, then leg A spine
u_port2     (1.170, 186.432)    MY           leg B, at the elbow    channel from the west edge   leg B spine
u_port3     (1.170, 278.424)    R180         leg B, far end         channel from the west edge   leg B spine
==========  ==================  ===========  =====================  ===========================  =============================

Each leg has a spine along its notch side. The spine carries the partitions'
core buses to the elbow and holds repeaters and top logic. The gap between the
two partitions of a leg is 12.0 um on leg A and 12.1 um on leg B and carries no
bus. The register port, the scan ports and core_clk enter on the notch edges
near the notch corner, where ``p2p_regs`` sits. The four ingress stages sit in a
strip along the elbow's east side, where the spines meet. All 28 macros stand in
the elbow in one column pair per destination, with their pins (all on one side,
M4) towards a logic channel between the two columns that holds that
destination's crossbar and issue logic. The data column is placed MY west of
the channel and the header and tag column R0 east of it. The pairs hold
destinations 3, 2, 1 and 0 from west to east, so destinations 0 and 1 are next
to leg A and destinations 2 and 3 below ``u_port2``.

2.2 Partition size
~~~~~~~~~~~~~~~~~~

The partition was first estimated at 26,000 cells. Most of its flip-flops are
in both FIFOs at DEPTH 6, the egress input register and buffer, the rx, decode,
host and tx stages, the four shadows and the credit counters. Synthesis at
DEPTH 6, the largest depth allowed, gives about 16,500 cells, still under the
first estimate, and the partition is planned at 16,500 cells. The sign-off size
check allows twice the planned size, 33,000 cells, because synthesis settings
alone move a count by half. The core is sized at 52.5% utilization at the
floorplan, since scan, taps, the clock trees and repair grew the cells by 8.5%
up to routing in layout P20 (sized at 50.5%, routed at 54.8%), and the routed
partition must stay between 56% and 58%. The figures below are those of
layout P24.

===================================================  ======================
Item                                                 Value
===================================================  ======================
Cells after synthesis                                16,502
Flip-flops (all scan flip-flops)                     7,800
Cells after placement, taps included                 19,445
Core                                                 91.58 x 76.68 um
Outline                                              93.74 x 78.84 um
Utilization at placement                             55.1%
Utilization after routing                            57.0%
===================================================  ======================

The 93.74 um south edge carries the pclk side's 845 pins on M3 alone, which is
about 34% of its tracks. The 78.84 um west edge carries the 761 core-side,
``cfg_`` and scan pins on M4 alone, which is about 49% of its tracks. One layer
an edge keeps every pin of a mirrored copy on the top's tracks as well. The
partition routes M2 to M6.

DEPTH is the FIFO sizing parameter (section 3.3). It is 6, the value within 4
to 6 that brings the partition nearest its estimate while the workload keeps
full port rate.

2.3 Top size
~~~~~~~~~~~~

The top was first estimated at 18,000 cells. Its wide registers alone come to
about 22,700 cells, so the top was planned at 28,000 cells or more. The planned
register count is shown below.

============================================================  ===========
Registers                                                     Bits
============================================================  ===========
Head registers, 4 destinations x 9 queues x 128 bits          4,608
Ingress input buffers, 4 x 2 entries x 288 bits               2,304
Issue registers, 4 x 288 bits                                 1,152
Side arrays, 4 x 63 entries x about 13 bits                   3,276
Total (about 22,700 cells with one multiplexer cell a bit)    11,340
============================================================  ===========

Synthesis gives 76,533 cells (run T18), of which about 19,900 are registers.
The head registers, the side arrays and the ordering masks (section 5) account
for most of the excess over the first plan. The block as a whole was planned at
122,000 cells, so the top is planned at 56,000 cells, the block less four
partitions of 16,500. The sign-off size check allows twice the planned size,
112,000 cells. The size is taken from synthesis, neither padded nor cut, and
the block as a whole comes to about 142,300 cells.

2.4 Elbow
~~~~~~~~~

The elbow is sized from its own contents, not from the partitions. At the
planned top size its contents need about 17,300 um2 before halos.

=================  ===============================================================  ==========
Content            Basis                                                            Area (um2)
=================  ===============================================================  ==========
Macros             16 of 8.36 x 33.6 um (128x64) and 12 of 8.36 x 28.0 um (64x64)   7,300
Top logic          28,000 cells of about 0.205 um2 (5,700 um2) at 70% utilization   8,200
Bus corridors      two corridors of about 30 x 30 um where the spines enter         1,800
Total                                                                               17,300
=================  ===============================================================  ==========

Across the elbow the eight macro columns take 67 um, the four logic channels
16.2 um each (rows of about 14 um, so that taps fit beside the macros, and a 1
um halo on each side), the gaps behind the four column pairs 0.54 um each and
the ingress strip 19 um. With the core margin and a halo this comes to the
notch corner's 154.98 um on the placement grid. Each destination's 128x64
macros stand in one column of 134.4 um and its three 64x64 macros in another of
84 um, so both fit the elbow's height. The elbow's 24,000 um2 hold the 17,300
um2 with 1 um halos (2,300 um2) and leave about 4,400 um2 for repeaters. The
synthesized top (section 2.3) is larger than planned, and in the first
placement of the top its cells also fill the spines.

2.5 Legs, channels and bounding box
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top routes M2 to M7. The horizontal layers M2, M4 and M6 give about 64
tracks per um together, and the vertical layers M3, M5 and M7 about the same.
The spines and leg A's end channel need the widths below at 65% track use. Each
pclk channel of leg B is sized for its port's pins on the west die edge, one a
track on M4 and M6 with 25% spare. The given widths are those of layouts T35
and T38, which share the floorplan.

========================  ================  ==========  ==========  ==========
Channel                   Wires             Layers      Needed      Given
                                                        (um)        (um)
========================  ================  ==========  ==========  ==========
pclk channel, leg B       about 850 pins    M4, M6      31.0        31.3
End channel of leg A      about 760         M3, M5, M7  18.2        20.0
Leg A spine               about 760         M4, M6      32          66.3
Leg B spine               about 1,520       M3, M5, M7  36          60.1
========================  ================  ==========  ==========  ==========

Leg A's partitions stand 8.64 um above the core's south edge, over a hold
channel of 32 rows. The partitions' registers see pclk about 200 ps after the
root port (section 14), so every root-port input takes delay cells for hold,
and on leg A these need rows between the port pins and the partition's pins.
Leg B's pclk channels hold its ports' delay cells. A soft placement blockage
keeps the fabric's logic out of leg A's hold channel until hold repair, since
its wires would otherwise cross the elbow's macro columns low on M6 (layout
T20). Both legs are as wide as the
elbow. The partition's 78.84 um height and the hold channel leave leg A's spine
66.3 um, and its 93.74 um width leaves leg B's spine 60.1 um, so both spines
keep room for their repeater rows beyond their wires. Along leg A the elbow,
``u_port0``, the gap, ``u_port1``, the end channel and the core margin make up
the 375.84 um of the bounding box, and along leg B the elbow, a pclk channel,
``u_port2``, the gap, ``u_port3`` and a pclk channel make up its 387.72 um on
the placement grid. Only the gaps lie between two partitions.

2.6 Outline
~~~~~~~~~~~

The outline below follows from the partition sized for 56% to 58% utilization
after routing and from the elbow's contents. It replaced the outline fixed with
the RTL (366.66 x 380.16 um, with the partition sized for 58% at the
floorplan), whose partition ended at 65.1% after routing (run P13). The
bounding box must stay within 148,000 um2. The die area is the L, that is the
bounding box less the notch.

===============================  =====================================
Item                             Value
===============================  =====================================
Bounding box                     375.84 x 387.72 um (145,721 um2)
Notch corner                     (154.98, 154.98) um
Die area (the L)                 94,318 um2
Partition outline                93.74 x 78.84 um, four copies
Partition utilization, placed    55.1% (cells and taps over the core)
Partition utilization, routed    57.0% (layout P24)
Elbow                            154.98 x 154.98 um, 28 macros
===============================  =====================================

3 Port partition
----------------

3.1 Units
~~~~~~~~~

The partition contains these units, one module each.

=================  ==========  ==================================================================
Unit               Clock       Function
=================  ==========  ==================================================================
port_rx            pclk        rx register, framing and length check
port_decode        pclk        two-stage compare against the shadows, hit or miss, admission
                               credits and rx_np_ok
port_host          pclk        host output for misses, with a 2-entry skid and a ready latency
                               of two
port_cfg           pclk        configuration receiver and the shadows of all four ports
async_fifo (x2)    both        ingress FIFO (pclk to core_clk) and egress FIFO (core_clk to
                               pclk), DEPTH entries, Gray pointers
port_ingress       core_clk    FIFO pop to ``ingress_``, holds a beat until it is taken
port_egress        core_clk    input register, input buffer of E entries bypassed when empty,
                               FIFO write and egress credit return
port_tx            pclk        tx register with a ready latency of two, end beat of a cut TLP,
                               link credits consumed
port_fc            both        link credit snapshot to core_clk, admission credits to pclk
=================  ==========  ==================================================================

3.2 Receive path
~~~~~~~~~~~~~~~~

A beat taken on ``rx_`` enters the rx register, which has a skid for the cycle
in which rx_ready falls, then decode stage 1 and decode stage 2. The 44-bit
window compares are split across the two decode stages. A hit is written into
the ingress FIFO when it leaves decode stage 2, and a miss goes to the host
skid. The routing rules are those of the Bejar-P2P Interface document, section
4. ``port_ingress`` pops the FIFO on core_clk and presents each beat on
``ingress_`` until the top takes it.

Except for a request cut at its header (section 6.3), a non-posted hit enters
the FIFO only with an admission credit for its destination. rx_np_ok falls
before any destination can run short of admission credits (section 6.3) and
while host_np_ok is low (section 6.4). No non-posted TLP is ever parked, so
posted TLPs and completions never wait behind one.

3.3 Transmit path and FIFO depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top sends beats on ``egress_`` only against egress credits (section 6.2).
egress_valid and egress_beat enter the input register of ``port_egress``, and
in the next core cycle the beat is written into the egress FIFO, or into the
input buffer of E entries when that buffer holds beats or the FIFO is full.
``port_tx`` pops the FIFO on pclk, sends the beats on ``tx_`` and counts the
link credits they consume.

The FIFOs have DEPTH entries, and 4 to 6 are accepted. The ingress FIFO's
own pointer loop (write, pointer synchronizer to core_clk, pop, pointer
synchronizer back to pclk) takes 4.7 to 5.7 ns, so 6 entries carry one beat per
pclk cycle. At 4 entries a port sustains about two thirds of its rate, so a
DEPTH below 6 is chosen only if the workload run shows full rate with it. Both
FIFOs use a cyclic Gray sequence of length 2 x DEPTH, because DEPTH need not be
a power of two.

4 Fabric
--------

4.1 Pipeline
~~~~~~~~~~~~

For each source the fabric has a ``p2p_ingress`` stage with a 2-entry input
buffer, class decode and completion tag lookup. For each destination it has a
``p2p_dest`` with a 3:1 write crossbar, a queue bank, an ordering and issue unit
and a tag table. The pipeline from the top's input buffer to the destination's
egress FIFO is as follows.

=====  ========================================================================
Cycle  Stage
=====  ========================================================================
C0     head of the ``p2p_ingress`` input buffer, the cycle after the beat is
       taken on ``ingress_``
C1     tag table lookup and restored Requester ID and Tag for completions,
       destination known
C2     crossbar write of the beat into the header or data RAM. A header for an
       empty queue is also copied for the queue's head register.
C3     head register loaded for an empty queue, eligibility formed
C4     grant from the eligibility register into the issue select register,
       head pointer update and refill read
C5     granted header selected from its head register into the egress
       register, with a forwarded request's Requester ID and Tag replaced
C6     beat presented on ``egress_``, taken into the partition's input register
C7     beat written into the egress FIFO
=====  ========================================================================

The header latency is counted in core cycles from C0 to the cycle in which the
partition writes the header into its egress FIFO, one core cycle after it is
presented on ``egress_``. It must be at most 8 without contention. For every
uncontended TLP, with or without data, the fabric unit bench measures 6 cycles
from C0 to egress_valid and 7 to the egress FIFO write. This leaves one cycle of
the budget for a spine register if placement needs one.

A TLP with data is eligible once its header is written and its first data beat
has reached C1 or later, because the destination of a beat behind a looked-up
completion is known only at C1. A first data beat that trails its header by one
pclk period therefore costs no latency.

4.2 Queues
~~~~~~~~~~

Each destination has nine queues, posted, non-posted and completion from each of
the three other ports. Headers are held in two 64x64 macros side by side (64
entries of 128 bits) and payload in four 128x64 macros side by side (128 beats
of 256 bits). The space is divided statically per source as follows.

====================  ==========  ==============  ============  ==================
Space per source      Posted      Non-posted      Completion    Per source (used)
====================  ==========  ==============  ============  ==================
Header entries        6           8               7             21 (63 of 64)
Data beats            17          8               17            42 (126 of 128)
====================  ==========  ==============  ============  ==================

A posted or completion queue holds two TLPs of 256 bytes (8 beats each). The 8
non-posted data beats match the 8 admission credits, so every admitted AtomicOp
(one data beat) has its beat. A queue accepts a TLP only when its header queue
has a free entry and its data queue has room for all of the TLP's payload beats,
known from the header's Length, so a TLP never stalls half written. Otherwise
the source's ingress is held. Completion space is not reserved. A completion
never waits on a non-posted request, and a requester must accept the completions
of its own requests, so a full completion queue only holds its source's ingress
until the destination drains it.

Queue space is computed one cycle ahead, so space freed in a cycle is seen in
the next. The crossbar writes one beat per core cycle into each destination.
When several sources have a beat for one destination, it serves them in
round-robin order and the others wait in their input buffers. The crossbar
arbitrates one cycle ahead, on the beats that C2 will hold, so its selects and
the queues' write enables are registers. Each source's slot writes the side
array (section 4.3) from its own C2 header.

4.3 Issue
~~~~~~~~~

Each queue keeps its oldest header in a head register. The grant and
head-pointer loop closes in one cycle from registered eligibility, and each
destination grants one of its eligible queues per core cycle in round-robin
order. The grant only loads a 9-bit issue select register, and the issue header
is selected from the head registers one cycle after the grant. The refill read
of a granted queue's next header is issued in the grant cycle, and the RAM
output loads the head register in the next cycle. It does so even when the queue
is granted again in that cycle, because the issue select register then picks the
head register only after the load. One queue can therefore issue back to back,
and the fabric unit bench measures 1.000 headers per core cycle.

Eligibility for the cycle after a pop uses a per-entry side array (length,
attributes and ordering mask) held in flip-flops. It counts the credits left
after the grant of the present cycle, plus the credits returned in it.

A queue counts as empty for a header written in a cycle when the queue's count
after that cycle's pop is zero. Such a header loads the head register and no
refill read is issued, because that read would hit the address being written.

A queue head is eligible when the ordering rules of section 5 allow it, when the
destination port's link credits cover the TLP (section 6.1) and when the
destination has an egress credit for the header beat (section 6.2). A
non-posted request also needs a free entry in the destination's tag table
(section 7). Data beats are read from the data RAM starting one cycle after the
grant, so a TLP with n data beats takes n+1 egress cycles without a gap. Issue
is cut-through, and egress credits are checked per beat, so a TLP can stall
part-way for a credit or for a beat that has not arrived, and its destination
waits with it.

4.4 Cut and dropped TLPs
~~~~~~~~~~~~~~~~~~~~~~~~

Every TLP leaves ``p2p_ingress`` with exactly the beat count declared by its
header. A TLP that ends early, or that a port reset cuts, is padded to that
count with abort set on its last beat, and a sop that arrives while a TLP is
open closes the open TLP in the same way. The top forwards such a TLP like any
other, and the destination partition's ``port_tx`` ends it with tx_abort. The
ingress drops the following beats and TLPs without forwarding them:

- a header beat of a TLP without data that carries abort,
- a data beat that belongs to no open TLP,
- a completion whose tag lookup misses (section 7),
- a TLP of class 3 or addressed to its own port.

5 Ordering
----------

Ordering follows the PCI Express Base Specification, section 2.4. A posted write
keeps its order behind older posted writes from the same source. A non-posted
request or a completion waits until every older posted write from the same
source to the same destination has issued, with these exceptions:

- a completion with RO set passes,
- a completion with IDO set passes a posted write whose Requester ID differs from
  the completion's Completer ID,
- a non-posted request with IDO set passes a posted write whose Requester ID
  differs from the request's original Requester ID.

Each non-posted request and completion keeps a mask of the older posted writes
from its source that block it, set when it is written into its queue. A
completion with RO set gets an empty mask. An entry with IDO set is blocked only
by writes whose Requester ID matches the completion's Completer ID or the
request's original Requester ID. The pop of a posted write clears its bit in the
masks one cycle later. IDO is cleared on every forwarded non-posted request,
because its Requester ID is replaced. Posted writes are held in their own queues
and always pass blocked non-posted requests and completions. Between sources the
order is free.

6 Credits
---------

6.1 Link credits
~~~~~~~~~~~~~~~~

Link credits are counted where the limits arrive (PCI Express Base
Specification, section 2.6). ``port_tx`` keeps two counts for each of the six
credit types. The link count holds every credit consumed on the link and is
cleared only by the partition's pclk reset. The sent count holds the credits
of the TLPs sent since the egress FIFO last cleared and is cleared by either
partition reset. A TLP's credits (Bejar-P2P Interface, section 5.3) enter the
link count when its header beat leaves on ``tx_`` and the sent count when its
last beat leaves. A TLP that is ended with tx_abort is taken out of the link
count again when its abort beat leaves, because the controller nullifies it and
the link partner frees no credits for it. It enters the sent count all the
same, because the top counted it as issued, so issued less sent returns to 0
when the FIFOs drain. A TLP whose last beat leaves while the partition's core
side is in reset, or that a core reset ends with an empty beat (section 8.3),
never enters the sent count.

``port_tx`` sends the available credits (limit less link count) and the sent
count to core_clk as one bus qualified by a toggle, so that both come from one
snapshot. Both clear to 0 on a reset of the partition's core side, so the top
sees no credit until the first snapshot. The top keeps for each destination an
issued count per credit type, in which every issued header counts, aborted TLPs
included. The count is cleared while that destination's egress_port_reset is
high. The top uses

    room = (available + sent) - issued - (issue in flight)

in the counters' own modulo arithmetic, where the issue in flight is the TLP
held by the issue select register (section 4.3). A room in the upper half of the
counter range is negative and counts as none. A head TLP is eligible only when
the room covers its header and data credits. While the beats of a TLP leave, its
credits are already out of the available credits but not yet in the sent count,
so the room is short by that TLP until its last beat has left. The room is kept
as registered flags per class, so eligibility reads one registered bit per
class. A core reset clears the sent and issued counts together and keeps the
link count, so the two ends of the loop stay consistent.

6.2 Egress credits
~~~~~~~~~~~~~~~~~~

The top holds EGRESS_CREDITS credits per destination, one for each entry of the
destination partition's egress path. That path has the DEPTH entries of the
egress FIFO and E = EGRESS_CREDITS - DEPTH entries of the input buffer. Every
issued beat takes a credit, and egress_credit returns one for each freed entry.

To carry one beat per pclk cycle the credits must cover the longest round trip
of a credit, in pclk periods. The loop is counted stage by stage from the grant,
with the input buffer bypassed, so that the beat goes from the partition's input
register straight into the FIFO, and with the returned credit fed straight into
the next state of the credit register that the grant reads.

=================================================  ==========  ==========
Step                                               Clock       Time (ns)
=================================================  ==========  ==========
Issue select register                              core_clk    0.889
Egress register                                    core_clk    0.889
Partition input register                           core_clk    0.889
FIFO write                                         core_clk    0.889
Phase to pclk                                      pclk        up to 1.000
Second pclk synchronizer flip-flop                 pclk        1.000
Pop                                                pclk        1.000
Phase to core_clk                                  core_clk    up to 0.889
Second core_clk synchronizer flip-flop             core_clk    0.889
Credit pulse register                              core_clk    0.889
Credit register at the top                         core_clk    0.889
Loop, 7 core and 2 pclk periods and both phases                at most 10.11
=================================================  ==========  ==========

EGRESS_CREDITS is 10, and E is 4 at DEPTH 6 and 6 at DEPTH 4. At one beat per
1.0 ns the credits cover 10 ns of the loop, which is about 99% of the port rate
at the worst phase alone. The phase between the clocks moves during traffic,
and the top bench's workload run, whose pclk periods of 1000 to 1005 ps sweep
the phase across the run, measures 100.00%. Each further register in the loop
needs one more credit.

The partition generates its credit pulses from a count of freed against
returned entries, so a synchronized pointer that moves by two loses no credit.
The ingress side needs no credits, because ``ingress_ready`` comes from a
register in the top and is used without an input register in ``port_ingress``
(Bejar-P2P Interface, section 7.2). The 2-entry input buffer covers the cycle in
which it falls.

6.3 Admission credits and rx_np_ok
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each source holds 8 admission credits for its non-posted queue at each
destination, one for each header entry of that queue. The pclk-side counter for
destination d takes a credit at the clock edge at which a non-posted hit to d
leaves decode stage 2. A request without data that is cut at its header leaves
as one beat with abort, which the top drops (section 4.4), so it neither takes
nor waits for a credit. The top returns the credit on ingress_np_credit when the
request leaves its queue, whether it issues or is answered as in section 8.2,
but returns none to a source while that source's egress_port_reset is high.
``port_fc`` counts the returns on core_clk and carries the count to pclk in Gray
code.

rx_np_ok is a register. It is loaded high at a clock edge only if the registered
host_np_ok is high and the next state of every destination's counter, the count
of free credits after that edge, is at least 5. The threshold is derived as
follows.

- When rx_np_ok falls at an edge, at most 4 more non-posted headers can still
  leave decode stage 2. They are those in the rx register, its skid and the two
  decode stages, or three of those and the one that the controller presents in
  its reaction cycle, because the skid holds a beat only in a cycle without a
  transfer.
- Free credits fall by at most one at each edge. At the edge before the fall
  every counter had at least 5, so at the falling edge each still has at least
  4, which covers those 4 headers even if all go to one destination.

A threshold of 4 on the next state, or of 5 on the present state, lets one
request reach decode stage 2 without a credit. Returned credits only add to the
counters, and a low rx_ready only delays the same TLPs, so neither adds to the
count.

6.4 Host non-posted stop
~~~~~~~~~~~~~~~~~~~~~~~~

host_np_ok low tells the partition that the host path takes no more non-posted
requests. It reaches rx_np_ok two cycles after it falls at the pin (input
register and rx_np_ok register). After host_np_ok falls at the pin the host path
may therefore still receive up to 8 non-posted TLPs, two for those two cycles
and up to six that are already inside the partition. These are counted from
the TLPs whose first beat leaves on ``host_`` in or after the cycle in which
host_np_ok falls at the pin. The host path must accept
them, and host_ready never waits on non-posted space, because posted TLPs and
completions queued behind a non-posted request would otherwise stop.

7 Tags and completions
----------------------

Each destination D has a tag table of 64 entries. A non-posted request from
source s that issues to D takes a free entry i. Its Requester ID is replaced by
D's ENGINE_ID, its Tag by {gen[1:0], i[5:0]}, and IDO (Attr[2]) is cleared. The
entry keeps the original Requester ID and Tag and the source port s in a 64x64
macro, and a valid, an aged, a timed-out, an orphan, a left, a cohort and a due
bit in flip-flops. Each table also holds a pending tick and a 6-bit count of
free cycles. gen is the tag generation kept in ``p2p_regs``.

A completion that port D marks for lookup (Bejar-P2P Interface, section 4.3) is
looked up at C1 by tag bits 5:0. The lookup sees the entry's state as it was one
cycle earlier, and an entry allocated in the cycle of its read counts as not
valid. The lookup misses, and the completion is dropped, when tag bits 7:6
differ from the current generation or when the entry is not valid, timed out or
an orphan (section 8.2). A completion that arrives in the cycle of its entry's
timeout is therefore still restored. Otherwise its Requester ID and Tag are
restored and it is routed to source s. A final completion frees the entry,
whether it was delivered or dropped. A completion is final when it has no data
or when its Byte Count is at most Length x 4 - Lower Address[1:0]. A request
that is ended with tx_abort (section 4.4) never reaches its completer, so its
entry is freed when the top loads its abort beat into the egress register.

A global tick comes every CPL_TIMEOUT core cycles (65,536 after reset, about 58
us). The tick counter is compared with CPL_TIMEOUT, so a write changes the
length of the tick period in progress once, and a value below the count already
reached ends the period in the next cycle. A value of 0 stops the tick.

Completions for D's table arrive on D's ``rx_``, and D's receive path is held
while D's ingress_held is high (Bejar-P2P Interface, section 7.2) or while
``p2p_ingress`` D cannot take or pass on a beat before the lookup, except while
D's egress_port_reset is high, because D's path is then flushed. A tick reaches
D's table only after 64 core cycles in a row in which D's receive path was not
held, counted from the tick. The path from ``rx_`` to C1 holds at most 14 beats
(the input register, the skid and both decode stages on pclk, the 6 FIFO
entries, the output register of ``port_ingress``, and the skid and C1 of
``p2p_ingress``). Without a hold they drain in about 20 core cycles, FIFO
synchronizers included, and a hold reaches the table about 5 core cycles late,
so 64 cycles leave more than twice the need and every completion presented on
``rx_`` before the tick is looked up before the tick ages its entry. A tick that
comes while an earlier one waits is merged with it, so time in which the block
holds D's receive path does not count towards a timeout, and with no hold a
table takes at most one tick in 64 core cycles. An entry of D never times out
while D's receive path is held at least once in every 64 core cycles.

An entry ages only at the ticks that come after the top has seen its request
leave ``tx_``. When a tick comes, every entry then seen leaving is marked due,
and the tick ages only the due entries once it reaches the table. A tick merged
with a waiting one marks them again, so the merged tick ages the entries seen
leaving when the last of its ticks came, and an entry seen leaving while a tick
waits is not aged by that tick. An entry is marked aged at the first tick that
ages it, and at the second it times out and is no longer aged. A request thus
times out between one and two tick periods after the top saw it leave, plus the
64 cycles and the time that its receive path was held, however long it waited
in the egress path. A timed-out entry is freed by its final completion or by the
second tick after its timeout, so an entry freed by timeout is free again no
sooner than three tick periods after the top saw its request leave.

The top sees requests leave from the non-posted header count of egress_fc_sent
(section 6.1), in which every non-posted request counts once its last beat has
left ``tx_``, aborted ones included. Non-posted requests leave in issue order.
The table sets a boundary to the number of non-posted headers issued to D so far
and marks every entry not yet seen leaving as its cohort. When the sent count
has reached the boundary (sent less boundary, modulo 256, below 128), the cohort
is marked left and the next boundary is set in the following cycle. An entry
allocated after a boundary was set waits for the next one, so it is seen leaving
within two boundaries of the departure of its last beat and never before it.
While D's egress_port_reset is high, every entry of D counts as left, because
D's egress path is flushed, and the boundary restarts with the issued and sent
counts.

The generation advances once for every rst_core_n and is kept outside the core
reset, so completions of requests issued before a core reset are dropped. The
two bits protect a request only while its completer answers within three core
resets. rst_reg_n clears the generation.

8 Resets
--------

8.1 Reset structure
~~~~~~~~~~~~~~~~~~~

The top has the resets rst_core_n, rst_p0_n to rst_p3_n and rst_reg_n, and the
partition has rst_core_n and rst_pclk_n. All are active low with asynchronous
assertion. Each level synchronizes its own resets with ``reset_sync``
(asynchronous assertion, synchronous deassertion through two flip-flops), and
every other flip-flop uses synchronous reset from its domain's synchronizer,
because ASAP7 has no scan flip-flop with asynchronous reset. In scan_mode
``reset_sync`` passes the raw reset, so that reset is controllable. Each clock
runs for at least 8 cycles with its reset asserted. The fabric's core reset is
released by ``p2p_regs`` two reg_clk cycles after it has advanced the tag
generation, so the new generation is in place before any request issues.

In the partition the core side (``port_ingress``, ``port_egress``, the core side
of both FIFOs and of ``port_fc``) is reset by either partition reset. The pclk
side is reset by rst_pclk_n. The admission counters are reset by rst_pclk_n or
by a pclk-synchronized rst_core_n. rst_reg_n reaches each partition as
cfg_reset_n and is synchronized into every pclk and core_clk domain. No port
accepts a transfer while the logic behind it is in reset.

8.2 Port reset, rst_pN_n alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Partition N resets its pclk side and its core side, so both FIFOs, its admission
counters, both link credit counts and its shadows clear. The ``tx_`` and
``host_`` outputs are cut without an end beat, so the controller and the host
path must discard a TLP cut by rst_pN_n. egress_port_reset of N is high from the
reset until the pclk side is out of reset and has taken a complete replay, and
rx_ready stays low for as long. The top relies on egress_port_reset staying high
for at least 2 core cycles. While egress_port_reset of N is high the top holds
N's ingress_ready low and holds N's egress credits at EGRESS_CREDITS.

In the first cycle in which the top sees egress_port_reset of N high, it does
the following for N as a source.

- A TLP from N cut at the ingress is padded and forwarded with abort (section
  4.4).
- N's non-posted queues at every destination are emptied at once, and their
  payload beats are dropped as they arrive. N's non-posted requests still in
  the top's ingress stage are dropped. No admission credit is returned for them
  (section 6.3), because N's counters restart at 8.
- Every tag entry whose source is N becomes an orphan. Its completions are
  dropped, and it is freed by its final completion or after its timeout like
  any other entry (section 7).

Posted writes and completions from N that were queued whole are issued as usual.

As a destination, N discards everything that is queued for it when its reset
starts, even if the reset ends before the queues have drained. Posted writes and
completions are dropped, and each non-posted request is answered with an
Unsupported Request completion, as the PCI Express Base Specification, section
2.9.1, asks of a port whose link is down. A grant is treated as a discard when N
is in reset in the grant cycle or in the issue cycle after it, so every
non-posted request that is not sent is answered and takes no tag. The completion
is built with the request's original Requester ID and Tag and reaches the
request's source through ``p2p_ingress`` N. It enters C1 after the beats that
``p2p_ingress`` N held when the reset started, so it follows the posted writes
and completions from N that were taken before the reset. Beats for N are dropped
at its egress register.

Non-posted requests that had already reached partition N are lost with its
reset. Up to two requests presented in the first one or two cycles after
egress_port_reset rises are lost in the partition as well. Every entry of N's
table counts as left from the start of the reset (section 7), so the entries
of all of these time out one to two tick periods and 64 core cycles after it.

Two cases are not covered. Beats that are already in another source's ingress
stage, on their way to N when N's reset starts, are discarded only if they
reach N's queues before the reset ends. The length of the replay makes this very
likely but does not guarantee it. An Unsupported Request completion can also
reach a source whose own reset began after the completion was made, if that
reset lasts only a few cycles.

8.3 Core reset, rst_core_n alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's queues, tag tables and counts clear and the tag generation advances.
In each partition the core side and both FIFOs reset, egress_fc_avail and
egress_fc_sent clear (section 6.1) and the admission counters restart at 8.
``port_tx`` keeps its link count and clears its sent count. A TLP in progress
on ``tx_`` whose last beat has left the egress FIFO completes, and any other is
ended with an empty beat that carries tx_eop and tx_abort.

rx_ready falls at the next TLP boundary. A TLP that has already started on
``rx_`` is taken to its eop at half rate (one beat every other cycle), whatever
its route. Host-bound TLPs reach the host whole, including those already inside
the partition. Peer-bound beats are dropped during the reset, and the rest of a
peer-bound TLP that the reset cut is dropped after it. rx_ready stays low until
the core side is out of reset. The shadows keep their values, so no replay
follows, and the engine IDs at the top are kept as well.

8.4 Register reset, rst_reg_n alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``p2p_regs`` clears its master copy, which disables every window, and ends any
broadcast or replay in progress. A register request in progress is dropped
without reg_ack. In the partitions and the top's core_clk receiver the
synchronized reset clears the receivers' toggle and acknowledge state, every
shadow and the engine IDs. Every TLP whose header is taken on ``rx_`` more than
three pclk cycles after rst_reg_n asserts goes to the host. When rst_reg_n
deasserts, ``p2p_regs`` replays the reset table to every partition, so a
partition that was waiting for a replay gets rx_ready back with every window
disabled. The tag generation clears as well. Completions that return after
rst_reg_n to requests forwarded before it go to the host or are dropped, and
those tag entries time out.

9 Configuration
---------------

``p2p_regs`` holds the master copy of every port's memory window (base and limit
at 1 MB granularity), bus range, engine ID and enables, a mark of each engine ID
written since rst_reg_n, and the completion timeout. A register write completes
in the master copy and then goes out on ``cfg_`` as an address, data and toggle
held stable until every partition not in reset and the top's core_clk receiver
have acknowledged it. Each partition keeps pclk shadows of all four ports'
entries and ignores its own window for routing. A partition reset or rst_reg_n
clears every field of its shadows. The core_clk receiver keeps the engine IDs
and CPL_TIMEOUT for the fabric, and only rst_reg_n resets them. After a
partition's reset ``p2p_regs`` replays the whole table, and the partition keeps
rx_ready low until it has taken a complete replay. The register map, the
protocol and the ``cfg_`` bus are given in the Bejar-P2P Interface document,
sections 6 and 7.

10 Crossings
------------

Every crossing uses one of the schemes below. Each Gray pointer and qualified
bus is bounded by ``set_max_delay -ignore_clock_latency`` of one period of the
faster clock, and every first synchronizer flip-flop drives only the second.

==============  ==============  =================================  =================================
From            To              Signals                            Scheme
==============  ==============  =================================  =================================
pclk            core_clk        ingress FIFO pointers and words    Gray pointer, words qualified
core_clk        pclk            egress FIFO pointers and words     Gray pointer, words qualified
core_clk        pclk            admission credit return count      Gray count
pclk            core_clk        link credit snapshot (available    qualified by a toggle
                                and sent)
reg_clk         pclk, core_clk  ``cfg_`` bus, CPL_TIMEOUT          qualified by a toggle
                                included
pclk, core_clk  reg_clk         cfg_ack, cfg_need_replay,          synchronizer
                                egress_port_reset
reg_clk         core_clk        tag generation                     synchronizer, taken after two
                                                                   equal samples
reset inputs    each domain     all resets, also rst_core_n and    ``reset_sync``
                                rst_pN_n into reg_clk
==============  ==============  =================================  =================================

A FIFO word is read only from an entry written before the pointer that announces
it moved. The tag generation is taken only after two equal samples, because
rst_reg_n can change both of its bits at once.

11 Memories
-----------

Each destination has seven macros, 28 in all, behind the wrappers
``sram_1r1w_128x64`` and ``sram_1r1w_64x64``. Write masks are tied to all ones,
because every write is a whole entry.

============  ===================  ===============  ==========================
Function      Macro                Per destination  Organization
============  ===================  ===============  ==========================
Payload       fakeregfile_128x64   4                128 beats of 256 bits
Headers       fakeregfile_64x64    2                64 headers of 128 bits
Tag remap     fakeregfile_64x64    1                64 entries of 64 bits
============  ===================  ===============  ==========================

The kit ships these macros with typical timing only (218 ps clock to output, 50
ps setup and hold). Sign-off derates them by 10%, and every figure in this
document that rests on their timing is an estimate. A read of the address being
written in the same cycle returns undefined data, and the design never does it.

12 Power
--------

The partition has M1 rails doubled on M2, a VDD and VSS strap pair on M5 every
5.4 um and a pair on M6 every 10.8 um. Its M6 straps are its supply pins. The
top has the same rails and M5 straps, M6 straps of 0.288 um for each rail every
4 um and M7 straps for each rail every 5 um, and its M7 straps are its supply
pins. In every 20 um column, the M7 strap of each net on which the chip's via
point lands is a band of three straps of 0.48 um, 0.08 um apart (1.6 um in
all, since the deck allows M7 up to 0.64 um wide), and the other three are
0.544 um. The top's M7
straps join the partitions' M6 pins, and the M6 to M7 via arrays use a cut
pitch of 0.34 x 0.08 um. Over the register files the top's M5 straps run every
1 um and meet the macros' M4 supply lines. Beside each register file's pin
edge, 1.15 um from the macro, a VDD and VSS pair of M5 straps meets every rail
and M6 strap it crosses, because the pin buffers and clock leaves there draw
the most current of any cells (21 edges, the other seven having a core pair
within 0.2 um). Taps are placed every 25 um at both levels.

The static IR-drop limit of 3% per rail is split between the levels, since
their drops add: 2.5% (17.5 mV) to the top and 0.5% (3.5 mV) to the partition.
The drop is judged at the typical corner's 0.7 V. For IR, a 128x64 macro draws
3.0 mW and a 64x64 macro 2.0 mW.

The first split, 2.0% to the top and 1.0% to the partition, was fixed before
either level was laid out. It was set anew from the routed figures at the
sign-off's own power, with the sum held at 3%:

=========  ==========  =========================  ===========  =========  ===============
Level      First       Measured, VDD / VSS        Run          Share      Margin on the
           share                                                          worse rail
=========  ==========  =========================  ===========  =========  ===============
Partition  1.0%        0.36% / 0.36% (2.5 mV)     P16 in W1    0.5%       0.14% (1.0 mV)
Top        2.0%        2.43% / 2.10% (17.0 mV)    T27 in W1    2.5%       0.07% (0.5 mV)
=========  ==========  =========================  ===========  =========  ===============

The partition holds no macro and its drop is set by its rails and straps; the
top's is set by the register files (below). The top's margin is thin: a layout
change that adds current at the elbow, or moves a register file away from its
M5 pin-edge straps, must be measured again before it lands. The project's own
solve at this section's macro power (3.0 and 2.0 mW a register file, ``make
ir-spec-power``) stays a check of every ``make signoff`` and is held to the
top's share of 2.5%.

The top is fed at the chip grid's via points on its M7 straps, which must be on
a 20 x 20 um grid. The pitch follows from the densest region, the elbow. The
figures below are the estimate that set the grid, from the planned top size
(section 2.3), at the typical corner's 0.7 V.

===============  ===================================================  ===========
Quantity         Basis                                                Value
===============  ===================================================  ===========
Elbow power      72 mW of macros and about 20 mW of top logic         92 mW
                 (28,000 cells at about 0.7 uW)
Current density  92 mW at 0.7 V over 22,500 um2, each rail            5.8 uA/um2
M7 strap         0.544 um a rail every 5 um, 0.40 ohm/sq              0.74 ohm/um
M6 strap         0.288 um a rail every 4 um, 0.38 ohm/sq              1.32 ohm/um
M7 drop          via points 20 um apart, J x 5 x 0.74 x 20^2 / 8      1.1 mV
M6 drop          M7 straps 5 um apart, J x 4 x 1.32 x 5^2 / 8         0.1 mV
===============  ===================================================  ===========

The estimate gives the straps 1.2 mV of the top's 17.5 mV (14.0 mV under the
first split). It takes every M7
strap as fed, where only the strap under a via point is, one in four of each
net in a 20 um column, and it leaves out the vias, the register files' M5
straps and the rails. The layout measures more. The sign-off counts each
register file at its own Liberty power at the workload, 6.25 mW for a 128x64
and about 6.2 mW for a 64x64 macro, where this section takes 3.0 and 2.0 mW,
and the project's own solve (``make ir-spec-power``) gives the drop at this
section's figures on the same layout and power report. Each figure is
described in the runs' record of the top's IR drop.

==========================================  ==================  ==================  ======
Layout and power                            Sign-off            Own solve,          Run
                                            (Liberty power)     specified power
==========================================  ==================  ==================  ======
T16, VDD / VSS                              2.69% / 2.62%       1.85% (VDD)         T19
T16 with M6 doubled over the elbow          2.24% (VDD)         n/m                 X7b
T16 with M6 tripled over the elbow          1.80% (VDD)         n/m                 X7c
T16 with the pin-edge M5 straps             2.42% (VDD)         1.15% (VDD)         X7e
T24, VDD / VSS                              2.43% / 2.10%       1.44% / 1.17%       T25b
T26, VDD / VSS                              2.43% / 2.10%       1.37% / 1.14%       W1
==========================================  ==================  ==================  ======

With the pin-edge straps the worst nodes are the register files themselves.
Their current spreads sideways from the fed M7 straps, 20 um apart, on M6
alone, and M6 is also the only horizontal layer for the signals that cross
the register-file columns: M6 tripled over the elbow (layout T21) did not
route. Under the first split the top's IR drop at the sign-off's macro power
stayed open against 2.0%; under the present split it is within the top's 2.5%
share at both powers.

13 Clock trees and scan
-----------------------

13.1 Clock trees
~~~~~~~~~~~~~~~~

core_clk is built from the notch corner as a balanced trunk to the four
partitions' core_clk pins and the elbow. Each pclk goes from its port's pins to
its partition's pin, and reg_clk stays within ``p2p_regs``. The targets are
these.

==========  ==================  ========================================
Clock       Insertion delay     Skew
==========  ==================  ========================================
core_clk    600 ps or less      100 ps or less across the hierarchy,
                                scheduled endpoints excepted
pclk0..3    600 ps or less      80 ps or less
reg_clk     350 ps or less
==========  ==================  ========================================

Scheduled offsets are planned on the macros' clock pins only, early by up to 130
ps. They lengthen the read paths and cover the macros' input hold without hold
buffers, at the cost of setup on the crossbar writes and on the read address.
The planned values rest on the typical-only macro model and are estimates.

==================  =======  ===========================================  ============================================
Endpoints           Offset   Paths helped                                 Paths charged
==================  =======  ===========================================  ============================================
rclk of the 16      -80 ps   RAM read data to the egress register (data   read address
data and 4 tag               beats) and tag read at C1
macros
wclk of all 28      -60 ps   hold of write address and data at the macro  crossbar into write data and address
macros                       (50 ps, covered without hold buffers)
==================  =======  ===========================================  ============================================

The 8 header macros get no early read clock. After synthesis their read data
reaches the head registers with +464 ps of slack, but the read address from the
grant and head-pointer loop has only +73 ps, which an early read clock would
fail.

Each offset's routed value is compared with its planned value at sign-off of the
top, against the mean arrival of every balanced register of both levels read
flat (334.8 ps at SS and 217.5 ps at FF in run T25, layout T24). The tree
builder takes the planned offsets as latencies on the macros' clock pins and
builds them as skew. The routed offsets lie within 93 ps of the balanced tree.

Every scheduled endpoint of both levels is listed by instance and pin in the
Bejar-P2P Clock Offsets, section 3, with its planned offset and its own routed
offset at SS and at FF, and each group's planned offset and routed range are
given in its table of scheduled offsets (section 2). At each corner a routed
offset may lie at most 10 ps from its endpoint's listed value and at most 10
ps outside its group's routed range, and never more than 130 ps from the
balanced tree. The tolerance is a tenth of core_clk's skew target. Layouts T13 and T16, which
share their cells and signal wires, read the same to within 0.1 ps (runs T14
and T18), so an offset that leaves its range by more than 10 ps has a changed
tree behind it, and the ranges are then measured again on that layout.

13.2 Scan
~~~~~~~~~

Flip-flops become mux-D scan flip-flops (ASAP7 SDFH). Chains are per clock
domain and per level, and never end on a synchronizer's first stage. Clock
gates (ICG with its test enable tied to scan_en) gate every multi-bit register
with one enable. The chains are allocated as follows.

=====================  ===========  ==========================================
Chains (top scan_in)   Clock        Logic
=====================  ===========  ==========================================
4p, 4p+1               pclkp        partition p, pclk side, 2,226 and 2,227
                                    flip-flops
4p+2, 4p+3             core_clk     partition p, core side, 1,673 and 1,674
                                    flip-flops
16 to 26               core_clk     top, 1,847 or 1,848 flip-flops each
27                     reg_clk      ``p2p_regs``, 687 flip-flops
=====================  ===========  ==========================================

The lengths are those of the routed netlists of layouts T38 and P24, traced
from each scan_out back to its scan_in by the scan shift test of run W9.
Each partition has four chains, two on pclk and two on core_clk, which hold all
of its flip-flops (section 2.2). The top wires the partitions' chains straight
through to its own scan ports.

The chains are first stitched in the order of a trial placement. Once the
clock trees are built, each level's own chains are ordered again along its
trees. A chain keeps its first and last flip-flops, which placement draws to
the scan ports, and the flip-flops in between follow one another by the clock
net at their clock pin. The clock nets are taken in a serpentine of their
drivers' places, in bands 10 um high in the partition and 20 um high at the
top. Within one net each flip-flop is followed by the nearest one left. Chain
lengths are kept.

A chain step from one clock net to another gets a lock-up latch when the
capturing clock arrives late. The lateness is the capturing clock's late
arrival at FF less the launching clock's early arrival, with the
reconvergence credit of the shared tree. A latch goes in where the lateness
exceeds the bound below, which is the FF clock-to-QN of an SDFHx1 (33 ps at
the least, with the early derate) less its SI hold time (8.6 ps at the most),
the hold uncertainty (8 ps) and the level's hold repair margin. Within the
bound the step needs no delay cells.

The bound and the latch count of each level on layouts P19 and T29 are
these.

=========  ============  ===========  ===============================  ========
Level      Hold margin   Bound        Steps between clock nets         Latches
=========  ============  ===========  ===============================  ========
Partition  12 ps         4.4 ps       215                              191
Top        10 ps         6.4 ps       1,201                            946
=========  ============  ===========  ===============================  ========

A step launched by a synchronizer's first stage gets no latch, since that
stage must feed only flip-flops of its own clock, and is left to hold repair
(one step in the partition, two at the top).

Scan shift may take at most half of release 1.0's hold cells at each level,
by the hold-buffer tally: 1,561 in the partition and 5,197 at the top.

The latch is a DLLx1, open while its clock is low. It is clocked by the
launching flip-flop's clock net, takes that flip-flop's QN and drives the next
SI, and stands beside the launching flip-flop. It passes the bit on half a
cycle after the launch, within the same shift cycle, so a chain's length is its
count of flip-flops. Latches are named lockup_k_n, for chain k.

14 Timing budgets
-----------------

Each level has one constraint file for both modes, and the mode is taken from
the sign-off configuration's mode variable (``func`` or ``shift``, section 1.2).
Without it the flow sees the ``func`` clocks and leaves scan_en and scan_mode
free, so that placement and repair also see the shift paths.

Every partition port except ingress_ready is registered inside the partition.
The top's ports and the partition's budgets are given below. A partition budget
is the delay allowed outside the partition, as a maximum and a minimum.

=================================  ===========  ======================================================
Pins                               Clock        Budget
=================================  ===========  ======================================================
Top ``pN_`` inputs                 pclkN        arrive 450 ps after the edge
Top ``pN_`` outputs                pclkN        required 400 ps before the edge
Top ``reg_`` inputs and outputs    reg_clk      2.0 ns outside the block
Partition pclk-side inputs         pclk         600 ps max, 0 ps min (450 ps plus 150 ps for the
                                                top's buffer and wire)
Partition pclk-side outputs        pclk         550 ps max, 0 ps min (400 ps plus 150 ps)
Partition core-side inputs         core_clk     738.889 ps max, 40 ps min, which leaves 150 ps
                                                inside the partition
Partition ingress_ready            core_clk     400 ps max, 40 ps min, which leaves 488.889 ps
                                                inside the partition
Partition core-side outputs        core_clk     688.889 ps max, 0 ps min, which leaves 200 ps
                                                inside the partition
Partition scan ports, ``shift``    chain clock  4150 ps max, 40 ps min at the inputs, 0 ps min at
                                                the outputs
Partition scan ports, ``func``     chain clock  those of the interface on the chain's clock
Partition reset and ``cfg_`` pins  none         one pclk period (1000 ps) from the top's pin, of which
                                                300 ps are inside the partition
=================================  ===========  ======================================================

The partition's timing views for the top are written with scan_mode held low.

The top's budgets count from the mean clock arrival at the registers. The
root ports' registers lie inside the partitions, so the top's own timing
counts the ``pN_`` inputs from the pclkN pin, while flat timing counts them from
the partitions' registers, which see pclk about 200 ps later at SS. Hold at
FF then asks the top for delay cells that take about twice their FF delay at
SS. Once the clock tree is built, the layout flow (the constraint file
without a mode) therefore also bounds each ``pN_`` input, and each scan input of
a chain on pclkN, at 450 ps after the partition's clock pin plus the
partition's mean register arrival at SS (138.5 ps, written by the
partition's flow from its routed layout), so that hold repair leaves the
setup that flat timing needs. The sign-off modes keep the pin reference;
the flow's bound only adds to it (layout T26).

ingress_ready is not registered first (section 6.2), and it drives the clock
gate of the ingress output register, which sits ahead of the clock tree and so
sees its clock about 150 ps early. With 150 ps inside the partition that path
missed by 102 ps at SS after routing. The top drives ingress_ready from a
register and crosses the spine with repeaters only, which takes at most 400 ps,
so the partition keeps the rest of the cycle for it. The minimum of 40 ps is a
top scan flip-flop's clock-to-output at FF and the spine's first repeater.
Without it, hold at FF on the registered core-side inputs needed more delay
than setup at SS leaves.

An RVT scan flip-flop and the port buffer need about 133 ps at SS. The 200 ps
output slice leaves 173 ps after uncertainty, and 150 ps would leave only 123
ps. The top's spine takes the rest of each core cycle. The tightest planned
paths at SS are the issue loop into the header RAM's read address, the refill
from the RAM output to the head register, the crossbar into the RAM's write
data, the 44-bit window compares and the far partition's spine crossing. Long
paths are fixed in the RTL before the outline is frozen.

The top's sign-off counts the root ports' budgets from the clock port, because
the partitions' registers lie inside their timing views. Those registers see
pclk about 200 ps after the port at SS, 27 to 50 ps in the top's buffer and
wire and about 165 ps inside the partition, so with a minimum input delay of 0
every root-port input needs delay cells for hold at the top. On the fastest
inputs these take about 290 ps at SS. Timed flat, the same budgets count from
the partitions' registers, and the delay cells then spend the 150 ps that the
partition leaves to the top's buffer and wire and more. The two readings of
one budget do not agree. In layout T24 the top puts 316 ps of delay cells at
SS on p2_rx_valid, which then misses flat setup at SS by 38.3 ps (run T25a),
while read flat at FF it keeps 144 ps of hold beyond its limit. The layout
flow therefore also bounds the root-port inputs from the partitions'
registers, as given above, and layout T26 meets both readings: flat setup at
SS +0.8 ps, the top's hold at FF +18.1 ps on p2_rx_valid (run W1).

Setup and hold must be met in both modes at each level and flat. SLVT cells are
at most 25% of the cells at each level, and hold buffers take under 10% of the
top's cell area and under 8% of each partition's.

15 Verification
---------------

15.1 Benches
~~~~~~~~~~~~

The testbenches and the models are written from this specification. The figures
below are printed by the benches and must meet their limits.

=============================  ================================  ===============
Figure                         Run                               Limit
=============================  ================================  ===============
port_rate_pct                  top bench, workload               99 or more
header_latency_cycles          fabric unit bench, latency        8 or less
issue_headers_per_cycle        fabric unit bench, issue_rate     1.0 or more
=============================  ================================  ===============

port_rate_pct is the lowest port's forwarded beats per pclk cycle in percent
over the measurement window. The workload sends 256-byte posted writes every
pclk cycle over four disjoint pairs that cross the elbow (0 to 2, 1 to 3, 2 to 0
and 3 to 1). header_latency_cycles is the header latency of section 4.1, with
beats arriving at pclk rate and random phase.

The top bench also holds the design to bounds of its own, where this
specification states a behaviour without a figure. They are the bench's, not
targets of the block:

- Round robin (section 4.3): while a source's TLP waits at a destination for
  more than 50 ns, at most four TLPs of other sources may leave for that
  destination before it. The design reaches two.
- Core reset (section 8.3): rx_ready is low at a TLP boundary from the fourth
  pclk cycle after rst_core_n falls, and it stays low for at least two
  core_clk periods and three pclk periods after rst_core_n rises, the time the
  core side's running level takes to reach it.
- First data beat (section 4.1): a TLP with one data beat and a header-only
  TLP of the same pair and class group, taken a few pclk cycles apart on the
  ``rx_*`` pins, leave on ``tx_*`` at most their ``rx_*`` spacing apart,
  rounded up to whole core_clk cycles and then to whole pclk cycles of the
  destination (rounded down where the TLP with data goes first). Every
  ordered pair is sampled in three groups (AtomicOp against read, 1-DW write
  against read, completion with one data DW against one without) at 64
  phases of pclk to core_clk, twice at each, so that the few phases at which
  the first data beat reaches C1 two core cycles behind its header, the case
  that a late eligibility delays, are each sampled several times.
- Port reset under AtomicOps (section 8.2): port 0 is reset 32 times into a
  stream of 24 AtomicOps to port 1 that two other ports slow with header-only
  completions. A first stream without reset measures the window, from
  queueing the stream to the delivery of its last AtomicOp, and each reset
  falls at an offset drawn uniformly over that window, eight from each of
  four seeds (4N to 4N+3 for the run's seed N). The four AtomicOps sent after
  each reset must reach port 1 with their own operands, and at least half of
  the resets must find AtomicOps that were taken on ``rx_`` and not yet
  delivered.

The ordering, credit and tag protocol and the issue pipeline are model-checked
in Murphi (sections 15.2 and 15.3). Each counterexample found by a model has a
test, and the runs that cover each review finding and each counterexample are
listed in the Bejar-P2P Design Review. The models have the sizes and run times
below, with rumur on four threads.

==========  ==============================================  ==========  ===========
Model       Start states                                    States      Run time
==========  ==============================================  ==========  ===========
messages.m  protocol, return path and decode pipeline       1,206,434   62 to 86 s
messages.m  return path alone                               181,279
messages.m  decode pipeline alone                           263
issue.m     one destination                                 1,708,928   103 to 132 s
==========  ==============================================  ==========  ===========

15.2 Protocol model
~~~~~~~~~~~~~~~~~~~

model/messages.m models two symmetric sources and one destination with its
completer, the smallest size at which requests collide. The sources send posted
writes and reads with RO and IDO, and the completer answers with split
completions. The destination has a tag table of two entries with generation,
valid and orphan state. The model carries the admission credits, the link
credits with the snapshot of limit, consumed count and issued against sent
counts (section 6.1), the egress credits, a port reset of a source, in which its
tags become orphans, and a core reset, which advances the generation. It checks
the following properties:

- Every message under a current tag belongs to that entry's owner, and one
  request holds each tag.
- A restored completion carries the original Requester ID.
- The IDO rules of section 5 hold for completions and for requests, the two
  sides of finding R7 in the Bejar-P2P Design Review, and the completer does
  not reorder forwarded requests.
- A link or egress overrun, a credit returned twice and a completion for a
  request that is not outstanding are errors.
- Every credit is back when the block is idle.
- Traffic can drain from every state (liveness).

In the protocol start state each source has one read and one posted write in
flight, and a run has at most two resets. The completer's own posted writes are
checked from the return path start state without resets, because with resets,
or with two reads or writes per source, a run takes more than five minutes. The
decode pipeline and rx_np_ok are checked cycle by cycle from the decode pipeline
start state, with the design's admission credits and threshold (section 6.3).

The model leaves out the reset of the destination port itself and its
Unsupported Request answers, the completion timeout ticks, the data credits, the
delays of credit returns across the clock domains, the host path and misses,
and the partition's pipeline timing, so a reset acts in one step. With two
resets a run the tag generation does not wrap (section 7).

15.3 Issue model
~~~~~~~~~~~~~~~~

model/issue.m models the issue pipeline of one destination cycle by cycle, as
the RTL builds it (``p2p_queues``, ``p2p_issue`` and ``p2p_credits``). It
has two queues of depth two and of one class, so that both draw on the same
link credits, and TLPs with no data or with one data beat. Its state is the
design's registers and tables below, under their RTL names.

====================================================  ================================
State                                                 Content
====================================================  ================================
header_count, header_head, header_tail                count and pointers of each queue
header RAM, refill_data                               four entries and the registered
                                                      read port. A read of the entry
                                                      being written returns an
                                                      undefined value.
head_header, head_in_memory, copy_queue, copy_header  head registers, each loaded at
                                                      the end of the cycle after the
                                                      refill read or the write that
                                                      it takes
entry_credits                                         side array, the data credits of
                                                      each entry
eligible                                              eligibility register, formed at
                                                      C3, from the next entry for a
                                                      queue granted in that cycle
issue_select                                          grant of C4, which selects the
                                                      head register at C5
stream_idle, stream_credits                           data stream, which holds the
                                                      next grant while a TLP's beat
                                                      is read
snapshot, room flags, issued, issued_credits          link credits: the snapshot
                                                      register, the registered room
                                                      of header and data credits and
                                                      the TLP in the issue register
====================================================  ================================

In every cycle the environment chooses the header written at C2 and its data
credits, the egress credit, whether the streamed beat is there, the header
and data credits that enter the snapshot register, and which requesting
queue is granted. Queue space is seen one cycle late, as by the crossbar.
Idle registers and popped entries are undefined, so that any read of a stale
value shows as an undefined header, and a head register is idle once its
header has issued. The reference keeps every written header by queue and
sequence number, the header granted in the previous cycle, and the credits
that the next eligibility can count, which are the snapshot of two cycles
before less every grant. The model checks the following properties:

- A granted queue holds a header.
- Every issued header is defined, has its written content and comes in its
  queue's order.
- Every TLP issues within the header and data credits of the snapshot.
- A header written two or more cycles earlier, whose credits the top has
  seen, is never left waiting while the stream is idle and an egress credit
  is there.

Each property was seen to fail on a fault seeded into a copy of the model.
The faults are listed below with the length of the shortest counterexample
found, in core cycles from reset.

========================  =====================================================  ======
Property that failed      Seeded fault                                           Cycles
========================  =====================================================  ======
Granted queue's header    A granted queue's eligibility is formed from its       4
                          head entry, not the next one
Defined header            The bypass of section 4.3 is dropped for a header      6
                          written as its queue's last header pops
Queue order               The refill reads the popped entry                      5
Written content           The issue select picks the other queue's head          4
                          register
Credits                   Eligibility counts the header credits before the       5
                          present grant
Credits                   The stream does not hold the next grant                4
Header left waiting       A granted queue is never eligible in the next cycle    4
========================  =====================================================  ======

On the design's pipeline the model finds no error. It explores 1,708,928
states in 103 to 132 s on four threads (``make model``, run M1). As it gives no
counterexample, no bench test follows from it. Eligibility counts the header
credit of the present grant but not its data credits, because a TLP with
data holds the next grant through its stream. The model shows that every
TLP still issues within the credits, and that a refill loads the head
register in time for a queue that is granted in consecutive cycles.

The model leaves out the following parts of the design:

- the data RAM and the payload,
- the condition that a TLP's first data beat has reached C1, so that every
  TLP counts as having it,
- the egress credit count, which enters only as the credit of each cycle,
- the ordering masks, the tag table and the Unsupported Request path,
- port resets, with their flushes, stale headers and drains,
- the round robin, so that any requesting queue may be granted,
- seven of the nine queues, the other classes and TLPs of more than one data
  beat.

15.4 Rules fixed by the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The counterexamples of the two models fixed the rules below, each of which is
stated in the section named.

- A port reset flushes everything queued for that port (section 8.2).
- A request compares its original Requester ID, taken from the side array, and
  a completion its Completer ID, with the Requester ID of a posted write
  (section 5).
- Forwarded requests have IDO cleared (section 7).
- Only the final completion frees a tag, and the final completion of an
  orphan entry is dropped and frees it (section 7).
- An admission credit comes back when its request leaves its queue, a
  discarded request returns none, and the counter resets on a port and a core
  reset (sections 6.3, 8.1 and 8.2).
- The issued and sent counts clear with the FIFOs, and the two halves of the
  link credit snapshot cross in one step (section 6.1).
- The rx_np_ok threshold applies to the counters' next state (section 6.3).
- Eligibility uses the credits left after the present cycle's grant plus the
  credits returned (section 4.3).
- A TLP with data holds the next grant through its stream, so eligibility
  counts the header credit of the present grant but not its data credits
  (section 15.3).
- A queue is empty for a new header when its count after the present cycle's
  pop is zero (section 4.3).

15.5 Equivalence
~~~~~~~~~~~~~~~~

In CI the equivalence checker compares the partition's placed netlist with its
RTL, with registers left free (replace mode). The proof covers the
functional mode only, with scan_en and scan_mode held at 0 and the scan outputs
removed, and it checks neither the clock domain crossings nor glitches.

15.6 Scan and reset checks
~~~~~~~~~~~~~~~~~~~~~~~~~~

Two further checks of the project's own run on the placed netlists and on the
RTL. They are listed below.

=========================  ==================================================  ==========================
Check                      What it shows                                       Levels
=========================  ==================================================  ==========================
Scan shift                 A random pattern longer than the longest chain is   partition (CI) and top
                           shifted through every chain at once in shift mode,
                           and each scan output returns it delayed by the
                           chain's length, inverted on chains of odd length.
Four-state reset           With every input at a known idle value and every    RTL of the top (CI)
                           reset held for 16 cycles of its clock, no control
                           output (valid, ready, sop, eop, abort, np_ok, ack,
                           err and the scan outputs) is unknown from four
                           cycles after its domain's reset ends.
=========================  ==================================================  ==========================

The chains invert at each stage because the kit's scan flip-flop has only an
inverting output, so a chain of odd length returns the inverse of its input.
The lock-up latches neither invert nor add a stage (section 13.2). From the
clock tree stage on, the chain lengths are read from that stage's log, where
the chains are ordered again.
