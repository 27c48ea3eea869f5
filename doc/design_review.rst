========================
Bejar-P2P Design Review
========================

1 Findings before design
------------------------

The architecture was reviewed before any design work, from the requirements and
the architecture alone. Concrete cases were worked through it step by step, its
budgets were recomputed, and only faults shown by a failing case were kept. The
architecture was then fixed, and the Bejar-P2P Specification (cited below as the
specification) describes it as fixed. The findings, their fixes and the runs
that cover them are these.

===  ===========================  ========  ===========================  ===========================
ID   Failing case                 Severity  Fix                          Covered by
===  ===========================  ========  ===========================  ===========================
R1   Writes of 256 bytes from     serious   The loop is counted stage    top bench run workload
     port 0 to port 2 get an                by stage with the input
     egress credit back after               buffer bypassed and every
     9.2 ns on average and 10.1             register included, and has
     ns at worst, against 8                 10 credits (specification,
     credits. The port reaches              section 6.2).
     about 87% of its rate, and
     about 65% at DEPTH 4.
R2   Three sources send to        serious   ingress_ready comes from a   top bench runs converge
     destination 0 with a ready             register in the top and is   and workload, fabric unit
     registered twice on its way            used directly by             bench run converge
     to the partition. A third              port_ingress, so the
     beat reaches a full 2-entry            2-entry input buffer covers
     skid and is lost, and                  the loop (specification,
     lowering ready early halves            section 6.2).
     an uncontended pair's rate.
R3   A 1 KB read needs 32         serious   Completion space is not      top bench run reads,
     reserved completion beats              reserved. A completion       model/messages.m
     against a share of 20, so              never waits on a request,
     it never becomes eligible.             so a full completion queue
     The admission credits run              only holds its source until
     out, rx_np_ok stays low and            it drains (specification,
     the port's non-posted                  section 4.2).
     traffic stops.
R4   In header-only reads at      serious   Such a header loads the      model/issue.m, top
     pclk rate, a header is                 head register and no refill  bench run hdr_stream,
     written as its queue's only            read is issued               fabric unit bench run
     header pops, about once in             (specification, section      write_pop
     eight reads. The refill                4.3).
     read hits the address being
     written, and a stale header
     issues or the queue stalls.
R5   A read refused admission is  serious   No request is parked.        top bench run
     parked, and three or four              rx_np_ok falls before any    np_withheld,
     more reads follow into two             destination can run short,   model/messages.m
     parking slots. Posted                  and the controller reacts
     writes and completions wait            within one cycle
     behind a read, and two                 (specification, section
     ports reading each other               6.3).
     deadlock.
R6   For one phase in eight, a    serious   A TLP is eligible once its   fabric unit bench runs
     256-byte write's first data            header is written and its    latency and trailing_data
     beat reaches C0 two cycles             first data beat has reached
     after its header. Waiting              C1, and a later missing
     for it to be written takes             beat stalls the destination
     9 cycles against 8.                    (specification, sections
                                            4.1 and 4.3).
R7   Device B writes a buffer     serious   A completion compares its    model/messages.m, top
     into A and then completes              Completer ID with the        bench run ordering
     A's read with IDO set.                 write's Requester ID, a
     Requester IDs are compared,            request compares original
     so the completion passes               Requester IDs, and IDO is
     the write and A reads stale            cleared on forwarded
     data.                                  requests (specification,
                                            section 5).
R8   Port 0 is reset with a read  serious   Entries of a reset source    top bench runs
     outstanding at port 2. Its             or a timed-out request       reset_port, reset_core and
     tag is reused by port 1,               drop their completions and   reset_reg, model/messages.m
     and the old completion                 stay until their final
     reaches port 1's requester.            completion or the second
     A core reset or a late                 tick after their own
     completion after a timeout             timeout, and the tag
     does the same.                         carries a generation kept
                                            outside the core reset
                                            (specification, sections 7
                                            and 8.2).
R9   After rst_core_n the top's   serious   Link credits are counted in  top bench runs
     link credit count restarts             port_tx, both ends of every  reset_core and reset_port,
     while the limit keeps                  loop reset together, and     whose controller model
     counting, so port 2 is                 egress credits return when   fails any TLP beyond its
     starved or overrun. Stale              the port-in-reset level      credits
     egress beats after rst_pN_n            falls (specification,
     return extra credits that              sections 6.1 and 8).
     later overflow the FIFO.
R10  After rst_reg_n the          serious   rst_reg_n is synchronized    top bench runs
     partitions forward with the            into every pclk and          reset_reg and regs
     old windows, and a receiver            core_clk domain, where it
     takes the reset's toggle               clears the receivers'
     change as a write, which               toggle and acknowledge
     can open a window at                   state, every shadow and any
     address 0.                             replay (specification,
                                            section 8.4).
R11  The elbow's macro columns,   serious   The elbow and spines are     scripts/check_floorplan.tcl,
     logic channels and ingress             sized from their contents,   first placement of the top
     stages need about 150 um of            and the outline and the
     width against 130 and                  top's size follow from the
     17,300 um2 against 16,900.             floorplan and synthesis
     Leg B's pclk channels need             (specification, section 2).
     21 um against 19, and the
     top's registers alone are
     22,700 cells.
R12  A 150 ps slice at the        minor     The output slice is 200 ps   sign-off timing of
     partition's core-side                  (specification, section      bejar_port against its port
     outputs leaves 123 ps after            14).                         budgets
     uncertainty, against about
     133 ps needed at SS.
R13  Requests queued to a port    minor     Each discarded request is    top bench run
     in reset get no completion,            answered with an             reset_port
     so their requesters wait               Unsupported Request
     for their own timeouts.                completion (specification,
                                            section 8.2).
===  ===========================  ========  ===========================  ===========================

The same review found these parts sound: the queue splits against the RAM
depths, the ingress FIFO pointer loop at DEPTH 6, the core_clk headroom for
9-beat writes, one read and one write per macro group per cycle, the tag read at
C1, the pin density on both partition edges, leg A's end channel, the SS slack
of the issue loop, refill, crossbar write, tag read and spine crossings with the
planned offsets, the macro input hold covered by early macro clocks, hold
buffers of 3 to 5% per level, the IR split and per-domain scan chains without
lockup latches.

2 Findings on the changed architecture
--------------------------------------

The architecture as fixed was reviewed again in the same way. The six cases
below were found, and each is resolved in the section of the specification named
with its fix.

==  ===========================  ========  ===========================  ============================
ID  Failing case                 Severity  Fix and outcome              Covered by
==  ===========================  ========  ===========================  ============================
S1  The top cannot tell which    serious   port_tx sends its credits    top bench runs workload,
    of its issued TLPs the link            consumed since the FIFOs     reset_core and reset_port,
    credits reported by port_tx            last cleared in the same     whose controller model fails
    already include. A TLP is              qualified transfer as the    any TLP beyond its credits
    counted twice or not at                available credits, and the
    all, and the top can send              top uses available -
    beyond the link partner's              (issued - sent). Resolved
    credits.                               in section 6.1.
S2  A source has 8 non-posted    serious   The data split is 17         top bench run
    admissions at a destination            posted, 8 non-posted and 17  np_withheld, with AtomicOps
    but 2 non-posted data                  completion beats, so every   to a port without non-posted
    beats. A third AtomicOp                admitted AtomicOp has its    credits followed by posted
    cannot be written and holds            beat. Resolved in section    writes
    its source, so the posted              4.2.
    writes behind it stop.
S3  A host-bound non-posted      serious   The host_np_ok input lowers  top bench run errors
    request that the host path             rx_np_ok, and the host path
    cannot take holds the rx               takes the non-posted TLPs
    path, and the posted writes            already inside the
    and completions behind it              partition. Resolved in
    stop.                                  section 6.4.
S4  A port reset restores the    serious   The top discards a reset     top bench run reset_port
    port's admission credits               source's queued non-posted
    while its requests are                 requests without returning
    still queued, so a                     their credits, and rx_ready
    non-posted queue can be                stays low until the replay.
    sent more requests than it             Resolved in section 8.2.
    has entries.
S5  rx_np_ok falls at 4 free     serious   rx_np_ok is formed from the  top bench run
    credits, but three requests            next state of the counters   np_withheld
    in the rx register and                 with a threshold of 5.
    decode stages and two more             Resolved in section 6.3.
    from the controller need
    five. One reaches decode
    stage 2 without a credit.
S6  A core reset lowers          serious   A host-bound TLP that has    top bench run reset_core
    rx_ready in the middle of a            started is taken to its eop
    host-bound TLP, and the                and delivered whole, and a
    host receives it without               peer-bound one is
    its end.                               discarded. Resolved in
                                           section 8.3.
==  ===========================  ========  ===========================  ============================

3 Counterexamples of the models
-------------------------------

The Murphi models of the specification, section 15, give the counterexamples
below when the rule named is broken. I1 to I3 come from model/issue.m and M1 to
M12 from model/messages.m. Each is covered by the runs named with it.

===  =================================================  =====================================
ID   Rule broken and counterexample                     Covered by
===  =================================================  =====================================
I1   The bypass of R4 is dropped, and an undefined      fabric unit bench run write_pop, top
     header issues.                                     bench run hdr_stream
I2   Eligibility is formed from the credits before      credit check of the controller model
     the grant, and a TLP issues short of credit.       in every top bench run, workload and
                                                        mixed included
I3   One queue has no path to issue back to back.       fabric unit bench run issue_rate
M1   A completion compares Requester IDs, as before     top bench run ordering
     the fix of R7.
M2   A request compares the forwarded Requester ID.     top bench run ordering
M3   IDO is kept on forwarded requests.                 top bench run ordering, whose
                                                        reference model checks that IDO is
                                                        cleared
M4   A port reset frees tags.                           top bench run reset_port
M5   The generation is not checked.                     top bench run reset_core
M6   The first of two completions frees the tag.        top bench run reads
M7   The issued count is kept over a core reset.        top bench run reset_core
M8   The two halves of the link credit snapshot cross   credit check of the controller model
     separately.                                        in the top bench runs workload and
                                                        mixed
M9   A core reset does not reset the admission          top bench run reset_core
     counter.
M10  The queues for a reset port are kept.              top bench run reset_port
M11  rx_np_ok falls at a threshold of 4.                top bench run np_withheld
M12  port_tx ignores updates of the non-posted limit,   top bench run np_withheld
     and traffic does not drain (liveness).
===  =================================================  =====================================

4 Findings of the layout runs
-----------------------------

The layout runs showed faults in budgets that the architecture had set. Each
changed the plan as given below, and the run that covers it is named.

===  =================================================  ========  =====================================
ID   Failing case                                       Severity  Fix and covering run
===  =================================================  ========  =====================================
L1   Mirrored partitions had pins on two layers of one  serious   One pin layer per partition edge (M3
     edge, and the kit's track offsets put the M5 and             south, M4 west). The floorplan check
     M6 pins of every mirrored copy off the top's                 fails on any pin off its track (first
     tracks, 1,040 pins in all.                                   placement of the top, run T2).
L2   ingress_ready feeds the clock gate of the ingress  serious   The top drives ingress_ready from a
     output register, which sees its clock about                  register across the spine within
     150 ps early, so 150 ps inside the partition                 400 ps, and the partition keeps the
     missed setup by 83 ps at SS after routing.                   rest (specification, section 14).
                                                                  Partition sign-off, run P7.
L3   With a minimum input delay of 0, hold at FF on     minor     Core-side inputs arrive at least
     the registered core-side inputs needed more                  40 ps after the edge, a top flip-
     delay than setup at SS left, by up to 53 ps.                 flop's clock-to-output and a
                                                                  repeater. Partition sign-off, P7.
L4   The partitions' registers see pclk about 200 ps    serious   Leg A's partitions stand over a hold
     after the root port, so every root-port input                channel of 32 rows (specification,
     needs about 140 ps of delay for hold at SS. Leg A            section 2.5). Hold repair then adds
     had no rows below its partitions, and the first              about 4% of the top's cell area, and
     global route of the top overflowed along the                 global routing passes (runs T4, T6).
     south edge (725% of capacity).
L5   The tag generation's edge detector sampled the     serious   The edge is found on a two-flop copy
     core reset synchronizer's output, which falls                of that output, which also stretches
     with the raw reset at any time, in two flops with            a short pulse. Found by the crossings
     different delays. A core reset near a reg_clk                check of the top (run T7). The race
     edge could leave the generation unchanged.                   itself is not simulated; the bench's
                                                                  reset_core run passes.
L6   The broadcast's port-alive mask falls with a port  serious   The mask is taken through a two-flop
     reset at any time and steers the loading of the              copy. Found by reading the RTL after
     configuration word, so a word could load in part.            L5. No check shows the race; the
                                                                  bench's reset_port run passes.
L7   Synthesis built the reset synchronizer's scan      minor     The bypass is an OR of the second
     bypass as a consensus gate that keeps the raw                stage with scan_mode and the raw
     reset connected, so 601 synchronous-reset flops              reset, the same function since a low
     of the register block showed as crossings from               input clears both stages. Crossings
     rst_reg_n.                                                   check of the top (run T7).
L8   Three of the four mirrored data columns left       serious   Each mirrored column stands at the
     3,086 spacing faults at their pins after detailed            track offset of the clean one. The
     routing, against none at the fourth (run T5).                top routes with no fault (run T6).
L9   1,372 of the top's outputs came straight from the  minor     Every output gets a buffer after
     partitions' pins, with no buffer at the port                 global placement (layout T10, run
     (run T9), and two inputs, rst_core_n and                     T11), and every input whose net
     rst_p0_n, reached logic bare (run T11).                      still reaches logic gets one after
                                                                  hold repair (layout T13). The
                                                                  electrical check passes (run T18).
L10  The top's grid drops 3.5% at the elbow's register  serious   Closed. The worst drop sat first at
     files against 2% (run T11). The specification's              the pin buffers beside the register
     estimate fed every M7 strap, where only one in               files: an M5 pair beside every pin
     four per net carries a via point, and left out               edge (layout T24) gives 2.43% on VDD
     the spread on M6.                                            at the sign-off's macro power. Denser
                                                                  M6 does not route (layout T21). The
                                                                  split set anew gives the top 2.5%,
                                                                  and its sign-off passes (run T28).
L11  The 1.6 um M7 straps of T13 are over the deck's    serious   Each is three straps of 0.48 um
     largest M7 width, 0.64 um across (rule M7.W.2, 32            (layout T16); DRC passes (run T18).
     markers, run T14).                                           The fed strap under a via point is
                                                                  then 0.48 um, and the drop rose
                                                                  (L10).
L12  The flat core_clk skew at SS is 106.9 ps against   minor     Leaf clusters are bounded to 20 um
     100 ps (own check on run T18): one queue's head              (layout T24): skew 57.3 ps at SS and
     registers sit behind a clock gate whose tree                 41.8 ps at FF (own check on run
     spans 113 um, so a buffer drives 69 fF over a                T25a), clock-pin slew 27.8 ps at TT
     long wire and its leaf takes 104 ps. The same                (clocks check, run T25a).
     spread leaves one register of another head tree
     47 um from its leaf, with 102.2 ps of clock slew
     at TT against 60 (clocks check, run T18).
L13  The partition sized for 58% at the floorplan       minor     Sized for 52.5% at the floorplan,
     ended at 65.1% after routing (runs P10, P13).                from its growth in layout P20; 57.0%
                                                                  routed (layout P24). The outline is
                                                                  375.84 x 387.72 um (layout T38),
                                                                  within the 148,000 um2 goal.
L14  With the larger outline the placer filled leg A's  serious   A soft placement blockage keeps the
     hold channel with fabric logic, whose wires then             channel for the delay cells until
     crossed destination 0's header column low on M6,             hold repair; layout T22 routes clean.
     and 90 routing markers stayed there (layout T20).
L15  The root ports' 450 ps budget is read from the     serious   The flow also bounds each root-port
     clock port at the top and from the partition's               input from the partition's pin plus
     registers flat, about 200 ps apart, so hold                  its mean register arrival at SS, so
     repair pads for a reference that flat timing does            hold repair keeps flat setup (layout
     not use (runs T18, T25a).                                    T26). Flat setup at SS +0.8 ps, the
                                                                  top's hold at FF +18.1 ps on
                                                                  p2_rx_valid (run W1). The margin is
                                                                  thin: the flow read +11.9 ps.
===  =================================================  ========  =====================================
