# Bhola-IOD build

SHELL := /bin/bash
BUILD ?= build
LEVELS := iod_slice iod_drain iod_top

.PHONY: all help
all: help

help:
	@echo "make model      model checking of the protocol and the counter pipelines"
	@echo "make bench      testbench runs on the RTL"
	@echo "make synth      synthesis of every level"
	@echo "make place      floorplan and placement of every level"
	@echo "make check      the project's own checks on the placed levels"
	@echo "make ci         what CI runs"

-include tools/tools.mk
-include model/model.mk
-include tb/bench.mk
-include flow/flow.mk
