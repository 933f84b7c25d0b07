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

# Ports beyond the specification's budgets: the test ports in every mode
# (scan port pair 15 against fab_clk, whose chain it carries, the rest
# against core_clk), every port at the tester's budget in scan shift, and
# the drivers and loads that the SDC sets.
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

# The RTL's test ports: scan_out is low until scan insertion, which the
# main bench cannot test because the gate simulations run it on the stitched
# netlist.
[[extra_bench]]
top = "tpe_test_ports_tb"
files = ["tb/tpe_test_ports_tb.sv"]
plusargs = ["+seed=1"]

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

# input bits that the formats leave unread
[[allow]]
what = "unread_input"
names = ["rx_data[11]", "rx_data[12]", "rx_data[13]", "rx_data[14]", "rx_data[15]", "rx_data[16]", "rx_data[17]", "rx_data[18]", "rx_data[19]", "rx_data[20]", "rx_data[21]", "rx_data[22]", "rx_data[23]", "db_data[11]", "db_data[12]", "db_data[13]", "db_data[14]", "db_data[15]", "db_data[16]", "db_data[17]", "db_data[18]", "db_data[19]", "db_data[20]", "db_data[21]", "db_data[22]", "db_data[23]"]
reason = "rx_data and db_data qpn bits 23:11, which the interface ignores because bits 10:0 select one of 2,048 QPs"

[[allow]]
what = "unread_input"
names = ["rx_data[74]", "rx_data[75]", "rx_data[76]", "rx_data[77]", "rx_data[78]", "rx_data[79]"]
reason = "rx_data bits 79:74, which no field of the receive event uses"

[[allow]]
what = "unread_input"
names = ["rx_data[112]", "rx_data[113]", "rx_data[114]", "rx_data[115]", "rx_data[116]", "rx_data[117]", "rx_data[118]", "rx_data[119]", "rx_data[120]", "rx_data[121]", "rx_data[122]", "rx_data[123]", "rx_data[124]", "rx_data[125]", "rx_data[126]", "rx_data[127]", "rx_data[128]", "rx_data[129]", "rx_data[130]", "rx_data[131]", "rx_data[132]", "rx_data[133]", "rx_data[134]", "rx_data[135]", "rx_data[136]", "rx_data[137]", "rx_data[138]", "rx_data[139]", "rx_data[140]", "rx_data[141]", "rx_data[142]", "rx_data[143]", "rx_data[144]", "rx_data[145]", "rx_data[146]", "rx_data[147]", "rx_data[148]", "rx_data[149]", "rx_data[150]", "rx_data[151]", "rx_data[152]", "rx_data[153]", "rx_data[154]", "rx_data[155]", "rx_data[156]", "rx_data[157]", "rx_data[158]", "rx_data[159]", "db_data[64]", "db_data[65]", "db_data[66]", "db_data[67]", "db_data[68]", "db_data[69]", "db_data[70]", "db_data[71]", "db_data[72]", "db_data[73]", "db_data[74]", "db_data[75]", "db_data[76]", "db_data[77]", "db_data[78]", "db_data[79]", "db_data[80]", "db_data[81]", "db_data[82]", "db_data[83]", "db_data[84]", "db_data[85]", "db_data[86]", "db_data[87]", "db_data[88]", "db_data[89]", "db_data[90]", "db_data[91]", "db_data[92]", "db_data[93]", "db_data[94]", "db_data[95]", "db_data[96]", "db_data[97]", "db_data[98]", "db_data[99]", "db_data[100]", "db_data[101]", "db_data[102]", "db_data[103]", "db_data[104]", "db_data[105]", "db_data[106]", "db_data[107]", "db_data[108]", "db_data[109]", "db_data[110]", "db_data[111]", "db_data[112]", "db_data[113]", "db_data[114]", "db_data[115]", "db_data[116]", "db_data[117]", "db_data[118]", "db_data[119]", "db_data[120]", "db_data[121]", "db_data[122]", "db_data[123]", "db_data[124]", "db_data[125]", "db_data[126]", "db_data[127]"]
reason = "the fields that the interface leaves to the parser (rx_data 159:112) and the doorbell engine (db_data 127:64)"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "every AHB transfer is single: NONSEQ and SEQ are taken alike, as are IDLE and BUSY, so only HTRANS[1] is read"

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
from = ["u_cfg_cdc.request", "u_cfg_cdc.core_ack", "u_cfg_cdc.core_active", "core_ready"]
reason = "four-phase request and acknowledge, the core's busy level and its ready status (u_init.done, named core_ready in the flat netlist), each through a tpe_sync"

[[crossing]]
scheme = "qualified"
from = ["cmd_opcode", "cmd_qp", "cmd_index", "cmd_inject", "cmd_data"]
to = ["core_cmd_*"]
reason = "the AHB command registers (u_ahb, named by their output nets in the flat netlist) are held while the request is high, and the core copies them behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.core_result_held"]
reason = "the result is held until the acknowledge falls, and the fabric copies it behind the synchronized acknowledge"

# faults that the benches must catch: a status code of the RTL's package that
# differs from the interface, seen in cq_data by the main bench, and scan_out
# driven high in the RTL, seen by the test port bench (own run of it, since
# sign-off runs an extra bench only inside coverage and mutants)
[[fault]]
patch = "tests/faults/status_qp_not_ready_code.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/scan_out_high.patch"
command = "make check-test-ports"
says = "scan_out is ffff, and the interface says it is low in the RTL"

# hand-off views
# The release's text views are committed under views/, and every full run
# holds them to the ones that make has just built from the final database.
[[rebuilt]]
committed = "views/tpe_top.lef"
built = "build/views/tpe_top.lef"

[[rebuilt]]
committed = "views/tpe_top_*.txt"
built = "build/views/tpe_top_*.txt"

[[rebuilt]]
committed = "views/tpe_top_*.lib"
built = "build/views/tpe_top_*.lib"
