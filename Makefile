# ----------------------------------------------------------------------------
# Makefile  build, test and sign-off entry points
# ----------------------------------------------------------------------------

BUILD     ?= build
NUM_CORES ?= 8
PYTHON    ?= python3

export TMPDIR := /tmp

.PHONY: all
all:

include $(sort $(wildcard mk/*.mk))
