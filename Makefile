# Mojarra-DCE build

SHELL := /bin/bash
export TMPDIR ?= /tmp
CONFIG := signoff/mojarra_dce.toml
JOBS ?= 10
# The project's own checks read the iae build's design file, whose sources make iae-sources writes
export MOJARRA_DESIGN ?= designs/mojarra_dce_iae.json

.PHONY: all ci bench lock signoff layout-picture four-state four-state-selftest scan-shift scan-shift-selftest \
  reset-probe reset-probe-selftest reset-branch reset-branch-selftest idle-power idle-power-selftest clock-tree clock-tree-selftest

all: bench

# RTL bench as sign-off runs it
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

# Patched copies of the RTL, model and testbench: the iae build, release 1.2
# The copies are synced by content, so that an unchanged file keeps its date and the flow does not
# run again for it.
IAE_CONFIG := signoff/mojarra_dce_iae.toml
IAE_SOURCES := build/iae/src
.PHONY: iae-sources iae-bench
# Each call patches in a scratch folder of its own, since checks that run side by side call it too.
iae-sources:
	mkdir -p $(IAE_SOURCES)
	scratch=$$(mktemp -d $(IAE_SOURCES).XXXXXX) && cp -r rtl model tb $$scratch/ && \
	for patch in $$(grep -v '^#' eco/iae/series); do echo "iae-sources: applying eco/iae/$$patch"; \
	  patch -p1 -d $$scratch --no-backup-if-mismatch < eco/iae/$$patch || { rm -rf $$scratch; exit 1; }; done && \
	rsync -rc --delete $$scratch/ $(IAE_SOURCES)/ && rm -rf $$scratch

# Patched RTL bench as sign-off runs it
iae-bench: iae-sources
	signoff run $(IAE_CONFIG) --only lock,design,bench --out build/signoff/iae_bench

# landing checks
ci:
	bash scripts/ci.sh

lock:
	signoff lock

include flow/flow.mk
include flow/views.mk

# Redraw the layout picture from the placed database
LAYOUT_ODB ?= build/flow/results/asap7/mojarra_dce/base/3_3_place_gp.odb
layout-picture:
	LAYOUT_ODB=$(LAYOUT_ODB) LAYOUT_BOXES=build/layout_boxes.txt openroad -no_init -no_splash -exit scripts/layout_boxes.tcl
	LAYOUT_BOXES=build/layout_boxes.txt LAYOUT_PICTURE=doc/layout.png klayout -zz -r scripts/layout_picture.py

# Four-state simulation: no control output unknown after reset
four-state: iae-sources
	bash scripts/four_state_sim.sh

four-state-selftest: iae-sources
	bash scripts/four_state_sim.sh --selftest

# Scan shift through every chain of the placed netlist
SCAN_ODB ?= build/flow/results/asap7/mojarra_dce/base/3_3_place_gp.odb
scan-shift:
	bash scripts/scan_shift_sim.sh $(SCAN_ODB)

scan-shift-selftest:
	bash scripts/scan_shift_sim.sh --selftest $(SCAN_ODB)

# FIFO reset handshake flops change only on their own clock edge
reset-probe: iae-sources
	bash scripts/reset_probe_sim.sh

reset-probe-selftest: iae-sources
	bash scripts/reset_probe_sim.sh --selftest

# Reset scenarios with a delay of its own on every branch of each domain's reset net
reset-branch: iae-sources
	bash scripts/reset_branch_sim.sh

reset-branch-selftest: iae-sources
	bash scripts/reset_branch_sim.sh --selftest

# Idle against full-load standard-cell power, from gate-level runs of the bench
FULL_WORK ?= build/flow_full
FINAL_VARIANT ?= eco
FINAL_RESULTS = $(FULL_WORK)/results/asap7/mojarra_dce/$(FINAL_VARIANT)
POWER_ODB ?= $(FINAL_RESULTS)/6_final.odb
POWER_SPEF ?= $(FINAL_RESULTS)/6_final.spef
idle-power: iae-sources
	bash scripts/idle_power.sh $(POWER_ODB) $(POWER_SPEF)

idle-power-selftest: iae-sources
	bash scripts/idle_power.sh --selftest $(POWER_ODB) $(POWER_SPEF)

# Insertion delay and skew of each clock at SS and FF
CLOCK_ODB ?= $(POWER_ODB)
CLOCK_SPEF ?= $(POWER_SPEF)
clock-tree:
	bash scripts/clock_tree_report.sh $(CLOCK_ODB) $(CLOCK_SPEF)

clock-tree-selftest:
	bash scripts/clock_tree_report.sh --selftest $(CLOCK_ODB)

# Route the iae build to GDS, repair the last misses by ECO, write the views, and run the full
# sign-off and the project's own checks on the ECO's database
# Sign-off writes its figures to runs/signoff.csv, and the flow times each corner and mode alone first (final-timing).
# Every step after the ECO runs, so that one miss does not hide the others; the target fails if any failed.
FULL_CHECKS = env MOJARRA_CHECK_ROOT=build/full_checks
signoff:
	$(MAKE) final FLOW_WORK=$(FULL_WORK) FLOW_CORES=$(JOBS)
	$(MAKE) eco-route FLOW_WORK=$(FULL_WORK) FLOW_CORES=$(JOBS)
	$(MAKE) handoff FLOW_WORK=$(FULL_WORK) FLOW_VARIANT=$(FINAL_VARIANT)
	status=0; \
	$(MAKE) final-timing FLOW_WORK=$(FULL_WORK) FLOW_VARIANT=$(FINAL_VARIANT) || status=1; \
	signoff run $(IAE_CONFIG) -D flow_work=$(FULL_WORK) -D variant=$(FINAL_VARIANT) --out build/signoff/full -j $(JOBS) --record || status=1; \
	$(MAKE) view-check VIEW_HANDOFF_DIR=$(FULL_WORK)/handoff VIEW_RESULTS=$(FINAL_RESULTS) || status=1; \
	$(FULL_CHECKS) $(MAKE) four-state || status=1; \
	$(FULL_CHECKS) $(MAKE) scan-shift SCAN_ODB=$(POWER_ODB) || status=1; \
	$(FULL_CHECKS) $(MAKE) reset-probe || status=1; \
	$(FULL_CHECKS) $(MAKE) reset-branch || status=1; \
	$(FULL_CHECKS) $(MAKE) idle-power || status=1; \
	$(FULL_CHECKS) $(MAKE) clock-tree || status=1; \
	$(MAKE) vt FLOW_WORK=$(FULL_WORK) FLOW_VARIANT=$(FINAL_VARIANT) FLOW_CORES=4 || status=1; \
	exit $$status
