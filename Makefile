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
	@echo "make unit        build and run the unit benches of tb/unit/"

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

# UNIT BENCHES
# Each bench in tb/unit/ is built by Verilator into build/unit/NAME/ and runs on
# fresh cases from its generator. A run passes on exit status 0 and its own
# pass line. An unconnected port fails the build. The edge side is built twice,
# at the smallest and at the largest accepted edge file, since the top bench
# can build only the design's own size.

UNIT_BENCHES = unit-edge-side unit-edge-rate unit-tracer unit-frontend-b unit-vertical-path unit-result-output unit-ring-config
UNIT_WORK = $(CURDIR)/build/unit
UNIT_RTL = $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))") tb/models/*.v
UNIT_EDGE_ENTRIES = 16
UNIT_RATE_ENTRIES = 28
comma := ,

.PHONY: unit $(UNIT_BENCHES)

# Arguments: bench, Verilator options, and the work folder if not the bench's name.
unit_build = mkdir -p $(UNIT_WORK)/$(or $(3),$(1)) && \
	verilator --binary --timing -j 4 -Wno-lint -Wno-style -Wwarn-PINMISSING --timescale 1ns/1ps \
	  --top-module $(1) $(2) -Mdir $(UNIT_WORK)/$(or $(3),$(1))/obj -o $(1) $(UNIT_RTL) tb/unit/$(1).sv \
	  > $(UNIT_WORK)/$(or $(3),$(1))/build.log 2>&1 \
	|| { echo "unit $(1): FAILED to build, $(UNIT_WORK)/$(or $(3),$(1))/build.log"; grep -m 10 "^%" $(UNIT_WORK)/$(or $(3),$(1))/build.log || tail -5 $(UNIT_WORK)/$(or $(3),$(1))/build.log; exit 1; }

# Arguments: bench, run name, start of the pass line, plusargs, and the work folder if not the bench's name.
unit_run = $(UNIT_WORK)/$(or $(5),$(1))/obj/$(1) $(4) > $(UNIT_WORK)/$(or $(5),$(1))/$(2).log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && grep -q "^$(3)" $(UNIT_WORK)/$(or $(5),$(1))/$(2).log; then echo "unit $(2): passed"; \
	else echo "unit $(2): FAILED (exit $$status), $(UNIT_WORK)/$(or $(5),$(1))/$(2).log"; \
	  grep -m 10 -E "ERROR|FAIL|Error|Fatal" $(UNIT_WORK)/$(or $(5),$(1))/$(2).log || tail -5 $(UNIT_WORK)/$(or $(5),$(1))/$(2).log; exit 1; fi

unit:
	@passed=0; failed=0; \
	for bench in $(UNIT_BENCHES); do \
	  if $(MAKE) --no-print-directory $$bench; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "unit: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

unit-edge-side:
	@$(call unit_build,edge_side_tb,-GENTRIES=$(UNIT_EDGE_ENTRIES))
	@python3 tb/unit/edge_side_cases.py $(UNIT_WORK)/edge_side_tb/cases --entries $(UNIT_EDGE_ENTRIES) > /dev/null
	@$(call unit_run,edge_side_tb,edge_side,PASS edge_side_tb,+cases=$(UNIT_WORK)/edge_side_tb/cases)

# Rows at full rate in which lane 1 walks the whole file and then takes a crossing a cycle.
unit-edge-rate:
	@$(call unit_build,edge_side_tb,-GENTRIES=$(UNIT_RATE_ENTRIES),edge_rate)
	@python3 tb/unit/edge_side_cases.py $(UNIT_WORK)/edge_rate/cases --entries $(UNIT_RATE_ENTRIES) --run rate > /dev/null
	@$(call unit_run,edge_side_tb,edge_rate,PASS edge_side_tb,+cases=$(UNIT_WORK)/edge_rate/cases +rate,edge_rate)

unit-tracer:
	@$(call unit_build,epc_tracer_tb,)
	@for run in random dense blocked forward; do \
	  python3 tb/unit/epc_tracer_cases.py $(UNIT_WORK)/epc_tracer_tb/$$run --run $$run > /dev/null || exit 1; done
	@$(call unit_run,epc_tracer_tb,tracer_random,PASS,+case=$(UNIT_WORK)/epc_tracer_tb/random +gap=10 +ready=10 +drain=80 +seed=3)
	@$(call unit_run,epc_tracer_tb,tracer_dense,PASS,+case=$(UNIT_WORK)/epc_tracer_tb/dense +dense)
	@$(call unit_run,epc_tracer_tb,tracer_blocked,PASS,+case=$(UNIT_WORK)/epc_tracer_tb/blocked +drain=35 +ready=20 +gap=5)
	@$(call unit_run,epc_tracer_tb,tracer_forward,PASS,+case=$(UNIT_WORK)/epc_tracer_tb/forward)

unit-frontend-b:
	@$(call unit_build,epc_frontend_b_tb,)
	@$(call unit_run,epc_frontend_b_tb,frontend_b,PASS frontend_b:,)

unit-vertical-path:
	@$(call unit_build,vertical_path_tb,)
	@python3 tb/unit/vertical_path_model.py $(UNIT_WORK)/vertical_path_tb/cases > /dev/null
	@$(call unit_run,vertical_path_tb,vertical_path,1 passed$(comma) 0 failed,+case=$(UNIT_WORK)/vertical_path_tb/cases)

unit-result-output:
	@$(call unit_build,epc_result_output_tb,)
	@$(call unit_run,epc_result_output_tb,result_output,epc_result_output_tb PASSED,)

unit-ring-config:
	@$(call unit_build,epc_ring_config_tb,)
	@$(call unit_run,epc_ring_config_tb,ring_config,epc_ring_config_tb PASSED,)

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

# The clock report on the tree stage's database, with placement parasitics,
# stops the run before routing when the tree misses its insertion or skew
# limit: route_a7cb0a3 was routed with 95.7 ps of skew at the tree stage and
# failed sign-off on it (runs/18).
signoff:
	$(MAKE) cts FLOW_THREADS=$(SIGNOFF_FLOW_THREADS)
	$(MAKE) clock-report CLOCK_DB=$(FLOW_RESULTS)/4_cts.odb CHECKS_WORK=$(CURDIR)/build/checks/tree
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
