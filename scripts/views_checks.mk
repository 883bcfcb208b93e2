# Checks of the hand-off views as chip integration reads them
.PHONY: check-views-read-back check-views-pins check-views-liberty check-views-gds views-checks
.PHONY: check-views-read-back-bad check-views-pins-bad check-views-liberty-bad check-views-gds-bad views-checks-bad

VIEWS_CHECKS ?= build/checks/views
VIEWS_CPUS ?= 12
VIEWS_THREADS ?= 1
VIEWS_OPENROAD = taskset -c $(VIEWS_CPUS) openroad -threads $(VIEWS_THREADS) -no_init -exit
VIEWS_STA = taskset -c $(VIEWS_CPUS) sta -threads $(VIEWS_THREADS) -no_init -exit
VIEWS_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
VIEWS_KLAYOUT = taskset -c $(VIEWS_CPUS) $(VIEWS_PYTHON)

# Inputs
# The checks read the hand-off folders that make views fills, and never
# build them. CORNER in a Liberty path stands for the corner.
VIEWS_BANK ?= $(HANDOFF)/smu_bank
VIEWS_TOP ?= $(HANDOFF)/kaolin_smu
VIEWS_BANK_LEF ?= $(VIEWS_BANK)/smu_bank.lef
VIEWS_BANK_LIBERTY ?= $(VIEWS_BANK)/smu_bank_CORNER.lib
VIEWS_BANK_NETLIST ?= $(VIEWS_BANK)/smu_bank.v
VIEWS_BANK_SPEF ?= $(VIEWS_BANK)/smu_bank.spef
VIEWS_BANK_GDS ?= $(VIEWS_BANK)/smu_bank.gds
VIEWS_TOP_LEF ?= $(VIEWS_TOP)/kaolin_smu.lef
VIEWS_TOP_NETLIST ?= $(VIEWS_TOP)/kaolin_smu.v
VIEWS_TOP_GDS ?= $(VIEWS_TOP)/kaolin_smu.gds
VIEWS_BAD := $(VIEWS_CHECKS)/bad

$(VIEWS_BAD):
	mkdir -p $@

views-checks: check-views-read-back check-views-pins check-views-liberty check-views-gds
views-checks-bad: check-views-read-back-bad check-views-pins-bad check-views-liberty-bad check-views-gds-bad views-graded-bad views-flat-bad

# Abstracts and netlist read back
VIEWS_READ_BACK_LINES = ^(views_read_back|FAIL|Error|\[ERROR)

check-views-read-back:
	@$(call own_check,$(VIEWS_CHECKS)/read_back.log,BANK_LEF=$(VIEWS_BANK_LEF) TOP_LEF=$(VIEWS_TOP_LEF) \
	  TOP_NETLIST=$(VIEWS_TOP_NETLIST) BANK_LIBERTY=$(subst CORNER,SS,$(VIEWS_BANK_LIBERTY)) \
	  $(VIEWS_OPENROAD) scripts/views_read_back.tcl,$(VIEWS_READ_BACK_LINES))

# One buffer of the netlist becomes the kit's RVT flavour, whose views are
# not handed over.
check-views-read-back-bad: | $(VIEWS_BAD)
	sed '0,/^ BUFx2_ASAP7_75t_L /s// BUFx2_ASAP7_75t_R /' $(VIEWS_TOP_NETLIST) > $(VIEWS_BAD)/kaolin_smu_rvt.v
	@grep -m 1 '^ BUFx2_ASAP7_75t_R ' $(VIEWS_BAD)/kaolin_smu_rvt.v
	@$(call own_bad,$(VIEWS_BAD)/read_back.log,BANK_LEF=$(VIEWS_BANK_LEF) TOP_LEF=$(VIEWS_TOP_LEF) \
	  TOP_NETLIST=$(VIEWS_BAD)/kaolin_smu_rvt.v BANK_LIBERTY=$(subst CORNER,SS,$(VIEWS_BANK_LIBERTY)) \
	  $(VIEWS_OPENROAD) scripts/views_read_back.tcl,^\[ERROR ORD-2013\] .*BUFx2_ASAP7_75t_R)

# Pin sides and order
check-views-pins:
	@$(call own_check,$(VIEWS_CHECKS)/pins.log,TOP_LEF=$(VIEWS_TOP_LEF) $(VIEWS_OPENROAD) scripts/views_pins.tcl,^(views_pins|FAIL|Error))

# Two neighbours on the west edge trade places.
define swap_pins
import re, sys
text = open(sys.argv[1]).read()
spans = []
for name in sys.argv[3:5]:
    found = re.search(r"^  PIN " + re.escape(name) + r"\n.*?^(    PORT\n.*?^    END\n)", text, re.M | re.S)
    spans.append(found.span(1))
(start, end), (other_start, other_end) = sorted(spans)
text = text[:start] + text[other_start:other_end] + text[end:other_start] + text[start:end] + text[other_end:]
open(sys.argv[2], "w").write(text)
print(f"{sys.argv[3]} and {sys.argv[4]} swapped in {sys.argv[2]}")
endef

$(VIEWS_BAD)/swap_pins.py: scripts/views_checks.mk | $(VIEWS_BAD)
	$(file >$@,$(swap_pins))

check-views-pins-bad: $(VIEWS_BAD)/swap_pins.py
	python3 $< $(VIEWS_TOP_LEF) $(VIEWS_BAD)/kaolin_smu_swapped.lef 'pipe1_rsp_data[7]' 'pipe1_rsp_data[8]'
	@$(call own_bad,$(VIEWS_BAD)/pins.log,TOP_LEF=$(VIEWS_BAD)/kaolin_smu_swapped.lef \
	  $(VIEWS_OPENROAD) scripts/views_pins.tcl,^FAIL order: pipe1_rsp_data\[7\] .*lies south of pipe1_rsp_data\[8\])

# Bank Liberty against flat timing
# One sta session for each corner with the grade of that corner, then the
# comparison with that corner's Liberty. The view's setup and hold arcs are
# taken from this same flat timing when the bank's views are written
# (flow/bank/graded_checks.py), so for them the check shows that every port
# and arc carried over. Its delay arcs are write_timing_model's, read with
# the grade's late cell derate, as the top's constraints derate them; flat
# timing of the same bank without the grade gives every figure of the
# written view back within 3.2 ps, so a difference over 5 ps is a view that
# misstates the bank at the grade.
VIEWS_CORNERS ?= SS FF
VIEWS_BOUND_PS ?= 5
# Late cell derates of the long-life grade (constraints/long_life_grade.tcl)
VIEWS_DELAY_DERATES := SS=1.134,TT=1.05,FF=1.05

# $(1) corner, $(2) Liberty, $(3) folder of the logs
views_liberty = mkdir -p $(3) && \
  SIGNOFF_MODE=func SIGNOFF_CORNER=$(1) BANK_NETLIST=$(VIEWS_BANK_NETLIST) BANK_SPEF=$(VIEWS_BANK_SPEF) \
  BANK_SDC=constraints/smu_bank.sdc FLAT_TABLE=$(3)/flat_$(1).txt \
  $(VIEWS_STA) scripts/views_bank_timing.tcl > $(3)/flat_$(1).log 2>&1 \
  || { grep -E '^(views_bank_timing|Error)' $(3)/flat_$(1).log; exit 1; }; \
  python3 scripts/views_liberty_compare.py --liberty $(2) --flat $(3)/flat_$(1).txt --corner $(1) --bound $(VIEWS_BOUND_PS) \
    --delay-derates $(VIEWS_DELAY_DERATES)

check-views-liberty:
	@mkdir -p $(VIEWS_CHECKS)
	@status=0; \
	for corner in $(VIEWS_CORNERS); do \
	  ( $(call views_liberty,$$corner,$(subst CORNER,$$corner,$(VIEWS_BANK_LIBERTY)),$(VIEWS_CHECKS)/liberty) ) \
	    > $(VIEWS_CHECKS)/liberty_$$corner.log 2>&1 || status=1; \
	  grep -E '^(views_|  |FAIL|Error)' $(VIEWS_CHECKS)/liberty_$$corner.log; \
	done; \
	exit $$status

# The slow Liberty without the pin of one response credit
check-views-liberty-bad: | $(VIEWS_BAD)
	awk '/^    pin\("rsp2_credit"\)/ { skip = 1 } skip && /^    }$$/ { skip = 0; next } !skip' \
	  $(subst CORNER,SS,$(VIEWS_BANK_LIBERTY)) > $(VIEWS_BAD)/smu_bank_SS.lib
	@$(call own_bad,$(VIEWS_BAD)/liberty.log,( $(call views_liberty,SS,$(VIEWS_BAD)/smu_bank_SS.lib,$(VIEWS_BAD)/liberty) ),^FAIL rsp2_credit: not in the Liberty)

# GDS read back
VIEWS_KIT_LEFS = $(filter-out %tech_1x_201209.lef,$(BANK_STREAM_LEFS))
VIEWS_GDS_LINES = ^(views_gds|FAIL)

check-views-gds:
	@mkdir -p $(VIEWS_CHECKS)
	@status=0; \
	$(VIEWS_KLAYOUT) scripts/views_gds.py --gds $(VIEWS_BANK_GDS) --top smu_bank --kit-lef $(VIEWS_KIT_LEFS) \
	  --expect fakeregfile_128x64=8 > $(VIEWS_CHECKS)/gds_bank.log 2>&1 || status=1; \
	grep -E '$(VIEWS_GDS_LINES)' $(VIEWS_CHECKS)/gds_bank.log || tail -n 3 $(VIEWS_CHECKS)/gds_bank.log; \
	$(VIEWS_KLAYOUT) scripts/views_gds.py --gds $(VIEWS_TOP_GDS) --top kaolin_smu --kit-lef $(VIEWS_KIT_LEFS) \
	  --expect smu_bank=8 --same-as $(VIEWS_BANK_GDS) > $(VIEWS_CHECKS)/gds_top.log 2>&1 || status=1; \
	grep -E '$(VIEWS_GDS_LINES)' $(VIEWS_CHECKS)/gds_top.log || tail -n 3 $(VIEWS_CHECKS)/gds_top.log; \
	exit $$status

define rename_top
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
layout.top_cell().name = sys.argv[3]
layout.write(sys.argv[2])
print(f"top cell of {sys.argv[1]} renamed to {sys.argv[3]} in {sys.argv[2]}")
endef

$(VIEWS_BAD)/rename_top.py: scripts/views_checks.mk | $(VIEWS_BAD)
	$(file >$@,$(rename_top))

check-views-gds-bad: $(VIEWS_BAD)/rename_top.py
	$(VIEWS_KLAYOUT) $< $(VIEWS_BANK_GDS) $(VIEWS_BAD)/smu_bank_renamed.gds smu_bank_renamed
	@$(call own_bad,$(VIEWS_BAD)/gds.log,$(VIEWS_KLAYOUT) scripts/views_gds.py --gds $(VIEWS_BAD)/smu_bank_renamed.gds \
	  --top smu_bank --kit-lef $(VIEWS_KIT_LEFS) --expect fakeregfile_128x64=8,^FAIL top cell: smu_bank_renamed)
