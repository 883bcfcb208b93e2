# smu_bank flow. Usage: make bank-place (stages bank-synth, bank-floorplan,
# bank-pdn, bank-scan, bank-global-place, bank-place), make bank-ci,
# bank-check-floorplan, bank-abstract, bank-image
include flow/common/common.mk

BANK := build/bank
BANK_LOGS := $(BANK)/logs

# Synthesis
BANK_RTL ?= rtl/smu_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/bank/*.sv))
BANK_PERIOD_PS := 1176

# Floorplan
BANK_UTILIZATION := 0.53
BANK_ASPECT := 1.5
BANK_CORE_MARGIN := 1.08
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

# Placement
BANK_SDC := constraints/smu_bank.sdc
BANK_PLACE_DENSITY := 0.70
BANK_PLACE_PAD := 0
BANK_IMAGE_RESOLUTION := 0.25

BANK_ENV = DESIGN=smu_bank BUILD_DIR=$(BANK) $(FLOW_CORNER) \
  RTL_FILES="$(BANK_RTL)" CLOCK_PERIOD_PS=$(BANK_PERIOD_PS) \
  CORE_UTILIZATION=$(BANK_UTILIZATION) CORE_ASPECT=$(BANK_ASPECT) CORE_MARGIN=$(BANK_CORE_MARGIN) \
  MACRO_CHANNEL=$(BANK_MACRO_CHANNEL) MACRO_ROW_GAP=$(BANK_MACRO_ROW_GAP) MACRO_HALO=$(BANK_MACRO_HALO) \
  MACRO_ORIENTATIONS="$(BANK_MACRO_ORIENTATIONS)" ROW_MIN_WIDTH=$(BANK_ROW_MIN_WIDTH) \
  TAP_DISTANCE=$(BANK_TAP_DISTANCE) MAX_ROUTING_LAYER=$(BANK_MAX_ROUTING_LAYER) \
  PDN_STRAP_PITCH=$(BANK_STRAP_PITCH) PDN_MACRO_STRAP_PITCH=$(BANK_MACRO_STRAP_PITCH) \
  SCAN_CHAINS=$(BANK_SCAN_CHAINS) SDC_FILE=$(BANK_SDC) \
  PLACE_DENSITY=$(BANK_PLACE_DENSITY) PLACE_PAD=$(BANK_PLACE_PAD)

BANK_KIT = flow/common/kit.tcl
BANK_TIMING = $(BANK_SDC) constraints/long_life_grade.tcl

.PHONY: bank-synth bank-floorplan bank-pdn bank-scan bank-global-place bank-place bank-ci bank-check-floorplan bank-abstract bank-image

BANK_SYNTH := $(BANK)/synth/smu_bank.v
BANK_FLOORPLAN := $(BANK)/floorplan/smu_bank.odb
BANK_PDN := $(BANK)/pdn/smu_bank.odb
BANK_SCAN := $(BANK)/scan/smu_bank.odb
BANK_GLOBAL_PLACE := $(BANK)/global_place/smu_bank.odb
BANK_PLACE := $(BANK)/place/smu_bank.odb

bank-synth: $(BANK_SYNTH)
bank-floorplan: $(BANK_FLOORPLAN)
bank-pdn: $(BANK_PDN)
bank-scan: $(BANK_SCAN)
bank-global-place: $(BANK_GLOBAL_PLACE)
bank-place: $(BANK_PLACE)

# Stages
$(BANK)/synth.stamp: FORCE
	@$(STAMP) $@ flow/common/synth.tcl $(BANK_KIT) $(BANK_RTL) period=$(BANK_PERIOD_PS)
$(BANK_SYNTH): $(BANK)/synth.stamp
	@$(call run,$(BANK_LOGS)/synth.log,$(BANK_ENV) STAGE_OUTPUT=$@ $(YOSYS) flow/common/synth.tcl)
	@cat $(BANK)/reports/synth_summary.txt

$(BANK)/floorplan.stamp: $(BANK_SYNTH) FORCE
	@$(STAMP) $@ flow/bank/floorplan.tcl $(BANK_KIT) $(BANK_SYNTH) \
	  util=$(BANK_UTILIZATION) aspect=$(BANK_ASPECT) margin=$(BANK_CORE_MARGIN) \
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

$(BANK)/place.stamp: $(BANK_GLOBAL_PLACE) FORCE
	@$(STAMP) $@ flow/common/detail_place.tcl $(BANK_KIT) $(BANK_TIMING) $(BANK_GLOBAL_PLACE) \
	  layer=$(BANK_MAX_ROUTING_LAYER)
$(BANK_PLACE): $(BANK)/place.stamp
	@$(call run,$(BANK_LOGS)/place.log,$(BANK_ENV) STAGE_INPUT=$(BANK_GLOBAL_PLACE) STAGE_OUTPUT=$@ $(OPENROAD) flow/common/detail_place.tcl)
	@cat $(BANK)/reports/place.txt $(BANK)/reports/place_cells.txt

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
