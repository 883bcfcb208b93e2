# Scan shift through every chain of kaolin_smu, and the same check on bad inputs
.PHONY: check-scan-top check-scan-top-bad

SCAN_TOP := build/checks/scan_top
SCAN_TOP_CPUS ?= 12

# The routed netlist is the better input once the top is routed. Without it
# the placed database is read, and the bank's netlist is chosen the same way.
# The inputs are no prerequisites, so the check starts no flow stage.
SCAN_TOP_INPUT ?= $(firstword $(wildcard build/top/final/kaolin_smu.v build/top/final/kaolin_smu.odb) build/top/place/kaolin_smu.odb)
SCAN_TOP_BANK_NETLIST ?= $(wildcard build/bank/final/smu_bank.v)
SCAN_TOP_BANK_DB ?= build/bank/place/smu_bank.odb
SCAN_TOP_CHAINS ?= build/top/scan/chains.txt

scan_top_input = $(if $(filter %.v,$(1)),--netlist,--database) $(1)
scan_top_bank = $(if $(SCAN_TOP_BANK_NETLIST),--bank-netlist $(SCAN_TOP_BANK_NETLIST),--bank-database $(SCAN_TOP_BANK_DB))
scan_top = taskset -c $(SCAN_TOP_CPUS) python3 scripts/scan_shift/scan_shift.py --design kaolin_smu \
  --bank-chains build/bank/scan/chains.txt $(scan_top_bank)

check-scan-top:
	$(scan_top) $(call scan_top_input,$(SCAN_TOP_INPUT)) --chains $(SCAN_TOP_CHAINS) --out $(SCAN_TOP)/kaolin_smu

# Bad input
# Bits 62 and 63 are chains 2 and 3 of u_bank5, both clk_core and of one
# length, so only their patterns can tell them apart. In the same run the
# chain list gives chain 111 to pclk and chain 112 to clk_core, which the
# bench must see as chains shifted by the wrong clock. A missing chain list
# must fail as well.
SCAN_TOP_BAD := $(SCAN_TOP)/bad

check-scan-top-bad:
	rm -rf $(SCAN_TOP_BAD)
	mkdir -p $(SCAN_TOP_BAD)
	if [[ "$(SCAN_TOP_INPUT)" == *.odb ]]; then \
	  cp $(SCAN_TOP_INPUT) $(SCAN_TOP_BAD)/kaolin_smu.odb && \
	  SCAN_DATABASE=$(SCAN_TOP_BAD)/kaolin_smu.odb SCAN_NETLIST=$(SCAN_TOP_BAD)/kaolin_smu.v \
	    taskset -c $(SCAN_TOP_CPUS) openroad -threads 1 -no_init -exit scripts/scan_shift/write_netlist.tcl > $(SCAN_TOP_BAD)/write_netlist.log 2>&1; \
	else \
	  cp $(SCAN_TOP_INPUT) $(SCAN_TOP_BAD)/kaolin_smu.v; \
	fi
	sed -e 's/(scan_in\[62\])/(scan_in_held)/' -e 's/(scan_in\[63\])/(scan_in[62])/' -e 's/(scan_in_held)/(scan_in[63])/' \
	  $(SCAN_TOP_BAD)/kaolin_smu.v > $(SCAN_TOP_BAD)/kaolin_smu_swapped.v
	test "$$(diff $(SCAN_TOP_BAD)/kaolin_smu.v $(SCAN_TOP_BAD)/kaolin_smu_swapped.v | grep -c '^>')" = 2
	sed -e 's/^111 clk_core /111 pclk /' -e 's/^112 pclk /112 clk_core /' $(SCAN_TOP_CHAINS) > $(SCAN_TOP_BAD)/chains_exchanged.txt
	test "$$(diff $(SCAN_TOP_CHAINS) $(SCAN_TOP_BAD)/chains_exchanged.txt | grep -c '^> 11[12] ')" = "$$(grep -c '^11[12] ' $(SCAN_TOP_CHAINS))"

	if $(scan_top) --netlist $(SCAN_TOP_BAD)/kaolin_smu_swapped.v --chains $(SCAN_TOP_BAD)/chains_exchanged.txt \
	  --out $(SCAN_TOP_BAD)/swapped > $(SCAN_TOP_BAD)/swapped.log 2>&1; then \
	  echo "$(SCAN_TOP_BAD)/swapped.log: the check passed on swapped chains"; exit 1; fi
	cat $(SCAN_TOP_BAD)/swapped.log
	test "$$(grep -o '^chain *[0-9]*:' $(SCAN_TOP_BAD)/swapped.log | tr -d ' :' | xargs)" = "chain62 chain63 chain111 chain112"

	if $(scan_top) --netlist $(SCAN_TOP_BAD)/kaolin_smu.v --chains $(SCAN_TOP_BAD)/missing_chains.txt \
	  --out $(SCAN_TOP_BAD)/missing > $(SCAN_TOP_BAD)/missing.log 2>&1; then \
	  echo "$(SCAN_TOP_BAD)/missing.log: the check passed without a chain list"; exit 1; fi
	cat $(SCAN_TOP_BAD)/missing.log
	@echo "check-scan-top-bad: every bad input failed, as it must"
