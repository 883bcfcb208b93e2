# Project checks beside the sign-off: trunk layers, clock-tree slew, summed IR drop and the top floorplan
.PHONY: check-trunk-bank check-trunk-top check-clock-slew-bank check-clock-slew-top check-ir-sum check-top-floorplan
.PHONY: check-trunk-bank-bad check-clock-slew-bad check-ir-sum-bad check-top-floorplan-bad own-checks own-checks-bad

OWN_CHECKS := build/checks/own
CHECK_CPUS ?= 12
CHECK_OPENROAD = taskset -c $(CHECK_CPUS) openroad -threads 1 -no_init -exit

# Databases and sign-off outputs are never prerequisites, so a check starts
# no flow stage and no sign-off run. A missing input fails the check.

# $(1) log, $(2) command, $(3) lines of the log to show
own_check = mkdir -p $(dir $(1)) && { $(2) > $(1) 2>&1; status=$$?; grep -E '$(3)' $(1); exit $$status; }

# The same on a bad input: the check must fail, and on the line given.
own_bad = mkdir -p $(dir $(1)) && { if $(2) > $(1) 2>&1; then echo "$(1): the check passed on a bad input"; exit 1; fi; \
  grep -E '$(3)' $(1) | head -n 5 | grep . || { tail -n 5 $(1); echo "$(1): the check failed, but not on the bad input"; exit 1; }; \
  echo "$(1): the check failed on the bad input, as it must"; }

$(OWN_CHECKS)/bad:
	mkdir -p $@

own-checks: check-trunk-bank check-trunk-top check-clock-slew-bank check-clock-slew-top check-ir-sum check-top-floorplan
own-checks-bad: check-trunk-bank-bad check-clock-slew-bad check-ir-sum-bad check-top-floorplan-bad

# Trunk layers
TRUNK_BANK_DB ?= build/bank/final/smu_bank.odb
TRUNK_TOP_DB ?= build/top/final/kaolin_smu.odb
TRUNK_LINES = ^(check_trunk_layers|  |FAIL|Error)

check-trunk-bank:
	@$(call own_check,$(OWN_CHECKS)/trunk_bank.log,CHECK_DB=$(TRUNK_BANK_DB) TRUNK_LAYERS="M5 M6" CLOCK_PORTS=clk_core \
	  $(CHECK_OPENROAD) scripts/check_trunk_layers.tcl,$(TRUNK_LINES))

# At the top a bank's clock pin continues the tree inside the bank.
check-trunk-top:
	@$(call own_check,$(OWN_CHECKS)/trunk_top.log,CHECK_DB=$(TRUNK_TOP_DB) TRUNK_LAYERS="M6 M7" CLOCK_PORTS="clk_core pclk" TREE_BLOCKS=smu_bank \
	  $(CHECK_OPENROAD) scripts/check_trunk_layers.tcl,$(TRUNK_LINES))

# The net below the bank's root buffer gets a copy of its route on M3, from
# the buffer to its farthest load. The clock pin's own net is too short for
# this since the port buffer sits beside the pin (1.1 um).
define trunk_to_m3
read_db $$::env(SOURCE_DB)
set block [ord::get_db_block]
foreach iterm [[[$$block findBTerm clk_core] getNet] getITerms] {
  if {[$$iterm isInputSignal]} {
    set root [$$iterm getInst]
  }
}
foreach iterm [$$root getITerms] {
  if {[$$iterm isOutputSignal]} {
    set net [$$iterm getNet]
    lassign [$$iterm getAvgXY] found x0 y0
  }
}
set farthest -1
foreach iterm [$$net getITerms] {
  lassign [$$iterm getAvgXY] found x y
  if {[$$iterm isInputSignal] && abs($$x - $$x0) + abs($$y - $$y0) > $$farthest} {
    set farthest [expr {abs($$x - $$x0) + abs($$y - $$y0)}]
    set x1 $$x
    set y1 $$y
  }
}
set encoder [odb::dbWireEncoder]
$$encoder append [$$net getWire]
$$encoder newPath [[ord::get_db_tech] findLayer M3] ROUTED
$$encoder addPoint $$x0 $$y0
$$encoder addPoint $$x0 $$y1
$$encoder addPoint $$x1 $$y1
$$encoder end
write_db $$::env(BAD_DB)
puts "[$$net getName] copied onto M3 from ($$x0 $$y0) to ($$x1 $$y1)"
endef

$(OWN_CHECKS)/bad/trunk_to_m3.tcl: scripts/own_checks.mk | $(OWN_CHECKS)/bad
	$(file >$@,$(trunk_to_m3))

# The same net gets an M4 patch rectangle, with no wire or via to it, under
# the middle of its longest M5 or M6 wire and at least 4 um (twice the pin
# access) from its pins. Its wire gains no segment or via, so a check that
# reads the wire's paths alone passes over the patch.
define trunk_patch
read_db $$::env(SOURCE_DB)
set block [ord::get_db_block]
foreach iterm [[[$$block findBTerm clk_core] getNet] getITerms] {
  if {[$$iterm isInputSignal]} {
    set root [$$iterm getInst]
  }
}
foreach iterm [$$root getITerms] {
  if {[$$iterm isOutputSignal]} {
    set net [$$iterm getNet]
  }
}
set longest 0
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
$$path_iterator begin [$$net getWire]
while {[$$path_iterator getNextPath $$path]} {
  while {[$$path_iterator getNextShape $$path_shape]} {
    set shape [$$path_shape cget -shape]
    set length [expr {max([$$shape getDX], [$$shape getDY])}]
    if {![$$shape isVia] && [[$$shape getTechLayer] getName] in {M5 M6} && $$length > $$longest} {
      set longest $$length
      set x [expr {([$$shape xMin] + [$$shape xMax]) / 2}]
      set y [expr {([$$shape yMin] + [$$shape yMax]) / 2}]
    }
  }
}
set nearest {}
foreach iterm [$$net getITerms] {
  set box [$$iterm getBBox]
  set gap [expr {max([$$box xMin] - $$x, $$x - [$$box xMax], [$$box yMin] - $$y, $$y - [$$box yMax])}]
  if {$$nearest eq "" || $$gap < $$nearest} {
    set nearest $$gap
  }
}
set dbu [$$block getDbUnitsPerMicron]
if {$$nearest < 4 * $$dbu} {
  error "[$$net getName]: the patch would lie [expr {$$nearest / double($$dbu)}] um from a pin"
}
set layer [[ord::get_db_tech] findLayer M4]
set width [$$layer getWidth]
set encoder [odb::dbWireEncoder]
$$encoder append [$$net getWire]
$$encoder newPath $$layer ROUTED
$$encoder addPoint $$x $$y
$$encoder addRect [expr {-2 * $$width}] [expr {-$$width / 2}] [expr {2 * $$width}] [expr {$$width / 2}]
$$encoder end
write_db $$::env(BAD_DB)
puts "[$$net getName] has an M4 patch at ($$x $$y), [expr {$$nearest / double($$dbu)}] um from its nearest pin"
endef

$(OWN_CHECKS)/bad/trunk_patch.tcl: scripts/own_checks.mk | $(OWN_CHECKS)/bad
	$(file >$@,$(trunk_patch))

check-trunk-bank-bad: $(OWN_CHECKS)/bad/trunk_to_m3.tcl $(OWN_CHECKS)/bad/trunk_patch.tcl
	@$(call run,$(OWN_CHECKS)/bad/trunk_to_m3.log,SOURCE_DB=$(TRUNK_BANK_DB) BAD_DB=$(OWN_CHECKS)/bad/smu_bank_m3.odb \
	  $(CHECK_OPENROAD) $(OWN_CHECKS)/bad/trunk_to_m3.tcl)
	@tail -n 1 $(OWN_CHECKS)/bad/trunk_to_m3.log
	@$(call own_bad,$(OWN_CHECKS)/bad/trunk_bank.log,CHECK_DB=$(OWN_CHECKS)/bad/smu_bank_m3.odb TRUNK_LAYERS="M5 M6" CLOCK_PORTS=clk_core \
	  $(CHECK_OPENROAD) scripts/check_trunk_layers.tcl,^FAIL [^ ]+: M3 at)
	@$(call run,$(OWN_CHECKS)/bad/trunk_patch.log,SOURCE_DB=$(TRUNK_BANK_DB) BAD_DB=$(OWN_CHECKS)/bad/smu_bank_patch.odb \
	  $(CHECK_OPENROAD) $(OWN_CHECKS)/bad/trunk_patch.tcl)
	@tail -n 1 $(OWN_CHECKS)/bad/trunk_patch.log
	@$(call own_bad,$(OWN_CHECKS)/bad/trunk_bank_patch.log,CHECK_DB=$(OWN_CHECKS)/bad/smu_bank_patch.odb TRUNK_LAYERS="M5 M6" \
	  CLOCK_PORTS=clk_core $(CHECK_OPENROAD) scripts/check_trunk_layers.tcl,^FAIL [^ ]+: M4 patch at)

# Clock-tree slew
# One session for each mode and corner, on the layout and the parasitics
# that the sign-off extracted. CORNER in a SPEF name stands for the corner.
SLEW_BANK_DB ?= build/signoff/smu_bank/layout/final.odb
SLEW_BANK_SPEF ?= build/signoff/smu_bank/parasitics/CORNER.spef
SLEW_TOP_DB ?= build/signoff/kaolin_smu/layout/final.odb
SLEW_TOP_SPEF ?= build/signoff/kaolin_smu/parasitics/CORNER.spef
SLEW_MODES ?= func shift
SLEW_CORNERS ?= SS TT FF

# $(1) level, $(2) database, $(3) SPEF, $(4) SDC without .sdc, $(5) more environment
clock_slew = status=0; \
  for mode in $(SLEW_MODES); do \
    for corner in $(SLEW_CORNERS); do \
      case $$corner in SS) role=slow ;; TT) role=typical ;; FF) role=fast ;; esac; \
      sdc=$(4).sdc; [ $$mode = shift ] && sdc=$(4)_shift.sdc; \
      log=$(OWN_CHECKS)/clock_slew_$(1)_$${mode}_$$corner.log; \
      DATABASE=$(2) PARASITICS=$(subst CORNER,$$corner,$(3)) SDC_FILE=$$sdc \
        SIGNOFF_MODE=$$mode SIGNOFF_CORNER=$$corner SIGNOFF_ROLE=$$role $(5) \
        $(CHECK_OPENROAD) scripts/clock_slew.tcl > $$log 2>&1 || status=1; \
      grep -E '^(clock_slew|  )' $$log; grep '^FAIL' $$log | head -n 8; grep '^Error' $$log; \
    done; \
  done; \
  exit $$status

check-clock-slew-bank:
	@mkdir -p $(OWN_CHECKS)
	@$(call clock_slew,bank,$(SLEW_BANK_DB),$(SLEW_BANK_SPEF),constraints/smu_bank)

check-clock-slew-top:
	@mkdir -p $(OWN_CHECKS)
	@$(call clock_slew,top,$(SLEW_TOP_DB),$(SLEW_TOP_SPEF),constraints/kaolin_smu,BLOCK_LIBERTY=build/bank/views/smu_bank_$$corner.lib)

# The bank at SS in function mode, with the limit set below any clock slew
# that a routed tree gives.
check-clock-slew-bad:
	@$(call own_bad,$(OWN_CHECKS)/bad/clock_slew_bank.log,DATABASE=$(SLEW_BANK_DB) PARASITICS=$(subst CORNER,SS,$(SLEW_BANK_SPEF)) \
	  SDC_FILE=constraints/smu_bank.sdc SIGNOFF_MODE=func SIGNOFF_CORNER=SS SIGNOFF_ROLE=slow CLOCK_SLEW_LIMIT_PS=5 \
	  $(CHECK_OPENROAD) scripts/clock_slew.tcl,^(clock_slew func|FAIL [0-9]+ more|Error))

# Summed IR drop
IR_BANK_REPORT ?= build/signoff/smu_bank/report.json
IR_TOP_REPORT ?= build/signoff/kaolin_smu/report.json

check-ir-sum:
	python3 scripts/ir_sum.py --bank $(IR_BANK_REPORT) --top $(IR_TOP_REPORT)

# The bank's report with each rail's drop ten times as large
define raise_drop
import json, re, sys
report = json.load(open(sys.argv[1]))
ir = report["checks"]["ir"]
for item in ir["items"]:
    if item["name"].startswith("drop/"):
        found = re.match(r"([0-9.eE+-]+) %(.*?), ([0-9.eE+-]+) mV(.*)", item["text"])
        item["text"] = f"{10 * float(found[1]):.5g} %{found[2]}, {10 * float(found[3]):.3g} mV{found[4]}"
for name in ("ir_drop_pct", "ir_drop_mv"):
    ir["figures"][name]["value"] *= 10
json.dump(report, open(sys.argv[2], "w"), indent=1)
endef

$(OWN_CHECKS)/bad/raise_drop.py: scripts/own_checks.mk | $(OWN_CHECKS)/bad
	$(file >$@,$(raise_drop))

check-ir-sum-bad: $(OWN_CHECKS)/bad/raise_drop.py
	python3 $< $(IR_BANK_REPORT) $(OWN_CHECKS)/bad/smu_bank_report.json
	@$(call own_bad,$(OWN_CHECKS)/bad/ir_sum.log,python3 scripts/ir_sum.py --bank $(OWN_CHECKS)/bad/smu_bank_report.json --top $(IR_TOP_REPORT),^FAIL V)

# Top floorplan
# The top flow may rewrite its database at any time, so the check reads a copy.
TOP_FLOORPLAN_DB ?= build/top/place/kaolin_smu.odb
TOP_FLOORPLAN_ENV = BANK_FLOORPLAN_REPORT=build/bank/reports/floorplan.txt STRIP_WIDTH=$(TOP_STRIP_WIDTH) \
  SPINE_WIDTH=$(TOP_SPINE_WIDTH) CHANNEL_HEIGHT=$(TOP_CHANNEL_HEIGHT) MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER)

check-top-floorplan:
	@mkdir -p $(OWN_CHECKS)
	cp $(TOP_FLOORPLAN_DB) $(OWN_CHECKS)/kaolin_smu_floorplan.odb
	@$(call own_check,$(OWN_CHECKS)/top_floorplan.log,$(TOP_FLOORPLAN_ENV) CHECK_DB=$(OWN_CHECKS)/kaolin_smu_floorplan.odb \
	  $(CHECK_OPENROAD) scripts/check_top_floorplan.tcl,^(check_top_floorplan|FAIL|Error))

# pipe2_req_valid moves from its place on the west edge to the south end of it.
define move_pin
read_db $$::env(SOURCE_DB)
place_pin -pin_name pipe2_req_valid -layer M4 -location {0 2} -pin_size {0.2 0.024} -force_to_die_boundary
write_db $$::env(BAD_DB)
endef

$(OWN_CHECKS)/bad/move_pin.tcl: scripts/own_checks.mk | $(OWN_CHECKS)/bad
	$(file >$@,$(move_pin))

# The die loses the east margin's last site.
define shrink_die
read_db $$::env(SOURCE_DB)
set block [ord::get_db_block]
set die [$$block getDieArea]
$$block setDieArea [odb::new_Rect [$$die xMin] [$$die yMin] [expr {[$$die xMax] - 54 * [$$block getDbUnitsPerMicron] / 1000}] [$$die yMax]]
write_db $$::env(BAD_DB)
endef

$(OWN_CHECKS)/bad/shrink_die.tcl: scripts/own_checks.mk | $(OWN_CHECKS)/bad
	$(file >$@,$(shrink_die))

check-top-floorplan-bad: $(OWN_CHECKS)/bad/move_pin.tcl $(OWN_CHECKS)/bad/shrink_die.tcl
	cp $(TOP_FLOORPLAN_DB) $(OWN_CHECKS)/bad/kaolin_smu_floorplan.odb
	@$(call run,$(OWN_CHECKS)/bad/move_pin.log,SOURCE_DB=$(OWN_CHECKS)/bad/kaolin_smu_floorplan.odb BAD_DB=$(OWN_CHECKS)/bad/kaolin_smu_pin.odb \
	  $(CHECK_OPENROAD) $<)
	@$(call own_bad,$(OWN_CHECKS)/bad/top_floorplan.log,$(TOP_FLOORPLAN_ENV) CHECK_DB=$(OWN_CHECKS)/bad/kaolin_smu_pin.odb \
	  $(CHECK_OPENROAD) scripts/check_top_floorplan.tcl,^FAIL pins)
	@$(call run,$(OWN_CHECKS)/bad/shrink_die.log,SOURCE_DB=$(OWN_CHECKS)/bad/kaolin_smu_floorplan.odb BAD_DB=$(OWN_CHECKS)/bad/kaolin_smu_die.odb \
	  $(CHECK_OPENROAD) $(OWN_CHECKS)/bad/shrink_die.tcl)
	@$(call own_bad,$(OWN_CHECKS)/bad/top_floorplan_die.log,$(TOP_FLOORPLAN_ENV) CHECK_DB=$(OWN_CHECKS)/bad/kaolin_smu_die.odb \
	  $(CHECK_OPENROAD) scripts/check_top_floorplan.tcl,^FAIL outline)
