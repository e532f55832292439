# Tomtit-FSR build

include tools/tools.mk

BUILD := build

# Remove a target whose recipe failed, so a half-written database is never reused
.DELETE_ON_ERROR:

.PHONY: all help
all: help

help:
	@echo "make test      unit tests and the top-level bench"

# Stage fragments first, then the CI targets that use their variables
include $(sort $(filter-out mk/ci.mk,$(wildcard mk/*.mk)))
include mk/ci.mk
