# Tomtit-FSR build

include tools/tools.mk

BUILD := build

.PHONY: all help
all: help

help:
	@echo "make test      unit tests and the top-level bench"

include $(sort $(wildcard mk/*.mk))
