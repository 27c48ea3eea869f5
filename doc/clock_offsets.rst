=======================
Bejar-P2P Clock Offsets
=======================

1 Design
--------

The top level builds core_clk with the register files' clock pins early.
Before the tree is built, the clock tree stage gives each of these pins its
planned offset as a negative clock latency, and the tree builder builds that
latency as skew, so the pin's clock arrives early by about that much. The
register files' pins are the only scheduled endpoints. The read clocks of the
header memories are planned on the balanced tree and are listed with them,
since every clock pin of a macro is judged against its plan.

The partition schedules no endpoint. Its clock tree stage sets no latency on
any pin and it holds no macro, so every one of its registers is a balanced
sink of pclk or core_clk, at its own level and in each of the top's four
copies.

An offset is the clock arrival at a pin less the mean arrival of the balanced
registers of its clock, with both levels read flat from the routed layouts and
their extraction at one corner. An arrival is the midpoint of the early and
late arrival of the rising edge, as the sign-off command measures its trees.
Every clock pin of a macro is a scheduled endpoint, and so is any register
whose arrival is further from that mean than its clock's skew target
(Bejar-P2P Specification, section 13.1). reg_clk has no skew target, and
core_clk's 100 ps is taken for it. Every scheduled endpoint must be listed in
section 3.

2 Scheduled offsets
-------------------

The offsets are planned by group of endpoints. The table below gives each
group's planned offset and the range of its routed offsets in run W1
(layout T26, the own check on the extraction of W1's top sign-off T27),
rounded outward to whole ps.

===========  ====  ========  ========  ==============  ==============
Group        Pins  Clock     Planned   Routed at SS    Routed at FF
===========  ====  ========  ========  ==============  ==============
data read    16    core_clk  -80 ps    -95 to -64 ps   -61 to -36 ps
tag read     4     core_clk  -80 ps    -78 to -66 ps   -50 to -38 ps
header read  8     core_clk  balanced  -8 to +16 ps    2 to +17 ps
write        28    core_clk  -60 ps    -77 to -49 ps   -45 to -26 ps
===========  ====  ========  ========  ==============  ==============

In run W1 the balanced registers' mean arrival is 335.6 ps at SS and 218.7
ps at FF (334.8 and 217.5 ps in run T25 on layout T24, whose tree T26
shares). The offsets are smaller at FF because the whole tree is faster, and
every routed offset stays within 95 ps of the balanced tree. Against the
ranges of run T25 the header read clocks moved by up to 8 ps and the other
groups by up to 7 ps, within the check's 10 ps tolerance.

An early clock gives slack to the paths that end at the macro's other side and
takes it from the paths into its own pins, as listed below.

===========  =============================================  ==========================
Group        Paths helped                                   Paths charged
===========  =============================================  ==========================
data read    RAM read data to the egress register (data     read address
             beats)
tag read     tag read at C1                                 read address
header read  read address from the grant and head-pointer   none
             loop, which has only +73 ps after synthesis
write        hold of write address and data at the macro,   crossbar into write data
             50 ps, covered without hold buffers            and address
===========  =============================================  ==========================

The header memories' read data reach the head registers with +464 ps of slack
after synthesis, so an early read clock would gain nothing there and would fail
the read address.

3 Endpoints
-----------

Every scheduled endpoint is listed below by instance and pin with its group.
The instances are the macros inside the register-file wrappers (Bejar-P2P
Specification, section 11).

=================================================================  ====  ===========
Instance                                                           Pin   Group
=================================================================  ====  ===========
``u_fabric.g_dest[0].u_dest.g_data_memory[0].u_data.u_macro``      rclk  data read
``u_fabric.g_dest[0].u_dest.g_data_memory[0].u_data.u_macro``      wclk  write
``u_fabric.g_dest[0].u_dest.g_data_memory[1].u_data.u_macro``      rclk  data read
``u_fabric.g_dest[0].u_dest.g_data_memory[1].u_data.u_macro``      wclk  write
``u_fabric.g_dest[0].u_dest.g_data_memory[2].u_data.u_macro``      rclk  data read
``u_fabric.g_dest[0].u_dest.g_data_memory[2].u_data.u_macro``      wclk  write
``u_fabric.g_dest[0].u_dest.g_data_memory[3].u_data.u_macro``      rclk  data read
``u_fabric.g_dest[0].u_dest.g_data_memory[3].u_data.u_macro``      wclk  write
``u_fabric.g_dest[0].u_dest.g_header_memory[0].u_header.u_macro``  rclk  header read
``u_fabric.g_dest[0].u_dest.g_header_memory[0].u_header.u_macro``  wclk  write
``u_fabric.g_dest[0].u_dest.g_header_memory[1].u_header.u_macro``  rclk  header read
``u_fabric.g_dest[0].u_dest.g_header_memory[1].u_header.u_macro``  wclk  write
``u_fabric.g_dest[1].u_dest.g_data_memory[0].u_data.u_macro``      rclk  data read
``u_fabric.g_dest[1].u_dest.g_data_memory[0].u_data.u_macro``      wclk  write
``u_fabric.g_dest[1].u_dest.g_data_memory[1].u_data.u_macro``      rclk  data read
``u_fabric.g_dest[1].u_dest.g_data_memory[1].u_data.u_macro``      wclk  write
``u_fabric.g_dest[1].u_dest.g_data_memory[2].u_data.u_macro``      rclk  data read
``u_fabric.g_dest[1].u_dest.g_data_memory[2].u_data.u_macro``      wclk  write
``u_fabric.g_dest[1].u_dest.g_data_memory[3].u_data.u_macro``      rclk  data read
``u_fabric.g_dest[1].u_dest.g_data_memory[3].u_data.u_macro``      wclk  write
``u_fabric.g_dest[1].u_dest.g_header_memory[0].u_header.u_macro``  rclk  header read
``u_fabric.g_dest[1].u_dest.g_header_memory[0].u_header.u_macro``  wclk  write
``u_fabric.g_dest[1].u_dest.g_header_memory[1].u_header.u_macro``  rclk  header read
``u_fabric.g_dest[1].u_dest.g_header_memory[1].u_header.u_macro``  wclk  write
``u_fabric.g_dest[2].u_dest.g_data_memory[0].u_data.u_macro``      rclk  data read
``u_fabric.g_dest[2].u_dest.g_data_memory[0].u_data.u_macro``      wclk  write
``u_fabric.g_dest[2].u_dest.g_data_memory[1].u_data.u_macro``      rclk  data read
``u_fabric.g_dest[2].u_dest.g_data_memory[1].u_data.u_macro``      wclk  write
``u_fabric.g_dest[2].u_dest.g_data_memory[2].u_data.u_macro``      rclk  data read
``u_fabric.g_dest[2].u_dest.g_data_memory[2].u_data.u_macro``      wclk  write
``u_fabric.g_dest[2].u_dest.g_data_memory[3].u_data.u_macro``      rclk  data read
``u_fabric.g_dest[2].u_dest.g_data_memory[3].u_data.u_macro``      wclk  write
``u_fabric.g_dest[2].u_dest.g_header_memory[0].u_header.u_macro``  rclk  header read
``u_fabric.g_dest[2].u_dest.g_header_memory[0].u_header.u_macro``  wclk  write
``u_fabric.g_dest[2].u_dest.g_header_memory[1].u_header.u_macro``  rclk  header read
``u_fabric.g_dest[2].u_dest.g_header_memory[1].u_header.u_macro``  wclk  write
``u_fabric.g_dest[3].u_dest.g_data_memory[0].u_data.u_macro``      rclk  data read
``u_fabric.g_dest[3].u_dest.g_data_memory[0].u_data.u_macro``      wclk  write
``u_fabric.g_dest[3].u_dest.g_data_memory[1].u_data.u_macro``      rclk  data read
``u_fabric.g_dest[3].u_dest.g_data_memory[1].u_data.u_macro``      wclk  write
``u_fabric.g_dest[3].u_dest.g_data_memory[2].u_data.u_macro``      rclk  data read
``u_fabric.g_dest[3].u_dest.g_data_memory[2].u_data.u_macro``      wclk  write
``u_fabric.g_dest[3].u_dest.g_data_memory[3].u_data.u_macro``      rclk  data read
``u_fabric.g_dest[3].u_dest.g_data_memory[3].u_data.u_macro``      wclk  write
``u_fabric.g_dest[3].u_dest.g_header_memory[0].u_header.u_macro``  rclk  header read
``u_fabric.g_dest[3].u_dest.g_header_memory[0].u_header.u_macro``  wclk  write
``u_fabric.g_dest[3].u_dest.g_header_memory[1].u_header.u_macro``  rclk  header read
``u_fabric.g_dest[3].u_dest.g_header_memory[1].u_header.u_macro``  wclk  write
``u_fabric.g_port[0].u_tags.u_table.u_macro``                      rclk  tag read
``u_fabric.g_port[0].u_tags.u_table.u_macro``                      wclk  write
``u_fabric.g_port[1].u_tags.u_table.u_macro``                      rclk  tag read
``u_fabric.g_port[1].u_tags.u_table.u_macro``                      wclk  write
``u_fabric.g_port[2].u_tags.u_table.u_macro``                      rclk  tag read
``u_fabric.g_port[2].u_tags.u_table.u_macro``                      wclk  write
``u_fabric.g_port[3].u_tags.u_table.u_macro``                      rclk  tag read
``u_fabric.g_port[3].u_tags.u_table.u_macro``                      wclk  write
=================================================================  ====  ===========
