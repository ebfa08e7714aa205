POWER_BUILD ?= build/power
POWER_TOP_NETLIST ?= build/monrovia/$(TOP_FINAL).v
POWER_TOP_SPEF ?= build/monrovia/$(TOP_FINAL).spef
POWER_TILE_NETLIST ?= build/monrovia_tile/$(TILE_FINAL).v
POWER_TILE_SPEF ?= build/monrovia_tile/$(TILE_FINAL).spef
# 1 only for development on a top that has no parasitics yet; every report then says so
POWER_NO_TOP_SPEF ?= 0
POWER_TB ?= tb
POWER_SDC := constraints/monrovia_func.sdc
POWER_VT := RVT LVT SLVT
POWER_STAMPED := flow/common/stamped.sh

POWER_TB_FILES := $(POWER_TB)/spx_ref_model.sv $(POWER_TB)/monrovia_tb.sv tb/spx_power_window.sv
POWER_SIM_INPUTS := $(addprefix $(POWER_BUILD)/netlist/, cells.v icg.v monrovia_tile.v monrovia.v) \
  flow/power/fakeram_256x128.v $(POWER_TB_FILES) flow/power/sim_main.cpp

# bench run, settle cycles before a window opens, most cycles dumped, fewest cycles accepted
POWER_RUN_full := workload 600 1000 1000
POWER_RUN_partial := wake 100 1000 1000
POWER_RUN_idle := wake 4 1000 64

POWER_ENV = env POWER_BUILD=$(POWER_BUILD) POWER_TOP_SPEF=$(POWER_TOP_SPEF) \
  POWER_TILE_SPEF=$(POWER_TILE_SPEF) POWER_NO_TOP_SPEF=$(POWER_NO_TOP_SPEF) POWER_SDC=$(POWER_SDC) \
  POWER_VT="$(POWER_VT)"

# placed top and earlier routed tile, to develop on before the top is routed
POWER_DEV_DB ?= build/wt2-build/monrovia/4_place.odb
POWER_DEV_TILE ?= build/tile-r1-old
POWER_DEV = POWER_BUILD=build/power-dev POWER_TOP_NETLIST=build/power-dev/top_place.v POWER_NO_TOP_SPEF=1 \
  POWER_TILE_NETLIST=$(POWER_DEV_TILE)/6_final.v POWER_TILE_SPEF=$(POWER_DEV_TILE)/6_final.spef

.PHONY: power-netlists power-sim power-full power-partial power-idle power-workloads power-window-bad
.PHONY: power-annotation-bad power-dev-netlist power-dev

power-netlists:
	mkdir -p $(POWER_BUILD)/netlist
	$(POWER_STAMPED) $(POWER_BUILD)/netlist/monrovia.v $(POWER_TOP_NETLIST) $(POWER_TILE_NETLIST) \
	  flow/power/netlists.py -- \
	  flow/power/netlists.py --top $(POWER_TOP_NETLIST) --tile $(POWER_TILE_NETLIST) --out $(POWER_BUILD)/netlist

# Instances named like _123_ are traced only with --trace-underscore.
power-sim: power-netlists
	mkdir -p $(POWER_BUILD)/sim
	$(POWER_STAMPED) $(POWER_BUILD)/sim/obj/power_sim $(POWER_SIM_INPUTS) -- \
	  verilator --cc --exe --build -j 4 --timing --trace-vcd --trace-underscore --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
	  --top-module monrovia_tb --prefix Vbench -o power_sim --Mdir $(POWER_BUILD)/sim/obj \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" $(POWER_SIM_INPUTS)

power-full power-partial power-idle: power-%: power-sim
	$(POWER_ENV) flow/power/workload.sh $* $(POWER_RUN_$*)

power-workloads: power-full power-partial power-idle
	flow/power/summary.py $(POWER_BUILD)/full/result.txt $(POWER_BUILD)/partial/result.txt \
	  $(POWER_BUILD)/idle/result.txt > $(POWER_BUILD)/summary.txt; \
	  status=$$?; cat $(POWER_BUILD)/summary.txt; exit $$status

# the wake run has no phase with all eight ports busy, so a full-load window never opens
power-window-bad: power-sim
	rm -rf $(POWER_BUILD)/window_bad
	if $(POWER_ENV) POWER_RESULTS=$(POWER_BUILD)/window_bad flow/power/workload.sh full wake 600 1000 1000 \
	  > $(POWER_BUILD)/window_bad.log 2>&1; then \
	  cat $(POWER_BUILD)/window_bad.log; echo "power run passed with a window that never opened"; exit 1; \
	fi
	cat $(POWER_BUILD)/window_bad.log
	grep -q "^activity: no full window opened" $(POWER_BUILD)/window_bad.log
	@echo "power run failed on a window that never opened, as it must"

# activity kept under another scope name reaches no pin, so the annotation check must fail
power-annotation-bad:
	test -f $(POWER_BUILD)/idle/activity.saif || { echo "power-idle has not been run"; exit 1; }
	rm -rf $(POWER_BUILD)/annotation_bad
	mkdir -p $(POWER_BUILD)/annotation_bad
	sed 's/^(INSTANCE dut$$/(INSTANCE dut_elsewhere/' $(POWER_BUILD)/idle/activity.saif \
	  > $(POWER_BUILD)/annotation_bad/activity.saif
	if $(POWER_ENV) POWER_RESULTS=$(POWER_BUILD)/annotation_bad/result.txt POWER_WORKLOAD=idle \
	  POWER_SAIF=$(POWER_BUILD)/annotation_bad/activity.saif \
	  sta -no_init -no_splash -threads 4 -exit flow/power/power.tcl > $(POWER_BUILD)/annotation_bad.log 2>&1; then \
	  grep -E "^pins with" $(POWER_BUILD)/annotation_bad.log; \
	  echo "power analysis passed with activity that reaches no pin"; exit 1; \
	fi
	grep -E "^(pins with|FAIL)" $(POWER_BUILD)/annotation_bad.log
	grep -q "^FAIL idle: .* fewer than 95%" $(POWER_BUILD)/annotation_bad.log
	@echo "power analysis failed on activity that reaches no pin, as it must"

power-dev-netlist:
	mkdir -p build/power-dev
	env POWER_DB=$(POWER_DEV_DB) POWER_NETLIST=build/power-dev/top_place.v \
	  openroad -no_init -no_splash -threads 1 -exit flow/power/write_netlist.tcl

power-dev: power-dev-netlist
	$(MAKE) -f flow/power/power.mk $(POWER_DEV) power-workloads
