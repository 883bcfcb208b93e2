# kaolin_smu flow. Usage: make top-gds (stages top-synth, top-floorplan,
# top-pdn, top-scan, top-global-place, top-stitch, top-place, top-cts,
# top-route, top-eco, top-gds), make top-route-estimate, top-wires, top-image and
# top-route-image
include flow/common/common.mk

TOP := build/top
TOP_LOGS := $(TOP)/logs

# The top runs on eight cores, with the thread count pinned so that runs repeat.
TOP_CPUS ?= 0-7
TOP_THREADS ?= 8
TOP_YOSYS = TMPDIR=/tmp TERM=xterm taskset -c $(TOP_CPUS) yosys -q -c
TOP_OPENROAD = taskset -c $(TOP_CPUS) openroad -threads $(TOP_THREADS) -no_init -exit

# Bank views
# Until the placed bank's views exist (make bank-abstract), the top uses an
# estimate of the same outline and pins. TOP_BANK_VIEWS=placed takes the
# placed bank's views and TOP_BANK_VIEWS=routed those of the routed bank
# (make bank-views), both as they stand, without rebuilding the bank.
# The hand-off views are always those of the top built against the routed bank.
ifneq ($(filter views top-handoff,$(MAKECMDGOALS)),)
TOP_BANK_VIEWS ?= routed
endif
TOP_BANK_VIEWS ?= estimate
ifeq ($(TOP_BANK_VIEWS),placed)
TOP_VIEWS := build/bank
TOP_VIEW_FILES :=
else ifeq ($(TOP_BANK_VIEWS),routed)
TOP_VIEWS := build/bank/views
TOP_VIEW_FILES :=
else
TOP_VIEWS := $(TOP)/views
TOP_VIEW_FILES := $(TOP_VIEWS)/smu_bank.lef $(TOP_VIEWS)/smu_bank_SS.lib
endif

# Synthesis
TOP_RTL ?= rtl/smu_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_BANK_RTL ?= $(sort $(wildcard rtl/bank/*.sv))
TOP_PERIOD_PS := 1176

# Floorplan
# The die is fixed at RTL freeze: the floorplan of run top-13. The edge and
# east margins take what the banks, strip, spine and channels leave.
TOP_DIE_WIDTH := 302.832
TOP_DIE_HEIGHT := 376.110
TOP_STRIP_WIDTH := 10.044
TOP_SPINE_WIDTH := 40.014
TOP_CHANNEL_HEIGHT := 9.99
TOP_BANK_HALO := 1.08
# The strip's rows are 8.96 um long between the die edge and the halo.
TOP_ROW_MIN_WIDTH := 8
TOP_TAP_DISTANCE := 25
TOP_MAX_ROUTING_LAYER := M7

# Scan
TOP_SCAN_CHAINS := 17
TOP_SCAN_CHAIN_LIMIT := 450

# Placement
TOP_SDC := constraints/kaolin_smu.sdc
TOP_PLACE_DENSITY := 0.55
# A pipeline pin whose nearest cell is farther than this (um) gets a buffer
# beside it.
TOP_PIN_BUFFER := BUFx4f_ASAP7_75t_L
TOP_PIN_BUFFER_DISTANCE := 5

# Clock tree
TOP_CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_L
TOP_CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
TOP_CTS_CLUSTER_SIZE := 20
TOP_CTS_CLUSTER_DIAMETER := 30
TOP_CTS_GATE_CLUSTER_SIZE := 8
TOP_CTS_GATE_CLUSTER_DIAMETER := 40
# The builder's slew table and wire buffers. Its default table went to the
# Liberty limit and left a BUFx12 driving 13 groups across the hub (run
# top-15, 112 ps at FF on the routed top).
TOP_CTS_MAX_SLEW := 45
TOP_CTS_BUFFER_DISTANCE := 50
TOP_TRUNK_LAYER := M7
TOP_TRUNK_BUFFER := BUFx12f_ASAP7_75t_L
# Clock nets are split where a load's slow-corner slew on placement
# estimates passes this target (ps), which leaves room for the routed
# wires under the 60 ps limit.
TOP_CLOCK_SLEW_TARGET := 45
TOP_CLOCK_SPLIT_DIAMETER := 40
TOP_CLOCK_SPLIT_BUFFER := BUFx8_ASAP7_75t_L
# The routed bank's clock arrival at its flops (mean, min, max in ps), late
# at aged SS and early at FF. Its views carry clock tree paths well short of
# the arrivals that the bank's own timing gives (SS views of the first routed
# bank: 158 to 281 ps, against 277 to 336), so the hub is balanced to these
# figures instead. With the routed bank's views they are read from the tree
# report of the database that wrote those views; otherwise they are run
# bank-9's.
TOP_BANK_TREE := build/bank/reports/eco_slew_tree.txt
ifeq ($(TOP_BANK_VIEWS),routed)
TOP_BANK_INSERTION_SLOW := $(shell awk '$$1 == "slow" {print $$3, $$4, $$5}' $(TOP_BANK_TREE) 2>/dev/null)
TOP_BANK_INSERTION_FAST := $(shell awk '$$1 == "fast" {print $$3, $$4, $$5}' $(TOP_BANK_TREE) 2>/dev/null)
else
TOP_BANK_INSERTION_SLOW := 298.9 268.7 326.3
TOP_BANK_INSERTION_FAST := 142.5 128.3 158.0
endif
# One delay buffer adds about this many ps, late at aged SS, with its share
# of the wire to its group. The chains also repeat that wire, and a BUFx2
# drove its last 64 um to 79 ps on placement estimates, so they are BUFx4.
# At 22 ps a buffer the hub's flops ended 19 ps after the banks' flops.
TOP_DELAY_BUFFER := BUFx4_ASAP7_75t_L
TOP_DELAY_STEP := 27
# Routed drift of the hub's clock against the tree stage's placement
# estimates, fitted on the routed top-20: the hub's flops come this many ps
# later, less the second figure for each delay buffer on their path, and
# the bank pins the third figure later (ps).
TOP_HUB_DRIFT := 44.2 3.9 5.4
TOP_SETUP_MARGIN := 0
TOP_HOLD_MARGIN := 12

# Routing
TOP_CLOCK_LAYERS := M6-M7
TOP_ROUTE_ADJUSTMENT := 0.25
TOP_CLOCK_ADJUSTMENT := 0.10
TOP_ROUTE_END_ITERATION := 20
# The route stage repairs on global-route parasitics, which read 32 ps of
# setup and most slew misses short of the extracted layout (run top-14), so
# it repairs to these margins (ps and percent).
TOP_ROUTE_SETUP_MARGIN := 20
TOP_ROUTE_SLEW_MARGIN := 20
# Extracted parasitics leave the ECO within a few ps of sign-off.
TOP_ECO_SETUP_MARGIN := 5
# Extra setup uncertainty (ps) at the banks' clock pins in the ECO rounds:
# the bank view's setup figures are taken at an ideal pin transition, and
# flat timing read the bank inputs up to 23 ps worse (flow/top/eco.tcl).
TOP_ECO_BANK_INPUT_MARGIN := 20
# Clock drivers go up a step where a load is over this (ps) on extracted
# wires, a little under the 60 ps limit.
TOP_ECO_CLOCK_SLEW := 55
# The slew stage sizes a driver until its extracted loads are under this
# (ps), which leaves room for the wires that the router changes.
TOP_ECO_SLEW_TARGET := 108
TOP_FILL_CELLS := FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

TOP_ENV = DESIGN=kaolin_smu BUILD_DIR=$(TOP) BANK_VIEWS=$(TOP_VIEWS) $(FLOW_CORNER) \
  RTL_FILES="$(TOP_RTL)" CLOCK_PERIOD_PS=$(TOP_PERIOD_PS) \
  STRIP_WIDTH=$(TOP_STRIP_WIDTH) SPINE_WIDTH=$(TOP_SPINE_WIDTH) CHANNEL_HEIGHT=$(TOP_CHANNEL_HEIGHT) \
  DIE_WIDTH=$(TOP_DIE_WIDTH) DIE_HEIGHT=$(TOP_DIE_HEIGHT) BANK_HALO=$(TOP_BANK_HALO) ROW_MIN_WIDTH=$(TOP_ROW_MIN_WIDTH) \
  TAP_DISTANCE=$(TOP_TAP_DISTANCE) MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER) \
  SCAN_CHAINS=$(TOP_SCAN_CHAINS) SDC_FILE=$(TOP_SDC) PLACE_DENSITY=$(TOP_PLACE_DENSITY) \
  PIN_BUFFER=$(TOP_PIN_BUFFER) PIN_BUFFER_DISTANCE=$(TOP_PIN_BUFFER_DISTANCE)

TOP_CTS_ENV = CTS_ROOT_BUFFER=$(TOP_CTS_ROOT_BUFFER) CTS_BUFFERS="$(TOP_CTS_BUFFERS)" \
  CTS_CLUSTER_SIZE=$(TOP_CTS_CLUSTER_SIZE) CTS_CLUSTER_DIAMETER=$(TOP_CTS_CLUSTER_DIAMETER) \
  CTS_GATE_CLUSTER_SIZE=$(TOP_CTS_GATE_CLUSTER_SIZE) CTS_GATE_CLUSTER_DIAMETER=$(TOP_CTS_GATE_CLUSTER_DIAMETER) \
  CTS_MAX_SLEW=$(TOP_CTS_MAX_SLEW) CTS_BUFFER_DISTANCE=$(TOP_CTS_BUFFER_DISTANCE) \
  TRUNK_LAYER=$(TOP_TRUNK_LAYER) TRUNK_BUFFER=$(TOP_TRUNK_BUFFER) CLOCK_SLEW_TARGET=$(TOP_CLOCK_SLEW_TARGET) \
  CLOCK_SPLIT_DIAMETER=$(TOP_CLOCK_SPLIT_DIAMETER) CLOCK_SPLIT_BUFFER=$(TOP_CLOCK_SPLIT_BUFFER) DELAY_BUFFER=$(TOP_DELAY_BUFFER) DELAY_STEP=$(TOP_DELAY_STEP) \
  HUB_DRIFT="$(TOP_HUB_DRIFT)" BANK_INSERTION_SLOW="$(TOP_BANK_INSERTION_SLOW)" BANK_INSERTION_FAST="$(TOP_BANK_INSERTION_FAST)" \
  CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) SETUP_MARGIN=$(TOP_SETUP_MARGIN) HOLD_MARGIN=$(TOP_HOLD_MARGIN)
TOP_ROUTE_ENV = CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) ROUTE_ADJUSTMENT=$(TOP_ROUTE_ADJUSTMENT) CLOCK_ADJUSTMENT=$(TOP_CLOCK_ADJUSTMENT) \
  ROUTE_END_ITERATION=$(TOP_ROUTE_END_ITERATION) FILL_CELLS="$(TOP_FILL_CELLS)" \
  BANK_INSERTION_SLOW="$(TOP_BANK_INSERTION_SLOW)" BANK_INSERTION_FAST="$(TOP_BANK_INSERTION_FAST)" \
  TRUNK_LAYER=$(TOP_TRUNK_LAYER) SETUP_MARGIN=$(TOP_ROUTE_SETUP_MARGIN) SLEW_MARGIN=$(TOP_ROUTE_SLEW_MARGIN) HOLD_MARGIN=$(TOP_HOLD_MARGIN)

TOP_KIT = flow/common/kit.tcl flow/top/views.tcl

TOP_SYNTH := $(TOP)/synth/kaolin_smu.v
TOP_FLOORPLAN := $(TOP)/floorplan/kaolin_smu.odb
TOP_PDN := $(TOP)/pdn/kaolin_smu.odb
TOP_SCAN := $(TOP)/scan/kaolin_smu.odb
TOP_GLOBAL_PLACE := $(TOP)/global_place/kaolin_smu.odb
TOP_STITCH := $(TOP)/stitch/kaolin_smu.odb
TOP_CHAINS := $(TOP)/scan/chains.txt
TOP_PLACE := $(TOP)/place/kaolin_smu.odb
TOP_CTS := $(TOP)/cts/kaolin_smu.odb
TOP_ROUTED := $(TOP)/routed/kaolin_smu.odb
TOP_ECO := $(TOP)/eco/kaolin_smu.odb
TOP_ECO2 := $(TOP)/eco2/kaolin_smu.odb
TOP_FINAL := $(TOP)/final/kaolin_smu.odb
TOP_GDS := $(TOP)/final/kaolin_smu.gds
TOP_ROUTE_ESTIMATE := $(TOP)/route_estimate/kaolin_smu.odb
TOP_TIMING = $(TOP_SDC) constraints/long_life_grade.tcl

.PHONY: top-bump-sources top-views top-synth top-floorplan top-pdn top-scan top-global-place top-stitch top-place top-cts top-route top-eco top-gds \
  top-route-estimate top-wires top-image top-route-image

top-views: $(TOP_VIEW_FILES)
top-synth: $(TOP_SYNTH)
top-floorplan: $(TOP_FLOORPLAN)
top-pdn: $(TOP_PDN)
top-scan: $(TOP_SCAN)
top-global-place: $(TOP_GLOBAL_PLACE)
top-stitch: $(TOP_STITCH)
top-place: $(TOP_PLACE)
top-cts: $(TOP_CTS)
top-route: $(TOP_ROUTED)
top-eco: $(TOP_FINAL)
top-gds: $(TOP_GDS)
top-route-estimate: $(TOP_ROUTE_ESTIMATE)
top-wires: $(TOP)/reports/wires.txt

# Estimate bank views, from the bank's ports
TOP_BANK_TOP := $(wildcard rtl/bank/smu_bank.sv)
$(TOP)/views/bank_ports.json: $(TOP_BANK_TOP) flow/top/bank_ports.tcl
	@mkdir -p $(dir $@)
	@$(call run,$(TOP_LOGS)/bank_ports.log,RTL_FILES="rtl/smu_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(TOP_BANK_RTL)" STAGE_OUTPUT=$@ $(TOP_YOSYS) flow/top/bank_ports.tcl)
$(TOP)/views/smu_bank.lef $(TOP)/views/smu_bank_SS.lib &: $(TOP)/views/bank_ports.json flow/top/bank_estimate.py
	@python3 flow/top/bank_estimate.py $< $(TOP)/views

# Stages
$(TOP)/synth.stamp: $(TOP_VIEW_FILES) FORCE
	@$(STAMP) $@ flow/top/synth.tcl flow/common/synth.tcl $(TOP_KIT) $(TOP_RTL) $(TOP_VIEWS)/smu_bank_SS.lib period=$(TOP_PERIOD_PS)
$(TOP_SYNTH): $(TOP)/synth.stamp
	@$(call run,$(TOP_LOGS)/synth.log,$(TOP_ENV) STAGE_OUTPUT=$@ $(TOP_YOSYS) flow/top/synth.tcl)
	@cat $(TOP)/reports/synth_summary.txt

$(TOP)/floorplan.stamp: $(TOP_SYNTH) FORCE
	@$(STAMP) $@ flow/top/floorplan.tcl $(TOP_KIT) $(TOP_SYNTH) $(TOP_VIEWS)/smu_bank.lef \
	  strip=$(TOP_STRIP_WIDTH) spine=$(TOP_SPINE_WIDTH) channel=$(TOP_CHANNEL_HEIGHT) die=$(TOP_DIE_WIDTH)x$(TOP_DIE_HEIGHT) \
	  halo=$(TOP_BANK_HALO) row=$(TOP_ROW_MIN_WIDTH) tap=$(TOP_TAP_DISTANCE)
$(TOP_FLOORPLAN): $(TOP)/floorplan.stamp
	@$(call run,$(TOP_LOGS)/floorplan.log,$(TOP_ENV) STAGE_INPUT=$(TOP_SYNTH) STAGE_OUTPUT=$@ $(TOP_OPENROAD) flow/top/floorplan.tcl)
	@cat $(TOP)/reports/floorplan.txt

$(TOP)/pdn.stamp: $(TOP_FLOORPLAN) FORCE
	@$(STAMP) $@ flow/top/pdn.tcl $(TOP_KIT) $(TOP_FLOORPLAN)
$(TOP_PDN): $(TOP)/pdn.stamp
	@$(call run,$(TOP_LOGS)/pdn.log,$(TOP_ENV) STAGE_INPUT=$(TOP_FLOORPLAN) STAGE_OUTPUT=$@ $(TOP_OPENROAD) flow/top/pdn.tcl)
	@cat $(TOP)/reports/pdn.txt

$(TOP)/scan.stamp: $(TOP_PDN) FORCE
	@$(STAMP) $@ flow/common/scan.tcl $(TOP_KIT) $(TOP_PDN) chains=$(TOP_SCAN_CHAINS)
$(TOP_SCAN): $(TOP)/scan.stamp
	@$(call run,$(TOP_LOGS)/scan.log,$(TOP_ENV) STAGE_INPUT=$(TOP_PDN) STAGE_OUTPUT=$@ $(TOP_OPENROAD) flow/common/scan.tcl)
	@cat $(TOP)/reports/scan.txt

$(TOP)/global_place.stamp: $(TOP_SCAN) FORCE
	@$(STAMP) $@ flow/top/global_place.tcl $(TOP_KIT) $(TOP_TIMING) $(TOP_SCAN) $(TOP_VIEWS)/smu_bank_SS.lib \
	  density=$(TOP_PLACE_DENSITY) layer=$(TOP_MAX_ROUTING_LAYER)
$(TOP_GLOBAL_PLACE): $(TOP)/global_place.stamp
	@$(call run,$(TOP_LOGS)/global_place.log,$(TOP_ENV) STAGE_INPUT=$(TOP_SCAN) STAGE_OUTPUT=$@ $(TOP_OPENROAD) flow/top/global_place.tcl)
	@cat $(TOP)/reports/global_place.txt

$(TOP)/stitch.stamp: $(TOP_GLOBAL_PLACE) FORCE
	@$(STAMP) $@ flow/top/stitch.tcl flow/common/chain_order.tcl $(TOP_KIT) $(TOP_TIMING) $(TOP_GLOBAL_PLACE) $(TOP_VIEWS)/smu_bank_SS.lib \
	  chains=$(TOP_SCAN_CHAINS) limit=$(TOP_SCAN_CHAIN_LIMIT)
$(TOP_STITCH): $(TOP)/stitch.stamp
	@mkdir -p $(dir $(TOP_CHAINS))
	@$(call run,$(TOP_LOGS)/stitch.log,$(TOP_ENV) SCAN_CHAIN_LIMIT=$(TOP_SCAN_CHAIN_LIMIT) CHAIN_FILE=$(TOP_CHAINS) \
	  STAGE_INPUT=$(TOP_GLOBAL_PLACE) STAGE_OUTPUT=$@ $(TOP_OPENROAD) flow/top/stitch.tcl)
	@cat $(TOP)/reports/stitch.txt

$(TOP)/place.stamp: $(TOP_STITCH) FORCE
	@$(STAMP) $@ flow/top/place.tcl flow/top/spine.tcl $(TOP_KIT) $(TOP_TIMING) $(TOP_STITCH) $(TOP_VIEWS)/smu_bank_SS.lib \
	  layer=$(TOP_MAX_ROUTING_LAYER) pin_buffer=$(TOP_PIN_BUFFER)/$(TOP_PIN_BUFFER_DISTANCE)
$(TOP_PLACE): $(TOP)/place.stamp
	@$(call run,$(TOP_LOGS)/place.log,$(TOP_ENV) STAGE_INPUT=$(TOP_STITCH) STAGE_OUTPUT=$@ $(TOP_OPENROAD) flow/top/place.tcl)
	@cat $(TOP)/reports/place.txt $(TOP)/reports/place_cells.txt

# The tree and the route read the bank's view of each repair corner.
TOP_CORNER_VIEWS = $(TOP_VIEWS)/smu_bank_SS.lib $(TOP_VIEWS)/smu_bank_FF.lib

$(TOP)/cts.stamp: $(TOP_PLACE) FORCE
	@test -n "$(TOP_BANK_INSERTION_SLOW)" -a -n "$(TOP_BANK_INSERTION_FAST)" || { echo "top: no bank insertion figures in $(TOP_BANK_TREE)"; exit 1; }
	@$(STAMP) $@ flow/top/cts.tcl flow/top/spine.tcl flow/common/hold_slow.tcl flow/top/corners.tcl flow/top/tree_figures.tcl flow/common/corners.tcl flow/common/hold.tcl flow/common/reports.tcl $(TOP_KIT) $(TOP_TIMING) $(TOP_PLACE) \
	  $(TOP_CORNER_VIEWS) root=$(TOP_CTS_ROOT_BUFFER) buffers="$(TOP_CTS_BUFFERS)" \
	  cluster=$(TOP_CTS_CLUSTER_SIZE)/$(TOP_CTS_CLUSTER_DIAMETER)/$(TOP_CTS_GATE_CLUSTER_SIZE)/$(TOP_CTS_GATE_CLUSTER_DIAMETER) \
	  trunk=$(TOP_TRUNK_LAYER)/$(TOP_TRUNK_BUFFER) builder=$(TOP_CTS_MAX_SLEW)/$(TOP_CTS_BUFFER_DISTANCE) split=$(TOP_CLOCK_SLEW_TARGET)/$(TOP_CLOCK_SPLIT_DIAMETER)/$(TOP_CLOCK_SPLIT_BUFFER) delay=$(TOP_DELAY_BUFFER)/$(TOP_DELAY_STEP) drift="$(TOP_HUB_DRIFT)" clock=$(TOP_CLOCK_LAYERS) \
	  bank="$(TOP_BANK_INSERTION_SLOW)/$(TOP_BANK_INSERTION_FAST)" margins=$(TOP_SETUP_MARGIN)/$(TOP_HOLD_MARGIN)
# Hold at SS is repaired last, in a session with that corner alone.
$(TOP_CTS): $(TOP)/cts.stamp
	@$(call run,$(TOP_LOGS)/cts.log,$(TOP_ENV) $(TOP_CTS_ENV) STAGE_INPUT=$(TOP_PLACE) STAGE_OUTPUT=$(TOP)/cts/kaolin_smu_tree.odb $(TOP_OPENROAD) flow/top/cts.tcl)
	@$(call run,$(TOP_LOGS)/hold_slow.log,$(TOP_ENV) HOLD_MARGIN=$(TOP_HOLD_MARGIN) TRUNK_LAYER=$(TOP_TRUNK_LAYER) STAGE_INPUT=$(TOP)/cts/kaolin_smu_tree.odb STAGE_OUTPUT=$@ $(TOP_OPENROAD) flow/common/hold_slow.tcl)
	@cat $(TOP)/reports/cts_tree.txt $(TOP)/reports/cts.txt $(TOP)/reports/hold_slow.txt

# Trunk sessions after every route: the trunk check on the routed database
# before fill, and trunk sessions until it passes (flow/common/trunk_rounds.sh).
# top_trunk NAME INPUT OUTPUT: logs/NAME_trunk.log, work folder trunk_rounds_NAME.
TOP_TRUNK_FENCE := M2 0.034 M3 0.034 M4 0.08 M5 0.08
TOP_TRUNK_OPENROAD = taskset -c $(TOP_CPUS) openroad -threads 1 -no_init -exit
TOP_TRUNK_SETTINGS = $(TRUNK_SCRIPTS) trunk_sessions=$(TRUNK_SESSIONS) $(TRUNK_FENCE) fence="$(TOP_TRUNK_FENCE)"
TOP_TRUNK_ROUNDS = CHECK_OPENROAD="$(TOP_TRUNK_OPENROAD)" ROUTE_OPENROAD="$(TOP_OPENROAD)" \
  TRUNK_LAYERS="M6 M7" CLOCK_PORTS="clk_core pclk" TREE_BLOCKS=smu_bank HOLE_MARGINS="$(TOP_TRUNK_FENCE)" $(TRUNK_FENCE) flow/common/trunk_rounds.sh
define top_trunk
@$(call run,$(TOP_LOGS)/$(1)_trunk.log,$(TOP_TRUNK_ROUNDS) $(2) $(3) $(TOP)/trunk_rounds_$(1) $(TRUNK_SESSIONS))
@grep '^trunk_rounds\|^check_trunk' $(TOP_LOGS)/$(1)_trunk.log
endef
# top_finish PREFIX INPUT OUTPUT: fill, final database, extraction, reports
define top_finish
@$(call run,$(TOP_LOGS)/$(1)_finish.log,$(TOP_ENV) $(TOP_ROUTE_ENV) REPORT_PREFIX=$(1) STAGE_INPUT=$(2) STAGE_OUTPUT=$(3) \
  $(TOP_OPENROAD) flow/top/finish.tcl)
@cat $(TOP)/reports/$(1).txt
endef

$(TOP)/route.stamp: $(TOP_CTS) FORCE
	@$(STAMP) $@ flow/top/route.tcl flow/top/spine.tcl flow/top/route_signal.tcl flow/top/finish.tcl flow/top/corners.tcl flow/top/tree_figures.tcl flow/common/corners.tcl \
	  flow/common/hold.tcl flow/common/reports.tcl $(TOP_KIT) $(TOP_TIMING) $(TOP_CTS) \
	  $(TOP_CORNER_VIEWS) clock=$(TOP_CLOCK_LAYERS) adjustment=$(TOP_ROUTE_ADJUSTMENT)/$(TOP_CLOCK_ADJUSTMENT) passes=$(TOP_ROUTE_END_ITERATION) \
	  fill="$(TOP_FILL_CELLS)" trunk=$(TOP_TRUNK_LAYER) bank="$(TOP_BANK_INSERTION_SLOW)/$(TOP_BANK_INSERTION_FAST)" margins=$(TOP_ROUTE_SETUP_MARGIN)/$(TOP_ROUTE_SLEW_MARGIN)/$(TOP_HOLD_MARGIN) \
	  $(TOP_TRUNK_SETTINGS)
# The trunk alone, its sessions until the trunk check passes, then the other
# nets in a session of their own, since the router reads the design once,
# the trunk check and sessions again, then fill and the final views.
$(TOP_ROUTED): $(TOP)/route.stamp
	@$(call run,$(TOP_LOGS)/route.log,$(TOP_ENV) $(TOP_ROUTE_ENV) STAGE_INPUT=$(TOP_CTS) TRUNK_OUTPUT=$(TOP)/route/kaolin_smu_trunk.odb \
	  $(TOP_OPENROAD) flow/top/route.tcl)
	$(call top_trunk,route,$(TOP)/route/kaolin_smu_trunk.odb,$(TOP)/route/kaolin_smu_trunk_checked.odb)
	@$(call run,$(TOP_LOGS)/route_signal.log,$(TOP_ENV) $(TOP_ROUTE_ENV) STAGE_INPUT=$(TOP)/route/kaolin_smu_trunk_checked.odb \
	  STAGE_OUTPUT=$(TOP)/route/kaolin_smu.odb $(TOP_OPENROAD) flow/top/route_signal.tcl)
	$(call top_trunk,route_signal,$(TOP)/route/kaolin_smu.odb,$(TOP)/route/kaolin_smu_checked.odb)
	$(call top_finish,route,$(TOP)/route/kaolin_smu_checked.odb,$@)

# ECO rounds on the routed top, on extracted parasitics. The first starts
# from the route stage's database before fill, the second from the first's.
# The first repairs hold at aged SS in a session of that corner alone, the
# second at FF on fresh cells, to a margin: the route after the repair took
# top-22's last 1.6 ps at FF, and a third round to 3 ps closed it. Each
# round's markers are those of its own route; a trunk session's are not
# passed on.
TOP_ECO_FAST_HOLD_MARGIN := 3
TOP_ECO_SETTINGS = clock=$(TOP_CLOCK_LAYERS) adjustment=$(TOP_ROUTE_ADJUSTMENT)/$(TOP_CLOCK_ADJUSTMENT) passes=$(TOP_ROUTE_END_ITERATION) \
  fill="$(TOP_FILL_CELLS)" trunk=$(TOP_TRUNK_LAYER) bank="$(TOP_BANK_INSERTION_SLOW)/$(TOP_BANK_INSERTION_FAST)" margin=$(TOP_ECO_SETUP_MARGIN) bank_input=$(TOP_ECO_BANK_INPUT_MARGIN) clock_slew=$(TOP_ECO_CLOCK_SLEW) \
  $(TOP_TRUNK_SETTINGS)
TOP_ECO_SCRIPTS = flow/bank/eco_route.tcl flow/top/finish.tcl flow/top/corners.tcl flow/top/tree_figures.tcl flow/common/corners.tcl flow/common/hold.tcl flow/common/reports.tcl
TOP_ECO_RUN = $(TOP_ENV) $(TOP_ROUTE_ENV) SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) BANK_INPUT_MARGIN=$(TOP_ECO_BANK_INPUT_MARGIN) CLOCK_SLEW_TARGET=$(TOP_ECO_CLOCK_SLEW) $(TOP_OPENROAD) flow/top/eco.tcl
$(TOP)/eco.stamp: $(TOP_ROUTED) FORCE
	@$(STAMP) $@ flow/top/eco.tcl $(TOP_ECO_SCRIPTS) $(TOP_KIT) $(TOP_TIMING) $(TOP_CORNER_VIEWS) \
	  $(TOP)/route/kaolin_smu_checked.odb $(TOP)/routed/kaolin_smu.spef $(TOP)/reports/route_drc.rpt $(TOP_ECO_SETTINGS) hold=slow
$(TOP_ECO): $(TOP)/eco.stamp
	@$(call run,$(TOP_LOGS)/eco1.log,ECO_ROUND=1 ECO_HOLD_CORNER=slow SPEF_FILE=$(TOP)/routed/kaolin_smu.spef DRC_FILE=$(TOP)/reports/route_drc.rpt \
	  STAGE_INPUT=$(TOP)/route/kaolin_smu_checked.odb STAGE_OUTPUT=$(TOP)/eco/kaolin_smu_route.odb $(TOP_ECO_RUN))
	$(call top_trunk,eco1,$(TOP)/eco/kaolin_smu_route.odb,$(TOP)/eco/kaolin_smu_checked.odb)
	$(call top_finish,eco1,$(TOP)/eco/kaolin_smu_checked.odb,$@)
$(TOP)/eco2.stamp: $(TOP_ECO) FORCE
	@$(STAMP) $@ flow/top/eco.tcl $(TOP_ECO_SCRIPTS) $(TOP_KIT) $(TOP_TIMING) $(TOP_CORNER_VIEWS) \
	  $(TOP_ECO) $(TOP)/eco/kaolin_smu.spef $(TOP)/reports/eco1_drc.rpt $(TOP_ECO_SETTINGS) hold=$(TOP_ECO_FAST_HOLD_MARGIN)
$(TOP_ECO2): $(TOP)/eco2.stamp
	@$(call run,$(TOP_LOGS)/eco2.log,ECO_ROUND=2 ECO_HOLD_MARGIN=$(TOP_ECO_FAST_HOLD_MARGIN) SPEF_FILE=$(TOP)/eco/kaolin_smu.spef DRC_FILE=$(TOP)/reports/eco1_drc.rpt \
	  STAGE_INPUT=$(TOP_ECO) STAGE_OUTPUT=$(TOP)/eco2/kaolin_smu_route.odb $(TOP_ECO_RUN))
	$(call top_trunk,eco2,$(TOP)/eco2/kaolin_smu_route.odb,$(TOP)/eco2/kaolin_smu_checked.odb)
	$(call top_finish,eco2,$(TOP)/eco2/kaolin_smu_checked.odb,$@)

# A last stage sizes the drivers that the rounds leave over the slew limit
# and routes the leftover markers again.
$(TOP)/eco_slew.stamp: $(TOP_ECO2) FORCE
	@$(STAMP) $@ flow/top/eco_slew.tcl $(TOP_ECO_SCRIPTS) \
	  $(TOP_KIT) $(TOP_TIMING) $(TOP_CORNER_VIEWS) $(TOP_ECO2) $(TOP)/eco2/kaolin_smu.spef $(TOP)/reports/eco2_drc.rpt $(TOP_ECO_SETTINGS) slew=$(TOP_ECO_SLEW_TARGET)
$(TOP_FINAL): $(TOP)/eco_slew.stamp
	@$(call run,$(TOP_LOGS)/eco_slew.log,SPEF_FILE=$(TOP)/eco2/kaolin_smu.spef DRC_FILE=$(TOP)/reports/eco2_drc.rpt SLEW_TARGET=$(TOP_ECO_SLEW_TARGET) \
	  STAGE_INPUT=$(TOP_ECO2) STAGE_OUTPUT=$(TOP)/final/kaolin_smu_route.odb $(TOP_ENV) $(TOP_ROUTE_ENV) $(TOP_OPENROAD) flow/top/eco_slew.tcl)
	$(call top_trunk,eco_slew,$(TOP)/final/kaolin_smu_route.odb,$(TOP)/final/kaolin_smu_checked.odb)
	$(call top_finish,eco_slew,$(TOP)/final/kaolin_smu_checked.odb,$@)

# GDS
# The banks come in as the bank's own GDS, and the register file inside
# them has no layout, so its cell is let through the merge empty. Paths are
# absolute because the reader takes a relative LEF path from the DEF's folder.
# The bank's GDS is hashed into the stamp rather than named as a
# prerequisite, so that this rule never starts the bank's own stages.
TOP_BANK_GDS := build/bank/final/smu_bank.gds
TOP_STREAM_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(abspath $(TOP_VIEWS)/smu_bank.lef)
TOP_STREAM_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
  $(abspath $(TOP_BANK_GDS))
$(TOP)/gds.stamp: $(TOP_FINAL) FORCE
	@$(STAMP) $@ flow/common/stream.py $(TOP)/final/kaolin_smu.def $(TOP_VIEWS)/smu_bank.lef $(TOP_BANK_GDS)
$(TOP_GDS): $(TOP)/gds.stamp
	@$(call run,$(TOP_LOGS)/stream.log,taskset -c $(TOP_CPUS) klayout -zz -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd def_file=$(TOP)/final/kaolin_smu.def -rd lef_files="$(TOP_STREAM_LEFS)" -rd gds_files="$(TOP_STREAM_GDS)" \
	  -rd design=kaolin_smu -rd allow_empty=fakeregfile_128x64 -rd out_file=$@ -r flow/common/stream.py)
	@tail -n 2 $(TOP_LOGS)/stream.log

# Congestion estimate and the wires against tracks
$(TOP)/route_estimate.stamp: $(TOP_PLACE) FORCE
	@$(STAMP) $@ flow/top/route_estimate.tcl $(TOP_KIT) $(TOP_PLACE) layer=$(TOP_MAX_ROUTING_LAYER)
$(TOP_ROUTE_ESTIMATE): $(TOP)/route_estimate.stamp
	@$(call run,$(TOP_LOGS)/route_estimate.log,$(TOP_ENV) STAGE_INPUT=$(TOP_PLACE) STAGE_OUTPUT=$@ $(TOP_OPENROAD) flow/top/route_estimate.tcl)
	@sed -n '/Final congestion report/,/^Total/p' $(TOP_LOGS)/route_estimate.log > $(TOP)/reports/route_estimate.txt
	@cat $(TOP)/reports/route_estimate.txt

$(TOP)/reports/wires.txt: $(TOP_PLACE) flow/top/wires.tcl
	@$(call run,$(TOP_LOGS)/wires.log,$(TOP_ENV) STAGE_INPUT=$(TOP_PLACE) $(TOP_OPENROAD) flow/top/wires.tcl)
	@cat $@

# Layout pictures
top-image: $(TOP_PLACE)
	@$(call run,$(TOP_LOGS)/image.log,$(TOP_ENV) QT_QPA_PLATFORM=offscreen IMAGE_DB=$(TOP_PLACE) IMAGE_FILE=$(TOP)/place/kaolin_smu.png IMAGE_RESOLUTION=0.4 $(TOP_OPENROAD) flow/top/layout_image.tcl)
top-route-image: $(TOP_FINAL)
	@$(call run,$(TOP_LOGS)/route_image.log,$(TOP_ENV) QT_QPA_PLATFORM=offscreen IMAGE_DB=$(TOP_FINAL) IMAGE_FILE=$(TOP)/final/kaolin_smu.png IMAGE_RESOLUTION=0.4 IMAGE_KIND=route $(TOP_OPENROAD) flow/top/layout_image.tcl)

# Bump source points for sign-off's IR check, from the power grid. The
# output is committed, so that sign-off reads it from a clean checkout.
top-bump-sources: $(TOP_PDN) flow/top/bump_sources.tcl
	@$(call run,$(TOP_LOGS)/bump_sources.log,BANK_VIEWS=$(TOP_VIEWS) STAGE_INPUT=$(TOP_PDN) SOURCES_FILE=signoff/kaolin_smu.sources.toml \
	  taskset -c $(TOP_CPUS) openroad -no_init -exit flow/top/bump_sources.tcl)
	@tail -n 1 $(TOP_LOGS)/bump_sources.log
