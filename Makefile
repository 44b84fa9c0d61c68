# Statistics engine: build, test and sign-off entry points.
# Rules live in mk/ (by stage) and in tools/ (the commands of the tools themselves).

SHELL := /bin/bash
.DEFAULT_GOAL := help

ROOT := $(CURDIR)
BUILD := build
THREADS ?= 8

include $(sort $(wildcard tools/*.mk))
include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "make test       checks that CI runs (see README)"
	@echo "make model      protocol models (outside CI)"
	@echo "make signoff    every level from a clean checkout to sign-off"
