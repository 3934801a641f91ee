# Simulator command of the scan flush
# scripts/scan_flush.py adds the file list (-f) and the bench's plusargs. Timing checks are off
# because the shift runs on zero-delay cell models.
SCAN_SIMULATOR ?= $(SIM) -nospecify --top scan_flush_tb --threads 4
