# every result is rebuilt from committed files; build/ may be a link to a cache folder
SHELL := /bin/bash
THREADS ?= 4
export NUM_CORES := $(THREADS)

.PHONY: all help lock test signoff
all: bank-views top-place

include model/model.mk
include tb/bench.mk
include flow/flow.mk

lock:
	signoff lock
