# ===========================================================================
# Makefile : Noyon-VSU build, simulation, layout and sign-off
# ===========================================================================

BUILD   ?= build
THREADS ?= 4

.PHONY: all
all: help

.PHONY: help
help:
	@echo "targets: sim lint model lane-synth lane-place top-synth top-place signoff ci"

-include tools/*.mk
-include model/model.mk
