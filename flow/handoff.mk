# Hand-off views of both levels for chip integration: make views
HANDOFF := build/handoff
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF

# Timing views and abstract of the routed top, one session a corner
# write_timing_model leaves the long-life grade out, and the reader derates
# only delay arcs, so each view's setup and hold arcs are then taken from
# flat timing of the routed top at that corner's grade (flow/top/graded_checks.py).
TOP_OUT_VIEWS := $(TOP)/out_views
TOP_WRITTEN_VIEWS := $(TOP)/out_views_written
TOP_FINAL ?= $(TOP)/final/kaolin_smu.odb
TOP_VIEWS_STA = taskset -c $(FLOW_CPUS) sta -threads $(FLOW_THREADS) -no_init -exit
TOP_VIEWS_SCRIPTS := flow/common/views.tcl scripts/views_top_timing.tcl flow/top/graded_checks.py flow/bank/graded_checks.py
$(TOP_OUT_VIEWS)/kaolin_smu.lef: $(TOP_OUT_VIEWS)/kaolin_smu_SS.lib
$(TOP_OUT_VIEWS)/kaolin_smu_%.lib: $(TOP_FINAL) $(BANK_ROUTED_VIEWS) $(TOP_VIEWS_SCRIPTS) constraints/kaolin_smu.sdc constraints/long_life_grade.tcl
	@mkdir -p $(TOP_OUT_VIEWS) $(TOP_WRITTEN_VIEWS)
	@$(call run,$(TOP_LOGS)/out_views_$*.log,DESIGN=kaolin_smu BUILD_DIR=$(TOP) BANK_VIEWS=$(BANK_ROUTED_VIEW_DIR) \
	  SDC_FILE=constraints/kaolin_smu.sdc SIGNOFF_MODE=func SIGNOFF_CORNER=$* VIEW_CORNER=$* VIEW_DIR=$(TOP_WRITTEN_VIEWS) \
	  LEF_DIR=$(TOP_OUT_VIEWS) SPEF_FILE=$(TOP)/final/kaolin_smu.spef STAGE_INPUT=$(TOP_FINAL) $(OPENROAD) flow/common/views.tcl)
	@$(call run,$(TOP_LOGS)/out_views_flat_$*.log,DESIGN=kaolin_smu BANK_VIEWS=$(BANK_ROUTED_VIEW_DIR) \
	  SDC_FILE=constraints/kaolin_smu.sdc SIGNOFF_MODE=func SIGNOFF_CORNER=$* NETLIST=$(TOP)/final/kaolin_smu.v \
	  SPEF_FILE=$(TOP)/final/kaolin_smu.spef FLAT_TABLE=$(TOP_WRITTEN_VIEWS)/flat_$*.txt $(TOP_VIEWS_STA) scripts/views_top_timing.tcl)
	@python3 flow/top/graded_checks.py --liberty $(TOP_WRITTEN_VIEWS)/kaolin_smu_$*.lib \
	  --flat $(TOP_WRITTEN_VIEWS)/flat_$*.txt --corner $* --out $@

# The grading on bad tables: one without a port's figures, and one that
# relates a port to a clock that its arcs don't have. Both read the slow
# corner's written view and table, and build nothing.
.PHONY: views-graded-bad views-flat-bad
views-graded-bad:
	@mkdir -p $(VIEWS_BAD)
	grep -v ' pipe2_req_tag\[3\] ' $(TOP_WRITTEN_VIEWS)/flat_SS.txt > $(VIEWS_BAD)/flat_SS_no_port.txt
	@$(call own_bad,$(VIEWS_BAD)/graded_no_port.log,python3 flow/top/graded_checks.py --liberty $(TOP_WRITTEN_VIEWS)/kaolin_smu_SS.lib \
	  --flat $(VIEWS_BAD)/flat_SS_no_port.txt --corner SS --out $(VIEWS_BAD)/kaolin_smu_SS.lib,^graded_checks: pipe2_req_tag\[3\]: .* no flat figure)
	sed '/ psel /s/ pclk$$/ clk_core/' $(TOP_WRITTEN_VIEWS)/flat_SS.txt > $(VIEWS_BAD)/flat_SS_clock.txt
	@$(call own_bad,$(VIEWS_BAD)/graded_clock.log,python3 flow/top/graded_checks.py --liberty $(TOP_WRITTEN_VIEWS)/kaolin_smu_SS.lib \
	  --flat $(VIEWS_BAD)/flat_SS_clock.txt --corner SS --out $(VIEWS_BAD)/kaolin_smu_SS.lib,^graded_checks: psel: .* related to pclk with no flat figure)

# The flat table on constraints with an uncertainty between the two clocks,
# which its figures from required times would leave out
views-flat-bad:
	@mkdir -p $(VIEWS_BAD)
	printf 'source constraints/kaolin_smu.sdc\nset_clock_uncertainty -setup 50 -from [get_clocks clk_core] -to [get_clocks pclk]\n' \
	  > $(VIEWS_BAD)/kaolin_smu_inter_clock.sdc
	@$(call own_bad,$(VIEWS_BAD)/flat_inter_clock.log,DESIGN=kaolin_smu BANK_VIEWS=$(BANK_ROUTED_VIEW_DIR) \
	  SDC_FILE=$(VIEWS_BAD)/kaolin_smu_inter_clock.sdc SIGNOFF_MODE=func SIGNOFF_CORNER=SS NETLIST=$(TOP)/final/kaolin_smu.v \
	  SPEF_FILE=$(TOP)/final/kaolin_smu.spef FLAT_TABLE=$(VIEWS_BAD)/flat_inter_clock.txt $(VIEWS_STA) scripts/views_top_timing.tcl,^Error: .*inter-clock uncertainty is not handled)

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
