SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export TMPDIR := /tmp

BUILD := build
PROJECT := $(CURDIR)

.PHONY: all ci signoff
all: top-gds

include $(sort $(wildcard mk/*.mk))
