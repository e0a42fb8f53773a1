# Mojarra-DCE build

SHELL := /bin/bash
export TMPDIR ?= /tmp
CONFIG := signoff/mojarra_dce.toml
JOBS ?= 12

.PHONY: all ci bench lock signoff layout-picture four-state four-state-selftest scan-shift scan-shift-selftest \
  reset-probe reset-probe-selftest idle-power idle-power-selftest clock-tree clock-tree-selftest

all: bench

# RTL bench as sign-off runs it
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

# Patched copies of the RTL, model and testbench for the iae ECO
IAE_CONFIG := signoff/mojarra_dce_iae.toml
IAE_SOURCES := build/iae/src
.PHONY: iae-sources iae-bench
iae-sources:
	rm -rf $(IAE_SOURCES)
	mkdir -p $(IAE_SOURCES)
	cp -r rtl model tb $(IAE_SOURCES)/
	for patch in eco/iae/*.patch; do echo "iae-sources: applying $$patch"; patch -p1 -d $(IAE_SOURCES) --no-backup-if-mismatch < $$patch || exit 1; done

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
include flow/iae.mk

# Redraw the layout picture from the placed database
LAYOUT_ODB ?= build/flow/results/asap7/mojarra_dce/base/3_3_place_gp.odb
layout-picture:
	LAYOUT_ODB=$(LAYOUT_ODB) LAYOUT_BOXES=build/layout_boxes.txt openroad -no_init -no_splash -exit scripts/layout_boxes.tcl
	LAYOUT_BOXES=build/layout_boxes.txt LAYOUT_PICTURE=doc/layout.png klayout -zz -r scripts/layout_picture.py

# Four-state simulation: no control output unknown after reset
four-state:
	bash scripts/four_state_sim.sh

four-state-selftest:
	bash scripts/four_state_sim.sh --selftest

# Scan shift through every chain of the placed netlist
SCAN_ODB ?= build/flow/results/asap7/mojarra_dce/base/3_3_place_gp.odb
scan-shift:
	bash scripts/scan_shift_sim.sh $(SCAN_ODB)

scan-shift-selftest:
	bash scripts/scan_shift_sim.sh --selftest $(SCAN_ODB)

# FIFO reset handshake flops change only on their own clock edge
reset-probe:
	bash scripts/reset_probe_sim.sh

reset-probe-selftest:
	bash scripts/reset_probe_sim.sh --selftest

# Idle against full-load standard-cell power, from gate-level runs of the bench
FULL_WORK ?= build/flow_full
FINAL_VARIANT ?= eco
FINAL_RESULTS = $(FULL_WORK)/results/asap7/mojarra_dce/$(FINAL_VARIANT)
POWER_ODB ?= $(FINAL_RESULTS)/6_final.odb
POWER_SPEF ?= $(FINAL_RESULTS)/6_final.spef
idle-power:
	bash scripts/idle_power.sh $(POWER_ODB) $(POWER_SPEF)

idle-power-selftest:
	bash scripts/idle_power.sh --selftest $(POWER_ODB) $(POWER_SPEF)

# Insertion delay and skew of each clock at SS and FF
CLOCK_ODB ?= $(POWER_ODB)
CLOCK_SPEF ?= $(POWER_SPEF)
clock-tree:
	bash scripts/clock_tree_report.sh $(CLOCK_ODB) $(CLOCK_SPEF)

clock-tree-selftest:
	bash scripts/clock_tree_report.sh --selftest $(CLOCK_ODB)

# Route to GDS, repair the last misses by ECO, write the views, and run the full sign-off and
# the project's own checks on the ECO's database
# Sign-off writes its figures to runs/signoff.csv, and the flow times each corner and mode alone first (final-timing).
# Every step after the ECO runs, so that one miss does not hide the others; the target fails if any failed.
signoff:
	$(MAKE) final FLOW_WORK=$(FULL_WORK) FLOW_CORES=$(JOBS)
	$(MAKE) eco-route FLOW_WORK=$(FULL_WORK) FLOW_CORES=$(JOBS)
	$(MAKE) handoff FLOW_WORK=$(FULL_WORK) FLOW_VARIANT=$(FINAL_VARIANT)
	status=0; \
	$(MAKE) final-timing FLOW_WORK=$(FULL_WORK) FLOW_VARIANT=$(FINAL_VARIANT) || status=1; \
	signoff run $(CONFIG) -D flow_work=$(FULL_WORK) -D variant=$(FINAL_VARIANT) --out build/signoff/full -j $(JOBS) --record || status=1; \
	$(MAKE) view-check VIEW_HANDOFF_DIR=$(FULL_WORK)/handoff VIEW_RESULTS=$(FINAL_RESULTS) || status=1; \
	$(MAKE) four-state || status=1; \
	$(MAKE) scan-shift SCAN_ODB=$(POWER_ODB) || status=1; \
	$(MAKE) reset-probe || status=1; \
	$(MAKE) idle-power || status=1; \
	$(MAKE) clock-tree || status=1; \
	$(MAKE) iae-signoff JOBS=$(JOBS) || status=1; \
	exit $$status

# The iae ECO on release 1.1's database, its views, its sign-off and the project's own checks
IAE_FINAL = $(FULL_WORK)/results/asap7/mojarra_dce/iae
IAE_HANDOFF = $(FULL_WORK)/handoff_iae
IAE_CHECKS = env MOJARRA_DESIGN=designs/mojarra_dce_iae.json MOJARRA_CHECK_ROOT=build/iae_checks
.PHONY: iae-signoff
iae-signoff:
	$(MAKE) iae-eco FLOW_WORK=$(FULL_WORK) FLOW_CORES=$(JOBS)
	$(MAKE) handoff FLOW_WORK=$(FULL_WORK) FLOW_VARIANT=iae HANDOFF_DIR=$(IAE_HANDOFF)
	status=0; \
	$(MAKE) iae-final-timing FLOW_WORK=$(FULL_WORK) || status=1; \
	signoff run $(IAE_CONFIG) -D flow_work=$(FULL_WORK) --out build/signoff/iae -j $(JOBS) --record || status=1; \
	$(MAKE) view-check VIEW_HANDOFF_DIR=$(IAE_HANDOFF) VIEW_RESULTS=$(IAE_FINAL) VIEW_WORK=build/iae_checks/view_check || status=1; \
	$(IAE_CHECKS) $(MAKE) four-state || status=1; \
	$(IAE_CHECKS) $(MAKE) scan-shift SCAN_ODB=$(IAE_FINAL)/6_final.odb || status=1; \
	$(IAE_CHECKS) $(MAKE) reset-probe || status=1; \
	$(IAE_CHECKS) $(MAKE) idle-power POWER_ODB=$(IAE_FINAL)/6_final.odb POWER_SPEF=$(IAE_FINAL)/6_final.spef || status=1; \
	$(IAE_CHECKS) $(MAKE) clock-tree CLOCK_ODB=$(IAE_FINAL)/6_final.odb CLOCK_SPEF=$(IAE_FINAL)/6_final.spef || status=1; \
	$(MAKE) iae-vt FLOW_WORK=$(FULL_WORK) || status=1; \
	exit $$status
