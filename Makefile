# Catfish-IPP block build
SHELL := /bin/bash
BUILD ?= build
NUM_CORES ?= 8

.PHONY: all lint
all: lint

include $(sort $(wildcard mk/*.mk))
