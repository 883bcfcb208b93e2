# Hand-off views of both levels for chip integration: make views
HANDOFF := build/handoff
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF

# Timing views and abstract of the routed top, one session a corner
TOP_OUT_VIEWS := $(TOP)/out_views
TOP_FINAL ?= $(TOP)/final/kaolin_smu.odb
$(TOP_OUT_VIEWS)/kaolin_smu.lef: $(TOP_OUT_VIEWS)/kaolin_smu_SS.lib
$(TOP_OUT_VIEWS)/kaolin_smu_%.lib: $(TOP_FINAL) $(BANK_ROUTED_VIEWS) flow/common/views.tcl constraints/kaolin_smu.sdc
	@mkdir -p $(TOP_OUT_VIEWS)
	@$(call run,$(TOP_LOGS)/out_views_$*.log,DESIGN=kaolin_smu BUILD_DIR=$(TOP) BANK_VIEWS=$(BANK_ROUTED_VIEW_DIR) \
	  SDC_FILE=constraints/kaolin_smu.sdc SIGNOFF_MODE=func SIGNOFF_CORNER=$* VIEW_CORNER=$* VIEW_DIR=$(TOP_OUT_VIEWS) \
	  SPEF_FILE=$(TOP)/final/kaolin_smu.spef STAGE_INPUT=$(TOP_FINAL) $(OPENROAD) flow/common/views.tcl)

# Aged constraints: each mode as the slow corner reads it, grade included
$(HANDOFF)/smu_bank/smu_bank_%_SS.sdc: $(BANK_FINAL) flow/common/aged_sdc.tcl constraints/smu_bank.sdc constraints/smu_bank_shift.sdc constraints/long_life_grade.tcl
	@mkdir -p $(dir $@)
	@$(call run,$(BANK_LOGS)/aged_sdc_$*.log,DESIGN=smu_bank SIGNOFF_MODE=$* SIGNOFF_CORNER=SS SIGNOFF_ROLE=slow \
	  SDC_FILE=constraints/smu_bank$(if $(filter shift,$*),_shift).sdc STAGE_INPUT=$(BANK_FINAL) STAGE_OUTPUT=$@ $(OPENROAD) flow/common/aged_sdc.tcl)
$(HANDOFF)/kaolin_smu/kaolin_smu_%_SS.sdc: $(TOP_FINAL) $(BANK_ROUTED_VIEWS) flow/common/aged_sdc.tcl constraints/kaolin_smu.sdc constraints/kaolin_smu_shift.sdc constraints/long_life_grade.tcl
	@mkdir -p $(dir $@)
	@$(call run,$(TOP_LOGS)/aged_sdc_$*.log,DESIGN=kaolin_smu BANK_VIEWS=$(BANK_ROUTED_VIEW_DIR) SIGNOFF_MODE=$* SIGNOFF_CORNER=SS SIGNOFF_ROLE=slow \
	  SDC_FILE=constraints/kaolin_smu$(if $(filter shift,$*),_shift).sdc STAGE_INPUT=$(TOP_FINAL) STAGE_OUTPUT=$@ $(OPENROAD) flow/common/aged_sdc.tcl)

# Each level's folder: GDS, LEF, Liberty by corner, netlist, SPEF and SDC
HANDOFF_BANK := $(BANK)/final/smu_bank.gds $(BANK)/final/smu_bank.v $(BANK)/final/smu_bank.spef $(BANK_ROUTED_VIEWS)
HANDOFF_TOP := $(TOP)/final/kaolin_smu.gds $(TOP)/final/kaolin_smu.v $(TOP)/final/kaolin_smu.spef \
  $(TOP_OUT_VIEWS)/kaolin_smu.lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP_OUT_VIEWS)/kaolin_smu_$(corner).lib)

.PHONY: views bank-handoff top-handoff
views: bank-handoff top-handoff
bank-handoff: $(HANDOFF_BANK) $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/smu_bank/smu_bank_$(mode)_SS.sdc)
	@cp $(HANDOFF_BANK) $(HANDOFF)/smu_bank/
	@ls $(HANDOFF)/smu_bank
top-handoff: $(HANDOFF_TOP) $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/kaolin_smu/kaolin_smu_$(mode)_SS.sdc)
	@cp $(HANDOFF_TOP) $(HANDOFF)/kaolin_smu/
	@ls $(HANDOFF)/kaolin_smu
