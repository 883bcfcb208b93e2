# Tools and stamps shared by every level's make rules
ifndef FLOW_COMMON_MK
FLOW_COMMON_MK := 1

# Every tool run is pinned to the same cores and thread count, so that
# runs repeat exactly. Detailed routing, the longest stage, has two more.
FLOW_CPUS ?= 0-5
FLOW_THREADS ?= 6
ROUTE_CPUS ?= 0-7
ROUTE_THREADS ?= 8
YOSYS = TMPDIR=/tmp TERM=xterm taskset -c $(FLOW_CPUS) yosys -c
OPENROAD = taskset -c $(FLOW_CPUS) openroad -threads $(FLOW_THREADS) -no_init -exit
ROUTE_OPENROAD = taskset -c $(ROUTE_CPUS) openroad -threads $(ROUTE_THREADS) -no_init -exit
STAMP = flow/common/stamp.sh
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

# The sign-off's own variables, at the corner and mode that the flow times.
# FLOW_RUN tells the constraints that the flow, not the sign-off, reads them.
FLOW_CORNER = SIGNOFF_MODE=func SIGNOFF_CORNER=SS SIGNOFF_ROLE=slow FLOW_RUN=1

# run LOG COMMAND: keep the tool's output in LOG and show its tail on failure
run = mkdir -p $(dir $(1)) && { $(2) > $(1) 2>&1 || { tail -n 30 $(1); exit 1; }; }

.PHONY: FORCE
FORCE:

endif
