SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/sharpbill_bre.toml
THREADS ?= 8

.PHONY: all ci test model-test check-tables check-cases tables cases bench mutants early signoff clean

all: ci

# generated tables and cases
tables:
	$(PYTHON) model/gen_rtl_tables.py

cases:
	$(PYTHON) model/gen_cases.py

check-tables:
	$(PYTHON) model/gen_rtl_tables.py --check

check-cases:
	$(PYTHON) model/gen_cases.py --check

model-test:
	$(PYTHON) model/test_model.py

# function
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only mutants --out build/signoff/mutants

test: model-test check-tables check-cases bench

-include flow/flow.mk

ci: test
