# Hazelwood-EGQ sign-off configuration
include = ["signoff/hazelwood_egq.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# kit macros with models of their real pins; their Liberty is the kit's without its placeholder
# power (flow/macro_lib.py), so that each macro's power is the estimate in the limits alone
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]
lib = "build/flow/macros/fakeregfile_128x64.lib"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]
lib = "build/flow/macros/fakeregfile_64x64.lib"

# scan ports stand in the RTL and are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; scan outputs are tied low in the RTL"

# clock-domain crossings between clk and aon_clk, each through a two-flop egq_sync
[[crossing]]
scheme = "synchroniser"
from = ["aon.sleep_req", "aon.threshold_ack", "clock_ctrl.core_idle", "clock_ctrl.sleep_ready", "clock_ctrl.sleep_clear", "config_regs.threshold_req"]
reason = "sleep request and threshold acknowledge into the core; idle status, sleep readiness, sleep-sequence clear and threshold request into the always-on side"

# the idle threshold is held in the core while the always-on side takes it
[[crossing]]
scheme = "qualified"
from = ["config_regs.idle_threshold"]
to = ["aon.threshold"]
reason = "held in the core from the request until the acknowledge; the always-on side loads it on its synchronized request"

# each reset is asserted asynchronously and released through egq_reset_sync
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["core_reset.meta", "core_reset.sync"]
modes = ["func"]
reason = "core reset, released on clk"

[[crossing]]
scheme = "reset"
from = ["aon_rst_n"]
to = ["aon_reset.meta", "aon_reset.sync"]
modes = ["func"]
reason = "always-on reset, released on aon_clk"
