# Simulator command of the project checks
# The scripts fill in {files}, {top} and {seed} and append plusargs. The
# netlists run in four states from X with zero-delay cell models.

CHECK_THREADS ?= 4
check_sim = $(SIM) sim --threads $(CHECK_THREADS) --timescale 1ns/1ps -nospecify \
            -f {files} --top {top} --seed {seed}
