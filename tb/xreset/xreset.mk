XRESET_BUILD ?= build/verif/xreset
XRESET_CASES  = all dfi noc apb
XRESET_TB     = tb/xreset/pseq_xreset_tb.sv tb/xreset/icg_model.v

# RTL list from design.json, which stops on a missing file
XRESET_LIST = import json, os; files = json.load(open("design.json"))["files"]; \
              missing = [name for name in files if not os.path.isfile(name)]; \
              assert files and not missing, missing; print("\n".join(files))

# Lines a passing run may print
XRESET_LINES = ^(xreset (all|dfi|noc|apb): .*|XRESET PASS|.*: \$$finish called at [0-9]+ \(1ps\))$$

# The bad input drops the reset of PREADY in a copy of the register block
XRESET_BAD_SOURCE = rtl/pseq_csr.sv
XRESET_BAD_COPY   = $(XRESET_BUILD)/bad/pseq_csr.sv
XRESET_BAD_LINE   = ^      apb_pready   <= 1.b0;$$

.PHONY: xreset xreset-bad xreset-tools

xreset-tools:
	@command -v iverilog > /dev/null || { echo "xreset: iverilog not found"; exit 1; }
	@command -v vvp > /dev/null || { echo "xreset: vvp not found"; exit 1; }

# FOUR-STATE RESET SIMULATION
xreset: xreset-tools
	mkdir -p $(XRESET_BUILD)
	python3 -c '$(XRESET_LIST)' > $(XRESET_BUILD)/rtl.f
	iverilog -g2012 -s pseq_xreset_tb -o $(XRESET_BUILD)/good.vvp $(XRESET_TB) $$(cat $(XRESET_BUILD)/rtl.f) sim/*.sv \
	  > $(XRESET_BUILD)/good.build.log 2>&1 || { cat $(XRESET_BUILD)/good.build.log; exit 1; }
	@for name in $(XRESET_CASES); do \
	  log=$(XRESET_BUILD)/good_$$name.log; \
	  timeout 60 vvp -n $(XRESET_BUILD)/good.vvp +case=$$name > $$log 2>&1; status=$$?; \
	  grep -E '^(xreset|XRESET)' $$log; \
	  if grep -v -E '$(XRESET_LINES)' $$log; then echo "xreset: unexpected lines in $$log"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -qx 'XRESET PASS' $$log || [ $$(grep -c "^xreset $$name: " $$log) -ne 1 ]; then \
	    echo "xreset: case $$name failed (exit $$status), see $$log"; exit 1; \
	  fi; \
	done
	@echo "xreset: no unknown output in any of the $(words $(XRESET_CASES)) cases"

# Passes only if the check fails on every case, each time with its own verdict naming PREADY
xreset-bad: xreset-tools
	mkdir -p $(XRESET_BUILD)/bad
	python3 -c '$(XRESET_LIST)' > $(XRESET_BUILD)/rtl.f
	sed '/$(XRESET_BAD_LINE)/d' $(XRESET_BAD_SOURCE) > $(XRESET_BAD_COPY)
	@test $$(diff $(XRESET_BAD_SOURCE) $(XRESET_BAD_COPY) | grep -c '^<') -eq 1 \
	  && test $$(diff $(XRESET_BAD_SOURCE) $(XRESET_BAD_COPY) | grep -c '^>') -eq 0 \
	  || { echo "xreset-bad: the PREADY reset line was not found in $(XRESET_BAD_SOURCE)"; exit 1; }
	sed 's#^$(XRESET_BAD_SOURCE)$$#$(XRESET_BAD_COPY)#' $(XRESET_BUILD)/rtl.f > $(XRESET_BUILD)/bad/rtl.f
	@grep -qx '$(XRESET_BAD_COPY)' $(XRESET_BUILD)/bad/rtl.f || { echo "xreset-bad: $(XRESET_BAD_SOURCE) is not in design.json"; exit 1; }
	iverilog -g2012 -s pseq_xreset_tb -o $(XRESET_BUILD)/bad.vvp $(XRESET_TB) $$(cat $(XRESET_BUILD)/bad/rtl.f) sim/*.sv \
	  > $(XRESET_BUILD)/bad.build.log 2>&1 || { cat $(XRESET_BUILD)/bad.build.log; exit 1; }
	@for name in $(XRESET_CASES); do \
	  log=$(XRESET_BUILD)/bad_$$name.log; \
	  timeout 60 vvp -n $(XRESET_BUILD)/bad.vvp +case=$$name > $$log 2>&1; status=$$?; \
	  grep '^XRESET FAIL' $$log | head -2; grep -E '^(xreset |FATAL)' $$log; \
	  if [ $$status -eq 0 ] || ! grep -q "^XRESET FAIL \[$$name\] apb_pready = " $$log \
	     || ! grep -q "^FATAL: .*XRESET FAIL \[$$name\] [0-9]* unknown output values" $$log; then \
	    echo "xreset-bad: case $$name did not fail on the missing PREADY reset (exit $$status), see $$log"; exit 1; \
	  fi; \
	done
	@echo "xreset-bad: the check failed on the bad input in all $(words $(XRESET_CASES)) cases, as it must"
