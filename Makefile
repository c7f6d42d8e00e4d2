# Sheathbill-BIME build
# Tool command lines live in tools/*.mk.

include $(wildcard tools/*.mk)

BUILD ?= build

.PHONY: all
all: bench

