# Monrovia-SPX build and sign-off
SHELL := /bin/bash
THREADS ?= 4
export NUM_CORES := $(THREADS)

SIGNOFF ?= signoff
BUILD := build

.PHONY: all ci ci-function ci-flow ci-tests lock bench mutants ci-top-early-synth signoff model views clean

all: views

-include model/Makefile.inc
-include flow/tile/tile.mk
-include flow/top/top.mk
-include tests/tests.mk
-include flow/levels/levels.mk
-include flow/power/power.mk

# checks of every landing: three groups side by side, four threads each
ci:
	$(MAKE) -j 3 ci-function ci-flow ci-tests

ci-function: lock bench mutants

ci-flow: ci-tile ci-top-early-synth

ci-tests: fourstate fourstate-bad

lock:
	$(SIGNOFF) lock

# the top's coverage run reads every RTL file, the tile's included; its faults check plants two
# faults in copies of the project that the four-state test must catch
bench:
	$(SIGNOFF) run signoff/monrovia.toml --only lock,design,bench,coverage,faults -j $(THREADS) --out $(BUILD)/signoff/ci-monrovia
	$(SIGNOFF) run signoff/monrovia_tile.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/ci-monrovia_tile

mutants:
	$(SIGNOFF) run signoff/monrovia.toml --only mutants -j $(THREADS) --out $(BUILD)/signoff/mutants-monrovia
	$(SIGNOFF) run signoff/monrovia_tile.toml --only mutants -j $(THREADS) --out $(BUILD)/signoff/mutants-monrovia_tile

# the top is not placed in CI: its constraints are judged on the synthesised netlist
ci-top-early-synth: tile-abstract
	$(MAKE) -f flow/top/top.mk top-synth
	$(SIGNOFF) run signoff/monrovia.toml --early $(BUILD)/monrovia/1_synth.v -j $(THREADS) --out $(BUILD)/signoff/early-monrovia

# every level from a clean checkout to GDS, ECOs included, then the sign-off command on each and
# the project's own scripts; hours of machine time, so outside CI
signoff:
	$(MAKE) tile-views tile-release-check
	$(SIGNOFF) run signoff/monrovia_tile.toml -j $(THREADS)
	$(MAKE) scan-shift-tile
	$(MAKE) top-eco-vt-final
	$(SIGNOFF) run signoff/monrovia.toml -j $(THREADS)
	$(MAKE) fourstate scan-shift-top wells-top wells-top-bad
	$(MAKE) levels-flat-ss levels-flat-ff levels-slvt
	$(MAKE) power-workloads

clean:
	rm -rf $(BUILD)/*
