# Mojarra-DCE incoming alignment error ECO on release 1.1's routed block
# The Makefile no longer includes this file: the iae build is laid out by the flow from its
# patched sources. These targets made the ECO database of record eco-iae-02 at commit c3dc304,
# where the Makefile included them and make signoff built release 1.1 first.

IAE_START = $(FLOW_WORK)/results/asap7/mojarra_dce/eco
IAE_RESULTS = $(FLOW_WORK)/results/asap7/mojarra_dce/iae
IAE_PATCHED = $(FLOW_WORK)/results/asap7/mojarra_dce/iae_patch
IAE_LOGS = $(FLOW_WORK)/logs/asap7/mojarra_dce/iae
IAE_WORK = $(FLOW_WORK)/iae_eco
IAE_START_PARASITICS = $(FLOW_WORK)/iae_start_parasitics
# Setup repair aims above the +45 ps goal at SS, since the default 5 ps margin of the timing ECO
# left the patched block at +5.6 ps (record eco-iae-02)
IAE_SETUP_MARGIN ?= 50
IAE_HOLD_MARGIN ?= 10
# New cells are placed by incremental global placement at this target density, and padded by a
# site on each side when legalised (record eco-iae-02)
IAE_DENSITY ?= 0.7
IAE_PADDING ?= 1
IAE_SETUP_GUARD ?= 45
IAE_CONE_LIBS = $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib* $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*
IAE_NETLIST = env FLOW_PLATFORM=$(FLOW_PLATFORM) openroad -no_init -no_splash -exit $(FLOW_ROOT)/flow/iae_netlist.tcl

.PHONY: iae-synth iae-patch iae-patch-selftest iae-eco iae-changes iae-frozen-except iae-final-timing iae-vt

# Synthesize the patched RTL with the frozen synthesis script
iae-synth:
	$(MAKE) -C $(FLOW_ROOT) iae-sources
	$(MAKE) synth FLOW_WORK=$(FLOW_WORK) FLOW_VARIANT=iae FLOW_CORES=$(FLOW_CORES) \
	  FLOW_VERILOG="$$(ls $(FLOW_ROOT)/$(IAE_SOURCES)/rtl/*.sv | sort | tr '\n' ' ')"

# List both netlists and compute the functional patch from the changed registers' cones
iae-patch: iae-synth
	mkdir -p $(IAE_WORK)
	IAE_ODB=$(IAE_START)/6_final.odb IAE_LISTING=$(IAE_WORK)/start.txt $(IAE_NETLIST)
	IAE_NETLIST=$(IAE_RESULTS)/1_2_yosys.v IAE_LISTING=$(IAE_WORK)/new.txt $(IAE_NETLIST)
	python3 $(FLOW_ROOT)/flow/iae_cones.py --start $(IAE_WORK)/start.txt --new $(IAE_WORK)/new.txt \
	  --liberty $(IAE_CONE_LIBS) --patch $(IAE_WORK)/iae.patch --work $(IAE_WORK) 2>&1 | tee $(IAE_WORK)/iae_cones.log; \
	  test $${PIPESTATUS[0]} -eq 0

# Show that the proofs of the patch refuse nets taken from the wrong place
iae-patch-selftest:
	mkdir -p $(IAE_WORK)/selftest
	python3 $(FLOW_ROOT)/flow/iae_cones.py --start $(IAE_WORK)/start.txt --new $(IAE_WORK)/new.txt \
	  --liberty $(IAE_CONE_LIBS) --patch $(IAE_WORK)/selftest/iae.patch --work $(IAE_WORK)/selftest --selftest

# Apply the patch on the start database, place, stitch and repair, with sign-off's parasitics of the
# start, and route it as the variant iae_patch; then repair timing on that routed database with the
# timing ECO and sign-off's parasitics of it, as the variant iae
# The patch session's estimates missed long new nets at SS: run 3 read +42.5 ps there and the routed
# block -102.8 ps (record eco-iae-02), so the last repair times extracted wires.
iae-eco: iae-patch
	mkdir -p $(IAE_PATCHED) $(IAE_LOGS)
	signoff run $(FLOW_ROOT)/signoff/mojarra_dce.toml --only parasitics -D flow_work=$(FLOW_WORK) -D variant=eco \
	  --out $(IAE_START_PARASITICS) -j 3
	env IAE_START=$(IAE_START) IAE_RESULTS=$(IAE_PATCHED) IAE_PATCH=$(IAE_WORK)/iae.patch \
	  ECO_SLOW_LIBS="$(FLOW_SS_LIBS)" ECO_FAST_LIBS="$(FLOW_FF_LIBS)" ECO_DONT_USE="$(FLOW_DONT_USE)" \
	  ECO_SPEF_DIR=$(IAE_START_PARASITICS)/parasitics ECO_SETUP_MARGIN=$(IAE_SETUP_MARGIN) \
	  ECO_HOLD_MARGIN=$(IAE_HOLD_MARGIN) ECO_SETUP_GUARD=$(IAE_SETUP_GUARD) \
	  IAE_DENSITY=$(IAE_DENSITY) IAE_PADDING=$(IAE_PADDING) \
	  MOJARRA_FUNC_SDC=$(FLOW_ROOT)/constraints/func.sdc \
	  $(FLOW_OPENROAD) $(FLOW_ROOT)/flow/iae_eco.tcl 2>&1 | tee $(IAE_LOGS)/6_0_iae_eco.log; test $${PIPESTATUS[0]} -eq 0
	$(MAKE) iae-route-one FLOW_WORK=$(FLOW_WORK) FLOW_CORES=$(FLOW_CORES) IAE_ROUTE_RESULTS=$(IAE_PATCHED) IAE_ROUTE_LOG=$(IAE_LOGS)/6_0_iae_route.log
	$(MAKE) iae-timing-pass FLOW_WORK=$(FLOW_WORK) FLOW_CORES=$(FLOW_CORES) IAE_PASS_IN=iae_patch IAE_PASS_OUT=iae_timed
	$(MAKE) iae-timing-pass FLOW_WORK=$(FLOW_WORK) FLOW_CORES=$(FLOW_CORES) IAE_PASS_IN=iae_timed IAE_PASS_OUT=iae
	$(FLOW_ORFS) FLOW_VARIANT=iae do-6_final.sdc do-6_report do-gds
	$(MAKE) iae-changes FLOW_WORK=$(FLOW_WORK)

# Print what the whole ECO added, removed, resized and moved against release 1.1's database
iae-changes:
	env IAE_START_ODB=$(IAE_START)/6_final.odb IAE_FINAL_ODB=$(IAE_RESULTS)/6_final.odb IAE_CHANGES=$(IAE_WORK)/changes.txt \
	  openroad -no_init -no_splash -exit $(FLOW_ROOT)/flow/iae_changes.tcl

# Write the change list's removed and moved cells and new registers into the configuration's [frozen] except list
iae-frozen-except: iae-changes
	python3 $(FLOW_ROOT)/flow/iae_frozen_except.py $(IAE_WORK)/changes.txt $(FLOW_ROOT)/signoff/mojarra_dce_iae.toml

# Repair timing on a routed variant with the timing ECO and sign-off's parasitics of it, and route
# The first pass read +53.4 ps at SS where the routed result had -0.3 ps (record eco-iae-02), so a
# second pass repairs the first one's result on its own extraction.
IAE_PASS_RESULTS = $(FLOW_WORK)/results/asap7/mojarra_dce
.PHONY: iae-timing-pass
iae-timing-pass:
	cp $(IAE_PASS_RESULTS)/$(IAE_PASS_IN)/6_1_fill.odb $(IAE_PASS_RESULTS)/$(IAE_PASS_IN)/5_route.odb
	cp $(IAE_PASS_RESULTS)/$(IAE_PASS_IN)/6_1_fill.odb $(IAE_PASS_RESULTS)/$(IAE_PASS_IN)/6_final.odb
	signoff run $(FLOW_ROOT)/signoff/mojarra_dce.toml --only parasitics -D flow_work=$(FLOW_WORK) -D variant=$(IAE_PASS_IN) \
	  --out $(FLOW_WORK)/$(IAE_PASS_IN)_parasitics -j 3
	mkdir -p $(IAE_PASS_RESULTS)/$(IAE_PASS_OUT)
	env FLOW_RESULTS=$(IAE_PASS_RESULTS)/$(IAE_PASS_IN) ECO_RESULTS=$(IAE_PASS_RESULTS)/$(IAE_PASS_OUT) ECO_THREADS=$(FLOW_CORES) \
	  ECO_SLOW_LIBS="$(FLOW_SS_LIBS)" ECO_FAST_LIBS="$(FLOW_FF_LIBS)" ECO_DONT_USE="$(FLOW_DONT_USE)" \
	  ECO_SPEF_DIR=$(FLOW_WORK)/$(IAE_PASS_IN)_parasitics/parasitics \
	  ECO_SETUP_MARGIN=$(IAE_SETUP_MARGIN) ECO_HOLD_MARGIN=$(IAE_HOLD_MARGIN) MOJARRA_FUNC_SDC=$(FLOW_ROOT)/constraints/func.sdc \
	  ECO_SETUP_GUARD=$(IAE_SETUP_GUARD) MOJARRA_ROOT=$(FLOW_ROOT) FLOW_PLATFORM=$(FLOW_PLATFORM) \
	  openroad -no_init -no_splash -threads $(FLOW_CORES) -exit $(FLOW_ROOT)/flow/eco.tcl 2>&1 \
	  | tee $(IAE_LOGS)/6_0_$(IAE_PASS_OUT)_timing.log; test $${PIPESTATUS[0]} -eq 0
	cp $(IAE_PASS_RESULTS)/$(IAE_PASS_IN)/iae_changes.txt $(IAE_PASS_RESULTS)/$(IAE_PASS_OUT)/iae_changes.txt
	$(MAKE) iae-route-one FLOW_WORK=$(FLOW_WORK) FLOW_CORES=$(FLOW_CORES) IAE_ROUTE_RESULTS=$(IAE_PASS_RESULTS)/$(IAE_PASS_OUT) \
	  IAE_ROUTE_LOG=$(IAE_LOGS)/6_0_$(IAE_PASS_OUT)_route.log

# Route the changed nets incrementally and fill, as the timing ECO does
.PHONY: iae-route-one
iae-route-one:
	rm -f $(IAE_ROUTE_LOG); status=2; \
	while [ $$status -eq 2 ]; do \
	  env ECO_RESULTS=$(IAE_ROUTE_RESULTS) ECO_THREADS=$(FLOW_CORES) $(FLOW_OPENROAD) $(FLOW_ROOT)/flow/eco_route.tcl 2>&1 \
	    | tee -a $(IAE_ROUTE_LOG); status=$${PIPESTATUS[0]}; \
	done; test $$status -eq 0

# The flow's last timing of the iae variant, in a folder of its own
iae-final-timing:
	$(MAKE) final-timing FLOW_WORK=$(FLOW_WORK) FLOW_VARIANT=iae FINAL_TIMING=$(FLOW_WORK)/final_timing_iae

# SLVT share of the routed iae database
iae-vt:
	$(MAKE) FLOW_WORK=$(FLOW_WORK) FLOW_VARIANT=iae FLOW_CORES=4 iae-vt-run

.PHONY: iae-vt-run
iae-vt-run:
	FLOW_STAGE=final $(FLOW_OPENROAD) $(FLOW_ROOT)/flow/report_vt.tcl
