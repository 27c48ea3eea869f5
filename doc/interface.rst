=====================
Bejar-P2P Interface
=====================

1 Design
--------

Bejar-P2P is seen from outside as four PCI Express port interfaces, one on each
port clock, a register port on reg_clk and the scan ports. Each port interface
has a receive stream from the port's controller, a host-bound stream for TLPs
that are not forwarded, a transmit stream to the controller and the link
partner's credit limits. Inside the block each port partition talks to the top
over 288-bit beat streams on core_clk and receives its configuration on the
``cfg_`` bus. The partition's ports are given here as well, since the partition
is signed off as its own level.

Clock periods, the floorplan and the internal rules are given in the Bejar-P2P
Specification. Section numbers below without a title refer to this document.

2 Top-level ports
-----------------

2.1 Clocks and resets
~~~~~~~~~~~~~~~~~~~~~

The clocks and resets of ``bejar_p2p`` are listed below. Every reset is active
low and may assert asynchronously. Its effects are given in section 8.

====================  =========  ===============================================
Port                  Direction  Description
====================  =========  ===============================================
core_clk              in         fabric clock
pclk0 to pclk3        in         clock of port N's interface, from its PHY
reg_clk               in         register port clock
rst_core_n            in         reset of the core_clk logic at both levels
rst_p0_n to rst_p3_n  in         reset of partition N
rst_reg_n             in         reset of the register block and of every shadow
====================  =========  ===============================================

2.2 Port interface
~~~~~~~~~~~~~~~~~~

Each port N has the signals below, all on pclkN. The partition registers every
input before use and drives every output from a flip-flop.

================  =========  =====  ==================================================
Port              Direction  Width  Description
================  =========  =====  ==================================================
pN_rx_valid       in         1      a beat is presented by the controller
pN_rx_ready       out        1      the partition takes the presented beat
pN_rx_data        in         256    beat
pN_rx_sop         in         1      first beat of a TLP
pN_rx_eop         in         1      last beat of a TLP
pN_rx_np_ok       out        1      the controller may present non-posted header beats
pN_host_valid     out        1      a beat is transferred to the host path
pN_host_ready     in         1      the host path can take beats two cycles later
pN_host_data      out        256    beat
pN_host_sop       out        1      first beat of a TLP
pN_host_eop       out        1      last beat of a TLP
pN_host_np_ok     in         1      the host path takes further non-posted requests
pN_tx_valid       out        1      a beat is transferred to the controller
pN_tx_ready       in         1      the controller can take beats two cycles later
pN_tx_data        out        256    beat
pN_tx_sop         out        1      first beat of a TLP
pN_tx_eop         out        1      last beat of a TLP
pN_tx_abort       out        1      with tx_eop, the TLP is to be nullified
pN_fc_ph_limit    in         8      posted header credit limit
pN_fc_pd_limit    in         12     posted data credit limit
pN_fc_nph_limit   in         8      non-posted header credit limit
pN_fc_npd_limit   in         12     non-posted data credit limit
pN_fc_cplh_limit  in         8      completion header credit limit
pN_fc_cpld_limit  in         12     completion data credit limit
================  =========  =====  ==================================================

2.3 Register port
~~~~~~~~~~~~~~~~~

The register port is a request and acknowledge port on reg_clk. Its protocol is
given in section 6.3.

=========  =========  =====  =============================
Port       Direction  Width  Description
=========  =========  =====  =============================
reg_req    in         1      request, held until reg_ack
reg_we     in         1      1 for a write, 0 for a read
reg_addr   in         12     byte address
reg_wdata  in         32     write data
reg_ack    out        1      one-cycle acknowledge
reg_rdata  out        32     read data, valid with reg_ack
reg_err    out        1      error, valid with reg_ack
=========  =========  =====  =============================

2.4 Scan ports
~~~~~~~~~~~~~~

The scan ports are used in the ``shift`` mode and in capture. The allocation of
the 28 chains is given in the Bejar-P2P Specification, section 13.2.

=========  =========  =====  ======================================================
Port       Direction  Width  Description
=========  =========  =====  ======================================================
scan_en    in         1      shift enable, also the clock gates' test enable
scan_mode  in         1      test mode, resets taken directly from the reset inputs
scan_in    in         28     chain inputs
scan_out   out        28     chain outputs
=========  =========  =====  ======================================================

3 Beats and headers
-------------------

3.1 TLPs on the port streams
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A TLP is one header beat followed by its payload beats. The header beat carries
the 3 DW or 4 DW header in bits 127:0, and bits 255:128 are 0. A TLP without
data is one beat. A TLP with data and Length L DW has ceil(L/8) payload beats,
with payload DW k in bits 32j+31 to 32j of payload beat i, where i = floor(k/8)
and j = k mod 8. The largest payload is 256 bytes (8 beats). Payload is never
interpreted. The same layout holds on ``rx_``, ``host_`` and ``tx_``. TLPs on
``rx_`` carry no digest (TD is 0), so the controller checks and removes any
ECRC before ``rx_``.

3.2 Header fields
~~~~~~~~~~~~~~~~~

DW0 of the header is in bits 31:0 of the beat, DW1 in bits 63:32, DW2 in bits
95:64 and DW3 in bits 127:96. Within a DW, PCI Express byte 0 is in bits 31:24,
so the bit numbering of the PCI Express Base Specification, section 2.2, is
kept. The fields that the block reads or changes are these.

======================  =====================================  =====================================
Header bits             Field                                  Use
======================  =====================================  =====================================
DW0[31:29]              Fmt                                    header size and data present
DW0[28:24]              Type                                   class and routing
DW0[22:20]              TC                                     copied into Unsupported Request
                                                               completions
DW0[18]                 Attr[2] (IDO)                          ordering, cleared on forwarded
                                                               non-posted requests, copied into
                                                               Unsupported Request completions
DW0[14]                 EP                                     forwarded unchanged
DW0[13]                 Attr[1] (RO)                           ordering, copied into Unsupported
                                                               Request completions
DW0[12]                 Attr[0] (NS)                           copied into Unsupported Request
                                                               completions
DW0[9:0]                Length in DW                           beat count, credits and queue space
Request DW1[31:16]      Requester ID                           replaced on forwarded non-posted
                                                               requests
Request DW1[15:8]       Tag                                    replaced on forwarded non-posted
                                                               requests
3 DW request DW2[31:2]  Address[31:2], Address[63:32] taken    window compare
                        as 0
4 DW request DW2        Address[63:32]                         window compare
4 DW request DW3[31:2]  Address[31:2]                          window compare
Completion DW1[31:16]   Completer ID                           IDO ordering
Completion DW1[15:13]   Status (0 SC, 1 UR, 2 CRS, 4 CA)       set to UR in generated completions
Completion DW1[11:0]    Byte Count                             final completion
Completion DW2[31:16]   Requester ID                           routing, restored after lookup
Completion DW2[15:8]    Tag                                    lookup, restored after lookup
Completion DW2[6:0]     Lower Address                          final completion
======================  =====================================  =====================================

3.3 Beats between partition and top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``ingress_`` and ``egress_`` beats are 288 bits wide. Bits 255:0 carry the
beat as on the port streams and bits 287:256 carry the sideband below. cls, dest
and lookup are meaningful on the sop beat only.

=======  ======  =======================================================================
Bits     Name    Meaning
=======  ======  =======================================================================
256      sop     header beat
257      eop     last beat
258      abort   the TLP is cut. The top forwards it, and port_tx ends it with tx_abort.
260:259  cls     0 posted, 1 non-posted, 2 completion, 3 not used
262:261  dest    destination port on ``ingress_``, source port on ``egress_``
263      lookup  completion to this port's engine ID, routed by the tag table
287:264          0
=======  ======  =======================================================================

4 Routing
---------

4.1 Classes
~~~~~~~~~~~

Port N decodes each header against the shadows of the other three ports. Only
memory requests, AtomicOps and completions can be forwarded. Every other TLP
goes to ``host_``.

===============================  ========  ===================  ==========  ========================
TLP                              Fmt       Type                 Class       Routed by
===============================  ========  ===================  ==========  ========================
MRd                              000, 001  00000                non-posted  address window
MWr                              010, 011  00000                posted      address window
FetchAdd, Swap, CAS              010, 011  01100, 01101, 01110  non-posted  address window
Cpl, CplD                        000, 010  01010                completion  engine ID, then bus
                                                                            range
CplLk, CplDLk                    000, 010  01011                completion  engine ID, then bus
                                                                            range
MRdLk, IORd, IOWr, CfgRd, CfgWr                                 non-posted  always host
Msg, MsgD                                  10rrr                posted      always host
TLPs with a prefix (Fmt 100)                                                always host
===============================  ========  ===================  ==========  ========================

rx_np_ok (section 5.1) covers every non-posted TLP, including those that go to
the host.

4.2 Requests
~~~~~~~~~~~~

Let A be Address[63:20] of a memory request or AtomicOp. Port p's window is
base_p = {MEM_BASE_HI, MEM_BASE_LO[31:20]} to limit_p = {MEM_LIMIT_HI,
MEM_LIMIT_LO[31:20]}, both inclusive in 1 MB units. The request at port N is a
hit to port d when d is not N, CONTROL[0] of port d is 1 and base_d <= A <=
limit_d. When windows overlap, the lowest port number d wins. Port N's own
window is never used for routing, so an address in it goes to the host unless a
peer's window holds it as well. A window whose base exceeds its limit holds no
address.

4.3 Completions
~~~~~~~~~~~~~~~

A completion at port N whose Requester ID equals port N's ENGINE_ID, once that
register has been written after rst_reg_n, is forwarded with lookup set and its
dest field 0, whatever CONTROL of port N holds. The top finds its destination in
N's tag table (Bejar-P2P Specification, section 7). A write of ENGINE_ID reaches
this compare one pclk cycle after it reaches the shadow. Otherwise the
completion is a hit to port d when d is not N, CONTROL[1] of port d is 1 and
BUS_RANGE secondary_d <= Requester ID[15:8] <= subordinate_d, and the lowest d
wins. Such a completion is forwarded unchanged. Every other completion goes to
the host.

4.4 Malformed and poisoned TLPs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A TLP with data whose Length is over 64 DW, or whose Length field is 0 (1024
DW), goes to the host. A beat without sop outside a TLP is dropped, and a sop
inside a TLP counts as payload, so such a beat leaves on ``host_`` with host_sop
low. Otherwise the host receives a TLP as it was received on ``rx_``. A hit
whose eop does not come on its expected beat (section 3.1) is ended towards the
top with abort. An early eop beat is forwarded with abort set on it. A late TLP
is cut at its expected last beat, which carries eop and abort, and the beats up
to its eop are dropped. Poisoned TLPs (EP set) are forwarded unchanged.

4.5 Header changes
~~~~~~~~~~~~~~~~~~

A forwarded non-posted request to port D leaves on D's ``tx_`` with its
Requester ID replaced by D's ENGINE_ID, its Tag replaced by {generation[1:0],
tag table index[5:0]} and IDO cleared. A completion routed by lookup leaves with
its original Requester ID and Tag restored. Every other forwarded TLP leaves
unchanged.

When a non-posted request is discarded at a destination in reset (Bejar-P2P
Specification, section 8.2), its source receives a completion without data with
the fields below. Fields not listed are 0.

=================  ================================================
Field              Value
=================  ================================================
Fmt, Type          000, 01010 (Cpl)
TC, RO, NS, IDO    copied from the request as it entered the block
Completer ID       ENGINE_ID of the port in reset
Status             1 (Unsupported Request)
Byte Count         4
Requester ID, Tag  those of the request as it entered the block
Lower Address      0
=================  ================================================

5 Port streams and credits
--------------------------

5.1 Receive stream
~~~~~~~~~~~~~~~~~~

A beat is transferred on ``rx_`` in a cycle in which rx_valid and rx_ready are
both high. The controller keeps a presented beat and its sop and eop stable
until it is taken. rx_ready may fall on any beat, and beats of one TLP may have
idle cycles between them.

rx_np_ok is a flip-flop output. Its threshold is derived in the Bejar-P2P
Specification, section 6.3. When the controller sees rx_np_ok low in a cycle, it
may present a new non-posted header beat in that cycle, but in no later cycle
while rx_np_ok stays low. A non-posted header beat that is already presented
stays presented until it is taken. Posted TLPs and completions are taken as
usual while rx_np_ok is low.

5.2 Host stream
~~~~~~~~~~~~~~~

``host_`` has a ready latency of two, because the partition registers
host_ready before use. Every cycle in which host_valid is high transfers a beat.
The partition raises host_valid in cycle t only if host_ready was high in cycle
t-2, so a host path that lowers host_ready in cycle t must still take beats in
cycles t+1 and t+2. sop and eop mark the TLPs as on ``rx_``. ``host_`` carries a
port's host-bound TLPs in the order in which ``rx_`` took them.

When the host path lowers host_np_ok, it must still take the non-posted TLPs
counted in the Bejar-P2P Specification, section 6.4, and host_ready must never
wait on non-posted space.

5.3 Transmit stream and link credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tx_`` has the ready latency of ``host_`` (section 5.2), with tx_valid and
tx_ready. tx_abort is high only with tx_eop and tells the controller to nullify
the TLP. When a core reset comes while a TLP is in progress on ``tx_``, a TLP
whose last beat has already left the egress FIFO completes whole, and any other
is ended with an empty beat (data without meaning) that has tx_eop and tx_abort
set. A TLP cut by
rst_pN_n is not ended, and the controller must discard it.

The ``fc_`` inputs carry the link partner's cumulative credit limits, modulo 2^8
for headers and 2^12 for data. The controller changes a limit only by
increments. Infinite credits are not supported, and the limits restart with
rst_pN_n, together with the controller's link. A TLP with data and Length L DW
consumes one header credit and ceil(L/4) data credits of its class, a TLP
without data one header credit, and a TLP ended with tx_abort none. A header
beat leaves on ``tx_`` only when, for each credit type, the credits consumed
including that TLP's do not pass the limit presented in that cycle, compared
modulo 2^8 or 2^12 as in the PCI Express Base Specification, section 2.6.1.

6 Registers
-----------

6.1 Register map
~~~~~~~~~~~~~~~~

reg_addr is a byte address. Port p (0 to 3) has seven registers at offsets from
0x020 x p, given in the first table. The global registers follow in the second.
Bits not listed read 0 and are ignored on writes.

======  ============  ======  ==========  ===================================================
Offset  Name          Access  Reset       Fields
======  ============  ======  ==========  ===================================================
0x00    MEM_BASE_LO   RW      0x00000000  [31:20] base address bits 31:20
0x04    MEM_BASE_HI   RW      0x00000000  [31:0] base address bits 63:32
0x08    MEM_LIMIT_LO  RW      0x00000000  [31:20] limit address bits 31:20
0x0C    MEM_LIMIT_HI  RW      0x00000000  [31:0] limit address bits 63:32
0x10    BUS_RANGE     RW      0x00000000  [7:0] secondary bus, [15:8] subordinate bus
0x14    ENGINE_ID     RW      0x00000000  [15:0] Requester ID of requests forwarded to port p
0x18    CONTROL       RW      0x00000000  [0] window enable, [1] bus range enable
======  ============  ======  ==========  ===================================================

=======  ===========  ======  ==========  ==========================================================
Address  Name         Access  Reset       Fields
=======  ===========  ======  ==========  ==========================================================
0x100    ID           RO      0x42500001  [31:0] block identifier
0x104    CPL_TIMEOUT  RW      0x00010000  [23:0] completion timeout tick in core_clk cycles
0x108    STATUS       RO      see text    [1:0] tag generation, [7:4] bit 4+p set while partition p
                                          is in reset or waits for its replay
=======  ===========  ======  ==========  ==========================================================

The limit's address bits 19:0 are taken as all ones. Base and limit are two
words each, so software disables a window (CONTROL[0] = 0) before changing it.
ENGINE_ID of port p must be an ID whose completions the devices below port p
return through port p, and differ from every other Requester ID seen there. It
is changed only while CONTROL[0] of port p is 0 and no request forwarded to port
p is outstanding, because completions carrying the old ID are no longer looked
up. Completions to ENGINE_ID are looked up from its first write after rst_reg_n,
and disabling the window does not stop them, so a window can be moved while
requests forwarded to port p are outstanding. The use of CPL_TIMEOUT is given in
the Bejar-P2P Specification, section 7. STATUS bit 4+p is partition p's
egress_port_reset (section 7.2) synchronized to reg_clk. STATUS bits 1:0 are the
tag generation, which is bits 7:6 of every forwarded tag. It is 0 after power-up
and is cleared only by rst_reg_n. It advances once for each rst_core_n, within
three reg_clk cycles after rst_core_n asserts, so STATUS shows the new value
during the reset.

6.2 Undefined accesses
~~~~~~~~~~~~~~~~~~~~~~

An address outside the map, including offset 0x1C of each port, 0x080 to 0x0FC,
0x10C and above and every address with bits 1:0 not 0, is undefined. A read or
write of an undefined address and a write to ID or STATUS are acknowledged with
reg_err set and reg_rdata 0, and they change nothing.

6.3 Register protocol
~~~~~~~~~~~~~~~~~~~~~

The host raises reg_req with reg_we, reg_addr and reg_wdata and holds all four
stable until reg_ack. reg_ack is high for one cycle, and reg_rdata and reg_err
are valid in that cycle. reg_rdata is 0 whenever reg_ack is low and for every
write. The inputs are registered, so for a read and for a write that does not
wait, reg_ack is high in the second cycle after the cycle in which reg_req
rises. A new request is taken only after reg_req has been seen
low, so reg_req must be low for at least one cycle between requests.

A read never waits and is answered from the master copy. A write is
acknowledged once the master copy is written, and it then goes out on the
``cfg_`` bus (section 7.3). A write that arrives while the previous broadcast is
not yet acknowledged by every receiver waits until it is. The acknowledge of a
write therefore shows that the previous write is in force in every partition not
in reset and in the top.

7 Partition ports
-----------------

7.1 Port list
~~~~~~~~~~~~~

``bejar_port`` has the parameter DEPTH (default 6). Its pclk-side ports ``rx_``,
``host_``, ``tx_`` and ``fc_`` are those of section 2.2 without the ``pN_``
prefix, on its pclk. The other ports are these.

==================  =========  =====  ========  ====================================================
Port                Direction  Width  Clock     Description
==================  =========  =====  ========  ====================================================
pclk                in         1                port clock
core_clk            in         1                fabric clock
rst_pclk_n          in         1                port reset, the top's rst_pN_n
rst_core_n          in         1                core reset, the top's rst_core_n
ingress_valid       out        1      core_clk  a beat is presented to the top
ingress_ready       in         1      core_clk  the top takes the beat, used without an input
                                                register (section 7.2)
ingress_beat        out        288    core_clk  beat (section 3.3)
ingress_np_credit   in         4      core_clk  bit d returns one admission credit for destination d
ingress_held        out        1      core_clk  the receive path holds a beat (section 7.2)
egress_valid        in         1      core_clk  a beat from the top, into an input register
egress_beat         in         288    core_clk  beat (section 3.3)
egress_credit       out        1      core_clk  one egress entry freed
egress_fc_avail     out        60     core_clk  available link credits
egress_fc_sent      out        60     core_clk  credits of the TLPs whose last beat has left ``tx_``
                                                since the FIFOs last cleared
egress_port_reset   out        1      core_clk  the partition is in reset or waits for its replay
cfg_reset_n         in         1      none      the top's rst_reg_n
cfg_req             in         1      reg_clk   toggle, a new configuration word
cfg_addr            in         5      reg_clk   {port[1:0], register[2:0]}
cfg_wdata           in         32     reg_clk   register value
cfg_last            in         1      reg_clk   the word ends a replay
cfg_ack             out        1      pclk      toggle, equal to cfg_req once the word is taken
cfg_need_replay     out        1      pclk      the partition waits for a replay
cfg_port_id         in         2      none      port number N, static, tied at the top for
                                                ``u_portN`` and registered once on pclk
scan_en, scan_mode  in         1                as at the top
scan_in, scan_out   in, out    4                chains 0 and 1 on pclk, 2 and 3 on core_clk
==================  =========  =====  ========  ====================================================

7.2 Core-side streams
~~~~~~~~~~~~~~~~~~~~~

A beat is transferred on ``ingress_`` in a cycle in which ingress_valid and
ingress_ready are both high, and the partition keeps a presented beat stable
until it is taken. ingress_ready comes from a flip-flop in the top. While it is
high the top takes any beat presented. Inside the partition ingress_ready
reaches only the output register's clock gate (through one gate), the
ingress_valid flip-flop and the enable of the Gray read pointer.

``egress_`` has no ready. The top presents a beat only against an egress credit
(Bejar-P2P Specification, section 6.2), and the partition always takes it.
egress_valid and egress_beat enter an input register, and the beat is written
into the egress FIFO, or into its input buffer, one core cycle after it is
presented. The partition pulses egress_credit for one cycle for each entry
freed, at most once a cycle. ingress_np_credit bits are one-cycle pulses,
several bits may be high in one cycle, and each high bit returns one credit. The
bit of the partition's own port is never set.

egress_fc_avail and egress_fc_sent are flip-flop outputs that change together in
one core cycle. Both have the layout {cpld[11:0], cplh[7:0], npd[11:0],
nph[7:0], pd[11:0], ph[7:0]}, with ph in bits 7:0. egress_fc_avail is the limit
less the link count, and egress_fc_sent is the sent count (Bejar-P2P
Specification, section 6.1). Both are 0 while the partition's core side is in
reset and until the first snapshot after it. egress_port_reset is a flip-flop
output, high while either side of the partition is in reset and until the pclk
side, out of reset, has taken a complete replay.

ingress_held is a flip-flop output. It is high while the controller presents a
beat on ``rx_`` that rx_ready refuses, or while decode cannot pass a beat on, and
each such pclk cycle holds it high for at least two pclk cycles before it is
synchronized to core_clk. It is low while the partition's core side is in reset.
The top keeps the completion timeout of the port's tag table from counting time
in which it is high (Bejar-P2P Specification, section 7).

7.3 Configuration bus
~~~~~~~~~~~~~~~~~~~~~

``p2p_regs`` drives one configuration word to all four partitions and the top's
core_clk receiver. cfg_addr selects port cfg_addr[4:3] and register
cfg_addr[2:0], which is the register's offset divided by 4 (0 to 6). cfg_addr
0x1F carries CPL_TIMEOUT to the core_clk receiver, and the partitions
acknowledge it without a write. cfg_wdata is the whole register value. In an
ENGINE_ID word bit 16 is also set once that register has been written after
rst_reg_n, so replays carry it, although the register reads it as 0.

``p2p_regs`` loads cfg_addr, cfg_wdata and cfg_last on the reg_clk edge that
toggles cfg_req. A receiver takes the word when its synchronized cfg_req differs
from its cfg_ack, writes its shadow and sets cfg_ack equal to cfg_req.
``p2p_regs`` keeps the word stable until the core_clk receiver and every
partition whose rst_pN_n, synchronized to reg_clk, is released have set cfg_ack
equal to cfg_req. Those include partitions that wait for a replay, and
partitions in reset are skipped. While a partition's pclk side is in reset, or
its synchronized cfg_reset_n is low, its cfg_ack follows cfg_req and nothing is
written. A partition in reset therefore never holds up the register block, and
no toggle level is taken as a word when a reset ends.

cfg_need_replay is high from the partition's pclk reset until the partition has
taken a complete replay, one whose first word (cfg_addr 0) it has taken, up to
the word with cfg_last set. A partition that joins a replay late keeps it high.
While the synchronized cfg_need_replay of a partition out of reset is high and
no broadcast is in progress, ``p2p_regs`` sends a replay, which is the 28 port
registers in the order {port, register} = 0 to 30 without register 7, with
cfg_last set on the last. Every receiver takes every word, and those that did
not need it write equal values. Register writes from the host are queued
between replays and never go out inside one. After rst_reg_n deasserts, one
replay of the reset table always follows. A broadcast of a single write has
cfg_last low.

8 Resets seen at the ports
--------------------------

Each reset may be asserted alone at any time, for at least the time given in the
Bejar-P2P Specification, section 8.1. The table gives what the ports show. A
transfer offered in the first cycle after a reset ends is held off by rx_ready
or reg_req's protocol, or is taken correctly.

After rst_pN_n is asserted, rx_ready, host_valid and tx_valid are low from the
second pclk edge on, and from the third edge at power-up, where the reset has no
asserting edge. During a core reset, while host_ready is high, a beat of a TLP
already started on ``rx_`` waits at most one pclk cycle, plus one more in the
cycle in which the stop begins. With scan_mode high and scan_en low the block
works as in functional mode, with every reset taken straight from its pin
instead of through its synchronizer.

==========  =============  ===================================  ====================================
Reset       Seen at        While asserted                       After it ends
==========  =============  ===================================  ====================================
rst_pN_n    port N         rx_ready, rx_np_ok, host_valid and   rx_ready rises once the partition
                           tx_valid are low. TLPs cut on        has taken a complete replay. The
                           ``host_`` and ``tx_`` are not        admission and link counts restart.
                           ended, and the host path and the
                           controller discard them.
rst_pN_n    other ports    A non-posted request queued to N is  Traffic to N resumes.
                           answered with an Unsupported
                           Request completion, and posted
                           writes and completions to N are
                           discarded. A request already sent
                           to N gets no completion. A
                           completion to a requester at N is
                           dropped and never reaches another
                           requester. Complete TLPs from N
                           that were queued are delivered.
rst_core_n  every port     rx_ready falls at the next TLP       rx_ready rises once the core side
                           boundary, and a TLP started on       has left reset, without a replay.
                           ``rx_`` is first taken to its eop    Completions of requests forwarded
                           at half rate. A host-bound TLP is    before the reset are dropped.
                           delivered whole on ``host_``, and a
                           peer-bound one is discarded. A TLP
                           in progress on ``tx_`` whose last
                           beat has left the egress FIFO
                           completes, and any other is ended
                           with an empty beat that carries
                           tx_eop and tx_abort. ``host_``
                           keeps delivering host-bound TLPs,
                           and forwarded TLPs inside the block
                           are lost.
rst_reg_n   register port  A request in progress is dropped     A request raised in the first cycle
                           without reg_ack, and no request is   after the reset is served.
                           acknowledged. An acknowledge
                           already raised when rst_reg_n
                           asserts completes its cycle.
rst_reg_n   every port     Every TLP whose header is taken      The reset table is replayed, and
                           more than three pclk cycles after    every window stays disabled until it
                           the assertion goes to the host, and  is written.
                           rx_ready is unchanged. Completions
                           to requests forwarded before the
                           reset go to the host or are
                           dropped.
==========  =============  ===================================  ====================================

9 Concurrent requests
---------------------

The table gives the outcome wherever two requests meet on one address or
resource, or states that the order is free.

===  ==============================================  ===============================================
No.  Case                                            Outcome
===  ==============================================  ===============================================
1    Three sources send to one destination in one    The destination writes one beat a cycle in
     cycle                                           round-robin order. The others wait in their
                                                     input buffers, and ingress_ready falls for a
                                                     source whose input buffer is full. Every beat
                                                     of a source keeps its order, and the order
                                                     between sources is free.
2    Several queues of one destination are eligible  One header is granted a cycle in round-robin
     in one cycle                                    order. Within one source the ordering rules of
                                                     the Bejar-P2P Specification, section 5, hold,
                                                     and the order between sources is free.
3    A header is written in the cycle in which its   The new header loads the head register and
     queue's last header pops                        issues after the popped one, with its own
                                                     content.
4    A register write and a read of the same         The read returns the written value from the
     address                                         master copy, possibly before the partitions
                                                     have taken it.
5    A register write and TLPs in flight             A TLP takes every shadow value as its header
                                                     leaves the rx register for the skid or decode
                                                     stage 1 (Bejar-P2P Specification, section 3.2),
                                                     and a write of ENGINE_ID counts there one pclk
                                                     cycle late (section 4.3). TLPs that pass that
                                                     point before a partition's shadow is written
                                                     use the old value, and those after use the new,
                                                     however long a stall then holds them. Within
                                                     the broadcast the order is free, and the
                                                     acknowledge of the next write bounds it.
6    A write that arrives during a replay            It is acknowledged, and its broadcast follows
                                                     the replay, so every partition ends with the
                                                     new value.
7    Overlapping windows or bus ranges               The lowest port number wins. A completion that
                                                     matches the port's ENGINE_ID is looked up
                                                     before any bus range is tried.
8    A completion and a reset of its requester's     The completion is dropped and never reaches
     port                                            another requester. The tag entry is kept until
                                                     its final completion or until it is freed
                                                     after its own timeout.
9    A completion and a reset of its completer's     Requests still queued get an Unsupported
     port                                            Request completion. Requests already sent get
                                                     none, and their entries time out.
10   A completion looked up in the cycle of its      It is restored and delivered (Bejar-P2P
     entry's timeout                                 Specification, section 7). A final completion
                                                     frees the entry.
11   An admission credit returned and taken in one   Both count.
     cycle
12   An egress credit returned and a beat issued in  Both count.
     one cycle
13   A limit change on ``fc_`` in the cycle a TLP    Available and sent come from one snapshot, so
     is counted                                      the top sees both or neither.
14   A request in progress when rst_reg_n asserts    It is dropped without reg_ack, and a request is
                                                     taken again only after reg_req has fallen.
15   A non-posted header beat presented as rx_np_ok  It is taken and holds an admission credit,
     falls                                           unless it is a request without data cut at
                                                     its header (Bejar-P2P Specification, section
                                                     6.3).
===  ==============================================  ===============================================
