# ldl_preprocessor: implementation side of the sign-off
include = "signoff/ldl_preprocessor.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/ldl_preprocessor.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The kit's fakeram ships no usable model, and the fakeregfile model has the wrong ports
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after the floorplan and the first global placement"

# Structure
[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the subordinate has no error response: every transfer ends OKAY"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "htrans[1] alone tells a transfer from IDLE or BUSY, and no register has bits above 26"

# Crossings between core_clk and fabric_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.control_enable", "u_config_port.request", "u_config_queue.acknowledge", "u_config_queue.ready", "u_gram_accumulator.waiting_config", "u_status_cdc.acknowledge", "u_status_cdc.busy_flop", "u_status_cdc.ready", "u_status_cdc.request"]
reason = "single-bit levels and the two handshakes' request, acknowledge and ready, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_queue.held_data"]
reason = "the configuration entry is held from before the acknowledge rises until the request falls, and the core takes it only after its acknowledge synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_status_cdc.batch_tones", "u_status_cdc.batch_pivot", "u_status_cdc.batch_sequence"]
reason = "the status batch is held while the request is up, and the fabric takes it only after its request synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.first_stage", "u_core_reset.second_stage", "u_core_port_reset.first_stage", "u_core_port_reset.second_stage", "u_core_reset_fabric.first_stage", "u_core_reset_fabric.second_stage"]
modes = ["func"]
reason = "the raw core reset reaches only its three synchronizers, one per use and domain"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_fabric_reset.first_stage", "u_fabric_reset.second_stage"]
modes = ["func"]
reason = "the raw fabric reset reaches only its synchronizer"
