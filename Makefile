# per-area rules live in mk/
BUILD ?= build
export BUILD

.PHONY: all test
all: ci

include $(wildcard mk/*.mk)
