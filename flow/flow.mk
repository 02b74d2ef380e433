# PHYSICAL FLOW
FLOW_CONFIG := $(CURDIR)/flow/config.mk
FLOW_WORK := $(CURDIR)/build/flow
FLOW_VARIANT ?= base
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/pseq/$(FLOW_VARIANT)
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/pseq/$(FLOW_VARIANT)
FLOW_THREADS := 8

# The platform overwrites DONT_USE_CELLS in its config, so it goes on the command
# line. DFFHQx4 has no scan twin. Of the platform's barred *xp* cells, the HB
# delay cells are let back in for hold repair, which took about 15,000 BUFx2
# at the tree stage of run R7 and 6,534 HB cells in trial K. Synthesis keeps
# off them and off LVT and SLVT, which only repair may use.
FLOW_DONT_USE := *x1p*_ASAP7* A*xp*_ASAP7* FILLER*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* \
  M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
FLOW_SYNTH_DONT_USE := $(FLOW_DONT_USE) HB*xp*_ASAP7* *_ASAP7_75t_L *_ASAP7_75t_SL

ORFS_BASE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(FLOW_THREADS)
ORFS_SYNTH = $(ORFS_BASE) DONT_USE_CELLS='$(FLOW_SYNTH_DONT_USE)'
ORFS = $(ORFS_BASE) DONT_USE_CELLS='$(FLOW_DONT_USE)'

# The hook scripts and flow/pins.txt are no prerequisites of the ORFS stages, so
# a change to them needs flow-clean before the next run.
.PHONY: flow-synth flow-floorplan flow-place flow-final flow-ci flow-ci-bad flow-report flow-check-floorplan \
  flow-check-floorplan-bad flow-image flow-views vt-trim-bad views-readback views-readback-bad views-arcs views-arcs-bad \
  power-sources flow-clean

flow-synth:
	$(ORFS_SYNTH) synth

flow-floorplan: flow-synth
	$(ORFS) floorplan

flow-place: flow-synth
	$(ORFS) place
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) flow-report

# Clock tree, routing, fill, final report and GDS. With PSEQ_ECO=1 the ECO
# (flow/eco.tcl) runs on the routed database ahead of fill.
flow-final: flow-synth
	$(ORFS) finish

# CI stops after global placement and holds the database to the constraints,
# the macros and the supply, one OpenROAD session per mode.
flow-ci: flow-synth
	$(ORFS) 3_3_place_gp
	for mode in func shift flow; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_$$mode \
	    PSEQ_MODE=$$mode PSEQ_DB=$(FLOW_RESULTS)/3_3_place_gp.odb || exit 1; \
	done
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) flow-ci-bad
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) flow-check-floorplan FLOW_STAGE_DB=$(FLOW_RESULTS)/3_3_place_gp.odb

# Shift with scan_en held at 1 by case analysis leaves every gated register
# unclocked, and the checks must say so.
flow-ci-bad:
	@if $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_shift_bad PSEQ_MODE=shift \
	  PSEQ_SDC_EXTRA=$(CURDIR)/tests/cases/shift_scan_en_held.sdc PSEQ_DB=$(FLOW_RESULTS)/3_3_place_gp.odb \
	  > $(FLOW_REPORTS)/ci_shift_bad.log 2>&1; then \
	  echo "ci_checks passed shift with scan_en held at 1"; exit 1; \
	fi
	grep "^CI FAIL: .* register clock pins unclocked in mode shift" $(FLOW_REPORTS)/ci_shift_bad.log

flow-report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_synth \
	  PSEQ_DB=$(FLOW_RESULTS)/1_synth.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place \
	  PSEQ_DB=$(FLOW_RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=grid_place \
	  PSEQ_MODE=grid PSEQ_DB=$(FLOW_RESULTS)/3_place.odb

FLOW_STAGE_DB ?= $(FLOW_RESULTS)/3_place.odb

flow-check-floorplan:
	timeout 600 $(PYTHON_EXE) tools/check_floorplan.py --config flow/config.mk \
	  --floorplan $(FLOW_RESULTS)/2_floorplan.odb --placed $(FLOW_STAGE_DB) --pending signoff/pending

# The same check on a configuration that lets signals use M9 must fail, and
# must say why.
flow-check-floorplan-bad:
	@if timeout 600 $(PYTHON_EXE) tools/check_floorplan.py --config tests/cases/flow_config_m9.mk \
	  --floorplan $(FLOW_RESULTS)/2_floorplan.odb --placed $(FLOW_STAGE_DB) --pending signoff/pending \
	  > $(FLOW_REPORTS)/check_floorplan_bad.log; then \
	  echo "check_floorplan passed a configuration with MAX_ROUTING_LAYER = M9"; exit 1; \
	fi
	grep "^FAIL routing layers: MAX_ROUTING_LAYER is M9" $(FLOW_REPORTS)/check_floorplan_bad.log

FLOW_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram7_64x256 fakeram7_256x32 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

flow-image:
	timeout 600 $(PYTHON_EXE) flow/save_image.py --db $(FLOW_STAGE_DB) --image $(FLOW_REPORTS)/pseq_place.png \
	  $(foreach lef,$(FLOW_LEFS),--lef $(lef))

# Hand-off views of the final database: GDS, netlist, LEF, pin placement,
# Liberty and SPEF at SS, TT and FF, and the constraints of both modes. Each
# SDC copy is read back on the final database, and the abstracts' arcs are
# held to the block's own timing at each corner. The views need a finished
# database and never start the flow.
FLOW_VIEWS := build/views
VIEWS_REPORTS := $(FLOW_REPORTS)/views
VIEWS_CORNERS := ss tt ff
VIEWS_MODES := func shift
VIEWS_TOLERANCE := 3
ORFS_VIEWS = timeout 3600 $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=2 \
  PSEQ_VIEWS=$(abspath $(FLOW_VIEWS)) PSEQ_RESULTS=$(FLOW_RESULTS)

flow-views:
	@test -f $(FLOW_RESULTS)/6_final.odb || { echo "flow-views: no final database in $(FLOW_RESULTS)"; exit 1; }
	rm -rf $(FLOW_VIEWS) $(VIEWS_REPORTS)
	mkdir -p $(FLOW_VIEWS) $(VIEWS_REPORTS)
	for corner in $(VIEWS_CORNERS); do \
	  $(ORFS_VIEWS) run RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    PSEQ_CORNER=$$corner PSEQ_PROBES=$(VIEWS_REPORTS)/probes_$$corner.txt || exit 1; \
	done
	for mode in $(VIEWS_MODES); do \
	  $(ORFS_VIEWS) run RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$$mode \
	    PSEQ_MODE=$$mode || exit 1; \
	done
	cp $(FLOW_RESULTS)/6_final.gds $(FLOW_VIEWS)/pseq.gds
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-readback views-readback-bad views-arcs views-arcs-bad

views-readback:
	for mode in $(VIEWS_MODES); do \
	  $(ORFS_VIEWS) run RUN_SCRIPT=$(CURDIR)/flow/views_readback.tcl RUN_LOG_NAME_STEM=views_readback_$$mode \
	    PSEQ_SDC=$(abspath $(FLOW_VIEWS))/pseq_$$mode.sdc || exit 1; \
	done

# The functional copy with one port renamed (tests/cases/views_sdc_bad_port.sed)
# must fail the read-back, and must name that port.
views-readback-bad:
	mkdir -p $(VIEWS_REPORTS)/bad
	rm -f $(FLOW_WORK)/logs/asap7/pseq/$(FLOW_VARIANT)/views_readback_bad.log
	sed -f tests/cases/views_sdc_bad_port.sed $(FLOW_VIEWS)/pseq_func.sdc > $(VIEWS_REPORTS)/bad/pseq_func.sdc
	@if cmp -s $(FLOW_VIEWS)/pseq_func.sdc $(VIEWS_REPORTS)/bad/pseq_func.sdc; then \
	  echo "views-readback-bad: the sed script changed nothing in pseq_func.sdc"; exit 1; \
	fi
	@if $(ORFS_VIEWS) run RUN_SCRIPT=$(CURDIR)/flow/views_readback.tcl RUN_LOG_NAME_STEM=views_readback_bad \
	  PSEQ_SDC=$(VIEWS_REPORTS)/bad/pseq_func.sdc > /dev/null 2>&1; then \
	  echo "views-readback passed $(VIEWS_REPORTS)/bad/pseq_func.sdc"; exit 1; \
	fi
	grep "^FAIL pseq_func.sdc: .*port 'sch_p0_fence_akc' not found" $(FLOW_WORK)/logs/asap7/pseq/$(FLOW_VARIANT)/views_readback_bad.log

views-arcs:
	for corner in $(VIEWS_CORNERS); do \
	  PSEQ_CORNER=$$corner PSEQ_PROBES=$(VIEWS_REPORTS)/probes_$$corner.txt PSEQ_VIEWS=$(FLOW_VIEWS) \
	    PSEQ_TOLERANCE=$(VIEWS_TOLERANCE) timeout 600 sta -no_init -no_splash -threads 2 -exit flow/views_arcs.tcl \
	    > $(VIEWS_REPORTS)/arcs_$$corner.log 2>&1; status=$$?; \
	  grep -v "^\[" $(VIEWS_REPORTS)/arcs_$$corner.log; [ $$status -eq 0 ] || exit 1; \
	done

# The FF abstract against the SS block must fail, as a view written with the
# wrong corner loaded would.
views-arcs-bad:
	@if PSEQ_CORNER=ff PSEQ_PROBES=$(VIEWS_REPORTS)/probes_ss.txt PSEQ_VIEWS=$(FLOW_VIEWS) PSEQ_TOLERANCE=$(VIEWS_TOLERANCE) \
	  timeout 600 sta -no_init -no_splash -threads 2 -exit flow/views_arcs.tcl > $(VIEWS_REPORTS)/arcs_bad.log 2>&1; then \
	  echo "views-arcs passed pseq_ff.lib against the SS block"; exit 1; \
	fi
	grep "^FAIL pseq_ff.lib against the block of ss" $(VIEWS_REPORTS)/arcs_bad.log

# Static IR feed points for sign-off, from the final database's M9 straps. The
# generated file is committed, so run this after a change of outline or grid.
power-sources:
	PSEQ_DB=$(FLOW_RESULTS)/6_final.odb PSEQ_OUT=signoff/pseq_power.toml \
	  timeout 600 openroad -no_init -no_splash -exit tools/bump_sources.tcl

flow-clean:
	rm -rf $(FLOW_WORK)/results/asap7/pseq/$(FLOW_VARIANT) $(FLOW_WORK)/logs/asap7/pseq/$(FLOW_VARIANT) \
	  $(FLOW_WORK)/reports/asap7/pseq/$(FLOW_VARIANT) $(FLOW_WORK)/objects/asap7/pseq/$(FLOW_VARIANT)

# The Vt trim's fast-corner check must refuse a swap that slows the clock of
# the worst hold path's capture register.
vt-trim-bad:
	mkdir -p $(FLOW_REPORTS)/vt_trim_bad
	PSEQ_VT_DB=$(FLOW_RESULTS)/6_1_fill.odb PSEQ_VT_SWAPS=$(FLOW_REPORTS)/vt_trim_bad/swaps.txt \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/vt_trim_bad_swaps.tcl RUN_LOG_NAME_STEM=vt_trim_bad_swaps
	@if PSEQ_VT_MODE=check PSEQ_VT_DB=$(FLOW_RESULTS)/6_1_fill.odb PSEQ_VT_SWAPS=$(FLOW_REPORTS)/vt_trim_bad/swaps.txt \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_vt_trim.tcl RUN_LOG_NAME_STEM=vt_trim_bad > $(FLOW_REPORTS)/vt_trim_bad/check.log 2>&1; then \
	  echo "the Vt trim's check passed $(FLOW_REPORTS)/vt_trim_bad/swaps.txt"; exit 1; \
	fi
	grep "FLW-0972" $(FLOW_REPORTS)/vt_trim_bad/check.log
