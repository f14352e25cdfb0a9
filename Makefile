# Shkhara-SFB build

DESIGN := shkhara_sfb
BUILD  := build

.PHONY: all
all: sim

include $(sort $(wildcard mk/*.mk))
