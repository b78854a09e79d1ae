# grenfell-cdr build; tool command lines live in tools/tools.mk

SHELL := /bin/bash
.DEFAULT_GOAL := help
THREADS ?= 4

include tools/tools.mk
include flow/flow.mk

.PHONY: help test bench mutants model vectors ci-flow

help:
	@echo "make test      the checks that CI runs"
	@echo "make bench     sign-off groups lock, design and bench"
	@echo "make model     reference model self-test"
	@echo "make place     synthesis through placement, one database a stage"
	@echo "make reports   placed timing per mode at the slow corner"
	@echo "make picture   doc/layout.png of the placed design"

model:
	python3 model/test_model.py

vectors:
	python3 -m model vectors --taps 4
	python3 -m model package

bench:
	rm -rf build/signoff_function
	signoff run signoff/grenfell_cdr.toml --only lock,design,bench --out build/signoff_function

ci-flow: place reports early equivalence check-floorplan check-floorplan-selftest

test: model bench ci-flow
