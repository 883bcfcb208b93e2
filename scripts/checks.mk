# Project checks beside the sign-off: unknown states after reset, and bank scan shift
.PHONY: check-xprop check-scan-bank

CHECKS := build/checks

# The databases are not prerequisites, so a check never starts a flow stage.
# A missing netlist or database fails the check instead.
check-xprop:
	python3 scripts/xprop/xprop.py smu_bank --out $(CHECKS)/xprop/smu_bank_rtl
	python3 scripts/xprop/xprop.py kaolin_smu --out $(CHECKS)/xprop/kaolin_smu_rtl
	python3 scripts/xprop/xprop.py smu_bank --netlist build/bank/synth/smu_bank.v --out $(CHECKS)/xprop/smu_bank_synth

check-scan-bank:
	python3 scripts/scan_shift/scan_shift.py --database build/bank/place/smu_bank.odb \
	  --chains build/bank/scan/chains.txt --out $(CHECKS)/scan/smu_bank

# SLVT share of each placed level
.PHONY: check-slvt-bank check-slvt-top
SLVT_BANK_DB ?= build/bank/place/smu_bank.odb
SLVT_TOP_DB ?= build/top/place/kaolin_smu.odb
check-slvt-bank:
	@mkdir -p $(CHECKS)
	DATABASE=$(SLVT_BANK_DB) openroad -no_init -exit scripts/slvt_share.tcl > $(CHECKS)/slvt_bank.log 2>&1 || { tail -n 5 $(CHECKS)/slvt_bank.log; exit 1; }
	@tail -n 1 $(CHECKS)/slvt_bank.log

check-slvt-top:
	@mkdir -p $(CHECKS)
	DATABASE=$(SLVT_TOP_DB) openroad -no_init -exit scripts/slvt_share.tcl > $(CHECKS)/slvt_top.log 2>&1 || { tail -n 5 $(CHECKS)/slvt_top.log; exit 1; }
	@tail -n 1 $(CHECKS)/slvt_top.log
