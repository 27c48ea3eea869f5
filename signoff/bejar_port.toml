# ----------------------------------------------------------------------
# bejar_port.toml: sign-off configuration of the port partition
# ----------------------------------------------------------------------

include = "signoff/bejar_port.limits.toml"
design  = "designs/bejar_port.json"

[files]
synth = "build/flow/bejar_port/synth.v"
def   = "build/flow/bejar_port/final.def"
gds   = "build/flow/bejar_port/final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["sdc/bejar_port.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/bejar_port.sdc"]

# ----------------------------------------------------------------------
# Port budgets of the partition
# ----------------------------------------------------------------------
# The functional ports keep their budgets in shift, where the SDC sets
# the same delays

# pclk side: 450 ps at the top's pins plus 150 ps of top wire and buffers
[[timing.port]]
name      = "rx_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.55]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "host_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.55]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "tx_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.55]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name     = "fc_*"
modes    = ["func", "shift"]
input_ns = [0.0, 0.6]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 5

# core side: 150 ps at inputs and 200 ps at outputs of the 888.889 ps cycle;
# inputs arrive 40 ps after the edge at the earliest (a top flop and repeater)
# ingress_ready leaves a top register and crosses the spine without logic in
# 400 ps, and the partition keeps the rest for its advance logic
[[timing.port]]
name      = "ingress_ready"
modes     = ["func", "shift"]
input_ns  = [0.04, 0.4]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "ingress_*"
modes     = ["func", "shift"]
input_ns  = [0.04, 0.738889]
output_ns = [0.0, 0.688889]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "egress_*"
modes     = ["func", "shift"]
input_ns  = [0.04, 0.738889]
output_ns = [0.0, 0.688889]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# scan chain ends: the top's 4 ns plus 150 ps of top wire and buffers, and
# at least 40 ps through the top's scan input buffer
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.04, 4.15]
output_ns = [0.0, 4.15]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.04, 0.6]
output_ns = [0.0, 0.55]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

# ----------------------------------------------------------------------
# Scan added after synthesis
# ----------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops and chains are stitched after the floorplan"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["ingress_beat[264]", "ingress_beat[265]", "ingress_beat[266]", "ingress_beat[267]", "ingress_beat[268]", "ingress_beat[269]", "ingress_beat[270]", "ingress_beat[271]", "ingress_beat[272]", "ingress_beat[273]", "ingress_beat[274]", "ingress_beat[275]", "ingress_beat[276]", "ingress_beat[277]", "ingress_beat[278]", "ingress_beat[279]", "ingress_beat[280]", "ingress_beat[281]", "ingress_beat[282]", "ingress_beat[283]", "ingress_beat[284]", "ingress_beat[285]", "ingress_beat[286]", "ingress_beat[287]"]
reason = "reserved sideband bits of the ingress beat, driven 0 by the interface's definition"

[[allow]]
what   = "latch"
names  = ["lockup_*"]
reason = "lock-up latches of the scan chains, open while the clock is low, on the steps where the capturing clock comes late; in functional mode they feed only scan inputs"

[[allow]]
what   = "unread_input"
names  = ["egress_beat[261]", "egress_beat[262]", "egress_beat[263]", "egress_beat[264]", "egress_beat[265]", "egress_beat[266]", "egress_beat[267]", "egress_beat[268]", "egress_beat[269]", "egress_beat[270]", "egress_beat[271]", "egress_beat[272]", "egress_beat[273]", "egress_beat[274]", "egress_beat[275]", "egress_beat[276]", "egress_beat[277]", "egress_beat[278]", "egress_beat[279]", "egress_beat[280]", "egress_beat[281]", "egress_beat[282]", "egress_beat[283]", "egress_beat[284]", "egress_beat[285]", "egress_beat[286]", "egress_beat[287]"]
reason = "the egress beat's source port, lookup and reserved bits carry nothing that the transmit side needs"

# ----------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["cfg_reset_n"]
to     = ["u_cfg.u_reset_sync.first_stage"]
modes  = ["func"]
reason = "the register block's reset, asynchronous to pclk"

[[crossing]]
scheme = "synchroniser"
from   = ["cfg_req"]
to     = ["u_cfg.u_request_sync.first_stage"]
modes  = ["func"]
reason = "toggle of the configuration bus from reg_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["pclk_running", "u_egress_fifo.read_gray", "u_egress_fifo.write_gray", "u_fc.acknowledge", "u_fc.request", "u_fc.returned_gray", "u_ingress_fifo.read_gray", "u_ingress_fifo.write_gray", "receive_held"]
modes  = ["func"]
reason = "Gray-coded FIFO pointers and admission count, toggles and levels, each changing one bit at a time"

[[crossing]]
scheme = "reset"
from   = ["rst_pclk_n"]
to     = ["u_port_reset_core.first_stage", "u_port_reset_core.second_stage", "u_port_reset_pclk.first_stage", "u_port_reset_pclk.second_stage"]
modes  = ["func"]
reason = "port reset pin, synchronized into both domains"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset_core.first_stage", "u_core_reset_core.second_stage", "u_core_reset_pclk.first_stage", "u_core_reset_pclk.second_stage"]
modes  = ["func"]
reason = "core reset pin, synchronized into both domains"

[[crossing]]
scheme = "reset"
from   = ["core_running"]
modes  = ["func"]
reason = "the core side's running level, synchronized into pclk, which holds rx_ready low; the admission counters reset through the pclk-synchronized core reset"

[[crossing]]
scheme = "qualified"
from   = ["u_ingress_fifo.g_entry[*].word"]
to     = ["u_ingress.beat"]
modes  = ["func"]
reason = "ingress FIFO words are read on core_clk only after the synchronized write pointer covers them"

[[crossing]]
scheme = "qualified"
from   = ["u_egress_fifo.g_entry[*].word"]
modes  = ["func"]
reason = "egress FIFO words are read on pclk only after the synchronized write pointer covers them"

[[crossing]]
scheme = "qualified"
from   = ["u_fc.snapshot_sent", "u_fc.snapshot_available"]
modes  = ["func"]
reason = "credit snapshot held stable until its synchronized toggle has been taken on core_clk"

[[crossing]]
scheme = "qualified"
from   = ["cfg_wdata", "cfg_addr", "cfg_last"]
modes  = ["func"]
reason = "configuration word, loaded on the reg_clk edge that flips the toggle and held until the acknowledge; the receiver takes it two pclk edges after the toggle reaches its first synchronizer stage, and its path from the pin is bounded"

[[crossing]]
scheme = "static"
from   = ["cfg_port_id"]
to     = ["port_id"]
modes  = ["func"]
reason = "port number tied at the top"
