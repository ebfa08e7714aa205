TESTS_BUILD := $(BUILD)/tests
SCAN_DB ?= $(BUILD)/monrovia_tile/$(TILE_FINAL).odb
SCAN_TOP_DB ?= $(BUILD)/monrovia/$(TOP_FINAL).odb
SCAN_WAIT ?= 0

.PHONY: fourstate fourstate-bad fourstate-bad-snap-valid fourstate-bad-route-cross scan-shift-tile scan-shift-bad scan-shift-top scan-shift-top-bad

fourstate:
	tests/fourstate/run.sh rtl $(TESTS_BUILD)/fourstate

# two bad inputs, each a one-line fault in a copy of the RTL, must each fail the test
fourstate-bad: fourstate-bad-snap-valid fourstate-bad-route-cross

# SNAP_VALID without its reset must read unknown in STATUS
fourstate-bad-snap-valid: BAD_WORK = $(TESTS_BUILD)/fourstate_bad
fourstate-bad-snap-valid: BAD_PATCH = tests/cases/fourstate_snap_valid_reset.patch
fourstate-bad-snap-valid: BAD_FAULT = the reset of snap_valid_q removed
fourstate-bad-snap-valid: BAD_SAYS = ^FAIL status_read .* bits 5:0 [01]{4}x[01]$$

# return stage 3's straight route bit left undriven: Verilator reads such a net as 0, so the
# bench cannot see it, while here it reads unknown and the ports stop taking and returning reads
fourstate-bad-route-cross: BAD_WORK = $(TESTS_BUILD)/fourstate_bad_route
fourstate-bad-route-cross: BAD_PATCH = tests/cases/fourstate_straight_route_cross.patch
fourstate-bad-route-cross: BAD_FAULT = straight_route_cross of return stage 3 undriven
fourstate-bad-route-cross: BAD_SAYS = ^FAIL reads_returned port [0-7] [0-9]+ of

fourstate-bad-snap-valid fourstate-bad-route-cross:
	rm -rf $(BAD_WORK)
	mkdir -p $(BAD_WORK)
	cp -r rtl $(BAD_WORK)/rtl
	patch -d $(BAD_WORK) -p1 < $(BAD_PATCH)
	if tests/fourstate/run.sh $(BAD_WORK)/rtl $(BAD_WORK)/run > $(BAD_WORK)/console.log; then \
	  cat $(BAD_WORK)/console.log; \
	  echo "fourstate passed with $(BAD_FAULT)"; exit 1; \
	fi
	cat $(BAD_WORK)/console.log
	grep -qE "^[0-9]+ passed, [1-9][0-9]* failed$$" $(BAD_WORK)/console.log
	grep -qE "$(BAD_SAYS)" $(BAD_WORK)/console.log
	@echo "fourstate failed with $(BAD_FAULT), as it must"

# SCAN_WAIT=1800 waits for a tile run that is still routing
scan-shift-tile:
	tests/scan/run_scan.py --db $(SCAN_DB) --wait $(SCAN_WAIT) --work $(TESTS_BUILD)/scan

# two flops' scan inputs exchanged must break the chains that they sit on
scan-shift-bad:
	rm -rf $(TESTS_BUILD)/scan_bad
	mkdir -p $(TESTS_BUILD)/scan_bad
	env SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$(TESTS_BUILD)/scan_bad/placed.v \
	  openroad -no_init -no_splash -threads 1 -exit tests/scan/write_netlist.tcl
	tests/cases/scan_swap_si.py $(TESTS_BUILD)/scan_bad/placed.v $(TESTS_BUILD)/scan_bad/swapped.v
	if tests/scan/run_scan.py --netlist $(TESTS_BUILD)/scan_bad/swapped.v --work $(TESTS_BUILD)/scan_bad \
	  > $(TESTS_BUILD)/scan_bad/console.log; then \
	  cat $(TESTS_BUILD)/scan_bad/console.log; \
	  echo "scan shift passed with two scan inputs exchanged"; exit 1; \
	fi
	cat $(TESTS_BUILD)/scan_bad/console.log
	grep -qE "^[0-9]+ passed, [1-9][0-9]* failed$$" $(TESTS_BUILD)/scan_bad/console.log
	grep -qE "^FAIL chain[0-9]+ " $(TESTS_BUILD)/scan_bad/console.log
	@echo "scan shift failed on the exchanged chains, as it must"

# the top's own chains with tiles and SRAMs as black boxes, then the tile chains through
# the netlist of SCAN_DB
scan-shift-top:
	tests/scan/run_scan.py --level top --db $(SCAN_TOP_DB) --tile-db $(SCAN_DB) --wait $(SCAN_WAIT) \
	  --work $(TESTS_BUILD)/scan_top

# an hclk flop and a clk flop that exchange scan inputs must break chain 34 and a clk chain
scan-shift-top-bad:
	rm -rf $(TESTS_BUILD)/scan_top_bad
	mkdir -p $(TESTS_BUILD)/scan_top_bad
	env SCAN_DB=$(SCAN_TOP_DB) SCAN_NETLIST=$(TESTS_BUILD)/scan_top_bad/placed.v \
	  SCAN_STUBS=$(TESTS_BUILD)/scan_top_bad/stubs \
	  openroad -no_init -no_splash -threads 1 -exit tests/scan/write_netlist.tcl
	tests/cases/scan_swap_si.py --first 'ahb_slave\.' --second 'counters\.' \
	  $(TESTS_BUILD)/scan_top_bad/placed.v $(TESTS_BUILD)/scan_top_bad/swapped.v
	if tests/scan/run_scan.py --level top --netlist $(TESTS_BUILD)/scan_top_bad/swapped.v \
	  --stubs $(TESTS_BUILD)/scan_top_bad/stubs --blackbox-only --work $(TESTS_BUILD)/scan_top_bad \
	  > $(TESTS_BUILD)/scan_top_bad/console.log; then \
	  cat $(TESTS_BUILD)/scan_top_bad/console.log; \
	  echo "top scan shift passed with two scan inputs exchanged"; exit 1; \
	fi
	cat $(TESTS_BUILD)/scan_top_bad/console.log
	grep -qE "^[0-9]+ passed, [1-9][0-9]* failed$$" $(TESTS_BUILD)/scan_top_bad/console.log
	grep -qE "^FAIL chain34 " $(TESTS_BUILD)/scan_top_bad/console.log
	grep -qE "^FAIL chain3[23] " $(TESTS_BUILD)/scan_top_bad/console.log
	@echo "top scan shift failed on the exchanged chains, as it must"

# n-wells of the top's GDS tied to a tap at any level (stands in for the sign-off command's lvs
# item 'wells' at the top, which does not count the tiles' own taps)
WELLS_TOP_GDS ?= $(BUILD)/monrovia/$(TOP_FINAL).gds
.PHONY: wells-top wells-top-bad
wells-top:
	klayout -zz -rd gds=$(WELLS_TOP_GDS) -rd top=monrovia -r tests/wells/check_wells.py

# with the tiles' taps (TAPCELL_ASAP7_75t_L) cleared, the tiles' rows must be found untied
wells-top-bad:
	mkdir -p $(TESTS_BUILD)
	if klayout -zz -rd gds=$(WELLS_TOP_GDS) -rd top=monrovia -rd drop=TAPCELL_ASAP7_75t_L \
	  -r tests/wells/check_wells.py > $(TESTS_BUILD)/wells_bad.log; then \
	  cat $(TESTS_BUILD)/wells_bad.log; echo "wells passed with the tiles' taps cleared"; exit 1; \
	fi
	cat $(TESTS_BUILD)/wells_bad.log
	grep -qE "^wells: [0-9]+ n-wells, [1-9][0-9]* reach no tap$$" $(TESTS_BUILD)/wells_bad.log
	@echo "wells failed on the tiles' rows without taps, as it must"
