# FLOW THROUGH PLACEMENT
# ORFS stages depend on each other in ways its Makefile does not declare for
# parallel make, so each stage runs with -j1 and takes its threads from
# NUM_CORES.
FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 4
FLOW_WORK = $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/orcas_epc/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/orcas_epc/base
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/orcas_epc/base

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line: the platform's own, and DFFHQx4, which has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# flow/stamp.sh removes a stage's results, and those after it, when the
# content of its inputs has changed, since ORFS compares dates alone.
ORFS = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: synth floorplan place cts grt route finish check-placed power-sources flow-record floorplan-picture views scan-en-window check-handoff-lint clock-power tree-power

synth:
	bash flow/stamp.sh synth $(FLOW_RESULTS)
	$(ORFS) synth

floorplan:
	bash flow/stamp.sh floorplan $(FLOW_RESULTS)
	$(ORFS) floorplan

place:
	bash flow/stamp.sh place $(FLOW_RESULTS)
	$(ORFS) place

cts:
	bash flow/stamp.sh cts $(FLOW_RESULTS)
	$(ORFS) cts

grt:
	bash flow/stamp.sh route $(FLOW_RESULTS)
	$(ORFS) grt

# Detailed routing is most of the flow's time, so it takes 14 threads when it
# runs alone.
ROUTE_THREADS ?= 14

route:
	bash flow/stamp.sh route $(FLOW_RESULTS)
	$(ORFS) route NUM_CORES=$(ROUTE_THREADS)

finish:
	bash flow/stamp.sh finish $(FLOW_RESULTS)
	$(ORFS) finish

check-placed:
	$(ORFS) --no-print-directory -s print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER print-SDC_FILE print-SLOW_LIB_FILES print-PLATFORM_TCL > $(FLOW_WORK)/settings.txt
	cd $(FLOW_WORK) && \
	FLOW_SETTINGS=$(FLOW_WORK)/settings.txt \
	FLOORPLAN_DB=$(FLOW_RESULTS)/2_floorplan.odb \
	PLACED_DB=$(FLOW_RESULTS)/3_place.odb \
	FLOW_SCAN_ENABLE_FREE=1 \
	openroad -no_init -no_splash -exit -threads 2 $(CURDIR)/flow/scripts/check_placed.tcl

# Feed points of the IR drop analysis on the placed grid, for the [power]
# table of signoff/orcas_epc.toml. The bump pads are taken as 20 um squares
# (doc/integration.rst).
POWER_PAD ?= 20

power-sources:
	POWER_PAD=$(POWER_PAD) POWER_DB=$(FLOW_RESULTS)/3_place.odb openroad -no_init -no_splash -exit $(CURDIR)/flow/scripts/power_sources.tcl | grep -e '^sources' -e '^  \[' -e '^\]'

# The placement picture and the placed figures, for the run record.
FLOW_RUN ?= place
flow-record:
	mkdir -p runs
	PICTURE_DB=$(FLOW_RESULTS)/3_place.odb PICTURE_FILE=$(CURDIR)/runs/$(FLOW_RUN).png QT_QPA_PLATFORM=offscreen \
	openroad -gui -no_splash -exit $(CURDIR)/flow/scripts/picture.tcl
	grep -h -A3 "report_tns\|report_wns\|report_design_area" $(FLOW_REPORTS)/3_detailed_place.rpt > runs/$(FLOW_RUN).txt
	grep -h "Design area" $(FLOW_LOGS)/3_5_place_dp.log >> runs/$(FLOW_RUN).txt

# The floorplan picture of the README, from the final database by default.
# Cells are coloured by their top-level unit, which comes from the instance
# name or, where synthesis renamed the cell, from its neighbours.
PICTURE_DB ?= $(FLOW_RESULTS)/6_final.odb
PICTURE_DATA ?= $(CURDIR)/build/floorplan_picture.txt
FLOORPLAN_PICTURE ?= runs/$(FLOW_RUN)_floorplan.png
floorplan-picture:
	mkdir -p $(dir $(PICTURE_DATA)) $(dir $(FLOORPLAN_PICTURE))
	PICTURE_DB=$(PICTURE_DB) PICTURE_DATA=$(PICTURE_DATA) \
	openroad -no_init -no_splash -exit $(CURDIR)/flow/scripts/floorplan_picture.tcl
	klayout -zz -r flow/scripts/floorplan_picture.py -rd data=$(PICTURE_DATA) -rd output=$(FLOORPLAN_PICTURE)

# HAND-OFF VIEWS
# GDS, netlist, SPEF and SDC of the final block, the abstract LEF, and one
# Liberty timing model for each corner, each written by
# flow/scripts/views.tcl in a session of its own. scripts/views_check.py then
# holds the views to each other, to the die of the final DEF and to the port
# table of doc/interface.rst.
VIEWS = $(CURDIR)/build/views
VIEW_MODES = func shift
VIEW_CORNERS = slow fast
VIEW_DB_LABEL = $(patsubst $(CURDIR)/%,%,$(FLOW_RESULTS))/6_final.odb
SIGNOFF_TIMING ?= $(CURDIR)/build/signoff/orcas_epc/timing

# The mode constraints of the hand-off are written by
# flow/scripts/handoff_sdc.tcl, one mode and corner a session (four side by
# side, two threads each): constraints/<mode>.sdc read on the final database,
# resolved by the timer, with every budget's reference register written out.
# The Liberty models are written from the func ones without their
# set_driving_cell lines, since write_timing_model would count the clock
# port's driving cell into every arc; the top gives its own drivers.
# scripts/handoff_check.py then reads each of them in a fresh sta session with
# the view netlist, the view SPEF and the kit's Liberty alone, and holds the
# worst slack of each port group and of the register paths to the sign-off's
# (SIGNOFF_TIMING, the same database). The release 1.0 copies of the mode
# constraints must fail its text check.
#
# The platform's extraction rules hold one process corner, so each corner's
# SPEF is the one extraction of the final database (sign-off's SS and FF
# parasitics are the same extraction).
views:
	mkdir -p $(VIEWS)
	rm -f $(VIEWS)/orcas_epc* $(VIEWS)/model*.sdc $(VIEWS)/handoff*
	$(ORFS) --no-print-directory -s print-SLOW_LIB_FILES print-FAST_LIB_FILES > $(VIEWS)/settings.txt
	status=0; pids=""; \
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_SETTINGS=$(VIEWS)/settings.txt \
	  HANDOFF_DB=$(FLOW_RESULTS)/6_final.odb HANDOFF_SPEF=$(FLOW_RESULTS)/6_final.spef \
	  HANDOFF_SOURCE=constraints/$$mode.sdc HANDOFF_OUT=$(VIEWS)/orcas_epc_$${mode}_$$corner.sdc \
	  HANDOFF_LABEL=$(VIEW_DB_LABEL) \
	  openroad -no_init -no_splash -exit -threads 2 $(CURDIR)/flow/scripts/handoff_sdc.tcl \
	    > $(VIEWS)/handoff_$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h "^handoff_sdc:" $(VIEWS)/handoff_*.log; exit $$status
	for corner in $(VIEW_CORNERS); do \
	  sed '/^set_driving_cell/d' $(VIEWS)/orcas_epc_func_$$corner.sdc > $(VIEWS)/model_$$corner.sdc || exit 1; \
	  VIEW_CORNER=$$corner VIEW_SETTINGS=$(VIEWS)/settings.txt VIEW_DB=$(FLOW_RESULTS)/6_final.odb \
	  VIEW_SDC=$(VIEWS)/model_$$corner.sdc VIEW_SPEF=$(FLOW_RESULTS)/6_final.spef VIEW_OUT=$(VIEWS) \
	  openroad -no_init -no_splash -exit -threads 2 $(CURDIR)/flow/scripts/views.tcl > $(VIEWS)/$$corner.log 2>&1 \
	  || { tail -5 $(VIEWS)/$$corner.log; exit 1; }; \
	  cp $(FLOW_RESULTS)/6_final.spef $(VIEWS)/orcas_epc_$$corner.spef; \
	done
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS)/orcas_epc.gds
	cp $(FLOW_RESULTS)/6_final.v $(VIEWS)/orcas_epc.v
	python3 scripts/handoff_check.py --views $(VIEWS) --signoff $(SIGNOFF_TIMING) --report $(VIEWS)/handoff_check.txt
	$(MAKE) --no-print-directory check-handoff-lint
	python3 scripts/views_check.py --views $(VIEWS) --def $(FLOW_RESULTS)/6_final.def --interface doc/interface.rst
	$(MAKE) --no-print-directory scan-en-window

# THE SCAN_EN WINDOW
# Sign-off and the mode constraints hold scan_en at a constant, and the
# Liberty models carry no scan_en arc. scripts/scan_en_window.tcl times the
# switch itself on the views (func constraints without the scan_en case
# analysis), one corner a session, and gives the setup and hold of scan_en at
# the pin for each clock (doc/integration.rst, Scan).
scan-en-window:
	mkdir -p $(VIEWS)/scan_en_window
	status=0; pids=""; \
	for corner in $(VIEW_CORNERS); do \
	  CHECK_SETTINGS=$(VIEWS)/settings.txt CHECK_CORNER=$$corner CHECK_NETLIST=$(VIEWS)/orcas_epc.v \
	  CHECK_SPEF=$(VIEWS)/orcas_epc_$$corner.spef CHECK_SDC=$(VIEWS)/orcas_epc_func_$$corner.sdc \
	  CHECK_WORK=$(VIEWS)/scan_en_window \
	  sta -no_init -no_splash -exit -threads 2 $(CURDIR)/scripts/scan_en_window.tcl \
	    > $(VIEWS)/scan_en_window/$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h "^scan_en_window:" $(VIEWS)/scan_en_window/*.log | tee $(VIEWS)/scan_en_window.txt; \
	for corner in $(VIEW_CORNERS); do \
	  grep -qx "scan_en_window: done" $(VIEWS)/scan_en_window/$$corner.log || { echo "FAIL scan_en_window: $$corner did not finish"; status=1; }; \
	done; exit $$status

# CLOCK POWER BY CLASS
# Sign-off's power of each instance, from the workload run on the final
# database, split by the part of the clock network that it belongs to.
CLOCK_POWER_OUT ?= $(CURDIR)/build/clock_power
clock-power:
	mkdir -p $(CLOCK_POWER_OUT)
	CLOCK_POWER_DB=$(FLOW_RESULTS)/6_final.odb \
	CLOCK_POWER_INSTANCES=$(CURDIR)/build/signoff/orcas_epc/power/instances.tsv \
	CLOCK_POWER_OUT=$(CLOCK_POWER_OUT) \
	openroad -no_init -no_splash -exit -threads 4 $(CURDIR)/flow/scripts/clock_power.tcl > $(CLOCK_POWER_OUT)/run.log 2>&1 \
	  || { tail -5 $(CLOCK_POWER_OUT)/run.log; exit 1; }
	cat $(CLOCK_POWER_OUT)/summary.txt

# CLOCK POWER AT THE TREE STAGE
# An estimate on the database with the tree built, with placement parasitics
# and the pin activities of a sign-off's workload run (TREE_SIGNOFF).
TREE_DB ?= $(FLOW_RESULTS)/4_cts.odb
TREE_SIGNOFF ?= $(CURDIR)/build/signoff/orcas_epc
tree-power:
	FLOW_HOME=$(FLOW_HOME) TREE_DB=$(TREE_DB) TREE_SDC=$(CURDIR)/constraints/func.sdc \
	TREE_ACTIVITY=$(TREE_SIGNOFF)/activity/activity.tcl TREE_PORTS=$(TREE_SIGNOFF)/power/ports.sdc \
	openroad -no_init -no_splash -exit -threads 2 $(CURDIR)/flow/scripts/tree_power.tcl

# The text check of scripts/handoff_check.py must fail on the mode
# constraints as release 1.0 handed them off (plain copies of
# constraints/*.sdc), on the lines that tie them to the build machine.
check-handoff-lint:
	@out=$$(python3 scripts/handoff_check.py --lint constraints/func.sdc constraints/shift.sdc); status=$$?; \
	if [ $$status -eq 0 ]; then echo "FAIL check-handoff-lint: the copies of release 1.0 pass the text check"; exit 1; fi; \
	for expected in "func.sdc:24: if is not an SDC command" "func.sdc:39: source is not an SDC command" \
	                "func.sdc:40: nested command at_mean_arrival is not an object query" \
	                "shift.sdc:33: source is not an SDC command"; do \
	  echo "$$out" | grep -qF "$$expected" || { echo "FAIL check-handoff-lint: no \"$$expected\""; exit 1; }; \
	done; \
	echo "check-handoff-lint: the release 1.0 copies fail the text check ($$(echo "$$out" | tail -1 | sed 's/^handoff_check: //'))"
