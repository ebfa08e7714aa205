TOP_BUILD ?= build/monrovia
# the top's last stage, which sign-off, flat timing, power and the scan and well checks read:
# the ECO by threshold voltage on the routing ECO's second round since run top-r22 (the 25 ps
# margin since top-r23)
TOP_FINAL := 11_eco_vt
# the released tile views, which make tile-release-check holds to the tile built here byte for byte
TILE_VIEWS ?= views/monrovia_tile
TOP_NORTH_BAND ?= 64
TOP_STRIP_Y ?= 8 30 52
TOP_STRIP_HEIGHT ?= 4.32
# A BUFx8 driving M4 or M6 at SS is fastest with 130 to 180 um between repeaters.
TOP_REPEATER ?= BUFx8_ASAP7_75t_R
TOP_REPEATER_SPACING ?= 180
TOP_GRT_ITERATIONS ?= 3
TOP_VT := RVT LVT
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TOP_RTL := $(addprefix rtl/, spx_pkg.sv spx_clock_gate.sv spx_sync.sv spx_reset_sync.sv spx_sram.sv \
  spx_bist_mux.sv spx_mbist.sv spx_counters.sv spx_clock_ctrl.sv spx_cfg_ctrl.sv spx_ahb_slave.sv monrovia.sv)
TOP_SDC := constraints/monrovia_func.sdc constraints/monrovia_shift.sdc constraints/monrovia_bist.sdc
TOP_TILE := $(TILE_VIEWS)/monrovia_tile.lef $(TILE_VIEWS)/monrovia_tile_SS.lib
TOP_TCL := flow/common/asap7.tcl flow/top/libraries.tcl flow/top/open.tcl flow/top/routing.tcl flow/top/scan.tcl \
  flow/tile/scan.tcl
TOP_STAMPED := flow/common/stamped.sh
TOP_ENV = env TILE_VIEWS=$(TILE_VIEWS) TOP_VT="$(TOP_VT)" TOP_THREADS=4 TOP_NORTH_BAND=$(TOP_NORTH_BAND) \
  TOP_STRIP_Y="$(TOP_STRIP_Y)" TOP_STRIP_HEIGHT=$(TOP_STRIP_HEIGHT) TOP_REPEATER=$(TOP_REPEATER) \
  TOP_REPEATER_SPACING=$(TOP_REPEATER_SPACING) TOP_GRT_ITERATIONS=$(TOP_GRT_ITERATIONS)
TOP_OPENROAD = openroad -no_init -no_splash -threads 4 -exit
TOP_STAGE = $(TOP_ENV) STAGE_INPUT=$(TOP_BUILD)/$(1) STAGE_OUTPUT=$(TOP_BUILD)/$(2) \
  $(TOP_OPENROAD) -log $(TOP_BUILD)/$(basename $(2)).log flow/top/$(3)

.PHONY: top-synth top-floorplan top-pdn top-place top-grt top-images top-paths top-check-floorplan ci-top-early

$(TOP_BUILD):
	mkdir -p $@

top-synth: | $(TOP_BUILD)
	$(TOP_STAMPED) $(TOP_BUILD)/1_synth.v $(TOP_RTL) $(TOP_TILE) flow/top/config.mk flow/top/synth.sh \
	  constraints/monrovia_func.sdc -- \
	  flow/top/synth.sh $(TOP_BUILD) $(TILE_VIEWS) "$(TOP_VT)" "$(TOP_DONT_USE)"
	flow/top/cell_count.sh $(TOP_BUILD)/synth_stat.txt

top-floorplan: top-synth
	$(TOP_STAMPED) $(TOP_BUILD)/2_floorplan.odb $(TOP_BUILD)/1_synth.v $(TOP_TILE) flow/top/floorplan.tcl \
	  $(TOP_TCL) -- \
	  $(call TOP_STAGE,1_synth.v,2_floorplan.odb,floorplan.tcl)

top-pdn: top-floorplan
	$(TOP_STAMPED) $(TOP_BUILD)/3_pdn.odb $(TOP_BUILD)/2_floorplan.odb $(TOP_TILE) flow/top/pdn.tcl \
	  $(TOP_TCL) -- \
	  $(call TOP_STAGE,2_floorplan.odb,3_pdn.odb,pdn.tcl)

top-place: top-pdn
	$(TOP_STAMPED) $(TOP_BUILD)/4_place.odb $(TOP_BUILD)/3_pdn.odb $(TOP_TILE) flow/top/place.tcl \
	  flow/top/links.tcl $(TOP_TCL) $(TOP_SDC) -- \
	  $(call TOP_STAGE,3_pdn.odb,4_place.odb,place.tcl)

top-grt: top-place
	$(TOP_STAMPED) $(TOP_BUILD)/5_grt.odb $(TOP_BUILD)/4_place.odb $(TOP_TILE) flow/top/grt.tcl flow/top/routing.tcl \
	  $(TOP_TCL) $(TOP_SDC) -- \
	  $(call TOP_STAGE,4_place.odb,5_grt.odb,grt.tcl)

# placement and congestion pictures, and the congestion by region and layer
top-images: top-grt
	$(TOP_STAMPED) $(TOP_BUILD)/congestion.png $(TOP_BUILD)/5_grt.odb flow/top/congestion.py -- \
	  env STAGE_INPUT=$(TOP_BUILD)/5_grt.odb IMAGES=$(TOP_BUILD) \
	  CONGESTION_REPORT=$(TOP_BUILD)/5_grt.congestion.rpt \
	  openroad -python -no_init -no_splash -threads 4 -exit flow/top/congestion.py

# worst setup paths at global route, by kind, with cell and wire delay apart
top-paths: top-grt
	$(TOP_ENV) STAGE_INPUT=$(TOP_BUILD)/5_grt.odb PATH_COUNT=5000 PATH_SHOW=20 \
	  $(TOP_OPENROAD) flow/top/paths.tcl > $(TOP_BUILD)/paths.txt

# bumps over the mesh, as signoff's supply sources
top-bumps: top-pdn
	$(TOP_ENV) STAGE_INPUT=$(TOP_BUILD)/3_pdn.odb $(TOP_OPENROAD) flow/top/bumps.tcl

top-check-floorplan: top-place
	$(TOP_ENV) CHECK_DB=$(TOP_BUILD)/4_place.odb $(TOP_OPENROAD) tests/check_floorplan_top.tcl
	$(TOP_ENV) CHECK_DB=$(TOP_BUILD)/4_place.odb DAMAGED_DB=$(TOP_BUILD)/damaged.odb \
	  $(TOP_OPENROAD) tests/cases/floorplan_top_damage.tcl
	if $(TOP_ENV) CHECK_DB=$(TOP_BUILD)/damaged.odb $(TOP_OPENROAD) tests/check_floorplan_top.tcl; then \
	  echo "check_floorplan_top passed a damaged floorplan"; exit 1; \
	else \
	  echo "check_floorplan_top failed on the damaged copy, as it must"; \
	fi

ci-top-early: top-check-floorplan
	signoff run signoff/monrovia.toml --early $(TOP_BUILD)/4_place.odb

# back end: clock tree, global and detailed route, fill and extraction, GDS
TOP_LATE_TCL := flow/common/asap7.tcl flow/common/checks.tcl flow/top/corners.tcl flow/top/routing.tcl
TOP_TILE_VIEWS := $(TOP_TILE) $(TILE_VIEWS)/monrovia_tile_FF.lib
# the GDS of the tile built here, also when the top starts on the released views
TOP_TILE_GDS ?= $(TILE_BUILD)/$(TILE_FINAL).gds
TOP_ROUTER = $(subst TOP_THREADS=4,TOP_THREADS=8,$(TOP_ENV)) STAGE_INPUT=$(TOP_BUILD)/$(1) STAGE_OUTPUT=$(TOP_BUILD)/$(2) \
  openroad -no_init -no_splash -threads 8 -exit -log $(TOP_BUILD)/$(basename $(2)).log flow/top/$(3)
# Detailed route stops after its first pass, and the routing ECO routes again the nets that it
# left with violations. The thread count is fixed, so that a run repeats exactly.
TOP_ROUTE_THREADS ?= 14
TOP_DROUTE_END_ITER ?= 0
TOP_DROUTER = $(subst TOP_THREADS=4,TOP_THREADS=$(TOP_ROUTE_THREADS),$(TOP_ENV)) \
  TOP_DROUTE_END_ITER=$(TOP_DROUTE_END_ITER) STAGE_INPUT=$(TOP_BUILD)/$(1) STAGE_OUTPUT=$(TOP_BUILD)/$(2) \
  openroad -no_init -no_splash -threads $(TOP_ROUTE_THREADS) -exit -log $(TOP_BUILD)/$(basename $(2)).log flow/top/$(3)

.PHONY: top-cts top-groute top-route top-finish top-picture-route

# TOP_CLOCK_TRUNK=1 (the default since run top-r4) builds a trunk of SLVT buffers from clk to
# the tile gates by hand and hands the builder only the nets below it (flow/top/trunk.tcl);
# 0 gives the builder's own tree from clk
TOP_CLOCK_TRUNK ?= 1
top-cts: top-place
	$(TOP_STAMPED) $(TOP_BUILD)/4_cts.odb $(TOP_BUILD)/4_place.odb $(TOP_TILE_VIEWS) flow/top/cts.tcl \
	  flow/top/trunk.tcl $(TOP_LATE_TCL) $(TOP_SDC) -- \
	  env TOP_CLOCK_TRUNK=$(TOP_CLOCK_TRUNK) $(call TOP_STAGE,4_place.odb,4_cts.odb,cts.tcl)

top-groute: top-cts
	$(TOP_STAMPED) $(TOP_BUILD)/5_1_grt.odb $(TOP_BUILD)/4_cts.odb $(TOP_TILE_VIEWS) flow/top/global_route.tcl \
	  $(TOP_LATE_TCL) $(TOP_SDC) -- \
	  $(call TOP_ROUTER,4_cts.odb,5_1_grt.odb,global_route.tcl)

# guides of the trunk nets to the gates of tiles 2 and 3 (flow/top/clock_guides.tcl)
TOP_CLOCK_ROUTE_GUIDES ?= flow/top/clock_route.guides
top-route: top-groute
	$(TOP_STAMPED) $(TOP_BUILD)/5_2_route.odb $(TOP_BUILD)/5_1_grt.odb $(TOP_BUILD)/5_1_grt.guide \
	  $(TOP_TILE_VIEWS) $(TOP_CLOCK_ROUTE_GUIDES) flow/top/clock_guides.tcl flow/top/route.tcl $(TOP_LATE_TCL) \
	  $(TOP_SDC) -- \
	  env TOP_CLOCK_ROUTE_GUIDES=$(TOP_CLOCK_ROUTE_GUIDES) $(call TOP_DROUTER,5_1_grt.odb,5_2_route.odb,route.tcl)

top-finish: top-route
	$(TOP_STAMPED) $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/5_2_route.odb $(TOP_TILE_VIEWS) flow/top/finish.tcl \
	  $(TOP_LATE_TCL) $(TOP_SDC) -- \
	  $(call TOP_STAGE,5_2_route.odb,6_final.odb,finish.tcl)
	$(TOP_STAMPED) $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/6_final.def $(TILE_VIEWS)/monrovia_tile.lef $(TOP_TILE_GDS) \
	  flow/top/gds.sh flow/top/tile_cells.py -- \
	  flow/top/gds.sh $(TOP_BUILD) "$(TOP_VT)" 6_final $(TILE_VIEWS)/monrovia_tile.lef $(TOP_TILE_GDS)

top-picture-route:
	env TOP_BUILD=$(TOP_BUILD) TOP_PICTURE_STAGE=$(TOP_FINAL) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/top/picture.tcl

# ECO on the finished top by threshold voltage only (flow/top/eco_vt.tcl), timed with the tile's
# final views; the GDS is streamed again from the new database.
TOP_ECO_MARGIN ?= 5
TOP_ECO_VIEWS ?= $(TILE_VIEWS)
.PHONY: top-eco
top-eco: top-finish
	$(TOP_STAMPED) $(TOP_BUILD)/7_eco.odb $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef \
	  $(TOP_ECO_VIEWS)/monrovia_tile_SS.lib $(TOP_ECO_VIEWS)/monrovia_tile_FF.lib flow/top/eco_vt.tcl \
	  $(TOP_LATE_TCL) $(TOP_SDC) -- \
	  $(subst TILE_VIEWS=$(TILE_VIEWS),TILE_VIEWS=$(TOP_ECO_VIEWS),$(TOP_ENV)) TOP_ECO_MARGIN=$(TOP_ECO_MARGIN) \
	  STAGE_INPUT=$(TOP_BUILD)/6_final.odb STAGE_OUTPUT=$(TOP_BUILD)/7_eco.odb \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/7_eco.log flow/top/eco_vt.tcl
	$(TOP_STAMPED) $(TOP_BUILD)/7_eco.gds $(TOP_BUILD)/7_eco.def $(TILE_VIEWS)/monrovia_tile.lef $(TOP_TILE_GDS) \
	  flow/top/gds.sh flow/top/tile_cells.py -- \
	  flow/top/gds.sh $(TOP_BUILD) "$(TOP_VT)" 7_eco $(TILE_VIEWS)/monrovia_tile.lef $(TOP_TILE_GDS)

# ECO on the routed database (flow/top/eco_route.tcl): the tile clock pins moved by the flavour
# of clock cells, the port reset synchronisers' clock, hold repair (slew and setup repair too
# with TOP_ECO_REPAIR=1), and the nets that the detailed route left violations on, in one
# incremental global route and a detailed route that runs all its passes again; then the GDS.
TOP_ECO_SYNC_BUFFER ?= BUFx4_ASAP7_75t_L
# buffers in series ahead of each port's synchroniser (flow/top/eco_route.tcl)
TOP_ECO_SYNC_CHAIN ?= 0:1 1:1 2:1 3:2 4:2 5:1 6:1 7:1
# Clock cells that take another flavour, to move the tiles' clock pins (flow/top/eco_route.tcl).
# On top-r9's routed layout three swaps to LVT (clock_trunk_2_0 and the gates of tiles 0 and 1)
# put tiles 0 and 1 about 19 ps later at SS, which moved the worst stage-3 setup from -99.7 to
# -86.6 ps (runs/top-r10.rst) and took the insertion 0.3 ps over its limit. None is made since
# the stage-3 and return stage-1 links have link registers.
TOP_ECO_CLOCK_VT ?=
# 1 adds slew and setup repair (off: see flow/top/eco_route.tcl)
TOP_ECO_REPAIR ?= 0
TOP_ECO_SLEW_MARGIN ?= 10
TOP_ECO_SETUP_MARGIN ?= 5
TOP_ECO_SETUP_PASSES ?= 20
TOP_ECO_HOLD_MARGIN ?= 2
# the buffer halfway along each tile output that breaks the slew limit (flow/top/eco_route.tcl)
TOP_ECO_SLEW_BUFFER ?= $(TOP_REPEATER)
# passes of the routing ECO's detailed route after its first
TOP_ECO_ROUTE_END_ITER ?= 6
TOP_ECO_THREADS ?= $(TOP_ROUTE_THREADS)
# one round of the routing ECO: $(1) the stage written, $(2) the stage read, $(3) the router's
# report of the nets to route again, $(4) the round's settings
TOP_ECO_ROUTER = $(TOP_STAMPED) $(TOP_BUILD)/$(1).odb $(TOP_BUILD)/$(2).odb $(TOP_BUILD)/$(2).spef \
  $(3) $(TOP_ECO_VIEWS)/monrovia_tile_SS.lib $(TOP_ECO_VIEWS)/monrovia_tile_FF.lib \
  flow/top/eco_route.sh flow/top/eco_route.tcl flow/top/eco_resume.tcl flow/top/eco_common.tcl $(TOP_LATE_TCL) \
  $(TOP_SDC) -- \
  $(subst TILE_VIEWS=$(TILE_VIEWS),TILE_VIEWS=$(TOP_ECO_VIEWS),$(subst TOP_THREADS=4,TOP_THREADS=$(TOP_ECO_THREADS),$(TOP_ENV))) \
  $(4) TOP_ECO_DRC=$(3) STAGE_INPUT=$(TOP_BUILD)/$(2).odb STAGE_OUTPUT=$(TOP_BUILD)/$(1).odb \
  flow/top/eco_route.sh $(TOP_ECO_THREADS) $(TOP_BUILD)/$(1)
.PHONY: top-eco-route
top-eco-route: top-eco
	$(call TOP_ECO_ROUTER,8_eco_route,7_eco,$(TOP_BUILD)/5_2_route.drc.rpt,\
	  TOP_ECO_SYNC=1 TOP_ECO_SYNC_BUFFER=$(TOP_ECO_SYNC_BUFFER) TOP_ECO_SYNC_CHAIN="$(TOP_ECO_SYNC_CHAIN)" \
	  TOP_ECO_CLOCK_VT="$(TOP_ECO_CLOCK_VT)" TOP_ECO_SLEW_VT= TOP_ECO_SLEW_BUFFER=$(TOP_ECO_SLEW_BUFFER) \
	  TOP_ECO_HOLD_BUFFER= TOP_ECO_REPAIR=$(TOP_ECO_REPAIR) \
	  TOP_ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) TOP_ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
	  TOP_ECO_SETUP_PASSES=$(TOP_ECO_SETUP_PASSES) TOP_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	  TOP_DROUTE_END_ITER=$(TOP_ECO_ROUTE_END_ITER))
	$(TOP_STAMPED) $(TOP_BUILD)/8_eco_route.gds $(TOP_BUILD)/8_eco_route.def $(TILE_VIEWS)/monrovia_tile.lef $(TOP_TILE_GDS) \
	  flow/top/gds.sh flow/top/tile_cells.py -- \
	  flow/top/gds.sh $(TOP_BUILD) "$(TOP_VT)" 8_eco_route $(TILE_VIEWS)/monrovia_tile.lef $(TOP_TILE_GDS)

# Second round of the routing ECO (flow/top/eco_route.tcl), on the first round's routed and
# extracted database: the drivers of pins over their slew limit take another flavour, tile
# outputs over it take a buffer, hold is repaired on extracted wires, and the nets that the
# first round left with a violation are routed again, with TOP_REROUTE_END_ITER passes after the
# first; then the GDS.
# TOP_REROUTE_CLOCK_VT names clock cells that take another flavour, to move tiles' clock pins.
# None does since run top-r24, whose trunk nets take their own guides and twice the width: the
# former swaps were chosen while tiles 2 and 3 took their clock some 24 ps late (runs/top-r20.rst).
# The round runs 41 passes, as the single round of run top-r18 did; a pass that stops on a pin
# without access point is taken up from the last snapshot (flow/top/eco_route.sh).
TOP_REROUTE_CLOCK_VT ?=
TOP_REROUTE_SLEW_VT ?= SL
TOP_REROUTE_HOLD_MARGIN ?= 5
TOP_REROUTE_HOLD_BUFFER ?= BUFx2_ASAP7_75t_R
TOP_REROUTE_END_ITER ?= 40
.PHONY: top-eco-reroute
top-eco-reroute: top-eco-route
	$(call TOP_ECO_ROUTER,9_eco_reroute,8_eco_route,$(TOP_BUILD)/8_eco_route.drc.rpt,\
	  TOP_ECO_SYNC=0 TOP_ECO_CLOCK_VT="$(TOP_REROUTE_CLOCK_VT)" TOP_ECO_SLEW_VT=$(TOP_REROUTE_SLEW_VT) \
	  TOP_ECO_SLEW_BUFFER=$(TOP_ECO_SLEW_BUFFER) \
	  TOP_ECO_HOLD_BUFFER=$(TOP_REROUTE_HOLD_BUFFER) TOP_ECO_REPAIR=0 \
	  TOP_ECO_HOLD_MARGIN=$(TOP_REROUTE_HOLD_MARGIN) TOP_DROUTE_END_ITER=$(TOP_REROUTE_END_ITER))
	$(TOP_STAMPED) $(TOP_BUILD)/9_eco_reroute.gds $(TOP_BUILD)/9_eco_reroute.def $(TILE_VIEWS)/monrovia_tile.lef $(TOP_TILE_GDS) \
	  flow/top/gds.sh flow/top/tile_cells.py -- \
	  flow/top/gds.sh $(TOP_BUILD) "$(TOP_VT)" 9_eco_reroute $(TILE_VIEWS)/monrovia_tile.lef $(TOP_TILE_GDS)

# The top's last stages, on the second round's routed and extracted database; no wire changes.
# First the clock cells of TOP_FINAL_CLOCK_VT take another flavour (flow/top/clock_vt.tcl),
# which keeps the input's parasitics; none does since run top-r24. Then the cells on the setup
# paths within TOP_FINAL_VT_MARGIN ps of missing at SS take their SLVT twin (flow/top/eco_vt.tcl,
# as top-eco); then the GDS. Sign-off, with its 5% derates, read -12.1 ps on paths that a 5 ps
# margin left alone; 25 ps swapped 348 cells and left -6.4 ps on one path (runs/top-r23.rst).
TOP_FINAL_CLOCK_VT ?=
TOP_FINAL_VT_MARGIN ?= 25
.PHONY: top-clock-vt top-eco-vt-final
top-clock-vt: top-eco-reroute
	$(TOP_STAMPED) $(TOP_BUILD)/10_clock_vt.odb $(TOP_BUILD)/9_eco_reroute.odb flow/top/clock_vt.tcl -- \
	  env TOP_CLOCK_VT="$(TOP_FINAL_CLOCK_VT)" STAGE_INPUT=$(TOP_BUILD)/9_eco_reroute.odb \
	  STAGE_OUTPUT=$(TOP_BUILD)/10_clock_vt.odb \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/10_clock_vt.log flow/top/clock_vt.tcl
	cmp -s $(TOP_BUILD)/9_eco_reroute.spef $(TOP_BUILD)/10_clock_vt.spef || \
	  cp $(TOP_BUILD)/9_eco_reroute.spef $(TOP_BUILD)/10_clock_vt.spef

top-eco-vt-final: top-clock-vt
	$(TOP_STAMPED) $(TOP_BUILD)/11_eco_vt.odb $(TOP_BUILD)/10_clock_vt.odb $(TOP_BUILD)/10_clock_vt.spef \
	  $(TOP_ECO_VIEWS)/monrovia_tile_SS.lib $(TOP_ECO_VIEWS)/monrovia_tile_FF.lib flow/top/eco_vt.tcl \
	  $(TOP_LATE_TCL) $(TOP_SDC) -- \
	  $(subst TILE_VIEWS=$(TILE_VIEWS),TILE_VIEWS=$(TOP_ECO_VIEWS),$(TOP_ENV)) TOP_ECO_MARGIN=$(TOP_FINAL_VT_MARGIN) \
	  STAGE_INPUT=$(TOP_BUILD)/10_clock_vt.odb STAGE_OUTPUT=$(TOP_BUILD)/11_eco_vt.odb \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/11_eco_vt.log flow/top/eco_vt.tcl
	$(TOP_STAMPED) $(TOP_BUILD)/11_eco_vt.gds $(TOP_BUILD)/11_eco_vt.def $(TILE_VIEWS)/monrovia_tile.lef $(TOP_TILE_GDS) \
	  flow/top/gds.sh flow/top/tile_cells.py -- \
	  flow/top/gds.sh $(TOP_BUILD) "$(TOP_VT)" 11_eco_vt $(TILE_VIEWS)/monrovia_tile.lef $(TOP_TILE_GDS)


# Not one of the flow's stages yet: the trunk nets into tiles 2 and 3 routed again along the
# guides of TOP_CLOCK_ROUTE_GUIDES (flow/top/clock_route.tcl), on the last stage's routed and
# extracted database, with TOP_CLOCK_ROUTE_END_ITER passes after the first; then the GDS. Those
# nets reach the gates of tiles 2 and 3 some 24 ps after those of tiles 0 and 1 at SS, which sets
# the flat insertion (runs/top-r23.rst). Not run through yet: the detailed route alone of an
# incremental round takes about 40 minutes at 14 threads and 33 GB before its first pass ends.
TOP_CLOCK_ROUTE_END_ITER ?= 4
.PHONY: top-clock-route
top-clock-route: top-eco-vt-final
	$(TOP_STAMPED) $(TOP_BUILD)/12_clock_route.odb $(TOP_BUILD)/11_eco_vt.odb $(TOP_BUILD)/11_eco_vt.spef \
	  $(TOP_CLOCK_ROUTE_GUIDES) $(TOP_ECO_VIEWS)/monrovia_tile_SS.lib $(TOP_ECO_VIEWS)/monrovia_tile_FF.lib \
	  flow/top/clock_route.tcl flow/top/clock_guides.tcl flow/top/eco_common.tcl $(TOP_LATE_TCL) $(TOP_SDC) -- \
	  $(subst TILE_VIEWS=$(TILE_VIEWS),TILE_VIEWS=$(TOP_ECO_VIEWS),$(subst TOP_THREADS=4,TOP_THREADS=$(TOP_ECO_THREADS),$(TOP_ENV))) \
	  TOP_CLOCK_ROUTE_GUIDES=$(TOP_CLOCK_ROUTE_GUIDES) TOP_DROUTE_END_ITER=$(TOP_CLOCK_ROUTE_END_ITER) \
	  STAGE_INPUT=$(TOP_BUILD)/11_eco_vt.odb STAGE_OUTPUT=$(TOP_BUILD)/12_clock_route.odb \
	  openroad -no_init -no_splash -threads $(TOP_ECO_THREADS) -exit -log $(TOP_BUILD)/12_clock_route.log \
	  flow/top/clock_route.tcl
	$(TOP_STAMPED) $(TOP_BUILD)/12_clock_route.gds $(TOP_BUILD)/12_clock_route.def $(TILE_VIEWS)/monrovia_tile.lef \
	  $(TOP_TILE_GDS) flow/top/gds.sh flow/top/tile_cells.py -- \
	  flow/top/gds.sh $(TOP_BUILD) "$(TOP_VT)" 12_clock_route $(TILE_VIEWS)/monrovia_tile.lef $(TOP_TILE_GDS)
# ECO on the routed database after the routing ECO (flow/top/eco_links.tcl): repeaters added on
# the link chains whose tile input comes within TOP_LINK_MARGIN ps of missing setup at SS, or
# that carry a pin over TOP_LINK_SLEW ps of slew, so that no segment runs longer than
# TOP_LINK_SEGMENT um along its planned route; then the GDS. Not the top's last stage: on
# top-r11's layout it left the worst setup at -1,631.7 ps with segments at tile pins split
# (top-r12) and at -93.3 ps without (top-r13, the defaults), against -86.6 ps (runs/top-r12.rst).
TOP_LINK_MARGIN ?= 10
TOP_LINK_SLEW ?= 320
TOP_LINK_SEGMENT ?= 100
TOP_LINK_BUFFER ?= BUFx12f_ASAP7_75t_SL
TOP_LINK_REACH ?= 0
TOP_LINK_GRT_ITERATIONS ?= 1
TOP_LINK_PIN_SEGMENTS ?= 0
TOP_LINK_ROUTE_END_ITER ?= 16
.PHONY: top-eco-links
top-eco-links: top-eco-route
	$(TOP_STAMPED) $(TOP_BUILD)/9_eco_links.odb $(TOP_BUILD)/8_eco_route.odb $(TOP_BUILD)/8_eco_route.spef \
	  $(TOP_ECO_VIEWS)/monrovia_tile_SS.lib $(TOP_ECO_VIEWS)/monrovia_tile_FF.lib \
	  flow/top/eco_links.tcl flow/top/eco_common.tcl $(TOP_LATE_TCL) $(TOP_SDC) -- \
	  $(subst TILE_VIEWS=$(TILE_VIEWS),TILE_VIEWS=$(TOP_ECO_VIEWS),$(subst TOP_THREADS=4,TOP_THREADS=$(TOP_ECO_THREADS),$(TOP_ENV))) \
	  TOP_LINK_MARGIN=$(TOP_LINK_MARGIN) TOP_LINK_SLEW=$(TOP_LINK_SLEW) TOP_LINK_SEGMENT=$(TOP_LINK_SEGMENT) \
	  TOP_LINK_BUFFER=$(TOP_LINK_BUFFER) TOP_LINK_REACH=$(TOP_LINK_REACH) TOP_LINK_GRT_ITERATIONS=$(TOP_LINK_GRT_ITERATIONS) TOP_LINK_PIN_SEGMENTS=$(TOP_LINK_PIN_SEGMENTS) TOP_DROUTE_END_ITER=$(TOP_LINK_ROUTE_END_ITER) \
	  STAGE_INPUT=$(TOP_BUILD)/8_eco_route.odb STAGE_OUTPUT=$(TOP_BUILD)/9_eco_links.odb \
	  openroad -no_init -no_splash -threads $(TOP_ECO_THREADS) -exit -log $(TOP_BUILD)/9_eco_links.log flow/top/eco_links.tcl
	$(TOP_STAMPED) $(TOP_BUILD)/9_eco_links.gds $(TOP_BUILD)/9_eco_links.def $(TILE_VIEWS)/monrovia_tile.lef $(TOP_TILE_GDS) \
	  flow/top/gds.sh flow/top/tile_cells.py -- \
	  flow/top/gds.sh $(TOP_BUILD) "$(TOP_VT)" 9_eco_links $(TILE_VIEWS)/monrovia_tile.lef $(TOP_TILE_GDS)
