# Flat timing across the hierarchy, one sta session a corner
.PHONY: check-flat-timing check-flat-timing-estimate check-flat-timing-bad

FLAT := build/checks/flat
FLAT_CPU ?= 12
FLAT_CORNERS ?= SS FF
FLAT_STA = taskset -c $(FLAT_CPU) sta -threads 1 -no_init -exit

# Inputs
# A level's sign-off run leaves its own netlist and extraction, which are
# used once they exist. Before that the flow's final files stand in. CORNER
# in a parasitics path is replaced by each corner's name.
FLAT_SIGNOFF := build/signoff
ifneq ($(wildcard $(FLAT_SIGNOFF)/kaolin_smu/layout/final.v),)
FLAT_TOP_NETLIST ?= $(FLAT_SIGNOFF)/kaolin_smu/layout/final.v
FLAT_TOP_SPEF ?= $(FLAT_SIGNOFF)/kaolin_smu/parasitics/CORNER.spef
else
FLAT_TOP_NETLIST ?= build/top/final/kaolin_smu.v
FLAT_TOP_SPEF ?= build/top/final/kaolin_smu.spef
endif
ifneq ($(wildcard $(FLAT_SIGNOFF)/smu_bank/layout/final.v),)
FLAT_BANK_NETLIST ?= $(FLAT_SIGNOFF)/smu_bank/layout/final.v
FLAT_BANK_SPEF ?= $(FLAT_SIGNOFF)/smu_bank/parasitics/CORNER.spef
else
FLAT_BANK_NETLIST ?= build/bank/final/smu_bank.v
FLAT_BANK_SPEF ?= build/bank/final/smu_bank.spef
endif

# Placed top for the estimate, without parasitics
# The database is no prerequisite, so that the check never starts a flow
# stage. Once the top's tree is built, FLAT_PLACED_DB can name that stage.
FLAT_PLACED_DB ?= build/top/place/kaolin_smu.odb
FLAT_PLACED_TOP := $(FLAT)/placed/kaolin_smu.v

# flat_session CORNER,TOP_NETLIST,TOP_SPEF,BANK_SPEF,OUT,EXTRA_SDC: one corner,
# its log in OUT/flat.log and the script's own lines on the terminal
flat_role = $(if $(filter SS,$(1)),slow,$(if $(filter FF,$(1)),fast,typical))
define flat_session
mkdir -p $(5) && \
env -u FLOW_RUN SIGNOFF_MODE=func SIGNOFF_CORNER=$(1) SIGNOFF_ROLE=$(call flat_role,$(1)) \
  FLAT_CORNER=$(1) FLAT_TOP_NETLIST=$(2) FLAT_TOP_SPEF=$(subst CORNER,$(1),$(3)) \
  FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) FLAT_BANK_SPEF=$(subst CORNER,$(1),$(4)) \
  FLAT_OUT=$(5) FLAT_EXTRA_SDC=$(6) \
  $(FLAT_STA) scripts/flat_timing.tcl > $(5)/flat.log 2>&1; \
result=$$?; sed -n '/^\(corner \|FAIL\)/,$$p' $(5)/flat.log | grep -v '^Warning'; \
[ $$result -eq 0 ] && grep -q '^FLAT PASS' $(5)/flat.log
endef

# Final layouts
check-flat-timing:
	@status=0; \
	$(foreach corner,$(FLAT_CORNERS),{ $(call flat_session,$(corner),$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_BANK_SPEF),$(FLAT)/final/$(corner),); } || status=1;) \
	exit $$status

# Placed top with the routed bank
# Without top parasitics every figure that involves the top is an estimate,
# and the placed stage has no clock tree at the top either.
check-flat-timing-estimate:
	@mkdir -p $(dir $(FLAT_PLACED_TOP))
	@printf 'read_db %s\nwrite_verilog %s\n' $(FLAT_PLACED_DB) $(FLAT_PLACED_TOP) | \
	  taskset -c $(FLAT_CPU) openroad -threads 1 -no_init -no_splash -exit > $(FLAT)/placed/write_verilog.log 2>&1 && \
	  [ -s $(FLAT_PLACED_TOP) ] || { tail -n 5 $(FLAT)/placed/write_verilog.log; exit 1; }
	@status=0; \
	$(foreach corner,$(FLAT_CORNERS),{ $(call flat_session,$(corner),$(FLAT_PLACED_TOP),,$(FLAT_BANK_SPEF),$(FLAT)/estimate/$(corner),); } || status=1;) \
	exit $$status

# Bad inputs, at SS on the final layouts
# Each must fail with its own symptom, and the target fails if one passes or
# fails for another reason. In the first, one net of the bank's extraction
# is dropped. In the second, both root buffers of u_bank5's tree are given
# 200 ps, like a latency at its clock pin, which must break the skew and put
# the latest sink in u_bank5.
FLAT_BAD := $(FLAT)/bad
check-flat-timing-bad:
	@mkdir -p $(FLAT_BAD)
	@spef=$(subst CORNER,SS,$(FLAT_BANK_SPEF)); [ -s $$spef ] || { echo "FAIL: $$spef is missing"; exit 1; }; \
	awk '/^\*D_NET/ && !done { skip = 1 } skip && /^\*END/ { skip = 0; done = 1; next } !skip' $$spef > $(FLAT_BAD)/missing_net.spef
	@for root in delaybuf_11_clk_core clkbuf_0_clk_core; do \
	  echo "set_assigned_delay -cell -from u_bank5/$$root/A -to u_bank5/$$root/Y 200"; \
	done > $(FLAT_BAD)/late_bank.sdc
	@$(call flat_session,SS,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_BAD)/missing_net.spef,$(FLAT_BAD)/missing_net,) \
	  && { echo "check-flat-timing-bad: a missing bank net passed"; exit 1; }; \
	grep -q '^FAIL: [0-9]* pins inside banks without parasitics' $(FLAT_BAD)/missing_net/flat.log \
	  || { echo "check-flat-timing-bad: a missing bank net failed for another reason"; exit 1; }
	@$(call flat_session,SS,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_BANK_SPEF),$(FLAT_BAD)/late_bank,$(FLAT_BAD)/late_bank.sdc) \
	  && { echo "check-flat-timing-bad: a late bank passed"; exit 1; }; \
	grep -q '^FAIL: clock skew across the hierarchy' $(FLAT_BAD)/late_bank/flat.log \
	  && grep -q '^FAIL: insertion delay .* at u_bank5/' $(FLAT_BAD)/late_bank/flat.log \
	  || { echo "check-flat-timing-bad: a late bank failed for another reason"; exit 1; }
	@echo "check-flat-timing-bad: both bad inputs failed as they must"
