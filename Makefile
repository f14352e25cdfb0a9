# Shkhara-SFB build

DESIGN := shkhara_sfb
BUILD  := build

.PHONY: all
all: place

include $(sort $(wildcard mk/*.mk))
