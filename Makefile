# Kaolin-SMU build: models, both levels' flows, sign-off runs and the landing checks

SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all ci signoff cases bench mutants proofs proofs-bad model

all: bank-place top-place

# landing checks, as CI runs them
ci:
	scripts/ci_steps.sh

# both levels to GDS, the sign-off at each, and the project's own checks
signoff:
	scripts/signoff_steps.sh

# directed cases from the reference model
cases:
	python3 model/gen_cases.py

# function checks of both levels on the RTL
bench:
	signoff run signoff/smu_bank.toml --only lock,design,bench -j 4 --out build/signoff-bench/smu_bank
	signoff run signoff/kaolin_smu.toml --only lock,design,bench -j 4 --out build/signoff-bench/kaolin_smu

mutants:
	signoff run signoff/smu_bank.toml --only mutants -j 8 --out build/signoff-mutants/smu_bank
	signoff run signoff/kaolin_smu.toml --only mutants -j 8 --out build/signoff-mutants/kaolin_smu

# equivalence proofs of mutants that no port shows, outside CI (about 40 minutes)
MUTANT_PROOFS := ingress_bank_count response_reset_present bank_exe_valid
proofs:
	for name in $(MUTANT_PROOFS); do python3 tb/formal/prove.py $$name build/proofs/$$name || exit 1; done

# With a reset shorter than the specification's, the difference must show.
proofs-bad:
	python3 tb/formal/prove.py --short-reset 2 ingress_bank_count build/proofs/bad_ingress_bank_count

include model/model.mk
include flow/bank.mk
include flow/top.mk
include flow/handoff.mk
include scripts/checks.mk
include scripts/own_checks.mk
include scripts/scan_top.mk
include scripts/flat_timing.mk
include scripts/views_checks.mk
