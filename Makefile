SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build

include $(sort $(wildcard tools/*.mk))
include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "targets: model model-test sim sim-b0 regress b0-rtl synth floorplan place equiv-place early check-floorplan route eco gds b0-room b0-layout b0-equiv check-spares frozen-except compare-layers handoff spare-map dropin-check signoff-scripts signoff-scripts-b0 signoff-ci signoff"
	@echo "1.0 GHz grade: rtl-1g synth-1g place-1g gds-1g handoff-1g early-1g equiv-place-1g check-floorplan-1g sim-1g first-timing-1g timing-groups-1g signoff-scripts-1g"
	@echo "stepping B1 and grade B1: b1-rtl b1-synth b1-room b1-layout 1g-b1-layout b1-equiv 1g-b1-equiv b1-reference 1g-b1-reference b1-reference-equiv sim-b1 sim-b1-1g sim-b1-mismatch late-acks-b1 late-acks-1g-b1 signoff-scripts-b1 signoff-scripts-1g-b1 handoff-b1 handoff-1g-b1"
	@echo "rebuild check of the six layouts: layout-digest check-rebuild check-rebuild-bad"
	@echo "stepping C0: c0-rtl synth-c0 place-c0 gds-c0 early-c0 equiv-place-c0 check-floorplan-c0 signoff-scripts-c0 power-estimate-c0 c0-proofs c0-proofs-bad signoff-checks-c0 handoff-c0 dropin-check-c0"
	@echo "stepping C0 bench: sim-c0 sim-c0-1g late-acks-c0"
