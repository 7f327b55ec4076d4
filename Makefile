# ----------------------------------------------------------------------------
# Makefile  Tests, model checks, flows and sign-off of the slice
# ----------------------------------------------------------------------------
SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := test

include flow/flow.mk
-include flow/top/top.mk

# ----------------------------------------------------------------------------
# Quick tests
# ----------------------------------------------------------------------------
.PHONY: test model-test proofs cases bench fourstate
test: model-test bench fourstate proofs

model-test:
	python3 -m pytest -q model

proofs:
	bash tests/proofs/run.sh

cases:
	python3 model/gen_cases.py

bench:
	bash tb/run_bench.sh

fourstate:
	bash tests/fourstate/run.sh

# ----------------------------------------------------------------------------
# Protocol models (outside CI)
# ----------------------------------------------------------------------------
.PHONY: model
model:
	bash model/murphi/run.sh

# ----------------------------------------------------------------------------
# Own checks of the specification's targets
# ----------------------------------------------------------------------------
.PHONY: hit-latency
hit-latency:
	bash tests/hit_latency/run.sh

# ----------------------------------------------------------------------------
# Own checks of the top
# ----------------------------------------------------------------------------
TOP_CHECK_DB ?= build/spgemm_slice/6_final.odb

.PHONY: top-check top-scan-sim
top-scan-sim:
	bash tests/scan_top/run.sh

top-check: $(TOP_CHECK_DB)
	openroad -python -no_splash -exit tests/checks/top_floorplan.py $< 2>&1 | grep -v "memory leak"
	openroad -python -no_splash -exit tests/checks/vt_share.py $< 0.25 2>&1 | grep -v "memory leak"

# ----------------------------------------------------------------------------
# Sign-off of both levels
# ----------------------------------------------------------------------------
.PHONY: signoff
signoff:
	bash flow/signoff.sh 8
