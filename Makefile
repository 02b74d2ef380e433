SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/pseq.toml
SIGNOFF_OUT := build/signoff

.PHONY: all test test-function test-model test-trace test-early signoff-run clean

all: test

include flow/flow.mk
include model/model.mk
include tb/unit/unit.mk
include tb/scan/scan.mk

# CONTINUOUS INTEGRATION
test: test-function unit test-model test-trace flow-ci test-early
	@echo "test: all steps passed"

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
signoff-run:
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/full

clean:
	rm -rf build/*
