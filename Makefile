# Kaolin-SMU build: models, both levels' flows, sign-off runs and the landing checks

SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all ci signoff cases bench mutants model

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

include model/model.mk
include flow/bank.mk
include flow/top.mk
include flow/handoff.mk
include scripts/checks.mk
include scripts/own_checks.mk
include scripts/scan_top.mk
include scripts/flat_timing.mk
include scripts/views_checks.mk
