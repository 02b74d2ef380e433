# INPUTS
# The final database is read with the final SPEF. Any other database given
# as DB is read with parasitics estimated from placement unless SPEF_SLOW and
# SPEF_FAST are given too.
REPORTS_OUT := $(CURDIR)/build/reports/$(FLOW_VARIANT)
ifeq ($(origin DB),undefined)
SPEF_SLOW ?= $(FLOW_RESULTS)/6_final.spef
SPEF_FAST ?= $(FLOW_RESULTS)/6_final.spef
endif
DB ?= $(FLOW_RESULTS)/6_final.odb
NETLIST ?= $(FLOW_RESULTS)/6_final.v
SPEF ?= $(FLOW_RESULTS)/6_final.spef
SDC ?= $(CURDIR)/constraints/pseq_func.sdc
PLACED_DB ?= $(FLOW_RESULTS)/3_place.odb
POWER_SIM ?= $(REPORTS_OUT)/power_sim
POWER_IDLE_OPTIONS ?=

# Library lists as the flow's configuration resolves them, asked for at run time.
flow_list = $(shell $(ORFS_BASE) print-$(1) | sed -n 's/^$(1): //p')

# Runs a report into its log, prints the log, and keeps the report's status.
run_report = mkdir -p $(dir $(2)) && { $(1) > $(2) 2>&1; status=$$?; cat $(2); exit $$status; }

# REPORTS
.PHONY: clock-report clock-report-bad power-idle power-idle-bad cell-report cell-report-bad column-crossings

clock-report:
	@$(call run_report,timeout 3600 python3 tools/clock_report.py --db "$(DB)" --sdc "$(SDC)" \
	  --slow-libs "$(call flow_list,SLOW_LIB_FILES)" --fast-libs "$(call flow_list,FAST_LIB_FILES)" \
	  --spef-slow "$(SPEF_SLOW)" --spef-fast "$(SPEF_FAST)" --out $(REPORTS_OUT)/clock,$(REPORTS_OUT)/clock.log)

# The placed database has ideal clocks, so the report must fail and say so.
clock-report-bad:
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory clock-report DB=$(PLACED_DB) SPEF_SLOW= SPEF_FAST= \
	  REPORTS_OUT=$(REPORTS_OUT)/bad > /dev/null 2>&1; then \
	  echo "clock-report passed the placed database $(PLACED_DB)"; exit 1; \
	fi
	grep "^FAIL slow: no clock tree" $(REPORTS_OUT)/bad/clock.log

power-idle:
	@$(call run_report,timeout 7200 python3 tools/power_idle.py --netlist "$(NETLIST)" --spef "$(SPEF)" --sdc "$(SDC)" \
	  --liberty $(call flow_list,TC_NLDM_LIB_FILES) $(call flow_list,ADDITIONAL_LIBS) \
	  --build $(POWER_SIM) --out $(REPORTS_OUT)/power $(POWER_IDLE_OPTIONS),$(REPORTS_OUT)/power.log)

# The same run with the load window standing in for the idle window must fail
# on the ratio. It reuses the gate-level bench of power-idle.
power-idle-bad:
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory power-idle POWER_IDLE_OPTIONS="--idle-window load" \
	  REPORTS_OUT=$(REPORTS_OUT)/bad POWER_SIM=$(REPORTS_OUT)/power_sim > /dev/null 2>&1; then \
	  echo "power-idle passed with the load window as idle"; exit 1; \
	fi
	grep "^FAIL idle standard-cell power is .* over the limit of 18%" $(REPORTS_OUT)/bad/power.log

cell-report:
	@$(call run_report,timeout 900 python3 tools/cell_report.py --db "$(DB)" --out $(REPORTS_OUT)/cells,$(REPORTS_OUT)/cells.log)

# A copy of the database with 40% of the logic cells swapped to SLVT must fail.
cell-report-bad:
	mkdir -p $(REPORTS_OUT)/bad
	PSEQ_DB=$(DB) PSEQ_SLVT_SHARE=0.4 PSEQ_OUT=$(REPORTS_OUT)/bad/pseq_slvt.odb \
	  timeout 900 openroad -threads 2 -no_init -no_splash -exit tools/swap_slvt.tcl > $(REPORTS_OUT)/bad/swap_slvt.log 2>&1
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory cell-report DB=$(REPORTS_OUT)/bad/pseq_slvt.odb \
	  REPORTS_OUT=$(REPORTS_OUT)/bad > /dev/null 2>&1; then \
	  echo "cell-report passed a database with 40% SLVT cells"; exit 1; \
	fi
	grep "^FAIL SLVT share .* over the limit of 32%" $(REPORTS_OUT)/bad/cells.log

# Signal nets with pins on both sides of each memory column, by bus, against
# the M6 tracks over its memories, on the placed database.
column-crossings:
	@mkdir -p $(REPORTS_OUT)
	PSEQ_DB=$(PLACED_DB) PSEQ_OUT=$(REPORTS_OUT)/column_crossings.txt \
	  timeout 600 openroad -no_init -no_splash -exit tools/column_crossings.tcl > $(REPORTS_OUT)/column_crossings.log 2>&1
	@cat $(REPORTS_OUT)/column_crossings.txt

