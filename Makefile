# Mojarra-DCE build

SHELL := /bin/bash
export TMPDIR ?= /tmp
CONFIG := signoff/mojarra_dce.toml
JOBS ?= 8

.PHONY: all ci bench mutants early signoff lock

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
