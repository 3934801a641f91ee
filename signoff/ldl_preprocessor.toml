# ldl_preprocessor: implementation side of the sign-off
include = "signoff/ldl_preprocessor.limits.toml"
design = "design.json"
patience = 3

# Bench run that gives the activity for power, set by the power figures check for each of its runs
[vars]
power_run = "test=workload"

[files]
synth = "build/synth/ldl_preprocessor.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

[power]
workload = "$power_run"

# Supply feeds for the static drop, where the top's M8 straps cross the M7 straps. The top is
# taken to run an M8 strap of each net every 20 um, VDD at y = 5 um and VSS at y = 15 um, then
# every 20 um up the die.
sources.VDD = [
  ["M7", 7.830, 5.0], ["M7", 7.830, 25.0], ["M7", 7.830, 45.0], ["M7", 7.830, 65.0],
  ["M7", 7.830, 85.0], ["M7", 7.830, 105.0], ["M7", 15.930, 5.0], ["M7", 15.930, 25.0],
  ["M7", 15.930, 45.0], ["M7", 15.930, 65.0], ["M7", 15.930, 85.0], ["M7", 15.930, 105.0],
  ["M7", 24.030, 5.0], ["M7", 24.030, 25.0], ["M7", 24.030, 45.0], ["M7", 24.030, 65.0],
  ["M7", 24.030, 85.0], ["M7", 24.030, 105.0], ["M7", 32.130, 5.0], ["M7", 32.130, 25.0],
  ["M7", 32.130, 45.0], ["M7", 32.130, 65.0], ["M7", 32.130, 85.0], ["M7", 32.130, 105.0],
  ["M7", 40.230, 5.0], ["M7", 40.230, 25.0], ["M7", 40.230, 45.0], ["M7", 40.230, 65.0],
  ["M7", 40.230, 85.0], ["M7", 40.230, 105.0], ["M7", 48.330, 5.0], ["M7", 48.330, 25.0],
  ["M7", 48.330, 45.0], ["M7", 48.330, 65.0], ["M7", 48.330, 85.0], ["M7", 48.330, 105.0],
  ["M7", 56.430, 5.0], ["M7", 56.430, 25.0], ["M7", 56.430, 45.0], ["M7", 56.430, 65.0],
  ["M7", 56.430, 85.0], ["M7", 56.430, 105.0], ["M7", 64.530, 5.0], ["M7", 64.530, 25.0],
  ["M7", 64.530, 45.0], ["M7", 64.530, 65.0], ["M7", 64.530, 85.0], ["M7", 64.530, 105.0],
  ["M7", 72.630, 5.0], ["M7", 72.630, 25.0], ["M7", 72.630, 45.0], ["M7", 72.630, 65.0],
  ["M7", 72.630, 85.0], ["M7", 72.630, 105.0], ["M7", 80.730, 5.0], ["M7", 80.730, 25.0],
  ["M7", 80.730, 45.0], ["M7", 80.730, 65.0], ["M7", 80.730, 85.0], ["M7", 80.730, 105.0],
  ["M7", 88.830, 5.0], ["M7", 88.830, 25.0], ["M7", 88.830, 45.0], ["M7", 88.830, 65.0],
  ["M7", 88.830, 85.0], ["M7", 88.830, 105.0], ["M7", 96.930, 5.0], ["M7", 96.930, 25.0],
  ["M7", 96.930, 45.0], ["M7", 96.930, 65.0], ["M7", 96.930, 85.0], ["M7", 96.930, 105.0],
  ["M7", 105.030, 5.0], ["M7", 105.030, 25.0], ["M7", 105.030, 45.0], ["M7", 105.030, 65.0],
  ["M7", 105.030, 85.0], ["M7", 105.030, 105.0], ["M7", 113.130, 5.0], ["M7", 113.130, 25.0],
  ["M7", 113.130, 45.0], ["M7", 113.130, 65.0], ["M7", 113.130, 85.0], ["M7", 113.130, 105.0],
  ["M7", 121.230, 5.0], ["M7", 121.230, 25.0], ["M7", 121.230, 45.0], ["M7", 121.230, 65.0],
  ["M7", 121.230, 85.0], ["M7", 121.230, 105.0], ["M7", 129.330, 5.0], ["M7", 129.330, 25.0],
  ["M7", 129.330, 45.0], ["M7", 129.330, 65.0], ["M7", 129.330, 85.0], ["M7", 129.330, 105.0],
  ["M7", 137.430, 5.0], ["M7", 137.430, 25.0], ["M7", 137.430, 45.0], ["M7", 137.430, 65.0],
  ["M7", 145.530, 5.0], ["M7", 145.530, 25.0], ["M7", 145.530, 45.0], ["M7", 145.530, 65.0],
  ["M7", 153.630, 5.0], ["M7", 153.630, 25.0], ["M7", 153.630, 45.0], ["M7", 153.630, 65.0],
  ["M7", 161.730, 5.0], ["M7", 161.730, 25.0], ["M7", 161.730, 45.0], ["M7", 161.730, 65.0],
  ["M7", 169.830, 5.0], ["M7", 169.830, 25.0], ["M7", 169.830, 45.0], ["M7", 169.830, 65.0],
  ["M7", 177.930, 5.0], ["M7", 177.930, 25.0], ["M7", 177.930, 45.0], ["M7", 177.930, 65.0],
  ["M7", 186.030, 5.0], ["M7", 186.030, 25.0], ["M7", 186.030, 45.0], ["M7", 186.030, 65.0],
  ["M7", 194.130, 5.0], ["M7", 194.130, 25.0], ["M7", 194.130, 45.0], ["M7", 194.130, 65.0],
  ["M7", 202.230, 5.0], ["M7", 202.230, 25.0], ["M7", 202.230, 45.0], ["M7", 202.230, 65.0],
  ["M7", 210.330, 5.0], ["M7", 210.330, 25.0], ["M7", 210.330, 45.0], ["M7", 210.330, 65.0],
  ["M7", 218.430, 5.0], ["M7", 218.430, 25.0], ["M7", 218.430, 45.0], ["M7", 218.430, 65.0],
  ["M7", 226.530, 5.0], ["M7", 226.530, 25.0], ["M7", 226.530, 45.0], ["M7", 226.530, 65.0],
  ["M7", 234.630, 5.0], ["M7", 234.630, 25.0], ["M7", 234.630, 45.0], ["M7", 234.630, 65.0],
  ["M7", 242.730, 5.0], ["M7", 242.730, 25.0], ["M7", 242.730, 45.0], ["M7", 242.730, 65.0]
]
sources.VSS = [
  ["M7", 3.780, 15.0], ["M7", 3.780, 35.0], ["M7", 3.780, 55.0], ["M7", 3.780, 75.0],
  ["M7", 3.780, 95.0], ["M7", 3.780, 115.0], ["M7", 11.880, 15.0], ["M7", 11.880, 35.0],
  ["M7", 11.880, 55.0], ["M7", 11.880, 75.0], ["M7", 11.880, 95.0], ["M7", 11.880, 115.0],
  ["M7", 19.980, 15.0], ["M7", 19.980, 35.0], ["M7", 19.980, 55.0], ["M7", 19.980, 75.0],
  ["M7", 19.980, 95.0], ["M7", 19.980, 115.0], ["M7", 28.080, 15.0], ["M7", 28.080, 35.0],
  ["M7", 28.080, 55.0], ["M7", 28.080, 75.0], ["M7", 28.080, 95.0], ["M7", 28.080, 115.0],
  ["M7", 36.180, 15.0], ["M7", 36.180, 35.0], ["M7", 36.180, 55.0], ["M7", 36.180, 75.0],
  ["M7", 36.180, 95.0], ["M7", 36.180, 115.0], ["M7", 44.280, 15.0], ["M7", 44.280, 35.0],
  ["M7", 44.280, 55.0], ["M7", 44.280, 75.0], ["M7", 44.280, 95.0], ["M7", 44.280, 115.0],
  ["M7", 52.380, 15.0], ["M7", 52.380, 35.0], ["M7", 52.380, 55.0], ["M7", 52.380, 75.0],
  ["M7", 52.380, 95.0], ["M7", 52.380, 115.0], ["M7", 60.480, 15.0], ["M7", 60.480, 35.0],
  ["M7", 60.480, 55.0], ["M7", 60.480, 75.0], ["M7", 60.480, 95.0], ["M7", 60.480, 115.0],
  ["M7", 68.580, 15.0], ["M7", 68.580, 35.0], ["M7", 68.580, 55.0], ["M7", 68.580, 75.0],
  ["M7", 68.580, 95.0], ["M7", 68.580, 115.0], ["M7", 76.680, 15.0], ["M7", 76.680, 35.0],
  ["M7", 76.680, 55.0], ["M7", 76.680, 75.0], ["M7", 76.680, 95.0], ["M7", 76.680, 115.0],
  ["M7", 84.780, 15.0], ["M7", 84.780, 35.0], ["M7", 84.780, 55.0], ["M7", 84.780, 75.0],
  ["M7", 84.780, 95.0], ["M7", 84.780, 115.0], ["M7", 92.880, 15.0], ["M7", 92.880, 35.0],
  ["M7", 92.880, 55.0], ["M7", 92.880, 75.0], ["M7", 92.880, 95.0], ["M7", 92.880, 115.0],
  ["M7", 100.980, 15.0], ["M7", 100.980, 35.0], ["M7", 100.980, 55.0], ["M7", 100.980, 75.0],
  ["M7", 100.980, 95.0], ["M7", 100.980, 115.0], ["M7", 109.080, 15.0], ["M7", 109.080, 35.0],
  ["M7", 109.080, 55.0], ["M7", 109.080, 75.0], ["M7", 109.080, 95.0], ["M7", 109.080, 115.0],
  ["M7", 117.180, 15.0], ["M7", 117.180, 35.0], ["M7", 117.180, 55.0], ["M7", 117.180, 75.0],
  ["M7", 117.180, 95.0], ["M7", 117.180, 115.0], ["M7", 125.280, 15.0], ["M7", 125.280, 35.0],
  ["M7", 125.280, 55.0], ["M7", 125.280, 75.0], ["M7", 125.280, 95.0], ["M7", 125.280, 115.0],
  ["M7", 133.380, 15.0], ["M7", 133.380, 35.0], ["M7", 133.380, 55.0], ["M7", 133.380, 75.0],
  ["M7", 133.380, 95.0], ["M7", 133.380, 115.0], ["M7", 141.480, 15.0], ["M7", 141.480, 35.0],
  ["M7", 141.480, 55.0], ["M7", 149.580, 15.0], ["M7", 149.580, 35.0], ["M7", 149.580, 55.0],
  ["M7", 157.680, 15.0], ["M7", 157.680, 35.0], ["M7", 157.680, 55.0], ["M7", 165.780, 15.0],
  ["M7", 165.780, 35.0], ["M7", 165.780, 55.0], ["M7", 173.880, 15.0], ["M7", 173.880, 35.0],
  ["M7", 173.880, 55.0], ["M7", 181.980, 15.0], ["M7", 181.980, 35.0], ["M7", 181.980, 55.0],
  ["M7", 190.080, 15.0], ["M7", 190.080, 35.0], ["M7", 190.080, 55.0], ["M7", 198.180, 15.0],
  ["M7", 198.180, 35.0], ["M7", 198.180, 55.0], ["M7", 206.280, 15.0], ["M7", 206.280, 35.0],
  ["M7", 206.280, 55.0], ["M7", 214.380, 15.0], ["M7", 214.380, 35.0], ["M7", 214.380, 55.0],
  ["M7", 222.480, 15.0], ["M7", 222.480, 35.0], ["M7", 222.480, 55.0], ["M7", 230.580, 15.0],
  ["M7", 230.580, 35.0], ["M7", 230.580, 55.0], ["M7", 238.680, 15.0], ["M7", 238.680, 35.0],
  ["M7", 238.680, 55.0]
]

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

# Scan ports in functional mode: the limits give them no budget, because they carry nothing with
# scan_en low. The constraints keep half a period each way so that the chain ends stay timed.
[[timing.port]]
name = "scan_in[15]"
modes = ["func"]
input_ns = [0.0, 1.25]

[[timing.port]]
name = "scan_out[15]"
modes = ["func"]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5208]
output_ns = [0.0, 0.5208]
