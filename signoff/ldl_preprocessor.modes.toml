# ldl_preprocessor at 960 MHz: the modes and the functional scan port budgets of releases 1.0 to 1.3

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
