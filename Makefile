# Cactus-HCD build
# Tool commands live in tools/*.mk; rules here and in mk/*.mk name only the steps.

SHELL := /bin/bash
.DEFAULT_GOAL := all
BUILD ?= build
THREADS ?= 8

include $(sort $(wildcard tools/*.mk))
include $(sort $(wildcard mk/*.mk))

.PHONY: all
all: place
