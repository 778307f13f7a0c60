# Danube-duc build

SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD := build
PYTHON ?= python3
export TMPDIR ?= /tmp

help:
	@echo "make bench      testbench runs on the RTL (TEST=name for one)"
	@echo "make vectors    regenerate tests/cases from the reference model"
	@echo "make model      protocol models (needs rumur)"
	@echo "make place      flow through global and detailed placement"
	@echo "make finish     flow to GDS, ECO included"
	@echo "make views      hand-off views"
	@echo "make signoff    everything from a clean checkout, then sign-off"
	@echo "make ci         what CI runs"

include tb/bench.mk
include model/model.mk
include protocol/protocol.mk
include flow/flow.mk

.PHONY: help
