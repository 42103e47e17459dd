# ============================================================================
# Makefile : build, test and sign-off of esposende-fsp
# ============================================================================

SHELL      := /bin/bash
BUILD      := build
THREADS    ?= 4

.PHONY: all test model synth place route signoff clean

all: place

# Tool commands and their recipes
include tools/tools.mk

# Area fragments
include $(sort $(wildcard mk/*.mk))

clean:
	rm -rf $(BUILD)/*
