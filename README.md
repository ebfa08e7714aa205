# Monrovia-SPX

Monrovia-SPX is the banked scratchpad crossbar of one compute core: eight requester ports reach
sixteen 256 x 128-bit SRAM banks through a three-stage radix-2 butterfly, and read data returns
through a mirrored butterfly to a reorder buffer at each port. It is built in ASAP7 at 1.06 GHz as
a tile (`monrovia_tile`: front end, reorder buffer, one node output of each stage of both networks
and two bank controllers) placed eight times, and a top (`monrovia`) with the SRAMs, the AHB-Lite
slave, counters, clock gates and memory BIST.

![the top after its routing ECO: eight tiles in a row, the SRAM pairs and bank buses, the links in the channels and the north band; run top-r21, whose wires top-r23 keeps](runs/top-r21.png)

The block is **not signed off**. The tile was built from a clean checkout with the flow's
defaults (`tile-r11`); the top's layout handed over is still run `top-r23`, whose stages up to the
routing ECO's first round were built from a clean checkout (`top-r19`), with the second round
(`top-r21`) and the last two stages (`top-r22`, then `top-r23` for the last) run on them with the
flow's defaults of commit `63e8c73`. The flow's defaults are now those of run `top-r24`
(`runs/top-r24.rst`), which has not yet reached its last stage: `make signoff` from this checkout
builds `top-r24`'s flow, and `top-r23` rebuilds from commit `63e8c73`.

- The tile (103.896 x 100.440 um, 27,570 cells synthesised, 40,173 routed) gives **SIGNOFF
  PASS** with all 26 items (`tile-r11`): setup +4.0 ps at an output (+12.2 ps inside) and hold
  +9.0 ps at SS, hold +2.1 ps at FF, worst slew 0.268 ns, static IR 0.429% on VDD and 0.268% on
  VSS. Its LEF is byte for byte the released one in `views/monrovia_tile`, but its Liberty views
  are not those of `tile-r9`, which were released and which the top is built on, so
  `make tile-release-check` fails, as it did on `tile-r10`.
- The top (`top-r23`, `11_eco_vt`) gives SIGNOFF OPEN: 23 groups pass and every failing item
  stands on the pending list (`runs/top-r23.rst`). Hold passes at SS and FF in every mode (+3.2
  ps at FF). Setup misses by 6.4 ps at SS on one return stage-1 link path from tile 4 into tile
  0. 119 pins miss the slew limit at SS, at link repeater inputs. The routing ECO's two rounds (7 and 23 passes) leave 179
  router violations at the tiles' edges, which sign-off's `routing` counts as 199 markers and 26
  shorts, 1 short in `lvs` and 11 M6 bends in `drc`. Port skew misses at FF by 2.1 ps at port 3's
  reset synchroniser. Static IR is 1.55% on VDD and 1.39% on VSS.
- Flat timing across both levels (`levels-r12`) reads -86.8 ps of setup at SS, hold -0.1 ps at
  FF on one port input into tile 2, insertion 629.1 ps and skew 149.3 ps. Power of the three
  workloads (`power-r11`) passes its ratios, scan shift passes every chain and `make wells-top`
  finds every n-well tied.
- Against `top-r18`, the layout before `top-r19`: hold at sign-off, setup (-6.4 against -12.5
  ps), flat setup (-86.8 against -99.8 ps) and hold (-0.1 against -2.3 ps), flat skew (149.3
  against 151.7 ps) and the `lvs` shorts (1) are no worse. Flat insertion (629.1 against 611.3
  ps), the router's violations (179 against 157) and the slew pins at SS (119 against 107) are
  worse; `runs/top-r23.rst` says what limits each.

Every miss stands in `signoff/pending` with its figure, the sign-off command's under the key of
its item and those of the project's own scripts under keys without a colon. The figures below
name the run that gave each one; the records in [runs/](runs/README.rst) say which sources each
run used.

RTL freeze: commit `cf3d283`. Later RTL changes need a reason from a report, a review or a
failing test:

| commit | change | reason |
|---|---|---|
| `5a222d0` | link registers at both inputs of request stage 3 and return stage 1, the links between tiles i and i^4, with deeper queues there; conflict-free read latency 11 to 13 | the top's sign-off on `top-r11` missed setup on exactly these links, by 86.6 ps on the stage-3 flits and 58.2 ps on the return stage-1 flits, and no clock offset, sizing or link repeater ECO did better than -85.4 ps (`runs/top-r10.rst`, `runs/top-r12.rst`) |
| `5a222d0` | the reorder buffer counts an entry that leaves at an edge without a new read as free for the next | bench `+test=latency` and `+test=hotspot`: with the buffer full, `req_ready` stayed low one cycle with room, against the specification's section Throughput (`runs/tile-r6.rst`) |
| `f8a4701` | `BIST_BUSY`, `BIST_DONE` and `BIST_RESULT` read the BIST controller's own started and ended levels, so they outlive `hresetn`; the tile is unchanged | bench `+test=bist_hresetn`: after `hresetn` during a March `STATUS` read 0x21 until it ended and 0x00 after it, and after `hresetn` following a March `BIST_DONE` never returned, against the interface manual's section on `STATUS` and the specification's resets table (`hresetn` alone) |

## Targets

| target | limit | measured | run |
|---|---|---|---|
| throughput, full load | at least 134 GB/s | 135.74 GB/s | bench `+test=workload` |
| conflict-free read latency | at most 14 cycles | 13 | bench `+test=latency` |
| core clock, setup in func at SS | 0.943 ns, slack at least 0 | tile +4.0 ps at sign-off, at an output | `tile-r11` |
| | | top -6.4 ps at sign-off, on a return stage-1 link; flat -86.8 ps, on return stage-1 links | `top-r23`, `levels-r12` |
| placed setup, both levels | WNS no worse than -47 ps | tile -12.9 ps; top -19.1 ps (`top-r19`) | `tile-p2`, `top-r19` |
| tile size | about 25,000 cells | 27,570 synthesised; 40,173 routed (8,455 of them hold buffers on `tile-r10`) | `tile-r11` |
| top size of its own | about 15,000 cells | 11,462 synthesised, the 24 macros among them; 25,672 placed, 11,848 of them repeaters | `top-r19` |
| tile utilisation | 52% | 54% placed; 66% routed, on a tile of 103.896 x 100.440 um | `tile-r11` |
| SLVT share, both levels | at most 25% | 9.88% of 348,413 cells (`top-r23` and `tile-r10`) | `levels-r12` |
| top global route | no overflow | 1,469 after repair | `top-r19` |
| hold at SS and FF, every mode | slack at least 0 | tile +2.1 ps at FF at sign-off; top +3.2 ps at FF at sign-off; flat +8.1 ps at SS and -0.1 ps at FF | `tile-r11`, `top-r23`, `levels-r12` |
| clock insertion from the `clk` pin | at most 595 ps, late-derated | 629.1 ps, flat at SS | `levels-r12` |
| skew across all tiles | at most 100 ps | 149.3 ps at SS, 125.6 ps at FF; 52.0 ps nominal inside a tile (`tile-r3`) | `levels-r12` |
| static IR drop | 0.6% tile, 1.8% top | tile 0.429% on VDD and 0.268% on VSS; top 1.55% on VDD and 1.39% on VSS at sign-off | `tile-r11`, `top-r23` |
| idle and partial-load power | at most 15% and 40% of full load | 4.1% and 33.1% of 177.5 mW (`top-r23` and `tile-r10`) | `power-r11` |
| DRC, LVS, antennas | clean | tile clean (the kit has no antenna rules); top 179 router violations (199 markers and 26 shorts in sign-off's `routing`), 1 short in `lvs`, `drc` fails on 11 M6 bends and finds no V4 spacing violation | `tile-r11`, `top-r23` |
| scan shift, every chain | all chains shift | tile 4 chains: 13 of 13 pass (`make scan-shift-tile`, `tile-r11`); top's 3 chains and the 32 tile chains through it: 83 of 83 pass (`make scan-shift-top`, on `top-r23` with `tile-r10`) | `tile-r11`, `top-r23` |

## Design review findings

Each finding of the design review and what now covers it:

| finding | case | covered by | state |
|---|---|---|---|
| 1 | bank placement halves the throughput | bench `+test=workload` | 135.74 GB/s |
| 2 | replay queue out of age order | Murphi pipeline model, `+test=hotspot` | pass |
| 3 | BIST with the SRAM clocks stopped | `+test=bist` | pass |
| 4 | `hresetn` through a synchroniser loses a write | `+test=ahb` | pass |
| 5 | `rst_n` alone loses the configuration | `+test=core_reset` | pass |
| 6 | `rst_n` between edges accepts a request | `+test=core_reset` | pass |
| 7 | channel escape at 156% | top global route | channels 613 overflow after repair (`top-r5`; 1,379 on `top-g8`) |
| 8 | north band too small, repeaters unbudgeted | top global route, placed cell count | band clear in `top-g8` at 64 um |
| 9 | skew budget without OCV | flat timing at SS | 149.3 ps against 100 on the routed levels (`levels-r12`) |
| 10 | tile utilisation | tile placement | 54% placed, 66% routed |
| 11 | wake flops clocked at the root | `+test=wake`, top timing after the tree | wake paths pass after the tree (`top-r1`) |
| 12 | asynchronous reset into core flops | `+test=core_reset`, sign-off crossings | pass |
| 13 to 15 | reset and wake rules, transposed strides, `hresetn` and configuration | `+test=wake`, `+test=stride`, `+test=cfg_race` | pass |


## Open items and known weaknesses

- The top's open items on `top-r23` stand in `signoff/pending` one row per failing item. The
  router's 179 remaining violations there, the `lvs` short and the `drc` markers all sit at a
  tile's east or west edge or over the tiles, where the top's wires reach the tile's edge pins.
  The slew misses sit at link repeater inputs, and the setup miss on one return stage-1 link path
  from tile 4 into tile 0: the last ECO swaps the cells of paths within 25 ps of missing in the
  flow's own timing, which reads +11.3 ps or more on every path after it, where sign-off, with its
  5% derates, reads -6.4 ps on this one. Where the two timings part on it was not read.
- Four figures of `top-r23` are worse than those of `top-r18`, the layout before `top-r19`:
  flat insertion (629.1 against 611.3 ps), router violations (179 against 157), slew pins at SS
  (119 against 107) and M6 bends in `drc` (11 against 6). Run `top-r24` changes the flow for each
  (`runs/top-r24.rst`) and has not yet reached its last stage, so none of its figures is signed
  off. Insertion was set by tiles 2 and 3, whose trunk nets dropped from M6 to M4 and back about
  ten times each: the detailed route now gives `clock_trunk_2_2_out` and `clock_trunk_1_0_out`
  the guides of `flow/top/clock_route.guides`, the trunk's nine nets run at twice the width and
  spacing on M4 to M7, and the routing ECO keeps the trunk's wires. With the guides alone
  (`top-r24a`) flat insertion after the routing ECO's first round read 616.0 ps and skew 155.1
  ps: the branch of `clock_trunk_1_0_out` to tiles 2 and 3 still took 40 ps by Elmore sum against
  26 ps to tiles 0 and 1, in crowded rows. With the wider wires as well (`top-r24`), flat timing
  on `7_eco`, before the routing ECO, reads insertion 589.6 ps and skew 146.8 ps at SS.
- The `lvs` item counts as taps only the tap cells that the top places itself
  (`TAPCELL_ASAP7_75t_R`), so it reports every row inside the eight tiles, which the tiles'
  own `TAPCELL_ASAP7_75t_L` tie, as untied (1,472 n-wells on `top-r23`). This stands in
  `signoff/pending` as a `tool:` row. `make wells-top` stands in for it: every n-well of the
  merged GDS must touch a tap cell's n-well (0 of 4,353 untied on `top-r23`), and
  `make wells-top-bad` shows it failing once the tiles' taps are cleared (1,496 untied).
- The top's detailed route ends after its first pass and the routing ECO (`make top-eco-route`,
  `8_eco_route`) routes again every net that it left a violation on, over 7 passes
  (`TOP_DROUTE_END_ITER=0`, `TOP_ECO_ROUTE_END_ITER=6`, 14 threads). Its second round
  (`make top-eco-reroute`) routes again the nets that the first left a violation on, over 41
  passes (`TOP_REROUTE_END_ITER=40`), 48 in all against 41 in `top-r18`'s single round. What the
  router leaves sits where the top's wires reach the tiles' east and west edge pins. On `top-r20`
  the second round's 24th pass stopped on a tile pin without access point (DRT-1231), and the
  round's answer, routing again the nets of the cells within 2 um of the pin's cell, found no cell
  near a tile and started the whole detailed route again; `top-r21` and `top-r23` therefore ended
  the round after 23 passes. Each round now writes a snapshot after every pass, and on DRT-1231
  `flow/top/eco_route.sh` goes on from the last snapshot in a new session with the pin's net
  unrouted (`flow/top/eco_resume.tcl`). That path was tried with a stand-in for the router; no
  round has met the error since. The top's last two stages (`make top-eco-vt-final`,
  `10_clock_vt` and `11_eco_vt`) change cell flavours only, no wire.
- 106 of the 112 pins over the slew limit in the flow's timing of `top-r23` were link repeater
  inputs driven straight from a tile output, 140 to 190 um away, which no flavour swap at the
  top reaches. Both rounds of the routing ECO now put a `BUFx8_ASAP7_75t_R` halfway along the
  link's planned route of each such pin (`TOP_ECO_SLEW_BUFFER`): on `top-r24a` the flow's
  timing counted 129 pins over the limit at SS before the first round and 30 after it. Sign-off
  has not counted them yet.
- The routing ECO's slew and setup repair (`TOP_ECO_REPAIR=1`) time every net that they change
  without wire, since its SPEF is gone and placement estimates beside the SPEF stopped the first
  `insert_buffer` (EST-0104). On `top-r10` that repair put 348 buffers on the links and setup read
  -762 ps once extracted, so it is off by default and the slew misses at the link repeaters have
  no repair.
- The link repeater ECO (`make top-eco-links`, `flow/top/eco_links.tcl`, `9_eco_links`) is not
  part of the flow's last stage and no longer runs in `make signoff`. It was last run as
  `top-r13` at commit `219f3cf`, on the layout of `top-r11`, where it took the worst setup from
  -86.6 to -93.3 ps and hold at FF to -0.63 ps (`runs/top-r12.rst`).
- The tile's slew and hold ECO (`make tile-eco-repair`, `8_eco_repair`) is not part of the
  tile's flow and does not run in `make signoff`. It was last run as `tile-r8` at commit
  `8867a8f`, on the layout of `tile-r7`, where its detailed route stopped on a pin without access
  (`runs/tile-r8.rst`).
- The clock: the latest register of every tile is a return stage-1 link register, about 125 ps
  after the tile's earliest at SS (`levels-r12`), and tile 2's clock pin sits 24 ps after tile
  0's and 31 ps after tile 6's at SS
  (`flow/top/study/trunk_arrivals.tcl` on `top-r23`). `TILE_CLOCK_BALANCE=1` balanced the tile's
  registers by clock gate to 21.5 ps at SS on the tree alone (`runs/tile-clock-trials.rst`), but
  has not been through a route, and the tile's ECO gives 13 clock gates SLVT twins, which brings
  their registers 11 ps earlier.
- A `BIST_CTRL` write whose data phase falls in the first cycle after `hresetn`, while the
  `BIST_*` fields still read their reset values, is held and starts a March of its own once the
  running one has ended (the specification, section Memory BIST); bench `+test=bist_hresetn`
  covers it, and a write six cycles later, which is ignored. A write one or two cycles later is
  already ignored while a March runs, although a `STATUS` read addressed in the second cycle
  still reads `BIST_BUSY` 0. The gate `refill_q` on the held start in `spx_ahb_slave` never
  changes a result, because no start can be held before the synchronisers have refilled (a copy
  of the RTL without it passes the same run); it stays in the RTL of this layout.
- The tile's flow does not repeat across machines: `tile-r10`, rebuilt with the files and
  settings of `tile-r9`, routes differently and gives other Liberty views (the LEF is the same),
  so `make tile-release-check` fails (`runs/tile-r10.rst`). Where the builds part was not traced.
- The 8,455 hold buffers that make the tile's shift paths pass at FF take its utilisation to 66%.
- The power figures come from the top's layout with the router's remaining violations left in it.
- The 10-bit age rests on a measured bound, not a proof: the hot-spot run's longest read latency
  is 62 cycles against a window of 512, and every node asserts that the ages it compares differ
  by less than 256 (the specification, section Age).
- One mutant survives with no test: the inverted clock of a reorder-buffer entry gate, which
  writes the entry at the falling edge with the same data and is invisible at the pins
  (`runs/bench.rst`).
- The four-state test (`make fourstate`, Icarus) holds every output known from inside the reset
  on, reads `STATUS`, and then has every port write one word in each bank, read back its own 16
  words and then those of port p^1, and checks every response's data and order (18 checks). It
  cannot see every missing reset, since an `if` on an unknown value takes its else branch there;
  it was seen to catch one on the `STATUS` path. It reads a net that nothing drives as unknown,
  where the bench's simulator, Verilator, reads it as 0: with `straight_route_cross` of return
  stage 3 left undriven, all 12 bench runs pass, while here the ports stop taking reads and no
  port gets all its responses (`make fourstate-bad`, and the sign-off command's `faults` check
  in CI). It sees such a net only on the paths that its traffic takes.
- Flat timing in the shift mode cannot run: with `scan_en` held at 1, OpenSTA passes no rising
  edge through the clock gates, so almost no register is clocked. The flat script stops there
  with an error; the sign-off command times shift on its own.
- `rst_n` must stay low for at least 4 cycles, and `hclk` may be no slower than 4.0 ns and must
  run from a write of `BIST_CTRL` until `STATUS` reads `BIST_BUSY` 0 (the interface manual). The
  RTL does not mend the case outside these rules. The AHB-Lite slave withdraws a BIST request on a
  core reset only on `hclk` edges, three `hclk` cycles against 13 `clk` cycles at the shortest
  `rst_n`, and the core's own guard (`armed_q` in `spx_mbist`) holds nothing back, since its
  synchroniser leaves reset at 0. A request left standing across a core reset therefore starts a
  March after it, which clears every word, and `BIST_DONE` reads 1 afterwards. A simulation sweep
  outside the bench (32 phases and 7 delays per period) dropped every such start up to a 4.4 ns
  `hclk`, ran a March after the reset in some cases from 4.6 ns on, and always with `hclk`
  stopped. No bench run covers a slow or stopped `hclk`.
- `BIST_DONE` is cleared by a core reset only on `hclk` edges: the AHB-Lite slave learns of the
  reset through `core_reset_sync`. If `hclk` stops before `rst_n` falls and runs again after its
  release, `BIST_DONE` keeps reading 1 and `BIST_RESULT` the last result (the interface manual's
  `STATUS` fields). The RTL does not mend this; no bench run covers it.
- The kit's behavioural model of `fakeram_256x128` ORs writes into the word; the sign-off command
  corrects it, and the project's own tests use their own model.

## Layout

| path | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking bench and reference model |
| `model/` | Murphi models of the node messages, the node pipeline and the replay queues' flow control |
| `doc/` | specification, interface manual, design review, integration notes |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis, floorplan, power grid, scan, placement and routing stages |
| `signoff/` | sign-off configurations and the specification's limits |
| `tests/` | the project's own checks: four-state test of reset and traffic, scan shift, floorplan rules |
| `runs/` | run table and records |
| `views/` | the tile's released views for the top (generated by `make tile-release`) |


## Use

The test command, which CI runs:

    make ci

It passed (`ci: 10 passed, 0 failed`) in 17 minutes on a fresh clone of commit `277f2f2`
with an empty HOME, beside the top's routing ECO. It runs the sign-off command's lock, design,
bench and mutation checks on both levels, its line and branch coverage of the RTL and its faults
check of the top, the tile's flow through global placement with
its constraint, supply and floorplan checks, the early sign-off checks of both levels (the top on
its synthesised netlist), and the four-state test with its two bad inputs.

`make signoff` builds both levels from a clean checkout to GDS and signs them off: the tile to
`7_eco` and its views, held byte for byte to the released views in `views/monrovia_tile`
(`make tile-release-check`), its sign-off and scan shift, then the top on those released views to
its last stage `11_eco_vt`, its sign-off, and the project's own checks (four-state test, scan
shift, n-well ties, flat timing, SLVT share and power). The flow's defaults are the settings of
run `top-r24`: the top's detailed route, with the trunk on its own guides and wider wires, ends
after its first pass, the routing ECO's first round runs 7 passes and its second 41, all on 14
threads, no clock cell changes flavour, and the cells within 25 ps of missing setup take SLVT at
the end. On this machine (15 cores) the tile took about 70 minutes to its views and its sign-off
23 minutes (`tile-r11`), and the top took about 45 minutes to its global route, 27 minutes for the
detailed route's first pass and 72 minutes for the routing ECO's first round (`top-r24a`); the
second round has not run to its end. On `top-r23` the top's sign-off took 2 hours 58 minutes.

Other targets: `make model` (Murphi, outside CI), `make tile-place`, `make tile-abstract` (views
of the placed tile), `make tile-finish tile-views` (the routed tile and its views), `make tile-eco`
(by threshold voltage, `7_eco`, the tile's last stage), `make tile-eco-repair` (slew and hold
repair on the routed tile, `8_eco_repair`, not in the flow), `make tile-cts-views` (views of the
clocked tile before routing), `make tile-release tile-release-check tile-release-check-bad` (the
released views, their comparison with a rebuilt tile, and that comparison failing on a bad copy),
`make top-grt` (the top's placement study), `make top-route top-finish`, `make top-eco` (the top's
ECO by threshold voltage, `7_eco`), `make top-eco-route` (the routing ECO, `8_eco_route`),
`make top-eco-reroute` (its second round, `9_eco_reroute`), `make top-clock-vt top-eco-vt-final`
(the clock cells' and the setup paths' flavours, `10_clock_vt` and `11_eco_vt`, the top's last stage),
`make top-clock-route` (two trunk nets routed again along guides of their own on the last
stage, `12_clock_route`; not in the flow, since the route stage gives them those guides, and
never run through), `make top-eco-links` (not in the flow), `make top-picture-route` (the layout picture),
`make scan-shift-tile scan-shift-top`, `make levels-flat-ss levels-flat-ff levels-slvt` (flat
timing and the SLVT share of both levels), `make power-workloads` (power of the three workloads)
and `make wells-top wells-top-bad` (the top's n-well ties). The top's clock tree is the
hand-built trunk (`TOP_CLOCK_TRUNK=1`; 0 gives the builder's own tree). `TILE_CLOCK_BALANCE=1`
(`runs/tile-clock-trials.rst`) is tried on the tile's tree alone and is off by default.

## Tools

The project needs the installed sign-off command `signoff`, which judges both levels; only its
verdict SIGNOFF PASS counts as signed off. It also uses OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout and, for `make model`, Debian's `rumur`.
