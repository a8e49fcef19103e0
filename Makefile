# Cotoneaster-RXEQ build
#
# make            synthesis, floorplan and placement of both levels
# make -j 2 signoff
#                 every level to GDS, then signoff, the project checks and
#                 the hand-off views in build/handoff
# make test       what CI runs

SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := build
# Each tool run takes THREADS threads, and results repeat exactly only at
# one count: make -j 2 signoff runs two jobs of 7 on the machine's 15 cores.
THREADS ?= 7
PYTHON ?= python3

export ROOT BUILD THREADS PYTHON

.PHONY: all test signoff clean ci-function ci-early
all:

include $(wildcard flow/*.mk tb/*.mk model/*.mk scripts/*.mk)

# CI
# Each area's fragment adds its own prerequisites to test (tile and top flow
# through global placement with their fatal checks, floorplan and scan check).
# Run it with make -j 3 so the function checks go beside the flow.
CI := $(BUILD)/ci

test: ci-function ci-early ci-stages xcheck

ci-function:
	signoff run signoff/rxeq_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI)/function

# The top's early run reads the typical view of the tile too.
ci-early: tile-ci top-ci $(TILE_VIEWS)/rxeq_tile_tt.lib
	signoff run signoff/rxeq_tile.toml --early $(BUILD)/tile/3_1_global_place.odb -j $(THREADS) --out $(CI)/tile-early
	signoff run signoff/rxeq_top.toml --early $(BUILD)/top/6_global.odb -D tile_views=$(TILE_VIEWS) -j $(THREADS) --out $(CI)/top-early

clean:
	rm -rf $(BUILD)/*
