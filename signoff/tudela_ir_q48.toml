# ==============================================================================
# tudela_ir_q48.toml - sign-off configuration of the 48-queue derivative
# ==============================================================================
# A level of its own, implemented from its RTL at 800 MHz (1,250 ps) by the
# shared flow with flow/tudela_ir_q48.tcl; the top tudela_ir_q48 sets QUEUES to
# 48 on the units of tudela_ir, whose hierarchy stands under u_ir.

include = "signoff/tudela_ir_q48.limits.toml"
design  = "designs/tudela_ir_q48.json"

# The level's build folder; another one is given by -D build_dir=PATH
[vars]
build_dir = "build/tudela_ir_q48"

[files]
synth = "$build_dir/1_synth.v"
odb   = "$build_dir/6_final.odb"
gds   = "$build_dir/6_final.gds"

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# The shared SDC at the level's period of 1,250 ps; setup uncertainty stays at
# 39 ps, more than the 3% (37.5 ps) that the limits ask
[[mode]]
name = "func"
sdc  = ["constraints/tudela_ir.sdc"]
vars = { MODE = "func", CLK_PERIOD = "1250" }

[[mode]]
name = "shift"
sdc  = ["constraints/tudela_ir.sdc"]
vars = { MODE = "shift", CLK_PERIOD = "1250" }

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis"

# ------------------------------------------------------------------------------
# Port drivers and loads, as the SDC sets them
# ------------------------------------------------------------------------------

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan ports take half the period of their chain's clock, as the SDC sets them
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func", "shift"]
input_pct  = [0, 50]
output_pct = [0, 50]

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ir.u_ctl.cfg_request*"]
reason = "control request, from cfg_clk through ir_sync into clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ir.u_ctl.core_busy*", "u_ir.u_ctl.core_ack*"]
reason = "busy and acknowledge, from clk through ir_sync into cfg_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_ir.u_ctl.cfg_we*", "u_ir.u_ctl.cfg_addr*", "u_ir.u_ctl.cfg_wdata*"]
reason = "request fields held on cfg_clk, taken by clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ir.u_ctl.core_rdata*"]
reason = "read data held on clk, taken by cfg_clk only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "bus_rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "each reset pin enters its own domain through ir_reset_sync"

# ------------------------------------------------------------------------------
# Netlist structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ctl_addr[0]", "ctl_addr[1]"]
reason = "the control address is a byte address whose bits 1:0 are ignored"
