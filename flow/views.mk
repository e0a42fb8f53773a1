# Mojarra-DCE hand-off view check

VIEW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
VIEW_HANDOFF_DIR ?= $(FULL_WORK)/handoff
VIEW_RESULTS ?= $(FINAL_RESULTS)
VIEW_ODB ?= $(VIEW_RESULTS)/6_final.odb
VIEW_SPEF ?= $(VIEW_RESULTS)/6_final.spef
VIEW_SDC ?= $(VIEW_RESULTS)/6_final.sdc
VIEW_PLATFORM ?= build/platform/asap7
VIEW_PIN_PLAN ?= flow/pins.tcl
VIEW_WORK ?= build/view_check
VIEW_CHECK = env VIEW_HANDOFF_DIR=$(VIEW_HANDOFF_DIR) VIEW_ODB=$(VIEW_ODB) VIEW_SPEF=$(VIEW_SPEF) VIEW_SDC=$(VIEW_SDC) \
  VIEW_PLATFORM=$(VIEW_PLATFORM) VIEW_PIN_PLAN=$(VIEW_PIN_PLAN) VIEW_WORK=$(VIEW_WORK) bash $(VIEW_ROOT)/scripts/view_check.sh

.PHONY: view-check view-check-selftest

# Read the hand-off views as the top would and time their arcs against the routed block
view-check:
	$(VIEW_CHECK)

# Show that the view check fails on a moved pin and on a changed arc
view-check-selftest:
	$(VIEW_CHECK) --selftest
