# ----------------------------------------------------------------------
# bejar_p2p.toml: sign-off configuration of the top level
# ----------------------------------------------------------------------

# The power sources are generated from the routed top by
# scripts/power_sources.py
include  = ["signoff/bejar_p2p.limits.toml", "signoff/bejar_p2p.sources.toml"]
design   = "design.json"
patience = 4

[files]
synth = "build/flow/bejar_p2p/synth.v"
def   = "build/flow/bejar_p2p/final.def"
gds   = "build/flow/bejar_p2p/final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["sdc/bejar_p2p.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/bejar_p2p.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "bejar_port"
lef  = "build/flow/bejar_port/bejar_port.lef"
gds  = "build/flow/bejar_port/final.gds"
lib  = { slow = "build/flow/bejar_port/bejar_port_slow.lib", typical = "build/flow/bejar_port/bejar_port_typical.lib", fast = "build/flow/bejar_port/bejar_port_fast.lib" }

# ----------------------------------------------------------------------
# Port budgets beyond the locked ones
# ----------------------------------------------------------------------
# The SDC keeps the functional ports' delays in shift

[[timing.port]]
name      = "p0_*"
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.40]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "p1_*"
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.40]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "p2_*"
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.40]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "p3_*"
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.40]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Chain ends in func are timed at their own clock: 45% of the period in and
# 40% out on core_clk and pclk, 2000 ps on reg_clk. The bound below is the
# tightest of these, core_clk's.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.355]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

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
what   = "latch"
names  = ["lockup_*"]
reason = "lock-up latches of the top's scan chains, open while the clock is low, on the steps where the capturing clock comes late; in functional mode they feed only scan inputs"

# ----------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_port*.cfg_ack", "u_port*.cfg_need_replay", "u_port*.egress_port_reset", "u_cfg_core.cfg_ack"]
modes  = ["func"]
reason = "acknowledge toggles, replay requests and port-in-reset levels, each synchronized into reg_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.tag_gen"]
to     = ["u_cfg_core.g_tag_gen[*].u_tag_gen_sync.first_stage"]
modes  = ["func"]
reason = "tag generation, synchronized per bit and taken on core_clk after two equal samples"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.cfg_req"]
to     = ["u_cfg_core.u_request_sync.first_stage"]
modes  = ["func"]
reason = "configuration toggle into the core receiver"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.cfg_addr", "u_regs.cfg_wdata"]
to     = ["u_cfg_core.engine_id", "u_cfg_core.cpl_timeout"]
modes  = ["func"]
reason = "configuration word, loaded on the reg_clk edge that flips the toggle and held until the core receiver acknowledges; the receiver takes it two core_clk edges after the toggle reaches its first synchronizer stage, and its path is bounded to one period"

[[crossing]]
scheme = "other"
from   = ["u_regs.cfg_req", "u_regs.cfg_addr", "u_regs.cfg_wdata", "u_regs.cfg_last"]
to     = ["u_port*.cfg_req", "u_port*.cfg_addr", "u_port*.cfg_wdata", "u_port*.cfg_last"]
modes  = ["func"]
reason = "configuration bus into the partitions, which synchronize the toggle and qualify the word themselves"

[[crossing]]
scheme = "reset"
from   = ["rst_p*_n"]
to     = ["u_regs.g_port[*].u_port_reset.first_stage", "u_regs.g_port[*].u_port_reset.second_stage"]
modes  = ["func"]
reason = "port reset pins, synchronized into reg_clk"

[[crossing]]
scheme = "reset"
from   = ["rst_reg_n"]
to     = ["u_regs.u_register_reset.first_stage", "u_regs.u_register_reset.second_stage", "u_cfg_core.u_reset_sync.first_stage", "u_cfg_core.u_reset_sync.second_stage"]
modes  = ["func"]
reason = "register reset pin, synchronized into reg_clk and core_clk"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_regs.u_core_reset.first_stage", "u_regs.u_core_reset.second_stage"]
modes  = ["func"]
reason = "core reset pin, synchronized into reg_clk; the fabric's reset synchronizer follows the generation (next entry)"

[[crossing]]
scheme = "reset"
from   = ["u_regs.core_reset_held", "u_regs.u_core_reset.second_stage"]
to     = ["u_core_reset.first_stage", "u_core_reset.second_stage"]
modes  = ["func"]
reason = "the fabric's reset is released from reg_clk once the tag generation has advanced"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "u_regs.u_core_reset.second_stage"]
to     = ["u_fabric.*"]
modes  = ["func"]
reason = "structural only: synthesis merged the fabric's reset synchronizer bypass (second stage OR scan_mode AND its raw input, which the register block's core reset and rst_core_n form) into one AO32 gate whose two terms both take the second stage, as S AND (NOT scan_mode OR (NOT R AND NOT rst_core_n)), so with scan_mode held at 0 the gate follows the second stage alone while these still show on its inputs; the top's equivalence proof with scan_mode 0 (make equiv-top) holds the netlist to the RTL, where they reach the fabric only through the synchronizer's clears"

[[crossing]]
scheme = "other"
from   = ["rst_reg_n"]
to     = ["u_cfg_core.engine_id"]
modes  = ["func"]
reason = "structural only: synthesis merged the core receiver's reset synchronizer bypass (second stage OR scan_mode AND rst_reg_n) into the engine ID registers' load gates, as (rst_reg_n OR X) AND (scan_mode AND S OR X), so with scan_mode held at 0 rst_reg_n shows on a gate input that cannot switch its output; the top's equivalence proof with scan_mode 0 (make equiv-top) holds the netlist to the RTL, where rst_reg_n reaches them only through the synchronizer's clears"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_p*_n", "rst_reg_n"]
to     = ["u_port*.rst_core_n", "u_port*.rst_pclk_n", "u_port*.cfg_reset_n"]
modes  = ["func"]
reason = "raw resets into the partitions, which synchronize them into each of their domains"
