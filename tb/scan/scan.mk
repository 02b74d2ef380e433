SCAN_BUILD         ?= build/scan
SCAN_NETLIST       ?= build/flow/results/asap7/pseq/base/6_final.v
SCAN_CHAINS_REPORT ?= build/flow/reports/asap7/pseq/base/scan_chains.txt
SCAN_FLOORPLAN_DB  ?= build/flow/results/asap7/pseq/base/2_floorplan.odb
SCAN_PLACED_DB     ?= build/flow/results/asap7/pseq/base/3_3_place_gp.odb

# Lines that check_floorplan must print for each bad copy
SCAN_BAD_CASES = open cross short end
SCAN_BAD_open  = '^FAIL scan: 19 of 20 chains run from' '^FAIL scan: 100 of [0-9]+ SDFH flops in no chain'
SCAN_BAD_cross = '^FAIL scan: chain 15 is clocked by clk_dfi clk_noc, planned clk_noc' \
                 '^FAIL scan: [0-9]+ SDFH flops in more than one chain'
SCAN_BAD_short = '^FAIL scan: clk_dfi chain lengths [0-9]+ to [0-9]+'
SCAN_BAD_end   = '^FAIL scan: chain [0-9]+ ends on .*meta_q.*, whose D cone reaches clk_'

.PHONY: scan-shift scan-shift-bad scan-check-bad

scan-shift:
	timeout 2400 python3 tb/scan/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS_REPORT) \
	  --work $(SCAN_BUILD)/shift

# A copy of the netlist with one flop taken out of its chain must fail, and
# only for being one flop short.
SCAN_SHORT_LINE = ^FAIL chain [0-9]+ \((clk_dfi|clk_noc|pclk)\): shifts through [0-9]+ flops, the chain report gives [0-9]+ \(1 too short\)$$

scan-shift-bad:
	mkdir -p $(SCAN_BUILD)/shift_bad
	python3 tb/scan/break_link.py --netlist $(SCAN_NETLIST) --out $(SCAN_BUILD)/shift_bad/netlist.v
	@if timeout 2400 python3 tb/scan/scan_shift.py --netlist $(SCAN_BUILD)/shift_bad/netlist.v \
	  --chains $(SCAN_CHAINS_REPORT) --work $(SCAN_BUILD)/shift_bad > $(SCAN_BUILD)/shift_bad/result.log 2>&1; then \
	  echo "scan-shift passed a netlist with a flop taken out of its chain"; exit 1; \
	fi
	grep FAIL $(SCAN_BUILD)/shift_bad/result.log
	test "$$(grep -c '^FAIL chain' $(SCAN_BUILD)/shift_bad/result.log)" = 1
	grep -E -q '$(SCAN_SHORT_LINE)' $(SCAN_BUILD)/shift_bad/result.log

# Each copy of the placed database has one scan link changed, and the chain
# checks must fail on it with the reasons above.
scan-check-bad: $(foreach case,$(SCAN_BAD_CASES),scan-check-bad-$(case))

scan-check-bad-%:
	mkdir -p $(SCAN_BUILD)/check_bad
	PSEQ_DB_IN=$(SCAN_PLACED_DB) PSEQ_DB_OUT=$(SCAN_BUILD)/check_bad/$*.odb PSEQ_BAD_CASE=$* \
	  timeout 600 openroad -no_init -no_splash -threads 2 -exit tests/cases/scan_bad_chain.tcl \
	  > $(SCAN_BUILD)/check_bad/$*_edit.log 2>&1
	@if timeout 600 $(PYTHON_EXE) tools/check_floorplan.py --config flow/config.mk --floorplan $(SCAN_FLOORPLAN_DB) \
	  --placed $(SCAN_BUILD)/check_bad/$*.odb > $(SCAN_BUILD)/check_bad/$*.log; then \
	  echo "check_floorplan passed the $* case"; exit 1; \
	fi
	@for pattern in $(SCAN_BAD_$*); do \
	  grep -E "$$pattern" $(SCAN_BUILD)/check_bad/$*.log | cut -c1-160 | grep . \
	    || { echo "$*: no line matches '$$pattern'"; exit 1; }; \
	done
