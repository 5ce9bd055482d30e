# Simulation for the project's checks

SIMULATE_THREADS ?= 2

# Poppy compiles and runs a file list in four states. The netlists carry no delays, so the kit
# models' specify blocks and timing checks stay off.
SIMULATE = poppy sim -nospecify --threads $(SIMULATE_THREADS) --build-threads $(SIMULATE_THREADS) -f
SIMULATE_VERSION := $(shell poppy --version 2>/dev/null | head -1)
