# smu_bank flow. Usage: make bank-views (stages bank-synth, bank-floorplan,
# bank-pdn, bank-scan, bank-global-place, bank-stitch, bank-place, bank-cts,
# bank-route, bank-views), make bank-ci, bank-check-floorplan, bank-abstract,
# bank-image, bank-route-image, bank-signoff
include flow/common/common.mk

BANK := build/bank
BANK_LOGS := $(BANK)/logs

# Synthesis
BANK_RTL ?= rtl/smu_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/bank/*.sv))
BANK_PERIOD_PS := 1176

# Floorplan
# The outline is fixed at RTL freeze: the sign-off die of run bank-8. The
# floorplan check holds the built die and core to it and the synthesized
# area to the starting utilization.
BANK_DIE_WIDTH := 125.874
BANK_DIE_HEIGHT := 84.510
BANK_CORE_MARGIN := 1.08
BANK_UTILIZATION := 0.53
# A channel holds 14 um of rows, the least that gets taps, between two halos.
BANK_MACRO_CHANNEL := 16.2
BANK_MACRO_ROW_GAP := 10.8
BANK_MACRO_HALO := 1.08
BANK_MACRO_ORIENTATIONS := R0 MY
BANK_ROW_MIN_WIDTH := 14
BANK_TAP_DISTANCE := 25
BANK_MAX_ROUTING_LAYER := M6

# Power grid
BANK_STRAP_PITCH := 5.4
BANK_MACRO_STRAP_PITCH := 2.7

# Scan
BANK_SCAN_CHAINS := 12
BANK_SCAN_CHAIN_LIMIT := 450

# Placement
BANK_SDC := constraints/smu_bank.sdc
BANK_PLACE_DENSITY := 0.70
BANK_PLACE_PAD := 0
BANK_IMAGE_RESOLUTION := 0.25

# Clock tree
BANK_CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_L
BANK_CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
BANK_CTS_CLUSTER_SIZE := 20
BANK_CTS_CLUSTER_DIAMETER := 30
# The macros are clocked this many ps ahead of the flops' mean (late, at SS).
BANK_MACRO_OFFSET := 60
BANK_MACRO_CLOCK_BUFFER := BUFx8_ASAP7_75t_L
BANK_MACRO_TAP_BUFFER := BUFx6f_ASAP7_75t_L
BANK_MACRO_TAP_RADIUS := 80
BANK_SETUP_MARGIN := 0
BANK_HOLD_MARGIN := 12

# Routing
BANK_CLOCK_LAYERS := M5-M6
BANK_ROUTE_ADJUSTMENT := 0.25
BANK_ROUTE_END_ITERATION := 20
# Repair may leave SLVT cells, whose rows need SLVT fill (DPL-0050).
BANK_FILL_CELLS := FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# ECO on the routed bank
BANK_PORT_BUFFER := BUFx2_ASAP7_75t_L

BANK_ENV = DESIGN=smu_bank BUILD_DIR=$(BANK) $(FLOW_CORNER) \
  RTL_FILES="$(BANK_RTL)" CLOCK_PERIOD_PS=$(BANK_PERIOD_PS) \
  DIE_WIDTH=$(BANK_DIE_WIDTH) DIE_HEIGHT=$(BANK_DIE_HEIGHT) CORE_MARGIN=$(BANK_CORE_MARGIN) CORE_UTILIZATION=$(BANK_UTILIZATION) \
  MACRO_CHANNEL=$(BANK_MACRO_CHANNEL) MACRO_ROW_GAP=$(BANK_MACRO_ROW_GAP) MACRO_HALO=$(BANK_MACRO_HALO) \
  MACRO_ORIENTATIONS="$(BANK_MACRO_ORIENTATIONS)" ROW_MIN_WIDTH=$(BANK_ROW_MIN_WIDTH) \
  TAP_DISTANCE=$(BANK_TAP_DISTANCE) MAX_ROUTING_LAYER=$(BANK_MAX_ROUTING_LAYER) \
  PDN_STRAP_PITCH=$(BANK_STRAP_PITCH) PDN_MACRO_STRAP_PITCH=$(BANK_MACRO_STRAP_PITCH) \
  SCAN_CHAINS=$(BANK_SCAN_CHAINS) SCAN_CHAIN_LIMIT=$(BANK_SCAN_CHAIN_LIMIT) SDC_FILE=$(BANK_SDC) \
  PLACE_DENSITY=$(BANK_PLACE_DENSITY) PLACE_PAD=$(BANK_PLACE_PAD)

BANK_CTS_ENV = CTS_ROOT_BUFFER=$(BANK_CTS_ROOT_BUFFER) CTS_BUFFERS="$(BANK_CTS_BUFFERS)" \
  CTS_CLUSTER_SIZE=$(BANK_CTS_CLUSTER_SIZE) CTS_CLUSTER_DIAMETER=$(BANK_CTS_CLUSTER_DIAMETER) \
  MACRO_OFFSET=$(BANK_MACRO_OFFSET) MACRO_CLOCK_BUFFER=$(BANK_MACRO_CLOCK_BUFFER) MACRO_TAP_BUFFER=$(BANK_MACRO_TAP_BUFFER) \
  MACRO_TAP_RADIUS=$(BANK_MACRO_TAP_RADIUS) SETUP_MARGIN=$(BANK_SETUP_MARGIN) HOLD_MARGIN=$(BANK_HOLD_MARGIN)
BANK_ROUTE_ENV = CLOCK_LAYERS=$(BANK_CLOCK_LAYERS) ROUTE_ADJUSTMENT=$(BANK_ROUTE_ADJUSTMENT) \
  ROUTE_END_ITERATION=$(BANK_ROUTE_END_ITERATION) FILL_CELLS="$(BANK_FILL_CELLS)" SETUP_MARGIN=$(BANK_SETUP_MARGIN) HOLD_MARGIN=$(BANK_HOLD_MARGIN)

BANK_KIT = flow/common/kit.tcl
BANK_TIMING = $(BANK_SDC) constraints/long_life_grade.tcl

.PHONY: bank-synth bank-floorplan bank-pdn bank-scan bank-global-place bank-stitch bank-place bank-cts bank-route bank-eco bank-views bank-signoff bank-ci bank-check-floorplan bank-check-floorplan-bad bank-abstract bank-image bank-route-image

BANK_SYNTH := $(BANK)/synth/smu_bank.v
BANK_FLOORPLAN := $(BANK)/floorplan/smu_bank.odb
BANK_PDN := $(BANK)/pdn/smu_bank.odb
BANK_SCAN := $(BANK)/scan/smu_bank.odb
BANK_GLOBAL_PLACE := $(BANK)/global_place/smu_bank.odb
BANK_STITCH := $(BANK)/stitch/smu_bank.odb
BANK_CHAINS := $(BANK)/scan/chains.txt
BANK_PLACE := $(BANK)/place/smu_bank.odb
BANK_CTS := $(BANK)/cts/smu_bank.odb
BANK_ROUTED := $(BANK)/routed/smu_bank.odb
BANK_FINAL := $(BANK)/final/smu_bank.odb
BANK_GDS := $(BANK)/final/smu_bank.gds

bank-synth: $(BANK_SYNTH)
bank-floorplan: $(BANK_FLOORPLAN)
bank-pdn: $(BANK_PDN)
bank-scan: $(BANK_SCAN)
bank-global-place: $(BANK_GLOBAL_PLACE)
bank-stitch: $(BANK_STITCH)
bank-place: $(BANK_PLACE)
bank-cts: $(BANK_CTS)
bank-route: $(BANK_ROUTED)
bank-eco: $(BANK_GDS)

# Stages
$(BANK)/synth.stamp: FORCE
	@$(STAMP) $@ flow/common/synth.tcl $(BANK_KIT) $(BANK_RTL) period=$(BANK_PERIOD_PS)
$(BANK_SYNTH): $(BANK)/synth.stamp
	@$(call run,$(BANK_LOGS)/synth.log,$(BANK_ENV) STAGE_OUTPUT=$@ $(YOSYS) flow/common/synth.tcl)
	@cat $(BANK)/reports/synth_summary.txt

$(BANK)/floorplan.stamp: $(BANK_SYNTH) FORCE
	@$(STAMP) $@ flow/bank/floorplan.tcl $(BANK_KIT) $(BANK_SYNTH) \
	  die=$(BANK_DIE_WIDTH)x$(BANK_DIE_HEIGHT) margin=$(BANK_CORE_MARGIN) \
	  channel=$(BANK_MACRO_CHANNEL) gap=$(BANK_MACRO_ROW_GAP) halo=$(BANK_MACRO_HALO) \
	  row=$(BANK_ROW_MIN_WIDTH) tap=$(BANK_TAP_DISTANCE) layer=$(BANK_MAX_ROUTING_LAYER)
$(BANK_FLOORPLAN): $(BANK)/floorplan.stamp
	@$(call run,$(BANK_LOGS)/floorplan.log,$(BANK_ENV) STAGE_INPUT=$(BANK_SYNTH) STAGE_OUTPUT=$@ $(OPENROAD) flow/bank/floorplan.tcl)
	@cat $(BANK)/reports/floorplan.txt

$(BANK)/pdn.stamp: $(BANK_FLOORPLAN) FORCE
	@$(STAMP) $@ flow/bank/pdn.tcl $(BANK_KIT) $(BANK_FLOORPLAN) \
	  pitch=$(BANK_STRAP_PITCH) macro=$(BANK_MACRO_STRAP_PITCH) halo=$(BANK_MACRO_HALO)
$(BANK_PDN): $(BANK)/pdn.stamp
	@$(call run,$(BANK_LOGS)/pdn.log,$(BANK_ENV) STAGE_INPUT=$(BANK_FLOORPLAN) STAGE_OUTPUT=$@ $(OPENROAD) flow/bank/pdn.tcl)

$(BANK)/scan.stamp: $(BANK_PDN) FORCE
	@$(STAMP) $@ flow/common/scan.tcl $(BANK_KIT) $(BANK_PDN) chains=$(BANK_SCAN_CHAINS)
$(BANK_SCAN): $(BANK)/scan.stamp
	@$(call run,$(BANK_LOGS)/scan.log,$(BANK_ENV) STAGE_INPUT=$(BANK_PDN) STAGE_OUTPUT=$@ $(OPENROAD) flow/common/scan.tcl)
	@cat $(BANK)/reports/scan.txt

$(BANK)/global_place.stamp: $(BANK_SCAN) FORCE
	@$(STAMP) $@ flow/common/global_place.tcl $(BANK_KIT) $(BANK_TIMING) $(BANK_SCAN) \
	  density=$(BANK_PLACE_DENSITY) pad=$(BANK_PLACE_PAD) layer=$(BANK_MAX_ROUTING_LAYER)
$(BANK_GLOBAL_PLACE): $(BANK)/global_place.stamp
	@$(call run,$(BANK_LOGS)/global_place.log,$(BANK_ENV) STAGE_INPUT=$(BANK_SCAN) STAGE_OUTPUT=$@ $(OPENROAD) flow/common/global_place.tcl)
	@cat $(BANK)/reports/global_place.txt

$(BANK)/stitch.stamp: $(BANK_GLOBAL_PLACE) FORCE
	@$(STAMP) $@ flow/common/stitch.tcl flow/common/chain_order.tcl $(BANK_KIT) $(BANK_TIMING) $(BANK_GLOBAL_PLACE) \
	  chains=$(BANK_SCAN_CHAINS) limit=$(BANK_SCAN_CHAIN_LIMIT)
$(BANK_STITCH): $(BANK)/stitch.stamp
	@$(call run,$(BANK_LOGS)/stitch.log,$(BANK_ENV) CHAIN_FILE=$(BANK_CHAINS) STAGE_INPUT=$(BANK_GLOBAL_PLACE) STAGE_OUTPUT=$@ $(OPENROAD) flow/common/stitch.tcl)
	@cat $(BANK)/reports/stitch.txt

$(BANK)/place.stamp: $(BANK_STITCH) FORCE
	@$(STAMP) $@ flow/common/detail_place.tcl $(BANK_KIT) $(BANK_TIMING) $(BANK_STITCH) \
	  layer=$(BANK_MAX_ROUTING_LAYER)
$(BANK_PLACE): $(BANK)/place.stamp
	@$(call run,$(BANK_LOGS)/place.log,$(BANK_ENV) STAGE_INPUT=$(BANK_STITCH) STAGE_OUTPUT=$@ $(OPENROAD) flow/common/detail_place.tcl)
	@cat $(BANK)/reports/place.txt $(BANK)/reports/place_cells.txt

$(BANK)/cts.stamp: $(BANK_PLACE) FORCE
	@$(STAMP) $@ flow/bank/cts.tcl flow/common/hold_slow.tcl flow/common/corners.tcl flow/common/hold.tcl flow/common/reports.tcl $(BANK_KIT) $(BANK_TIMING) $(BANK_PLACE) \
	  root=$(BANK_CTS_ROOT_BUFFER) buffers="$(BANK_CTS_BUFFERS)" cluster=$(BANK_CTS_CLUSTER_SIZE)/$(BANK_CTS_CLUSTER_DIAMETER) \
	  offset=$(BANK_MACRO_OFFSET) macro_buffer=$(BANK_MACRO_CLOCK_BUFFER) tap_buffer=$(BANK_MACRO_TAP_BUFFER) radius=$(BANK_MACRO_TAP_RADIUS) \
	  margins=$(BANK_SETUP_MARGIN)/$(BANK_HOLD_MARGIN)
# Hold at SS is repaired last, in a session with that corner alone.
$(BANK_CTS): $(BANK)/cts.stamp
	@$(call run,$(BANK_LOGS)/cts.log,$(BANK_ENV) $(BANK_CTS_ENV) STAGE_INPUT=$(BANK_PLACE) STAGE_OUTPUT=$(BANK)/cts/smu_bank_tree.odb $(OPENROAD) flow/bank/cts.tcl)
	@$(call run,$(BANK_LOGS)/hold_slow.log,$(BANK_ENV) HOLD_MARGIN=$(BANK_HOLD_MARGIN) STAGE_INPUT=$(BANK)/cts/smu_bank_tree.odb STAGE_OUTPUT=$@ $(OPENROAD) flow/common/hold_slow.tcl)
	@cat $(BANK)/reports/cts_tree.txt $(BANK)/reports/cts.txt $(BANK)/reports/hold_slow.txt

# Trunk sessions after every route: the trunk check on the routed database
# before fill, and trunk sessions until it passes (flow/common/trunk_rounds.sh).
# bank_trunk NAME INPUT OUTPUT: logs/NAME_trunk.log, work folder trunk_rounds_NAME.
BANK_TRUNK_FENCE := M3 0.034 M4 0.08
BANK_TRUNK_SETTINGS = $(TRUNK_SCRIPTS) trunk_sessions=$(TRUNK_SESSIONS) $(TRUNK_FENCE) fence="$(BANK_TRUNK_FENCE)"
BANK_TRUNK_ROUNDS = CHECK_OPENROAD="$(TRUNK_CHECK_OPENROAD)" ROUTE_OPENROAD="$(ROUTE_OPENROAD)" \
  TRUNK_LAYERS="M5 M6" CLOCK_PORTS=clk_core TREE_BLOCKS= HOLE_MARGINS="$(BANK_TRUNK_FENCE)" $(TRUNK_FENCE) flow/common/trunk_rounds.sh
define bank_trunk
@$(call run,$(BANK_LOGS)/$(1)_trunk.log,$(BANK_TRUNK_ROUNDS) $(2) $(3) $(BANK)/trunk_rounds_$(1) $(TRUNK_SESSIONS))
@grep '^trunk_rounds\|^check_trunk' $(BANK_LOGS)/$(1)_trunk.log
endef
# bank_finish PREFIX INPUT OUTPUT: fill, final database, extraction, reports
define bank_finish
@$(call run,$(BANK_LOGS)/$(1)_finish.log,$(BANK_ENV) $(BANK_ROUTE_ENV) REPORT_PREFIX=$(1) STAGE_INPUT=$(2) STAGE_OUTPUT=$(3) \
	  $(ROUTE_OPENROAD) flow/bank/finish.tcl)
@cat $(BANK)/reports/$(1).txt
endef

$(BANK)/route.stamp: $(BANK_CTS) FORCE
	@$(STAMP) $@ flow/bank/route.tcl flow/bank/route_signal.tcl flow/bank/finish.tcl flow/common/corners.tcl flow/common/hold.tcl flow/common/reports.tcl \
	  $(BANK_KIT) $(BANK_TIMING) $(BANK_CTS) clock=$(BANK_CLOCK_LAYERS) adjustment=$(BANK_ROUTE_ADJUSTMENT) passes=$(BANK_ROUTE_END_ITERATION) \
	  fill="$(BANK_FILL_CELLS)" margins=$(BANK_SETUP_MARGIN)/$(BANK_HOLD_MARGIN) $(BANK_TRUNK_SETTINGS)
# The trunk alone, its sessions until the trunk check passes, then the other
# nets in a session of their own, since the router reads the design once,
# the trunk check and sessions again, then fill and the final views.
$(BANK_ROUTED): $(BANK)/route.stamp
	@$(call run,$(BANK_LOGS)/route.log,$(BANK_ENV) $(BANK_ROUTE_ENV) STAGE_INPUT=$(BANK_CTS) TRUNK_OUTPUT=$(BANK)/route/smu_bank_trunk.odb \
	  $(ROUTE_OPENROAD) flow/bank/route.tcl)
	$(call bank_trunk,route,$(BANK)/route/smu_bank_trunk.odb,$(BANK)/route/smu_bank_trunk_checked.odb)
	@$(call run,$(BANK_LOGS)/route_signal.log,$(BANK_ENV) $(BANK_ROUTE_ENV) STAGE_INPUT=$(BANK)/route/smu_bank_trunk_checked.odb \
	  STAGE_OUTPUT=$(BANK)/route/smu_bank.odb $(ROUTE_OPENROAD) flow/bank/route_signal.tcl)
	$(call bank_trunk,route_signal,$(BANK)/route/smu_bank.odb,$(BANK)/route/smu_bank_checked.odb)
	$(call bank_finish,route,$(BANK)/route/smu_bank_checked.odb,$@)

# ECO rounds on the routed bank. The first starts from the route stage's
# database before fill, and each later one from the round before. A last
# stage takes the drivers that repair_design leaves over the slew limit.
BANK_ECO := $(BANK)/eco/smu_bank.odb
BANK_ECO2 := $(BANK)/eco2/smu_bank.odb
BANK_ECO_SETTINGS = clock=$(BANK_CLOCK_LAYERS) adjustment=$(BANK_ROUTE_ADJUSTMENT) passes=$(BANK_ROUTE_END_ITERATION) \
  fill="$(BANK_FILL_CELLS)" margins=$(BANK_SETUP_MARGIN)/$(BANK_HOLD_MARGIN) port_buffer=$(BANK_PORT_BUFFER)
BANK_ECO_RUN = $(BANK_ENV) $(BANK_ROUTE_ENV) PORT_BUFFER=$(BANK_PORT_BUFFER) $(ROUTE_OPENROAD) flow/bank/eco.tcl
BANK_ECO_SCRIPTS = flow/bank/eco_route.tcl flow/bank/finish.tcl flow/common/corners.tcl flow/common/hold.tcl flow/common/reports.tcl $(BANK_KIT) $(BANK_TIMING)
$(BANK)/eco.stamp: $(BANK_ROUTED) FORCE
	@$(STAMP) $@ flow/bank/eco.tcl $(BANK_ECO_SCRIPTS) \
	  $(BANK)/route/smu_bank_checked.odb $(BANK)/routed/smu_bank.spef $(BANK_ECO_SETTINGS) $(BANK_TRUNK_SETTINGS)
$(BANK_ECO): $(BANK)/eco.stamp
	@$(call run,$(BANK_LOGS)/eco1.log,ECO_ROUND=1 SPEF_FILE=$(BANK)/routed/smu_bank.spef \
	  STAGE_INPUT=$(BANK)/route/smu_bank_checked.odb STAGE_OUTPUT=$(BANK)/eco/smu_bank_route.odb $(BANK_ECO_RUN))
	$(call bank_trunk,eco1,$(BANK)/eco/smu_bank_route.odb,$(BANK)/eco/smu_bank_checked.odb)
	$(call bank_finish,eco1,$(BANK)/eco/smu_bank_checked.odb,$@)
$(BANK)/eco2.stamp: $(BANK_ECO) FORCE
	@$(STAMP) $@ flow/bank/eco.tcl $(BANK_ECO_SCRIPTS) \
	  $(BANK_ECO) $(BANK)/eco/smu_bank.spef $(BANK_ECO_SETTINGS) $(BANK_TRUNK_SETTINGS)
$(BANK_ECO2): $(BANK)/eco2.stamp
	@$(call run,$(BANK_LOGS)/eco2.log,ECO_ROUND=2 SPEF_FILE=$(BANK)/eco/smu_bank.spef \
	  STAGE_INPUT=$(BANK_ECO) STAGE_OUTPUT=$(BANK)/eco2/smu_bank_route.odb $(BANK_ECO_RUN))
	$(call bank_trunk,eco2,$(BANK)/eco2/smu_bank_route.odb,$(BANK)/eco2/smu_bank_checked.odb)
	$(call bank_finish,eco2,$(BANK)/eco2/smu_bank_checked.odb,$@)
# The slew stage also takes drivers within BANK_SLEW_ECO_MARGIN (ps) of the
# data slew limit, which is read from the grade's constraints.
BANK_DATA_SLEW_LIMIT := $(shell sed -n 's/^set_max_transition \([0-9.]*\) \[current_design\]$$/\1/p' constraints/long_life_grade.tcl)
BANK_SLEW_ECO_MARGIN := 3
$(BANK)/eco_slew.stamp: $(BANK_ECO2) FORCE
	@$(STAMP) $@ flow/bank/eco_slew.tcl $(BANK_ECO_SCRIPTS) \
	  $(BANK_ECO2) $(BANK)/eco2/smu_bank.spef $(BANK_ECO_SETTINGS) $(BANK_TRUNK_SETTINGS) slew_margin=$(BANK_DATA_SLEW_LIMIT)/$(BANK_SLEW_ECO_MARGIN)
$(BANK_FINAL): $(BANK)/eco_slew.stamp
	@$(call run,$(BANK_LOGS)/eco_slew.log,$(BANK_ENV) $(BANK_ROUTE_ENV) SPEF_FILE=$(BANK)/eco2/smu_bank.spef \
	  DATA_SLEW_LIMIT=$(BANK_DATA_SLEW_LIMIT) SLEW_ECO_MARGIN=$(BANK_SLEW_ECO_MARGIN) \
	  STAGE_INPUT=$(BANK_ECO2) STAGE_OUTPUT=$(BANK)/final/smu_bank_route.odb $(ROUTE_OPENROAD) flow/bank/eco_slew.tcl)
	$(call bank_trunk,eco_slew,$(BANK)/final/smu_bank_route.odb,$(BANK)/final/smu_bank_checked.odb)
	$(call bank_finish,eco_slew,$(BANK)/final/smu_bank_checked.odb,$@)

# The register file has no layout in the platform, so its cell is let
# through the merge empty and sign-off reads it as a black box.
BANK_STREAM_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
BANK_STREAM_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
$(BANK_GDS): $(BANK_FINAL) flow/common/stream.py
	@$(call run,$(BANK_LOGS)/stream.log,taskset -c $(FLOW_CPUS) klayout -zz -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd def_file=$(BANK)/final/smu_bank.def -rd lef_files="$(BANK_STREAM_LEFS)" -rd gds_files="$(BANK_STREAM_GDS)" \
	  -rd design=smu_bank -rd allow_empty=fakeregfile_128x64 -rd out_file=$@ -r flow/common/stream.py)
	@tail -n 2 $(BANK_LOGS)/stream.log

# Landing checks, through global placement
bank-ci: $(BANK_GLOBAL_PLACE)
	@$(call run,$(BANK_LOGS)/ci_checks.log,$(BANK_ENV) CHECK_DB=$(BANK_GLOBAL_PLACE) $(OPENROAD) flow/common/ci_checks.tcl)
	@tail -n 1 $(BANK_LOGS)/ci_checks.log
	@$(call run,$(BANK_LOGS)/check_floorplan.log,$(BANK_ENV) CHECK_DB=$(BANK_GLOBAL_PLACE) $(OPENROAD) scripts/check_floorplan.tcl)
	@tail -n 1 $(BANK_LOGS)/check_floorplan.log

# Floorplan and scan targets on the placed bank
bank-check-floorplan: $(BANK_PLACE)
	@$(call run,$(BANK_LOGS)/check_floorplan_place.log,$(BANK_ENV) CHECK_DB=$(BANK_PLACE) $(OPENROAD) scripts/check_floorplan.tcl)
	@tail -n 1 $(BANK_LOGS)/check_floorplan_place.log

# The same check on a copy whose die is one site wider than the frozen outline
define bank_widen_die
read_db $$::env(SOURCE_DB)
set block [ord::get_db_block]
set die [$$block getDieArea]
$$block setDieArea [odb::new_Rect [$$die xMin] [$$die yMin] [expr {[$$die xMax] + 54 * [$$block getDbUnitsPerMicron] / 1000}] [$$die yMax]]
write_db $$::env(BAD_DB)
endef

$(BANK)/checks_bad:
	mkdir -p $@

$(BANK)/checks_bad/widen_die.tcl: flow/bank.mk | $(BANK)/checks_bad
	$(file >$@,$(bank_widen_die))

bank-check-floorplan-bad: $(BANK_PLACE) $(BANK)/checks_bad/widen_die.tcl
	@$(call run,$(BANK)/checks_bad/widen_die.log,SOURCE_DB=$(BANK_PLACE) BAD_DB=$(BANK)/checks_bad/smu_bank_wide.odb $(OPENROAD) $(BANK)/checks_bad/widen_die.tcl)
	@$(call own_bad,$(BANK)/checks_bad/check_floorplan.log,$(BANK_ENV) CHECK_DB=$(BANK)/checks_bad/smu_bank_wide.odb $(OPENROAD) scripts/check_floorplan.tcl,^FAIL outline)

# Views for the top, one session a corner
BANK_CORNERS := SS TT FF
BANK_VIEW_DIR := $(BANK)
BANK_VIEWS := $(BANK_VIEW_DIR)/smu_bank.lef $(foreach corner,$(BANK_CORNERS),$(BANK_VIEW_DIR)/smu_bank_$(corner).lib)
bank-abstract: $(BANK_VIEWS)
$(BANK_VIEW_DIR)/smu_bank.lef: $(BANK_VIEW_DIR)/smu_bank_SS.lib
$(BANK)/abstract.stamp: $(BANK_PLACE) FORCE
	@$(STAMP) $@ flow/common/abstract.tcl $(BANK_KIT) $(BANK_TIMING) $(BANK_PLACE)
$(BANK_VIEW_DIR)/smu_bank_%.lib: $(BANK)/abstract.stamp
	@mkdir -p $(BANK_VIEW_DIR)
	@$(call run,$(BANK_LOGS)/abstract_$*.log,$(BANK_ENV) SIGNOFF_CORNER=$* VIEW_CORNER=$* VIEW_DIR=$(BANK_VIEW_DIR) STAGE_INPUT=$(BANK_PLACE) $(OPENROAD) flow/common/abstract.tcl)

# Layout picture
bank-image: $(BANK_PLACE)
	@$(call run,$(BANK_LOGS)/image.log,$(BANK_ENV) QT_QPA_PLATFORM=offscreen IMAGE_DB=$(BANK_PLACE) IMAGE_FILE=$(BANK)/place.png IMAGE_RESOLUTION=$(BANK_IMAGE_RESOLUTION) $(OPENROAD) flow/common/layout_image.tcl)
bank-route-image: $(BANK_FINAL)
	@$(call run,$(BANK_LOGS)/route_image.log,$(BANK_ENV) QT_QPA_PLATFORM=offscreen IMAGE_DB=$(BANK_FINAL) IMAGE_FILE=$(BANK)/final.png IMAGE_RESOLUTION=$(BANK_IMAGE_RESOLUTION) $(OPENROAD) flow/common/layout_image.tcl)

# Views of the routed bank for the top, one session a corner
# write_timing_model leaves the long-life grade out, and the top derates only
# delay arcs, so each view's setup and hold arcs are then taken from flat
# timing of the routed bank at that corner's grade (flow/bank/graded_checks.py).
BANK_ROUTED_VIEW_DIR := $(BANK)/views
BANK_WRITTEN_VIEW_DIR := $(BANK)/views_written
BANK_ROUTED_VIEWS := $(BANK_ROUTED_VIEW_DIR)/smu_bank.lef $(foreach corner,$(BANK_CORNERS),$(BANK_ROUTED_VIEW_DIR)/smu_bank_$(corner).lib)
BANK_STA = taskset -c $(FLOW_CPUS) sta -threads $(FLOW_THREADS) -no_init -exit
bank-views: $(BANK_ROUTED_VIEWS)
$(BANK_ROUTED_VIEW_DIR)/smu_bank.lef: $(BANK_ROUTED_VIEW_DIR)/smu_bank_SS.lib
$(BANK)/views.stamp: $(BANK_FINAL) FORCE
	@$(STAMP) $@ flow/common/views.tcl scripts/views_bank_timing.tcl flow/bank/graded_checks.py $(BANK_KIT) $(BANK_TIMING) \
	  $(BANK_FINAL) $(BANK)/final/smu_bank.spef $(BANK)/final/smu_bank.v
$(BANK_ROUTED_VIEW_DIR)/smu_bank_%.lib: $(BANK)/views.stamp
	@mkdir -p $(BANK_ROUTED_VIEW_DIR) $(BANK_WRITTEN_VIEW_DIR)
	@$(call run,$(BANK_LOGS)/views_$*.log,$(BANK_ENV) SIGNOFF_CORNER=$* VIEW_CORNER=$* VIEW_DIR=$(BANK_WRITTEN_VIEW_DIR) LEF_DIR=$(BANK_ROUTED_VIEW_DIR) \
	  SPEF_FILE=$(BANK)/final/smu_bank.spef STAGE_INPUT=$(BANK_FINAL) $(OPENROAD) flow/common/views.tcl)
	@$(call run,$(BANK_LOGS)/views_flat_$*.log,SIGNOFF_MODE=func SIGNOFF_CORNER=$* BANK_NETLIST=$(BANK)/final/smu_bank.v \
	  BANK_SPEF=$(BANK)/final/smu_bank.spef BANK_SDC=$(BANK_SDC) FLAT_TABLE=$(BANK_WRITTEN_VIEW_DIR)/flat_$*.txt \
	  $(BANK_STA) scripts/views_bank_timing.tcl)
	@python3 flow/bank/graded_checks.py --liberty $(BANK_WRITTEN_VIEW_DIR)/smu_bank_$*.lib \
	  --flat $(BANK_WRITTEN_VIEW_DIR)/flat_$*.txt --corner $* --out $@

# Sign-off of the routed bank
BANK_SIGNOFF_GROUPS ?= logic,timing,layout,decks
bank-signoff: $(BANK_GDS) $(BANK_ROUTED_VIEWS)
	taskset -c $(FLOW_CPUS) signoff run signoff/smu_bank.toml -j $(FLOW_THREADS) --only $(BANK_SIGNOFF_GROUPS) --out build/signoff/smu_bank
