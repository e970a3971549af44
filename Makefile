# aldhibah_rtr build
SHELL := /bin/bash
TOP := aldhibah_rtr
CONFIG := signoff/$(TOP).toml
BUILD := build
THREADS ?= 8

.PHONY: all test check-design model signoff clean

all: place

-include tools/synth.mk
-include tools/layout.mk
-include tools/checks.mk
-include model/model.mk

# function checks of the sign-off command on the RTL and bench
check-design:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/design

clean:
	rm -rf $(BUILD)/*
