# Simulator command lines of the scan shift and reset checks
# {files} is the file list that the check writes and {top} its harness module.
SCAN_SHIFT_SIM = $(SIM4) sim --threads 4 -nospecify --timescale 1ns/1ps -f {files} --top {top}
RESET_X_SIM = $(SIM4) sim --threads 4 --timescale 1ns/1ps -f {files} --top {top}
