# Run from this folder: make cases, make cases-check, make model
include model.mk
.DEFAULT_GOAL := model

.PHONY: cases
cases:
	python3 gen_cases.py
