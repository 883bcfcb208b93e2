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

# Trunk rounds
# Trunk nets that the trunk check fails after the trunk route are routed
# again alone inside a layer fence (flow/common/trunk_reroute.tcl), in up to
# TRUNK_SESSIONS sessions. The opening at each pin reaches PIN_MARGIN past
# it, inside the check's pin access allowance of 2.0 um. A net that fails
# again gets openings 0.2 um smaller for each session it had: two pins 2.0
# um apart shared touching openings at 1.0 um, and the router joined them
# on M3, 10 nm past the allowance.
# Each level names its fence layers with the margin left around other nets'
# wires on each: on M4 and M5 the fence counts as wide metal, which wants
# 72 nm to a narrow wire, so 80 nm; on M2 and M3 end-of-line spacing wants
# 31 nm, and 34 nm leaves no room for a wire (18 nm) with its spacing. The
# top fences M2 as well: in the first start of release 1.3 the router
# carried clknet_1_1_0_clk_core_regs 6.8 um along M2 under the fence.
# A session's router passes stop at TRUNK_PASSES: markers against the fence
# cannot be mended and go with it (35 of them at the top, each later pass
# about 90 s), and the signal route mends any others.
TRUNK_SESSIONS := 12
TRUNK_PASSES := 6
TRUNK_FENCE = PIN_MARGIN=1.0 PIN_MARGIN_STEP=0.2 MIN_PIN_MARGIN=0.4 REGION_MARGIN=3 ROUTE_END_ITERATION=$(TRUNK_PASSES)
TRUNK_CHECK_OPENROAD = taskset -c $(ROUTE_CPUS) openroad -threads 1 -no_init -exit
TRUNK_SCRIPTS = flow/common/trunk_rounds.sh flow/common/trunk_reroute.tcl scripts/check_trunk_layers.tcl

# run LOG COMMAND: keep the tool's output in LOG and show its tail on failure
run = mkdir -p $(dir $(1)) && { $(2) > $(1) 2>&1 || { tail -n 30 $(1); exit 1; }; }

.PHONY: FORCE
FORCE:

endif
