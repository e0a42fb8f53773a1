# Mojarra-DCE build

SHELL := /bin/bash
export TMPDIR ?= /tmp
CONFIG := signoff/mojarra_dce.toml
JOBS ?= 8

.PHONY: all ci bench lock layout-picture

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
