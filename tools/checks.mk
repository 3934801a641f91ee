# Simulator command of the scan flush
# Timing checks are off because the shift runs on zero-delay cell models.
SCAN_SIMULATOR ?= $(SIM) -nospecify --top scan_flush_tb --threads 4

# Simulator command of the four-state reset check
XCHECK_SIMULATOR ?= $(SIM) -f tb/xcheck.f --top ldl_xcheck_tb --timescale 1ns/1ps
