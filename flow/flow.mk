# Mojarra-DCE physical design targets

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
# ORFS runs in its own folder, so a work folder given relative to the project is made absolute.
override FLOW_WORK := $(abspath $(FLOW_WORK))
FLOW_VARIANT ?= base
FLOW_CORES ?= 8
# The flow builds the iae build, release 1.2: the RTL with the patches of eco/iae, which make
# iae-sources writes before synthesis. The list is read when a stage runs.
FLOW_SOURCES ?= $(FLOW_ROOT)/build/iae/src
FLOW_VERILOG ?= $$(ls $(FLOW_SOURCES)/rtl/*.sv | sort | tr '\n' ' ')
# Sign-off configuration whose parasitics the timing ECO and the last timing read
FLOW_SIGNOFF_CONFIG ?= $(FLOW_ROOT)/signoff/mojarra_dce_iae.toml
FLOW_PLATFORM := $(FLOW_ROOT)/build/platform/asap7
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/mojarra_dce/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/mojarra_dce/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/mojarra_dce/$(FLOW_VARIANT)

# The platform's list with its hold cells (HB*) freed after synthesis, DFFHQx4 barred, and SDF and ICG kept
# out of synthesis. It goes on make's command line because the platform overwrites it.
FLOW_DONT_USE := *x1p*_ASAP7* A2O1A1*xp*_ASAP7* AOI*xp*_ASAP7* INVxp*_ASAP7* O2A1O1*xp*_ASAP7* \
  OAI*xp*_ASAP7* HAxp*_ASAP7* MAJIxp*_ASAP7* NAND*xp*_ASAP7* NOR*xp*_ASAP7* XNOR2xp*_ASAP7* \
  XOR2xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

FLOW_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
  MOJARRA_ROOT=$(FLOW_ROOT) \
  WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(FLOW_CORES) \
  VERILOG_FILES="$(FLOW_VERILOG)" \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"

# Synthesis keeps the hold cells barred, so that ABC does not take them for buffers.
FLOW_ORFS_SYNTH = $(FLOW_ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE) HB*_ASAP7*"

FLOW_OPENROAD = env MOJARRA_ROOT=$(FLOW_ROOT) FLOW_RESULTS=$(FLOW_RESULTS) FLOW_PLATFORM=$(FLOW_PLATFORM) \
  openroad -no_init -no_splash -threads $(FLOW_CORES) -exit

.PHONY: platform platform-selftest synth floorplan place ci-place cts route final timing-report check-floorplan check-floorplan-selftest vt-selftest

# Technology set-up
platform: $(FLOW_PLATFORM)/.complete

$(FLOW_PLATFORM)/.complete: $(FLOW_ROOT)/scripts/setup_platform.sh
	$(FLOW_ROOT)/scripts/setup_platform.sh $(FLOW_PLATFORM)
	touch $@

# Show that a netlist naming the withdrawn shape does not link
platform-selftest: platform
	mkdir -p $(FLOW_WORK)/selftest
	printf 'module withdrawn_probe (input clk);\n  fakeram_256x128 u_macro (.clk(clk));\nendmodule\n' > $(FLOW_WORK)/selftest/withdrawn_probe.v
	FLOW_NETLIST=$(FLOW_WORK)/selftest/withdrawn_probe.v $(FLOW_OPENROAD) $(FLOW_ROOT)/flow/withdrawn_link.tcl

# Stages
synth: platform
	$(MAKE) -C $(FLOW_ROOT) iae-sources
	$(FLOW_ORFS_SYNTH) synth
	FLOW_STAGE=synth $(FLOW_OPENROAD) $(FLOW_ROOT)/flow/report_vt.tcl

floorplan: synth
	$(FLOW_ORFS) floorplan

place: floorplan
	$(FLOW_ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb
	FLOW_STAGE=place $(FLOW_OPENROAD) $(FLOW_ROOT)/flow/report_vt.tcl

cts: place
	$(FLOW_ORFS) cts
	FLOW_STAGE=cts $(FLOW_OPENROAD) $(FLOW_ROOT)/flow/report_vt.tcl

route: cts
	$(FLOW_ORFS) route

final: route
	$(FLOW_ORFS) finish
	FLOW_STAGE=final $(FLOW_OPENROAD) $(FLOW_ROOT)/flow/report_vt.tcl

# Placement checks for CI
ci-place: place
	$(FLOW_ROOT)/flow/ci_place.sh $(FLOW_RESULTS) $(FLOW_LOGS)

# Worst setup paths at SS by register group, on the placed database or FLOW_STAGE_ODB (with FLOW_STAGE_SPEF)
FLOW_STAGE_ODB ?= $(FLOW_RESULTS)/3_3_place_gp.odb
FLOW_STAGE_SPEF ?=
timing-report:
	FLOW_SPEF=$(FLOW_STAGE_SPEF) SLOW_LIB_FILES="$$(ls $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib* $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib* \
	  $(FLOW_PLATFORM)/lib/NLDM/fakeram_256x64.lib $(FLOW_PLATFORM)/lib/NLDM/fakeregfile_64x64.lib)" \
	  FLOW_ODB=$(FLOW_STAGE_ODB) $(FLOW_OPENROAD) $(FLOW_ROOT)/flow/report_stages.tcl

# Floorplan and scan targets on the placed database
check-floorplan:
	FLOW_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_OPENROAD) $(FLOW_ROOT)/scripts/check_floorplan.tcl

# Show that the floorplan check fails on a planted fault
check-floorplan-selftest:
	$(FLOW_ROOT)/flow/check_floorplan_selftest.sh $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_WORK)/selftest

# Hand-off views of the routed block: abstract, netlist, SPEF, chain list, SDC per mode and
# Liberty per corner, each corner in a session of its own
HANDOFF_DIR ?= $(FLOW_WORK)/handoff
FLOW_SS_LIBS = $$(ls $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib* $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib* \
  $(FLOW_PLATFORM)/lib/NLDM/fakeram_256x64.lib $(FLOW_PLATFORM)/lib/NLDM/fakeregfile_64x64.lib)
FLOW_FF_LIBS = $$(ls $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_*_LVT_FF_nldm_2*.lib* $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_*_SLVT_FF_nldm_2*.lib* \
  $(FLOW_PLATFORM)/lib/NLDM/fakeram_256x64.lib $(FLOW_PLATFORM)/lib/NLDM/fakeregfile_64x64.lib)
FLOW_TT_LIBS = $$(ls $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_2*.lib* $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_*_SLVT_TT_nldm_2*.lib* \
  $(FLOW_PLATFORM)/lib/NLDM/fakeram_256x64.lib $(FLOW_PLATFORM)/lib/NLDM/fakeregfile_64x64.lib)
FLOW_HANDOFF = env HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) $(FLOW_OPENROAD) $(FLOW_ROOT)/flow/handoff.tcl

.PHONY: handoff
handoff:
	mkdir -p $(HANDOFF_DIR)
	HANDOFF_VIEW=layout $(FLOW_HANDOFF)
	HANDOFF_VIEW=slow HANDOFF_MODE=func HANDOFF_LIBS="$(FLOW_SS_LIBS)" $(FLOW_HANDOFF)
	HANDOFF_VIEW=typical HANDOFF_MODE=func HANDOFF_LIBS="$(FLOW_TT_LIBS)" $(FLOW_HANDOFF)
	HANDOFF_VIEW=fast HANDOFF_MODE=func HANDOFF_LIBS="$(FLOW_FF_LIBS)" $(FLOW_HANDOFF)
	HANDOFF_VIEW=sdc HANDOFF_MODE=func HANDOFF_LIBS="$(FLOW_SS_LIBS)" $(FLOW_HANDOFF)
	HANDOFF_VIEW=sdc HANDOFF_MODE=shift HANDOFF_LIBS="$(FLOW_SS_LIBS)" $(FLOW_HANDOFF)
	cp $(FLOW_RESULTS)/6_final.spef $(HANDOFF_DIR)/mojarra_dce.spef
	cp $(FLOW_RESULTS)/6_final.gds $(HANDOFF_DIR)/mojarra_dce.gds
	{ echo "# Generated by make handoff from the chain list of the routed block; do not edit."; cat $(FLOW_RESULTS)/scan_chains.txt; } \
	  > $(HANDOFF_DIR)/mojarra_dce_scan_chains.txt
	ls -l $(HANDOFF_DIR)

# SLVT share of the routed database
.PHONY: vt
vt:
	FLOW_STAGE=final $(FLOW_OPENROAD) $(FLOW_ROOT)/flow/report_vt.tcl

# Show that the SLVT check fails on a database with too many SLVT cells
vt-selftest:
	if FLOW_STAGE=place FLOW_VT_SELFTEST=1 $(FLOW_OPENROAD) $(FLOW_ROOT)/flow/report_vt.tcl; then \
	  echo "vt-selftest: FAIL the SLVT check passed a planted excess"; exit 1; \
	else \
	  echo "vt-selftest: PASS the SLVT check failed on the planted excess"; \
	fi

# Timing ECO on the routed database, timed with sign-off's own parasitics of the base variant,
# written as the eco variant's filled database, then the flow's final report and GDS for it
ECO_RESULTS = $(FLOW_WORK)/results/asap7/mojarra_dce/eco
ECO_LOGS = $(FLOW_WORK)/logs/asap7/mojarra_dce/eco
ECO_PARASITICS = $(FLOW_WORK)/eco_parasitics
ECO_SETUP_MARGIN ?= 5
# Hold repair aims 4 ps above the 6 ps left for the top: the routed result read up to 4.2 ps
# less than the ECO's own view (record eco-03). It keeps 45 ps of setup at SS, since one hold
# buffer on a shared path took setup at SS from +47.5 to +24.2 ps in the ECO's view.
ECO_HOLD_MARGIN ?= 10
ECO_SETUP_GUARD ?= 45
.PHONY: eco eco-route
eco: eco-route
	$(MAKE) final-timing FLOW_WORK=$(FLOW_WORK) FLOW_VARIANT=eco

eco-route:
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	signoff run $(FLOW_SIGNOFF_CONFIG) --only parasitics -D flow_work=$(FLOW_WORK) -D variant=base \
	  --out $(ECO_PARASITICS) -j 3
	env ECO_RESULTS=$(ECO_RESULTS) ECO_THREADS=$(FLOW_CORES) ECO_SLOW_LIBS="$(FLOW_SS_LIBS)" ECO_FAST_LIBS="$(FLOW_FF_LIBS)" \
	  ECO_DONT_USE="$(FLOW_DONT_USE)" ECO_SPEF_DIR=$(ECO_PARASITICS)/parasitics \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) MOJARRA_FUNC_SDC=$(FLOW_ROOT)/constraints/func.sdc \
	  ECO_SETUP_GUARD=$(ECO_SETUP_GUARD) $(FLOW_OPENROAD) $(FLOW_ROOT)/flow/eco.tcl 2>&1 | tee $(ECO_LOGS)/6_0_eco.log; test $${PIPESTATUS[0]} -eq 0
	rm -f $(ECO_LOGS)/6_0_eco_route.log; status=2; \
	while [ $$status -eq 2 ]; do \
	  env ECO_RESULTS=$(ECO_RESULTS) ECO_THREADS=$(FLOW_CORES) $(FLOW_OPENROAD) $(FLOW_ROOT)/flow/eco_route.tcl 2>&1 \
	    | tee -a $(ECO_LOGS)/6_0_eco_route.log; status=$${PIPESTATUS[0]}; \
	done; test $$status -eq 0
	$(FLOW_ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds

# The flow's last timing: each corner and mode in a session of its own, on sign-off's own
# extraction of the same database, as sign-off times it
FINAL_TIMING = $(FLOW_WORK)/final_timing
FINAL_HOLD_MARGIN ?= 6
FINAL_TIMING_RUN = env MOJARRA_ROOT=$(FLOW_ROOT) FINAL_HOLD_MARGIN=$(FINAL_HOLD_MARGIN) FLOW_PLATFORM=$(FLOW_PLATFORM) FINAL_ODB=$(FLOW_RESULTS)/6_final.odb \
  openroad -no_init -no_splash -threads 2 -exit $(FLOW_ROOT)/flow/final_timing.tcl
.PHONY: final-timing
final-timing:
	rm -rf $(FINAL_TIMING); mkdir -p $(FINAL_TIMING)
	signoff run $(FLOW_SIGNOFF_CONFIG) --only parasitics -D flow_work=$(FLOW_WORK) -D variant=$(FLOW_VARIANT) \
	  --out $(FINAL_TIMING)/extraction -j 3
	status=0; pids=; \
	for mode in func shift; do \
	  FINAL_CORNER=SS FINAL_MODE=$$mode FINAL_LIBS="$(FLOW_SS_LIBS)" FINAL_SPEF=$(FINAL_TIMING)/extraction/parasitics/SS.spef \
	    FINAL_OUT=$(FINAL_TIMING)/$${mode}_SS.txt $(FINAL_TIMING_RUN) > $(FINAL_TIMING)/$${mode}_SS.log 2>&1 & pids="$$pids $$!"; \
	  FINAL_CORNER=TT FINAL_MODE=$$mode FINAL_LIBS="$(FLOW_TT_LIBS)" FINAL_SPEF=$(FINAL_TIMING)/extraction/parasitics/TT.spef \
	    FINAL_OUT=$(FINAL_TIMING)/$${mode}_TT.txt $(FINAL_TIMING_RUN) > $(FINAL_TIMING)/$${mode}_TT.log 2>&1 & pids="$$pids $$!"; \
	  FINAL_CORNER=FF FINAL_MODE=$$mode FINAL_LIBS="$(FLOW_FF_LIBS)" FINAL_SPEF=$(FINAL_TIMING)/extraction/parasitics/FF.spef \
	    FINAL_OUT=$(FINAL_TIMING)/$${mode}_FF.txt $(FINAL_TIMING_RUN) > $(FINAL_TIMING)/$${mode}_FF.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	cat $(FINAL_TIMING)/*.txt; \
	test $$(ls $(FINAL_TIMING)/*.txt | wc -l) -eq 6 || status=1; \
	exit $$status

# Scan hops by clock leaf and hold buffers by what they drive, on the clock tree database or CENSUS_ODB
CENSUS_ODB ?= $(FLOW_RESULTS)/4_cts.odb
.PHONY: scan-census
scan-census:
	mkdir -p $(FLOW_WORK)/census
	CENSUS_ODB=$(abspath $(CENSUS_ODB)) CENSUS_OUT=$(FLOW_WORK)/census/$(FLOW_VARIANT)_$(basename $(notdir $(CENSUS_ODB))).txt \
	  $(FLOW_OPENROAD) $(FLOW_ROOT)/flow/scan_census.tcl
