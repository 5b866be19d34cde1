# Straiten compounding engine

BUILD ?= build
PYTHON ?= python3
export PYTHON BUILD

.PHONY: all test model full clean

all: test

include $(sort $(wildcard mk/*.mk))

clean:
	rm -rf $(BUILD)/*
