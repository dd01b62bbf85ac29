# OWN SIGN-OFF CHECKS
FLOW_HOME ?= /opt/orfs/flow
CHECKS_RESULTS ?= $(CURDIR)/build/flow/results/asap7/orcas_epc/base
CHECKS_WORK ?= $(CURDIR)/build/checks

# Four-state simulation from reset, on the synthesized netlist unless
# another one is named.
XCHECK_NETLIST ?= $(CHECKS_RESULTS)/1_2_yosys.v

# Clock tree figures at the slow corner. A routed database takes its SPEF.
CLOCK_DB ?= $(CHECKS_RESULTS)/4_cts.odb
CLOCK_SPEF ?=

# Scan shift through every chain of the stitched design, a netlist or a
# database, against the chain order written by the stitching.
SCAN_DESIGN ?= $(CHECKS_RESULTS)/6_final.v
SCAN_CHAINS ?= $(CHECKS_RESULTS)/scan_chains.tsv

.PHONY: own-checks xcheck clock-report scan-shift spare-check check-spare-check

own-checks: xcheck clock-report scan-shift spare-check check-spare-check

xcheck:
	FLOW_HOME=$(FLOW_HOME) bash scripts/xcheck/xcheck.sh $(XCHECK_NETLIST) $(CHECKS_WORK)/xcheck

clock-report:
	mkdir -p $(CHECKS_WORK)
	CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) FLOW_HOME=$(FLOW_HOME) \
	openroad -no_init -no_splash -exit -threads 2 scripts/clock_report.tcl > $(CHECKS_WORK)/clock_report.log 2>&1; \
	status=$$?; \
	grep "clock_report" $(CHECKS_WORK)/clock_report.log || tail -5 $(CHECKS_WORK)/clock_report.log; \
	exit $$status

scan-shift:
	FLOW_HOME=$(FLOW_HOME) bash scripts/scan_shift/scan_shift.sh $(SCAN_DESIGN) $(SCAN_CHAINS) $(CHECKS_WORK)/scan_shift

# Spare cells against doc/plan.rst, Spare cells (scripts/spare_check.tcl), on
# the final database unless another is named.
SPARE_DB ?= $(CHECKS_RESULTS)/6_final.odb
spare_check = SPARE_DB=$(1) SPARE_CHAINS=$(CHECKS_RESULTS)/scan_chains.tsv \
	openroad -no_init -no_splash -exit -threads 2 scripts/spare_check.tcl > $(2) 2>&1

spare-check:
	mkdir -p $(CHECKS_WORK)
	$(call spare_check,$(SPARE_DB),$(CHECKS_WORK)/spare_check.log); status=$$?; \
	grep -v "^spare_check: cluster [0-9]" $(CHECKS_WORK)/spare_check.log | grep "spare_check" || tail -5 $(CHECKS_WORK)/spare_check.log; \
	grep -qx "spare_check: PASS" $(CHECKS_WORK)/spare_check.log && exit $$status; exit 1

# The spare check must fail on a database without spares (the floorplan
# before the tap stage) and on a copy of SPARE_DB in which a spare's output
# drives a net.
SPARE_EMPTY_DB ?= $(CHECKS_RESULTS)/2_1_floorplan.odb
check-spare-check:
	mkdir -p $(CHECKS_WORK)
	@if $(call spare_check,$(SPARE_EMPTY_DB),$(CHECKS_WORK)/spare_check_empty.log); then \
	  echo "FAIL check-spare-check: the check passes on $(SPARE_EMPTY_DB)"; exit 1; fi; \
	grep -q "spare_check: FAIL no spare cells" $(CHECKS_WORK)/spare_check_empty.log \
	  || { echo "FAIL check-spare-check: no \"no spare cells\" on $(SPARE_EMPTY_DB)"; tail -5 $(CHECKS_WORK)/spare_check_empty.log; exit 1; }; \
	echo "check-spare-check: fails on $(notdir $(SPARE_EMPTY_DB)): $$(grep -m1 'FAIL no spare' $(CHECKS_WORK)/spare_check_empty.log)"
	@SPARE_DB=$(SPARE_DB) SPARE_BAD_DB=$(CHECKS_WORK)/spare_bad.odb \
	openroad -no_init -no_splash -exit scripts/spare_check_bad.tcl > $(CHECKS_WORK)/spare_bad.log 2>&1 \
	  || { echo "FAIL check-spare-check: no bad copy made"; tail -5 $(CHECKS_WORK)/spare_bad.log; exit 1; }
	@if $(call spare_check,$(CHECKS_WORK)/spare_bad.odb,$(CHECKS_WORK)/spare_check_bad.log); then \
	  echo "FAIL check-spare-check: the check passes on a spare output that drives a net"; exit 1; fi; \
	grep -q "spare_check: FAIL spare_000_nand2_0/Y drives net" $(CHECKS_WORK)/spare_check_bad.log \
	  || { echo "FAIL check-spare-check: no drive failure reported"; tail -5 $(CHECKS_WORK)/spare_check_bad.log; exit 1; }; \
	echo "check-spare-check: fails on a copy of $(notdir $(SPARE_DB)) where $$(grep -m1 '^spare_check_bad' $(CHECKS_WORK)/spare_bad.log | sed 's/^spare_check_bad: //'):"; \
	grep "spare_check: FAIL" $(CHECKS_WORK)/spare_check_bad.log
	rm -f $(CHECKS_WORK)/spare_bad.odb

# Worst paths for the run records: setup at the slow corner and hold at the
# fast one, one corner and mode to a session, on sign-off's SPEF.
WORST_PATHS_DB ?= $(CHECKS_RESULTS)/6_final.odb
WORST_PATHS_SIGNOFF ?= $(CURDIR)/build/signoff/orcas_epc
WORST_PATHS_PARASITICS ?= $(WORST_PATHS_SIGNOFF)/parasitics
WORST_PATHS_WORK ?= $(CHECKS_WORK)/worst_paths
WORST_PATHS_LIBRARY_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM

# The sequential libraries are sign-off's copies, which drop the when
# conditions of the clock gates' clock arcs. With the stock files the gated
# flops lose their clock in shift mode.
WORST_PATHS_SEQUENTIAL_DIR ?= $(WORST_PATHS_SIGNOFF)/liberty$(WORST_PATHS_LIBRARY_DIR)
WORST_PATHS_MACROS = fakeregfile_128x64 fakeram_256x128 fakeram_256x64
worst_paths_liberty = $(foreach flavor,RVT LVT SLVT, \
  $(WORST_PATHS_LIBRARY_DIR)/asap7sc7p5t_AO_$(flavor)_$(1)_nldm_211120.lib.gz \
  $(WORST_PATHS_LIBRARY_DIR)/asap7sc7p5t_INVBUF_$(flavor)_$(1)_nldm_220122.lib.gz \
  $(WORST_PATHS_LIBRARY_DIR)/asap7sc7p5t_OA_$(flavor)_$(1)_nldm_211120.lib.gz \
  $(WORST_PATHS_SEQUENTIAL_DIR)/asap7sc7p5t_SEQ_$(flavor)_$(1)_nldm_220123.lib \
  $(WORST_PATHS_LIBRARY_DIR)/asap7sc7p5t_SIMPLE_$(flavor)_$(1)_nldm_211120.lib.gz) \
  $(foreach macro,$(WORST_PATHS_MACROS),$(WORST_PATHS_LIBRARY_DIR)/$(macro).lib)
WORST_PATHS_LIBERTY_SS ?= $(strip $(call worst_paths_liberty,SS))
WORST_PATHS_LIBERTY_FF ?= $(strip $(call worst_paths_liberty,FF))

# Arguments: check, corner, mode and the name of its files.
define worst_paths_session
	mkdir -p $(WORST_PATHS_WORK)
	rm -f $(WORST_PATHS_WORK)/$(4).txt $(WORST_PATHS_WORK)/table_$(4).rst
	WORST_PATHS_DB=$(WORST_PATHS_DB) WORST_PATHS_SDC=$(CURDIR)/constraints/$(3).sdc \
	WORST_PATHS_SPEF=$(WORST_PATHS_PARASITICS)/$(2).spef WORST_PATHS_LIBERTY="$(WORST_PATHS_LIBERTY_$(2))" \
	WORST_PATHS_CHECK=$(1) WORST_PATHS_CORNER=$(2) WORST_PATHS_MODE=$(3) WORST_PATHS_OUT=$(WORST_PATHS_WORK) \
	openroad -no_init -no_splash -exit -threads 1 scripts/worst_paths.tcl > $(WORST_PATHS_WORK)/$(4).log 2>&1; \
	status=$$?; \
	grep "worst_paths" $(WORST_PATHS_WORK)/$(4).log || tail -5 $(WORST_PATHS_WORK)/$(4).log; \
	exit $$status
endef

WORST_PATHS_SESSIONS = worst-paths-setup-ss-func worst-paths-setup-ss-shift worst-paths-hold-ff-func worst-paths-hold-ff-shift

.PHONY: worst-paths $(WORST_PATHS_SESSIONS)

worst-paths-setup-ss-func:
	$(call worst_paths_session,setup,SS,func,setup_ss_func)

worst-paths-setup-ss-shift:
	$(call worst_paths_session,setup,SS,shift,setup_ss_shift)

worst-paths-hold-ff-func:
	$(call worst_paths_session,hold,FF,func,hold_ff_func)

worst-paths-hold-ff-shift:
	$(call worst_paths_session,hold,FF,shift,hold_ff_shift)

worst-paths: $(WORST_PATHS_SESSIONS)
	cat $(WORST_PATHS_WORK)/table_setup_ss_func.rst $(WORST_PATHS_WORK)/table_setup_ss_shift.rst > $(WORST_PATHS_WORK)/table_setup_ss.rst
	cat $(WORST_PATHS_WORK)/table_hold_ff_func.rst $(WORST_PATHS_WORK)/table_hold_ff_shift.rst > $(WORST_PATHS_WORK)/table_hold_ff.rst
