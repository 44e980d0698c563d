# ----------------------------------------------------------------------------
# Makefile - build, test and sign-off targets of the zts block
# ----------------------------------------------------------------------------

SHELL := /bin/bash
BUILD ?= build

.PHONY: all
all: place

include $(sort $(wildcard mk/*.mk))
