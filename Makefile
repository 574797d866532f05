# per-area rules live in mk/
BUILD ?= build
export BUILD

.PHONY: all test
all: test

include $(wildcard mk/*.mk)
