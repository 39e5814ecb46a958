# ==============================================================================
# tudela_ir_g833.toml - sign-off configuration of the 833 MHz grade
# ==============================================================================

include = "signoff/tudela_ir.limits.toml"
design  = "design.json"

# The grade's build folder, the base's build folder and the round to judge;
# others are given by -D build_dir=PATH, -D base_dir=PATH, -D round=N. The
# grade's rounds continue from round 1 of the 800 MHz ECO and are numbered on
# from 2.
[vars]
build_dir = "build/tudela_ir_g833"
base_dir  = "build/tudela_ir"
round     = "2"

# The frozen netlist of the base stays the reference for equivalence
[files]
synth = "$base_dir/1_synth.v"
odb   = "$build_dir/round_$round.odb"
gds   = "$build_dir/round_$round.gds"

[frozen]
start  = "$base_dir/6_final.odb"
keep   = ["logic", "ports", "pins", "pin_order", "outline"]
reason = "the base's function, pins and outline are frozen at its sign-off at 770 MHz; the 833 MHz grade starts from ECO round 1 of the 800 MHz revision, and its rounds only resize, swap Vt, buffer and move cells"

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# The SDC of the base at the grade's period of 1,200 ps; setup uncertainty
# stays at 39 ps, port budgets are shares of 1,200 ps
[[mode]]
name = "func"
sdc  = ["constraints/tudela_ir.sdc"]
vars = { MODE = "func", CLK_PERIOD = "1200" }

[[mode]]
name = "shift"
sdc  = ["constraints/tudela_ir.sdc"]
vars = { MODE = "shift", CLK_PERIOD = "1200" }

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis"

# ------------------------------------------------------------------------------
# Goals of the 833 MHz grade
# ------------------------------------------------------------------------------

[[goal]]
figure = "period_ns"
max    = 1.2

# The workload runs at the grade's period, so that power and drop are those of
# 833 MHz; the bench takes the first period_ns that it is given
[power]
workload = "test=workload +period_ns=1.2"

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
from   = ["u_ctl.cfg_request*"]
reason = "control request, from cfg_clk through ir_sync into clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ctl.core_busy*", "u_ctl.core_ack*"]
reason = "busy and acknowledge, from clk through ir_sync into cfg_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_ctl.cfg_we*", "u_ctl.cfg_addr*", "u_ctl.cfg_wdata*"]
reason = "request fields held on cfg_clk, taken by clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ctl.core_rdata*"]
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
