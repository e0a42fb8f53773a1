# Mojarra-DCE build

SHELL := /bin/bash
export TMPDIR ?= /tmp
CONFIG := signoff/mojarra_dce.toml
JOBS ?= 8

.PHONY: all ci bench lock signoff layout-picture four-state four-state-selftest scan-shift scan-shift-selftest

all: bench

# RTL bench as sign-off runs it
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

# landing checks
ci:
	bash scripts/ci.sh

lock:
	signoff lock

include flow/flow.mk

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

# Route to GDS, run the full sign-off and the project's own checks
FULL_WORK ?= build/flow_full
signoff:
	$(MAKE) final FLOW_WORK=$(FULL_WORK) FLOW_CORES=$(JOBS)
	signoff run $(CONFIG) --out build/signoff/full -j $(JOBS)
	$(MAKE) four-state
	$(MAKE) scan-shift SCAN_ODB=$(FULL_WORK)/results/asap7/mojarra_dce/base/6_final.odb
