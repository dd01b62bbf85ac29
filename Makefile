# Orcas-EPC build, test and sign-off

FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_CORES ?= 4
CONFIG := signoff/orcas_epc.toml

.PHONY: help cases check-cases model-test check-model-cases lint ci ci-model ci-function ci-place ci-flow ci-spares early signoff release

help:
	@echo "make ci          continuous-integration checks (README)"
	@echo "make signoff     the flow to GDS, the whole sign-off and the own checks"
	@echo "make release     make signoff under the release bars, then make views"
	@echo "make cases       regenerate tests/cases from the reference model"

# TEST CASES

cases:
	python3 model/make_cases.py --output tests/cases

check-cases:
	rm -rf build/cases
	python3 model/make_cases.py --output build/cases
	diff -r tests/cases build/cases

model-test:
	python3 model/test_model.py

# The model run on the committed case files alone: it recomputes every
# compared segment's records from the stimulus files and fails on any
# difference from expected.hex.
check-model-cases:
	python3 model/epc_model.py tests/cases/*

# RTL

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME tb/lint.vlt $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))") tb/models/*.v --top-module orcas_epc

include flow/flow.mk
include scripts/checks.mk

# CONTINUOUS INTEGRATION
# The function checks and the flow through placement run side by side.

CI_FLOW_THREADS ?= 8

ci-model: model-test check-cases lint

ci-function:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/function

early:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early

ci-place:
	$(MAKE) place FLOW_THREADS=$(CI_FLOW_THREADS)

ci-flow: ci-place
	$(MAKE) check-placed
	$(MAKE) early
	$(MAKE) xcheck
	$(MAKE) ci-spares

# The spare check and its two failure cases on the placed database.
ci-spares:
	$(MAKE) --no-print-directory spare-check SPARE_DB=$(FLOW_RESULTS)/3_place.odb
	$(MAKE) --no-print-directory check-spare-check SPARE_DB=$(FLOW_RESULTS)/3_place.odb

# scripts/ci.sh runs the steps above, counts them and ends on the line
# "N passed, N failed".
ci:
	bash scripts/ci.sh

# SIGN-OFF
# The whole flow to GDS, then every check of the sign-off in both modes, then
# the project's own checks on the final netlist and database.

SIGNOFF_FLOW_THREADS ?= 8
SIGNOFF_FLAGS ?=

signoff:
	$(MAKE) grt FLOW_THREADS=$(SIGNOFF_FLOW_THREADS)
	$(MAKE) route
	$(MAKE) finish FLOW_THREADS=$(SIGNOFF_FLOW_THREADS)
	status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_FLOW_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k own-checks XCHECK_NETLIST=$(FLOW_RESULTS)/6_final.v CLOCK_DB=$(FLOW_RESULTS)/6_final.odb CLOCK_SPEF=$(FLOW_RESULTS)/6_final.spef || status=1; \
	exit $$status

# RELEASE
# The same run with the release bars, under which an open item fails, and
# then the hand-off views of its database.

release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release
	$(MAKE) views
