TILE_BUILD := build/monrovia_tile
TILE_VT := LVT RVT SLVT
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TILE_RTL := $(addprefix rtl/, spx_pkg.sv spx_clock_gate.sv spx_swizzle.sv spx_front_end.sv \
  spx_replay_queue.sv spx_node.sv spx_reorder_buffer.sv spx_bank_ctrl.sv monrovia_tile.sv)
TILE_SDC := constraints/monrovia_tile_func.sdc constraints/monrovia_tile_shift.sdc
TILE_TCL := flow/common/asap7.tcl flow/common/checks.tcl flow/tile/tile.tcl flow/tile/scan.tcl
TILE_STAMPED := flow/common/stamped.sh
TILE_OPENROAD = env TILE_VT="$(TILE_VT)" TILE_BUILD=$(TILE_BUILD) openroad -no_init -no_splash -threads 4 -exit
TILE_LOG = -log $(TILE_BUILD)/$(1).log
TILE_ROUTER = env TILE_VT="$(TILE_VT)" TILE_BUILD=$(TILE_BUILD) openroad -no_init -no_splash -threads 8 -exit
TILE_LATE_TCL := $(TILE_TCL) flow/tile/corners.tcl

.PHONY: tile-synth tile-floorplan tile-pdn tile-gplace tile-place tile-abstract
.PHONY: tile-cts tile-cts-views tile-grt tile-route tile-finish tile-views tile-eco tile-eco-route tile-picture-route
.PHONY: tile-constraints tile-check-floorplan tile-check-floorplan-bad tile-picture ci-tile

$(TILE_BUILD):
	mkdir -p $@

tile-synth: | $(TILE_BUILD)
	$(TILE_STAMPED) $(TILE_BUILD)/1_synth.v $(TILE_RTL) flow/tile/config.mk flow/tile/synth.sh \
	  constraints/monrovia_tile_func.sdc -- \
	  flow/tile/synth.sh $(TILE_BUILD) "$(TILE_VT)" "$(TILE_DONT_USE)"
	grep -E "cells$$|Chip area" $(TILE_BUILD)/synth_stat.txt

tile-floorplan: tile-synth
	$(TILE_STAMPED) $(TILE_BUILD)/2_floorplan.odb $(TILE_BUILD)/1_synth.v \
	  flow/tile/floorplan.tcl $(TILE_TCL) $(TILE_SDC) -- \
	  $(TILE_OPENROAD) $(call TILE_LOG,2_floorplan) flow/tile/floorplan.tcl

tile-pdn: tile-floorplan
	$(TILE_STAMPED) $(TILE_BUILD)/3_pdn.odb $(TILE_BUILD)/2_floorplan.odb \
	  flow/tile/pdn.tcl $(TILE_TCL) $(TILE_SDC) -- \
	  $(TILE_OPENROAD) $(call TILE_LOG,3_pdn) flow/tile/pdn.tcl

tile-gplace: tile-pdn
	$(TILE_STAMPED) $(TILE_BUILD)/4_1_global_place.odb $(TILE_BUILD)/3_pdn.odb \
	  flow/tile/global_place.tcl $(TILE_TCL) $(TILE_SDC) -- \
	  $(TILE_OPENROAD) $(call TILE_LOG,4_1_global_place) flow/tile/global_place.tcl

tile-place: tile-gplace
	$(TILE_STAMPED) $(TILE_BUILD)/4_place.odb $(TILE_BUILD)/4_1_global_place.odb \
	  flow/tile/place.tcl $(TILE_TCL) $(TILE_SDC) -- \
	  $(TILE_OPENROAD) $(call TILE_LOG,4_place) flow/tile/place.tcl

# TILE_CLOCK_BALANCE=1 balances the registers behind each clock gate after the tree
TILE_CLOCK_BALANCE ?= 0
tile-cts: tile-place
	$(TILE_STAMPED) $(TILE_BUILD)/4_cts.odb $(TILE_BUILD)/4_place.odb \
	  flow/tile/cts.tcl $(TILE_LATE_TCL) $(TILE_SDC) -- \
	  env TILE_CLOCK_BALANCE=$(TILE_CLOCK_BALANCE) $(TILE_OPENROAD) $(call TILE_LOG,4_cts) flow/tile/cts.tcl

tile-grt: tile-cts
	$(TILE_STAMPED) $(TILE_BUILD)/5_1_grt.odb $(TILE_BUILD)/4_cts.odb \
	  flow/tile/grt.tcl $(TILE_LATE_TCL) $(TILE_SDC) -- \
	  $(TILE_ROUTER) $(call TILE_LOG,5_1_grt) flow/tile/grt.tcl

tile-route: tile-grt
	$(TILE_STAMPED) $(TILE_BUILD)/5_2_route.odb $(TILE_BUILD)/5_1_grt.odb $(TILE_BUILD)/5_1_grt.guide \
	  flow/tile/route.tcl $(TILE_LATE_TCL) $(TILE_SDC) -- \
	  $(TILE_ROUTER) $(call TILE_LOG,5_2_route) flow/tile/route.tcl

# fill, final database and netlist, then the GDS with the kit's cells as instances
tile-finish: tile-route
	$(TILE_STAMPED) $(TILE_BUILD)/6_final.odb $(TILE_BUILD)/5_2_route.odb \
	  flow/tile/finish.tcl $(TILE_LATE_TCL) $(TILE_SDC) -- \
	  $(TILE_OPENROAD) $(call TILE_LOG,6_final) flow/tile/finish.tcl
	$(TILE_STAMPED) $(TILE_BUILD)/6_final.gds $(TILE_BUILD)/6_final.def flow/tile/gds.sh -- \
	  flow/tile/gds.sh $(TILE_BUILD) "$(TILE_VT)" 6_final

# views for the top from the routed tile: LEF, and Liberty at each corner from a session
# of its own; TILE_FINAL names the last stage that the tile went through
TILE_FINAL := 7_eco
TILE_FINAL_STAGE := tile-eco

tile-views: $(TILE_FINAL_STAGE) | $(TILE_BUILD)/views
	$(TILE_STAMPED) $(TILE_BUILD)/views/monrovia_tile.lef $(TILE_BUILD)/$(TILE_FINAL).odb \
	  flow/tile/abstract.tcl $(TILE_TCL) -- \
	  env TILE_VIEW=lef TILE_FINAL=$(TILE_FINAL) TILE_VIEWS=$(TILE_BUILD)/views $(TILE_OPENROAD) \
	  $(call TILE_LOG,abstract_lef) \
	  flow/tile/abstract.tcl
	for corner in SS TT FF; do \
	  $(TILE_STAMPED) $(TILE_BUILD)/views/monrovia_tile_$$corner.lib $(TILE_BUILD)/$(TILE_FINAL).odb \
	    $(TILE_BUILD)/$(TILE_FINAL).spef flow/tile/abstract.tcl $(TILE_TCL) $(TILE_SDC) -- \
	    env TILE_VIEW=$$corner TILE_FINAL=$(TILE_FINAL) TILE_VIEWS=$(TILE_BUILD)/views $(TILE_OPENROAD) \
	    -log $(TILE_BUILD)/abstract_$$corner.log flow/tile/abstract.tcl || exit 1; \
	done
	env TILE_FINAL=$(TILE_FINAL) $(TILE_OPENROAD) $(call TILE_LOG,check_views) flow/tile/check_views.tcl
	for view in monrovia_tile.lef monrovia_tile_SS.lib monrovia_tile_TT.lib monrovia_tile_FF.lib; do \
	  cmp -s $(TILE_BUILD)/views/$$view $(TILE_BUILD)/$$view || cp $(TILE_BUILD)/views/$$view $(TILE_BUILD)/$$view; \
	done

$(TILE_BUILD)/views:
	mkdir -p $@

# views of the placed tile, before its tree: what CI and an early top use
tile-abstract: tile-place
	$(TILE_STAMPED) $(TILE_BUILD)/monrovia_tile.lef $(TILE_BUILD)/4_place.odb \
	  flow/tile/abstract.tcl $(TILE_TCL) -- \
	  env TILE_VIEW=lef TILE_FINAL=4_place TILE_VIEWS=$(TILE_BUILD) $(TILE_OPENROAD) \
	  $(call TILE_LOG,abstract_lef) flow/tile/abstract.tcl
	for corner in SS TT FF; do \
	  $(TILE_STAMPED) $(TILE_BUILD)/monrovia_tile_$$corner.lib $(TILE_BUILD)/4_place.odb \
	    flow/tile/abstract.tcl $(TILE_TCL) $(TILE_SDC) -- \
	    env TILE_VIEW=$$corner TILE_FINAL=4_place TILE_VIEWS=$(TILE_BUILD) $(TILE_OPENROAD) \
	    -log $(TILE_BUILD)/abstract_$$corner.log flow/tile/abstract.tcl || exit 1; \
	done

# views of the clocked tile before routing, in a folder of their own, for a top that starts while
# the tile is routed; the top is timed again on the routed tile's views at its ECO and sign-off
TILE_CTS_VIEWS ?= build/tile-cts-views
tile-cts-views: tile-cts | $(TILE_CTS_VIEWS)
	$(TILE_STAMPED) $(TILE_CTS_VIEWS)/monrovia_tile.lef $(TILE_BUILD)/4_cts.odb \
	  flow/tile/abstract.tcl $(TILE_TCL) -- \
	  env TILE_VIEW=lef TILE_FINAL=4_cts TILE_VIEWS=$(TILE_CTS_VIEWS) $(TILE_OPENROAD) \
	  -log $(TILE_CTS_VIEWS)/abstract_lef.log flow/tile/abstract.tcl
	for corner in SS TT FF; do \
	  $(TILE_STAMPED) $(TILE_CTS_VIEWS)/monrovia_tile_$$corner.lib $(TILE_BUILD)/4_cts.odb \
	    flow/tile/abstract.tcl $(TILE_TCL) $(TILE_SDC) -- \
	    env TILE_VIEW=$$corner TILE_FINAL=4_cts TILE_VIEWS=$(TILE_CTS_VIEWS) $(TILE_OPENROAD) \
	    -log $(TILE_CTS_VIEWS)/abstract_$$corner.log flow/tile/abstract.tcl || exit 1; \
	done

$(TILE_CTS_VIEWS):
	mkdir -p $@

# repair of the last setup violations on the finished tile by threshold voltage alone, which
# leaves the wires as they are
TILE_ECO_MARGIN ?= 8
tile-eco: tile-finish
	$(TILE_STAMPED) $(TILE_BUILD)/7_eco.odb $(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.spef \
	  flow/tile/eco_vt.tcl $(TILE_LATE_TCL) $(TILE_SDC) -- \
	  env TILE_ECO_MARGIN=$(TILE_ECO_MARGIN) $(TILE_ROUTER) $(call TILE_LOG,7_eco) flow/tile/eco_vt.tcl
	$(TILE_STAMPED) $(TILE_BUILD)/7_eco.gds $(TILE_BUILD)/7_eco.def flow/tile/gds.sh -- \
	  flow/tile/gds.sh $(TILE_BUILD) "$(TILE_VT)" 7_eco

# the ECO on the routed tile after 7_eco (flow/tile/eco_repair.tcl): slew and hold repair on
# the extracted parasitics, the touched nets routed again. Not yet the tile's final stage: on
# run tile-r8 its detailed route stopped on a pin without access (DRT-1231) after three passes,
# and its retry had not ended when it was stopped (runs/tile-r8.rst).
TILE_ECO_SLEW_MARGIN ?= 10
TILE_ECO_HOLD_MARGIN ?= 5
.PHONY: tile-eco-repair
tile-eco-repair: tile-eco
	$(TILE_STAMPED) $(TILE_BUILD)/8_eco_repair.odb $(TILE_BUILD)/7_eco.odb $(TILE_BUILD)/7_eco.spef \
	  flow/tile/eco_repair.tcl flow/tile/eco_common.tcl $(TILE_LATE_TCL) $(TILE_SDC) -- \
	  env TILE_ECO_SLEW_MARGIN=$(TILE_ECO_SLEW_MARGIN) TILE_ECO_HOLD_MARGIN=$(TILE_ECO_HOLD_MARGIN) \
	  $(TILE_ROUTER) $(call TILE_LOG,8_eco_repair) flow/tile/eco_repair.tcl
	$(TILE_STAMPED) $(TILE_BUILD)/8_eco_repair.gds $(TILE_BUILD)/8_eco_repair.def flow/tile/gds.sh -- \
	  flow/tile/gds.sh $(TILE_BUILD) "$(TILE_VT)" 8_eco_repair

# the ECO that resizes, buffers and routes again (flow/tile/eco.tcl); it stopped in detailed
# route on a pin without access (DRT-1231), and its database is not the tile's final one
tile-eco-route: tile-finish
	$(TILE_STAMPED) $(TILE_BUILD)/7_eco_route.odb $(TILE_BUILD)/6_final.odb \
	  flow/tile/eco.tcl flow/tile/eco_common.tcl $(TILE_LATE_TCL) $(TILE_SDC) -- \
	  $(TILE_ROUTER) $(call TILE_LOG,7_eco_route) flow/tile/eco.tcl

tile-picture: tile-place
	env TILE_BUILD=$(TILE_BUILD) TILE_PICTURE=place QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/tile/picture.tcl

tile-picture-route: $(TILE_FINAL_STAGE)
	env TILE_BUILD=$(TILE_BUILD) TILE_PICTURE=route TILE_FINAL=$(TILE_FINAL) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/tile/picture.tcl

# both modes read strictly, checked for unconstrained endpoints, macros and supplies
tile-constraints: tile-gplace
	for mode in func shift; do \
	  env TILE_CHECK_DB=$(TILE_BUILD)/4_1_global_place.odb TILE_CHECK_LEGAL=0 TILE_CHECK_MODE=$$mode \
	    TILE_CHECK_SDC=constraints/monrovia_tile_$$mode.sdc \
	    $(TILE_OPENROAD) -log $(TILE_BUILD)/constraints_$$mode.log flow/tile/check_constraints.tcl || exit 1; \
	done

TILE_CHECKED ?= $(TILE_BUILD)/4_1_global_place.odb

tile-check-floorplan: tile-gplace
	env TILE_CHECK_DB=$(TILE_CHECKED) $(TILE_OPENROAD) tests/check_floorplan.tcl

# the check must fail on a damaged copy, at the scan chains
tile-check-floorplan-bad: tile-gplace
	env TILE_CHECK_DB=$(TILE_BUILD)/4_1_global_place.odb TILE_DAMAGED=$(TILE_BUILD)/damaged.odb \
	  $(TILE_OPENROAD) tests/cases/floorplan_damage.tcl
	if env TILE_CHECK_DB=$(TILE_BUILD)/damaged.odb $(TILE_OPENROAD) tests/check_floorplan.tcl \
	  > $(TILE_BUILD)/damaged_check.log 2>&1; then \
	  echo "check_floorplan passed a damaged floorplan"; exit 1; \
	fi
	grep "^FAIL scan_chains" $(TILE_BUILD)/damaged_check.log

ci-tile: tile-constraints tile-check-floorplan tile-check-floorplan-bad
	signoff run signoff/monrovia_tile.toml --early $(TILE_BUILD)/4_1_global_place.odb

# The tile's views as released to the top (LEF, Liberty at SS, TT and FF), committed in
# views/monrovia_tile so that on a new machine the top can start at once on
# TILE_VIEWS=views/monrovia_tile while the tile is rebuilt beside it; the top needs the tile's
# GDS only at its finish (TOP_TILE_GDS=build/monrovia_tile/7_eco.gds). tile-release writes them
# from the tile's final views; tile-release-check fails unless a rebuilt tile gives them byte for
# byte, and tile-release-check-bad must see it fail on a copy with one line changed.
TILE_RELEASE := views/monrovia_tile
TILE_RELEASE_VIEWS := monrovia_tile.lef monrovia_tile_SS.lib monrovia_tile_TT.lib monrovia_tile_FF.lib
.PHONY: tile-release tile-release-check tile-release-check-bad

tile-release: tile-views
	mkdir -p $(TILE_RELEASE)
	for view in $(TILE_RELEASE_VIEWS); do cp $(TILE_BUILD)/$$view $(TILE_RELEASE)/$$view; done

tile-release-check: tile-views
	flow/tile/release_check.sh $(TILE_BUILD) $(TILE_RELEASE) $(TILE_RELEASE_VIEWS)

tile-release-check-bad:
	rm -rf $(TILE_BUILD)/release-bad && mkdir -p $(TILE_BUILD)/release-bad
	for view in $(TILE_RELEASE_VIEWS); do cp $(TILE_RELEASE)/$$view $(TILE_BUILD)/release-bad/$$view; done
	sed -i '0,/^  SIZE /s//  SIZE 1/' $(TILE_BUILD)/release-bad/monrovia_tile.lef
	if flow/tile/release_check.sh $(TILE_BUILD)/release-bad $(TILE_RELEASE) $(TILE_RELEASE_VIEWS) \
	  > $(TILE_BUILD)/release-bad.log 2>&1; then \
	  echo "release_check.sh passed a changed LEF"; exit 1; \
	fi
	grep "^FAIL monrovia_tile.lef" $(TILE_BUILD)/release-bad.log
