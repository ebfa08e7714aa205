LEVELS_BUILD ?= build/levels
LEVELS_TOP_NETLIST ?= build/monrovia/$(TOP_FINAL).v
LEVELS_TOP_SPEF ?= build/monrovia/$(TOP_FINAL).spef
LEVELS_TILE_NETLIST ?= build/monrovia_tile/$(TILE_FINAL).v
LEVELS_TILE_SPEF ?= build/monrovia_tile/$(TILE_FINAL).spef
# func, bist or shift, as the SDC files name them
LEVELS_MODE ?= func
# 1 lets the top's parasitics be absent (LEVELS_TOP_SPEF empty), for development on a placed top only
LEVELS_TOP_SPEF_OPTIONAL ?= 0
LEVELS_THREADS := 4

LEVELS_ENV = env LEVELS_MODE=$(LEVELS_MODE) LEVELS_TOP_NETLIST=$(LEVELS_TOP_NETLIST) \
  LEVELS_TOP_SPEF=$(LEVELS_TOP_SPEF) LEVELS_TOP_SPEF_OPTIONAL=$(LEVELS_TOP_SPEF_OPTIONAL) \
  LEVELS_TILE_NETLIST=$(LEVELS_TILE_NETLIST) LEVELS_TILE_SPEF=$(LEVELS_TILE_SPEF)
LEVELS_STA = sta -no_init -no_splash -threads $(LEVELS_THREADS) -exit flow/levels/flat.tcl

.PHONY: levels-flat-ss levels-flat-ff levels-slvt levels-flat-bad

$(LEVELS_BUILD):
	mkdir -p $@

# the console goes to a file, and the run's own status is make's
levels-flat-ss: | $(LEVELS_BUILD)
	$(LEVELS_ENV) LEVELS_CORNER=SS $(LEVELS_STA) > $(LEVELS_BUILD)/flat_SS_$(LEVELS_MODE).txt 2>&1; \
	status=$$?; cat $(LEVELS_BUILD)/flat_SS_$(LEVELS_MODE).txt; exit $$status

levels-flat-ff: | $(LEVELS_BUILD)
	$(LEVELS_ENV) LEVELS_CORNER=FF $(LEVELS_STA) > $(LEVELS_BUILD)/flat_FF_$(LEVELS_MODE).txt 2>&1; \
	status=$$?; cat $(LEVELS_BUILD)/flat_FF_$(LEVELS_MODE).txt; exit $$status

levels-slvt: | $(LEVELS_BUILD)
	flow/levels/slvt.py --top $(LEVELS_TOP_NETLIST) --tile $(LEVELS_TILE_NETLIST) > $(LEVELS_BUILD)/slvt.txt; \
	status=$$?; cat $(LEVELS_BUILD)/slvt.txt; exit $$status

# a net of the tile's SPEF renamed must stop the run before any figure
levels-flat-bad: | $(LEVELS_BUILD)
	rm -rf $(LEVELS_BUILD)/bad
	mkdir -p $(LEVELS_BUILD)/bad
	tests/cases/spef_rename_net.py $(LEVELS_TILE_SPEF) $(LEVELS_BUILD)/bad/tile.spef
	$(LEVELS_ENV) LEVELS_TILE_SPEF=$(LEVELS_BUILD)/bad/tile.spef LEVELS_CORNER=SS $(LEVELS_STA) \
	  > $(LEVELS_BUILD)/bad/console.log 2>&1; status=$$?; \
	cat $(LEVELS_BUILD)/bad/console.log; \
	if [ $$status -ne 2 ]; then \
	  echo "flat timing ended with status $$status on a renamed SPEF net, not 2"; exit 1; \
	fi
	grep -qE "^flat SS $(LEVELS_MODE) error [0-9]+ warnings reading $(LEVELS_BUILD)/bad/tile.spef into gen_tile\[0\]\.tile, first: Warning [0-9]+: .* net [^ ]+_renamed not found\.$$" \
	  $(LEVELS_BUILD)/bad/console.log
	! grep -qE "^flat SS $(LEVELS_MODE) (setup|hold|insertion|skew) " $(LEVELS_BUILD)/bad/console.log
	@echo "flat timing stopped on the renamed net, as it must"
