SHELL := /bin/bash
.DEFAULT_GOAL := help

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
BUILD := build
THREADS ?= 8

include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "targets: test model cells synth place route final abstract signoff views"
