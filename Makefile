SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build

include $(sort $(wildcard tools/*.mk))
include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "targets: model model-test sim sim-b0 regress b0-rtl synth floorplan place equiv-place early check-floorplan route eco gds b0-room b0-layout b0-equiv check-spares frozen-except compare-layers handoff spare-map dropin-check signoff-scripts signoff-scripts-b0 signoff-ci signoff"
	@echo "1.0 GHz grade: rtl-1g synth-1g place-1g gds-1g handoff-1g early-1g equiv-place-1g check-floorplan-1g sim-1g first-timing-1g timing-groups-1g signoff-scripts-1g"
	@echo "release 1.2 of A0, B0 and the grade: check-rebuild check-rebuild-bad"
