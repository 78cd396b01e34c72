# Gerygone-DCT build. Every result goes under build/, which may be a link.

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
SIGNOFF ?= signoff

# RTL source lists
RTL_COMMON := $(sort $(wildcard rtl/common/*.sv))
RTL_SLICE := $(sort $(wildcard rtl/slice/*.sv))
RTL_TOP := $(sort $(wildcard rtl/top/*.sv))
RTL_MACROS := $(sort $(wildcard rtl/macros/*.sv))

.PHONY: help
help:
	@echo "make ci          checks that CI runs (about 40 minutes)"
	@echo "make bench       every testbench run under Verilator"
	@echo "make model       protocol models (outside CI)"
	@echo "make slice-place slice flow through detailed placement"
	@echo "make top-place   top flow through detailed placement"
	@echo "make signoff     every level from a clean checkout to GDS, then sign-off"

include tb/bench.mk
include model/model.mk
include flow/flow.mk
include flow/backend.mk
include flow/top_backend.mk
include signoff/signoff.mk
include flow/signoff_checks/checks.mk
include flow/handoff.mk
