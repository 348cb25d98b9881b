SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build

include $(sort $(wildcard tools/*.mk))
include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "targets: model model-test sim sim-b0 b0-rtl synth floorplan place equiv-place early check-floorplan route eco gds signoff-scripts signoff-ci signoff"
