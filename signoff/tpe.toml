# Holbaek-TPE, placed flat: the implementation's sign-off configuration
include = "signoff/tpe.limits.toml"
design = "design.json"

# Flat at about 55,000 cells after routing, the gate simulations and the
# decks take several times a small block's time.
patience = 3

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# modes, the functional one first
[[mode]]
name = "func"
sdc = ["flow/constraints/tpe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/tpe_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/constraints/tpe_mbist.sdc"]

# Ports beyond the specification's budgets: the test ports on core_clk in
# every mode, every port at the tester's budget in scan shift, and the
# drivers and loads that the SDC sets.
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.4]

[[timing.port]]
name = "mbist_done"
output_ns = [0.0, 0.4]

[[timing.port]]
name = "mbist_fail"
output_ns = [0.0, 0.4]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "*_clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# SRAM macros of the kit, with the project's behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for their scan twins and stitched into chains after synthesis"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func", "mbist"]
reason = "each reset pin is asynchronous and reaches only its own two-flop synchronizer (tpe_reset_sync)"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fab_rst_n"]
modes = ["shift"]
reason = "with test_mode high the tester drives each reset straight to its domain's registers and holds it while the chains shift"

# fabric and core handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.request", "u_cfg_cdc.core_ack", "u_cfg_cdc.core_active", "u_init.done"]
reason = "four-phase request and acknowledge, the core's busy level and its ready status, each through a tpe_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.g_stage*", "u_ahb.cmd_opcode", "u_ahb.cmd_qp", "u_ahb.cmd_index", "u_ahb.cmd_inject"]
reason = "the staged command is held while the request is high, and the core copies it behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.core_result_held"]
reason = "the result is held until the acknowledge falls, and the fabric copies it behind the synchronized acknowledge"
