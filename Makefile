SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build

include $(sort $(wildcard tools/*.mk))
include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "targets: model model-test sim sim-b0 regress b0-rtl synth floorplan place equiv-place early check-floorplan route eco gds b0-room b0-layout b0-equiv check-spares frozen-except compare-layers handoff signoff-scripts signoff-scripts-b0 signoff-ci signoff"
