# kaolin_smu flow. Usage: make top-place (stages top-synth, top-floorplan,
# top-pdn, top-scan, top-place), then make top-route-estimate and top-wires
include flow/common/common.mk

TOP := build/top
TOP_LOGS := $(TOP)/logs

# The top runs on its own four cores.
TOP_CPUS ?= 0,12-14
TOP_THREADS ?= 4
TOP_YOSYS = TMPDIR=/tmp TERM=xterm taskset -c $(TOP_CPUS) yosys -q -c
TOP_OPENROAD = taskset -c $(TOP_CPUS) openroad -threads $(TOP_THREADS) -no_init -exit

# Bank views
# Until the placed bank's views exist (make bank-abstract), the top uses an
# estimate of the same outline and pins. TOP_BANK_VIEWS=placed switches, and
# then takes the bank's files as they stand, without rebuilding the bank.
TOP_BANK_VIEWS ?= estimate
ifeq ($(TOP_BANK_VIEWS),placed)
TOP_VIEWS := build/bank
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
TOP_STRIP_WIDTH := 10.044
TOP_SPINE_WIDTH := 40.014
TOP_CHANNEL_HEIGHT := 9.99
TOP_EDGE_MARGIN := 4.05
TOP_EAST_MARGIN := 1.026
TOP_BANK_HALO := 1.08
TOP_ROW_MIN_WIDTH := 14
TOP_TAP_DISTANCE := 25
TOP_MAX_ROUTING_LAYER := M7

# Scan
TOP_SCAN_CHAINS := 17

# Placement
TOP_SDC := constraints/kaolin_smu.sdc
TOP_PLACE_DENSITY := 0.55

TOP_ENV = DESIGN=kaolin_smu BUILD_DIR=$(TOP) BANK_VIEWS=$(TOP_VIEWS) $(FLOW_CORNER) \
  RTL_FILES="$(TOP_RTL)" CLOCK_PERIOD_PS=$(TOP_PERIOD_PS) \
  STRIP_WIDTH=$(TOP_STRIP_WIDTH) SPINE_WIDTH=$(TOP_SPINE_WIDTH) CHANNEL_HEIGHT=$(TOP_CHANNEL_HEIGHT) \
  EDGE_MARGIN=$(TOP_EDGE_MARGIN) EAST_MARGIN=$(TOP_EAST_MARGIN) BANK_HALO=$(TOP_BANK_HALO) ROW_MIN_WIDTH=$(TOP_ROW_MIN_WIDTH) \
  TAP_DISTANCE=$(TOP_TAP_DISTANCE) MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER) \
  SCAN_CHAINS=$(TOP_SCAN_CHAINS) SDC_FILE=$(TOP_SDC) PLACE_DENSITY=$(TOP_PLACE_DENSITY)

TOP_KIT = flow/common/kit.tcl flow/top/views.tcl

TOP_SYNTH := $(TOP)/synth/kaolin_smu.v
TOP_FLOORPLAN := $(TOP)/floorplan/kaolin_smu.odb
TOP_PDN := $(TOP)/pdn/kaolin_smu.odb
TOP_SCAN := $(TOP)/scan/kaolin_smu.odb
TOP_GLOBAL_PLACE := $(TOP)/global_place/kaolin_smu.odb
TOP_PLACE := $(TOP)/place/kaolin_smu.odb
TOP_ROUTE_ESTIMATE := $(TOP)/route_estimate/kaolin_smu.odb
TOP_TIMING = $(TOP_SDC) constraints/long_life_grade.tcl

.PHONY: top-views top-synth top-floorplan top-pdn top-scan top-global-place top-place top-route-estimate top-wires top-image

top-views: $(TOP_VIEW_FILES)
top-synth: $(TOP_SYNTH)
top-floorplan: $(TOP_FLOORPLAN)
top-pdn: $(TOP_PDN)
top-scan: $(TOP_SCAN)
top-global-place: $(TOP_GLOBAL_PLACE)
top-place: $(TOP_PLACE)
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
	  strip=$(TOP_STRIP_WIDTH) spine=$(TOP_SPINE_WIDTH) channel=$(TOP_CHANNEL_HEIGHT) margin=$(TOP_EDGE_MARGIN) east=$(TOP_EAST_MARGIN) \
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

$(TOP)/place.stamp: $(TOP_GLOBAL_PLACE) FORCE
	@$(STAMP) $@ flow/top/place.tcl $(TOP_KIT) $(TOP_TIMING) $(TOP_GLOBAL_PLACE) $(TOP_VIEWS)/smu_bank_SS.lib \
	  layer=$(TOP_MAX_ROUTING_LAYER)
$(TOP_PLACE): $(TOP)/place.stamp
	@$(call run,$(TOP_LOGS)/place.log,$(TOP_ENV) STAGE_INPUT=$(TOP_GLOBAL_PLACE) STAGE_OUTPUT=$@ $(TOP_OPENROAD) flow/top/place.tcl)
	@cat $(TOP)/reports/place.txt $(TOP)/reports/place_cells.txt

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

# Layout picture
top-image: $(TOP_PLACE)
	@$(call run,$(TOP_LOGS)/image.log,$(TOP_ENV) QT_QPA_PLATFORM=offscreen IMAGE_DB=$(TOP_PLACE) IMAGE_FILE=$(TOP)/place/kaolin_smu.png IMAGE_RESOLUTION=0.4 $(TOP_OPENROAD) flow/top/layout_image.tcl)
