SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/pseq.toml
SIGNOFF_OUT := build/signoff

.PHONY: all test test-logic test-layout test-function test-model test-trace test-early signoff signoff-run floorplan-final clean

all: test

include flow/flow.mk
include model/model.mk
include tb/unit/unit.mk
include tb/scan/scan.mk
include tb/xreset/xreset.mk
include tb/formal/formal.mk
include tools/reports.mk

# CONTINUOUS INTEGRATION
# The checks of the RTL and the flow through placement run side by side.
test:
	$(MAKE) --no-print-directory -j2 test-logic test-layout
	@echo "test: all steps passed"

test-logic:
	$(MAKE) --no-print-directory -j1 test-function unit xreset xreset-bad reset-bypass reset-bypass-bad test-model test-trace

test-layout:
	$(MAKE) --no-print-directory -j1 flow-ci test-early

test-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

test-model:
	python3 -m pytest -q tests

# One bench run with the trace on, checked by the reference model.
TRACE_BUILD := build/trace
TRACE_RUNS := workload yield

test-trace:
	mkdir -p $(TRACE_BUILD)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  -j 4 -O1 --Mdir $(TRACE_BUILD)/obj --top-module pseq_tb -o bench \
	  $$(python3 -c 'import json; d=json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))') \
	  sim/*.sv $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  > $(TRACE_BUILD)/build.log 2>&1 || { tail -30 $(TRACE_BUILD)/build.log; exit 1; }
	for run in $(TRACE_RUNS); do \
	  timeout 300 $(TRACE_BUILD)/obj/bench +test=$$run +seed=1 +trace +period_ns=1.176 > $(TRACE_BUILD)/$$run.log || exit 1; \
	  python3 -m model.check_trace $(TRACE_BUILD)/$$run.log || exit 1; \
	done

# Constraints and taps on the placed database of flow-ci.
test-early: flow-ci
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out $(SIGNOFF_OUT)/early

# SIGN-OFF
# make signoff rebuilds the layout and the hand-off views from the committed
# files, runs the sign-off command on every check, then the project's own
# reports on the same database. A miss passes only where signoff/pending lists
# it, under the report's own name for the project's reports.
OWN_CHECKS := clock-report power-idle cell-report scan-shift xreset floorplan-final
OWN_BAD_CHECKS := clock-report-bad vt-trim-bad power-idle-bad cell-report-bad scan-shift-bad scan-check-bad \
  xreset-bad flow-check-floorplan-bad

signoff: flow-final flow-views
	$(MAKE) --no-print-directory signoff-run

# The sign-off command and the project's reports run side by side. The
# command's figures go to runs/signoff.csv.
SIGNOFF_CORES := 8

signoff-run:
	mkdir -p $(SIGNOFF_OUT)/own
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --record --out $(SIGNOFF_OUT)/full > $(SIGNOFF_OUT)/full.log 2>&1 & \
	full=$$!; \
	for check in $(OWN_CHECKS) $(OWN_BAD_CHECKS); do \
	  if timeout 7200 $(MAKE) --no-print-directory $$check > $(SIGNOFF_OUT)/own/$$check.log 2>&1; then \
	    echo "PASS  $$check"; \
	  elif grep -q "^$$check " signoff/pending; then \
	    echo "OPEN  $$check (signoff/pending): $$(grep "^$$check " signoff/pending | cut -c1-120)"; \
	  else \
	    echo "FAIL  $$check, see $(SIGNOFF_OUT)/own/$$check.log"; status=1; \
	  fi; \
	done; \
	wait $$full || status=1; \
	tail -3 $(SIGNOFF_OUT)/full.log; \
	exit $$status

floorplan-final:
	$(MAKE) --no-print-directory flow-check-floorplan FLOW_STAGE_DB=$(FLOW_RESULTS)/6_final.odb

clean:
	rm -rf build/*
