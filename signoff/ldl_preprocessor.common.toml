# ldl_preprocessor: the implementation settings that every release and grade share

[power]
workload = "$power_run"

# Supply feeds for the static drop, where the top's M8 straps cross the M7 straps. The top is
# taken to run an M8 strap of each net every 20 um, VDD at y = 5 um and VSS at y = 15 um, then
# every 20 um up the die.
sources.VDD = [
  ["M7", 4.500, 5.0], ["M7", 4.500, 25.0], ["M7", 4.500, 45.0], ["M7", 4.500, 65.0],
  ["M7", 4.500, 85.0], ["M7", 4.500, 105.0], ["M7", 9.900, 5.0], ["M7", 9.900, 25.0],
  ["M7", 9.900, 45.0], ["M7", 9.900, 65.0], ["M7", 9.900, 85.0], ["M7", 9.900, 105.0],
  ["M7", 15.300, 5.0], ["M7", 15.300, 25.0], ["M7", 15.300, 45.0], ["M7", 15.300, 65.0],
  ["M7", 15.300, 85.0], ["M7", 15.300, 105.0], ["M7", 20.700, 5.0], ["M7", 20.700, 25.0],
  ["M7", 20.700, 45.0], ["M7", 20.700, 65.0], ["M7", 20.700, 85.0], ["M7", 20.700, 105.0],
  ["M7", 26.100, 5.0], ["M7", 26.100, 25.0], ["M7", 26.100, 45.0], ["M7", 26.100, 65.0],
  ["M7", 26.100, 85.0], ["M7", 26.100, 105.0], ["M7", 31.500, 5.0], ["M7", 31.500, 25.0],
  ["M7", 31.500, 45.0], ["M7", 31.500, 65.0], ["M7", 31.500, 85.0], ["M7", 31.500, 105.0],
  ["M7", 36.900, 5.0], ["M7", 36.900, 25.0], ["M7", 36.900, 45.0], ["M7", 36.900, 65.0],
  ["M7", 36.900, 85.0], ["M7", 36.900, 105.0], ["M7", 42.300, 5.0], ["M7", 42.300, 25.0],
  ["M7", 42.300, 45.0], ["M7", 42.300, 65.0], ["M7", 42.300, 85.0], ["M7", 42.300, 105.0],
  ["M7", 47.700, 5.0], ["M7", 47.700, 25.0], ["M7", 47.700, 45.0], ["M7", 47.700, 65.0],
  ["M7", 47.700, 85.0], ["M7", 47.700, 105.0], ["M7", 53.100, 5.0], ["M7", 53.100, 25.0],
  ["M7", 53.100, 45.0], ["M7", 53.100, 65.0], ["M7", 53.100, 85.0], ["M7", 53.100, 105.0],
  ["M7", 58.500, 5.0], ["M7", 58.500, 25.0], ["M7", 58.500, 45.0], ["M7", 58.500, 65.0],
  ["M7", 58.500, 85.0], ["M7", 58.500, 105.0], ["M7", 63.900, 5.0], ["M7", 63.900, 25.0],
  ["M7", 63.900, 45.0], ["M7", 63.900, 65.0], ["M7", 63.900, 85.0], ["M7", 63.900, 105.0],
  ["M7", 69.300, 5.0], ["M7", 69.300, 25.0], ["M7", 69.300, 45.0], ["M7", 69.300, 65.0],
  ["M7", 69.300, 85.0], ["M7", 69.300, 105.0], ["M7", 74.700, 5.0], ["M7", 74.700, 25.0],
  ["M7", 74.700, 45.0], ["M7", 74.700, 65.0], ["M7", 74.700, 85.0], ["M7", 74.700, 105.0],
  ["M7", 80.100, 5.0], ["M7", 80.100, 25.0], ["M7", 80.100, 45.0], ["M7", 80.100, 65.0],
  ["M7", 80.100, 85.0], ["M7", 80.100, 105.0], ["M7", 85.500, 5.0], ["M7", 85.500, 25.0],
  ["M7", 85.500, 45.0], ["M7", 85.500, 65.0], ["M7", 85.500, 85.0], ["M7", 85.500, 105.0],
  ["M7", 90.900, 5.0], ["M7", 90.900, 25.0], ["M7", 90.900, 45.0], ["M7", 90.900, 65.0],
  ["M7", 90.900, 85.0], ["M7", 90.900, 105.0], ["M7", 96.300, 5.0], ["M7", 96.300, 25.0],
  ["M7", 96.300, 45.0], ["M7", 96.300, 65.0], ["M7", 96.300, 85.0], ["M7", 96.300, 105.0],
  ["M7", 101.700, 5.0], ["M7", 101.700, 25.0], ["M7", 101.700, 45.0], ["M7", 101.700, 65.0],
  ["M7", 101.700, 85.0], ["M7", 101.700, 105.0], ["M7", 107.100, 5.0], ["M7", 107.100, 25.0],
  ["M7", 107.100, 45.0], ["M7", 107.100, 65.0], ["M7", 107.100, 85.0], ["M7", 107.100, 105.0],
  ["M7", 112.500, 5.0], ["M7", 112.500, 25.0], ["M7", 112.500, 45.0], ["M7", 112.500, 65.0],
  ["M7", 112.500, 85.0], ["M7", 112.500, 105.0], ["M7", 117.900, 5.0], ["M7", 117.900, 25.0],
  ["M7", 117.900, 45.0], ["M7", 117.900, 65.0], ["M7", 117.900, 85.0], ["M7", 117.900, 105.0],
  ["M7", 123.300, 5.0], ["M7", 123.300, 25.0], ["M7", 123.300, 45.0], ["M7", 123.300, 65.0],
  ["M7", 123.300, 85.0], ["M7", 123.300, 105.0], ["M7", 128.700, 5.0], ["M7", 128.700, 25.0],
  ["M7", 128.700, 45.0], ["M7", 128.700, 65.0], ["M7", 128.700, 85.0], ["M7", 128.700, 105.0],
  ["M7", 134.100, 5.0], ["M7", 134.100, 25.0], ["M7", 134.100, 45.0], ["M7", 134.100, 65.0],
  ["M7", 134.100, 85.0], ["M7", 134.100, 105.0], ["M7", 139.500, 5.0], ["M7", 139.500, 25.0],
  ["M7", 139.500, 45.0], ["M7", 139.500, 65.0], ["M7", 144.900, 5.0], ["M7", 144.900, 25.0],
  ["M7", 144.900, 45.0], ["M7", 144.900, 65.0], ["M7", 150.300, 5.0], ["M7", 150.300, 25.0],
  ["M7", 150.300, 45.0], ["M7", 150.300, 65.0], ["M7", 155.700, 5.0], ["M7", 155.700, 25.0],
  ["M7", 155.700, 45.0], ["M7", 155.700, 65.0], ["M7", 161.100, 5.0], ["M7", 161.100, 25.0],
  ["M7", 161.100, 45.0], ["M7", 161.100, 65.0], ["M7", 166.500, 5.0], ["M7", 166.500, 25.0],
  ["M7", 166.500, 45.0], ["M7", 166.500, 65.0], ["M7", 171.900, 5.0], ["M7", 171.900, 25.0],
  ["M7", 171.900, 45.0], ["M7", 171.900, 65.0], ["M7", 177.300, 5.0], ["M7", 177.300, 25.0],
  ["M7", 177.300, 45.0], ["M7", 177.300, 65.0], ["M7", 182.700, 5.0], ["M7", 182.700, 25.0],
  ["M7", 182.700, 45.0], ["M7", 182.700, 65.0], ["M7", 188.100, 5.0], ["M7", 188.100, 25.0],
  ["M7", 188.100, 45.0], ["M7", 188.100, 65.0], ["M7", 193.500, 5.0], ["M7", 193.500, 25.0],
  ["M7", 193.500, 45.0], ["M7", 193.500, 65.0], ["M7", 198.900, 5.0], ["M7", 198.900, 25.0],
  ["M7", 198.900, 45.0], ["M7", 198.900, 65.0], ["M7", 204.300, 5.0], ["M7", 204.300, 25.0],
  ["M7", 204.300, 45.0], ["M7", 204.300, 65.0], ["M7", 209.700, 5.0], ["M7", 209.700, 25.0],
  ["M7", 209.700, 45.0], ["M7", 209.700, 65.0], ["M7", 215.100, 5.0], ["M7", 215.100, 25.0],
  ["M7", 215.100, 45.0], ["M7", 215.100, 65.0], ["M7", 220.500, 5.0], ["M7", 220.500, 25.0],
  ["M7", 220.500, 45.0], ["M7", 220.500, 65.0], ["M7", 225.900, 5.0], ["M7", 225.900, 25.0],
  ["M7", 225.900, 45.0], ["M7", 225.900, 65.0], ["M7", 231.300, 5.0], ["M7", 231.300, 25.0],
  ["M7", 231.300, 45.0], ["M7", 231.300, 65.0], ["M7", 236.700, 5.0], ["M7", 236.700, 25.0],
  ["M7", 236.700, 45.0], ["M7", 236.700, 65.0], ["M7", 242.100, 5.0], ["M7", 242.100, 25.0],
  ["M7", 242.100, 45.0], ["M7", 242.100, 65.0]
]
sources.VSS = [
  ["M7", 1.800, 15.0], ["M7", 1.800, 35.0], ["M7", 1.800, 55.0], ["M7", 1.800, 75.0],
  ["M7", 1.800, 95.0], ["M7", 1.800, 115.0], ["M7", 7.200, 15.0], ["M7", 7.200, 35.0],
  ["M7", 7.200, 55.0], ["M7", 7.200, 75.0], ["M7", 7.200, 95.0], ["M7", 7.200, 115.0],
  ["M7", 12.600, 15.0], ["M7", 12.600, 35.0], ["M7", 12.600, 55.0], ["M7", 12.600, 75.0],
  ["M7", 12.600, 95.0], ["M7", 12.600, 115.0], ["M7", 18.000, 15.0], ["M7", 18.000, 35.0],
  ["M7", 18.000, 55.0], ["M7", 18.000, 75.0], ["M7", 18.000, 95.0], ["M7", 18.000, 115.0],
  ["M7", 23.400, 15.0], ["M7", 23.400, 35.0], ["M7", 23.400, 55.0], ["M7", 23.400, 75.0],
  ["M7", 23.400, 95.0], ["M7", 23.400, 115.0], ["M7", 28.800, 15.0], ["M7", 28.800, 35.0],
  ["M7", 28.800, 55.0], ["M7", 28.800, 75.0], ["M7", 28.800, 95.0], ["M7", 28.800, 115.0],
  ["M7", 34.200, 15.0], ["M7", 34.200, 35.0], ["M7", 34.200, 55.0], ["M7", 34.200, 75.0],
  ["M7", 34.200, 95.0], ["M7", 34.200, 115.0], ["M7", 39.600, 15.0], ["M7", 39.600, 35.0],
  ["M7", 39.600, 55.0], ["M7", 39.600, 75.0], ["M7", 39.600, 95.0], ["M7", 39.600, 115.0],
  ["M7", 45.000, 15.0], ["M7", 45.000, 35.0], ["M7", 45.000, 55.0], ["M7", 45.000, 75.0],
  ["M7", 45.000, 95.0], ["M7", 45.000, 115.0], ["M7", 50.400, 15.0], ["M7", 50.400, 35.0],
  ["M7", 50.400, 55.0], ["M7", 50.400, 75.0], ["M7", 50.400, 95.0], ["M7", 50.400, 115.0],
  ["M7", 55.800, 15.0], ["M7", 55.800, 35.0], ["M7", 55.800, 55.0], ["M7", 55.800, 75.0],
  ["M7", 55.800, 95.0], ["M7", 55.800, 115.0], ["M7", 61.200, 15.0], ["M7", 61.200, 35.0],
  ["M7", 61.200, 55.0], ["M7", 61.200, 75.0], ["M7", 61.200, 95.0], ["M7", 61.200, 115.0],
  ["M7", 66.600, 15.0], ["M7", 66.600, 35.0], ["M7", 66.600, 55.0], ["M7", 66.600, 75.0],
  ["M7", 66.600, 95.0], ["M7", 66.600, 115.0], ["M7", 72.000, 15.0], ["M7", 72.000, 35.0],
  ["M7", 72.000, 55.0], ["M7", 72.000, 75.0], ["M7", 72.000, 95.0], ["M7", 72.000, 115.0],
  ["M7", 77.400, 15.0], ["M7", 77.400, 35.0], ["M7", 77.400, 55.0], ["M7", 77.400, 75.0],
  ["M7", 77.400, 95.0], ["M7", 77.400, 115.0], ["M7", 82.800, 15.0], ["M7", 82.800, 35.0],
  ["M7", 82.800, 55.0], ["M7", 82.800, 75.0], ["M7", 82.800, 95.0], ["M7", 82.800, 115.0],
  ["M7", 88.200, 15.0], ["M7", 88.200, 35.0], ["M7", 88.200, 55.0], ["M7", 88.200, 75.0],
  ["M7", 88.200, 95.0], ["M7", 88.200, 115.0], ["M7", 93.600, 15.0], ["M7", 93.600, 35.0],
  ["M7", 93.600, 55.0], ["M7", 93.600, 75.0], ["M7", 93.600, 95.0], ["M7", 93.600, 115.0],
  ["M7", 99.000, 15.0], ["M7", 99.000, 35.0], ["M7", 99.000, 55.0], ["M7", 99.000, 75.0],
  ["M7", 99.000, 95.0], ["M7", 99.000, 115.0], ["M7", 104.400, 15.0], ["M7", 104.400, 35.0],
  ["M7", 104.400, 55.0], ["M7", 104.400, 75.0], ["M7", 104.400, 95.0], ["M7", 104.400, 115.0],
  ["M7", 109.800, 15.0], ["M7", 109.800, 35.0], ["M7", 109.800, 55.0], ["M7", 109.800, 75.0],
  ["M7", 109.800, 95.0], ["M7", 109.800, 115.0], ["M7", 115.200, 15.0], ["M7", 115.200, 35.0],
  ["M7", 115.200, 55.0], ["M7", 115.200, 75.0], ["M7", 115.200, 95.0], ["M7", 115.200, 115.0],
  ["M7", 120.600, 15.0], ["M7", 120.600, 35.0], ["M7", 120.600, 55.0], ["M7", 120.600, 75.0],
  ["M7", 120.600, 95.0], ["M7", 120.600, 115.0], ["M7", 126.000, 15.0], ["M7", 126.000, 35.0],
  ["M7", 126.000, 55.0], ["M7", 126.000, 75.0], ["M7", 126.000, 95.0], ["M7", 126.000, 115.0],
  ["M7", 131.400, 15.0], ["M7", 131.400, 35.0], ["M7", 131.400, 55.0], ["M7", 131.400, 75.0],
  ["M7", 131.400, 95.0], ["M7", 131.400, 115.0], ["M7", 136.800, 15.0], ["M7", 136.800, 35.0],
  ["M7", 136.800, 55.0], ["M7", 142.200, 15.0], ["M7", 142.200, 35.0], ["M7", 142.200, 55.0],
  ["M7", 147.600, 15.0], ["M7", 147.600, 35.0], ["M7", 147.600, 55.0], ["M7", 153.000, 15.0],
  ["M7", 153.000, 35.0], ["M7", 153.000, 55.0], ["M7", 158.400, 15.0], ["M7", 158.400, 35.0],
  ["M7", 158.400, 55.0], ["M7", 163.800, 15.0], ["M7", 163.800, 35.0], ["M7", 163.800, 55.0],
  ["M7", 169.200, 15.0], ["M7", 169.200, 35.0], ["M7", 169.200, 55.0], ["M7", 174.600, 15.0],
  ["M7", 174.600, 35.0], ["M7", 174.600, 55.0], ["M7", 180.000, 15.0], ["M7", 180.000, 35.0],
  ["M7", 180.000, 55.0], ["M7", 185.400, 15.0], ["M7", 185.400, 35.0], ["M7", 185.400, 55.0],
  ["M7", 190.800, 15.0], ["M7", 190.800, 35.0], ["M7", 190.800, 55.0], ["M7", 196.200, 15.0],
  ["M7", 196.200, 35.0], ["M7", 196.200, 55.0], ["M7", 201.600, 15.0], ["M7", 201.600, 35.0],
  ["M7", 201.600, 55.0], ["M7", 207.000, 15.0], ["M7", 207.000, 35.0], ["M7", 207.000, 55.0],
  ["M7", 212.400, 15.0], ["M7", 212.400, 35.0], ["M7", 212.400, 55.0], ["M7", 217.800, 15.0],
  ["M7", 217.800, 35.0], ["M7", 217.800, 55.0], ["M7", 223.200, 15.0], ["M7", 223.200, 35.0],
  ["M7", 223.200, 55.0], ["M7", 228.600, 15.0], ["M7", 228.600, 35.0], ["M7", 228.600, 55.0],
  ["M7", 234.000, 15.0], ["M7", 234.000, 35.0], ["M7", 234.000, 55.0], ["M7", 239.400, 15.0],
  ["M7", 239.400, 35.0], ["M7", 239.400, 55.0], ["M7", 244.800, 15.0], ["M7", 244.800, 35.0],
  ["M7", 244.800, 55.0]
]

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
reason = "the raw fabric reset clears its two-flop synchronizer, whose output resets the fabric domain"
