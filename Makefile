# Build, test and implementation targets
SHELL := /bin/bash
PYTHON ?= python3
export TMPDIR ?= /tmp

BUILD  := build
STAGE  := $(PYTHON) flow/stage.py
DEVICE := --85k --package CABGA554 --speed 7
SEED   ?= 1

RTL := rtl/mimo_pkg.sv $(sort $(wildcard rtl/common/*.sv rtl/lane/*.sv rtl/ethernet/*.sv \
        rtl/timing/*.sv rtl/link/*.sv rtl/top/*.sv))

.PHONY: test lint model-test constraints-test clean

# CI entry point
test: lint model-test constraints-test

lint:
	verilator --lint-only -Wall flow/lint.vlt $(RTL) --top-module $(LINT_TOP)

model-test:
	$(PYTHON) -m pytest tests/model tests/constraints -q

constraints-test:
	$(PYTHON) flow/check_constraints.py constraints/mimo.lpf

clean:
	rm -rf $(BUILD)/*
