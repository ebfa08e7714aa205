# Monrovia-SPX

Monrovia-SPX is the banked scratchpad crossbar of one compute core: eight requester ports reach
sixteen 256 x 128-bit SRAM banks through a three-stage radix-2 butterfly, and read data returns
through a mirrored butterfly to a reorder buffer at each port. It is built in ASAP7 at 1.06 GHz as
a tile (`monrovia_tile`: front end, reorder buffer, one node output of each stage of both networks
and two bank controllers) placed eight times, and a top (`monrovia`) with the SRAMs, the AHB-Lite
slave, counters, clock gates and memory BIST.

![the top after its routing ECO on the link-register RTL: eight tiles in a row, the SRAM pairs and bank buses, the links in the channels and the north band; run top-r18](runs/top-r18.png)

The block is **not signed off**. Since commit `5a222d0` the RTL has link registers on the
links between tiles i and i^4 (read latency 13). The tile built with them (run `tile-r9`,
103.896 x 100.440 um, 27,570 cells synthesised, 40,173 routed) gives **SIGNOFF PASS** with all 26
items passed: setup +5.0 ps, hold +3.1 ps at FF, worst slew 0.247 ns, static IR 0.427% on VDD
and 0.268% on VSS (`runs/tile-r9.rst`). It fixed `tile-r7`'s three misses (hold -0.46 ps at FF,
25 slew misses on one net, VDD IR 0.899%) with M5 supply pairs 5.4 um apart and slew and hold
margins at global route; its views are released in `views/monrovia_tile` (the same LEF as
`tile-r7`, new Liberty). The ECO stage `8_eco_repair` of run `tile-r8` is not the tile's last
stage: its detailed route stopped on a pin without access (DRT-1231) (`runs/tile-r8.rst`). The
top was rebuilt with its clock tree on the routed tile's views (run `top-r15`: the tiles'
registers at 496 to 504 ps at SS against a mean of 496.5 ps for the top's own). The top on the
link-register RTL was first signed off with its detailed route bounded to its first pass (run
`top-r16`, `runs/top-r16.rst`). Run `top-r18`, with the supply stack pads on the routing tracks,
was taken through finish, its ECO by threshold voltage and the routing ECO, whose 41 detailed-route
passes left 157 router violations, all at the tiles' east and west edges or over the tiles
(`runs/top-r18.rst`). Its sign-off gives SIGNOFF FAIL with 23 items passed (IR 1.571% on VDD and 1.419% on VSS, power, bench, equivalence and more): setup -12.5 ps at SS
on 16 paths from the `req_addr` inputs into tile 1 (the stage-3 links now pass), hold passes in
every mode, 107 slew misses at SS at link repeater inputs, 180 routing violations and 1 short in
`lvs` at the tiles' edges, port skew 50.0 ps against 47.15 ps at FF at one port's reset
synchroniser, and drc fails on 42,513 V4 spacing
violations that the pads on the tracks brought into the supply stacks (four cuts 24 nm apart, the
deck wants 33; 244 on `top-r16`), which the next top run must mend in `flow/top/pdn.tcl`. Flat
timing across both levels on it (`levels-r8`) reads -99.8 ps of setup at SS on the stage-3 link
registers, hold -2.3 ps at FF at four port inputs, insertion 611.3 ps and skew 151.7 ps; power of
the three workloads (`power-r7`) passes its ratios.
The figures below that name earlier runs are of the RTL before the link registers.

Before the link registers the tile was signed off: its routed layout after an ECO by
threshold voltage gives SIGNOFF PASS, with setup +11.0 ps, output setup +7.4 ps and hold
+3.9 ps (run `tile-eco`, rebuilt from a clean checkout with the same figures in `tile-r3`, and
again on new machines in `tile-r4` and `tile-r5`, whose sign-off runs passed). The tile's views as released to
the top are committed in `views/monrovia_tile`; `make tile-release-check` fails unless a rebuilt
tile gives them byte for byte. The
top has been built on the routed tile's views with a hand-built clock trunk, taken to GDS with
eight detailed-route passes and its ECO by threshold voltage (run `top-r9`), then through a
routing ECO (run `top-r11`, `8_eco_route`, the top's last stage): tiles 0 and 1 clocked later by
three clock cells in LVT, the port reset synchronisers on buffers of their own, and the nets
with router violations routed again over 21 passes. It leaves 213 router violations, 201 of them
at the tiles' east and west edges, setup -86.6 ps on the stage-3 links across tiles and hold
+2.82 ps at FF after extraction (`runs/top-r10.rst`). Flat timing across both levels on
`top-r11` gives -136.3 ps of setup at SS, hold +13.5 ps at SS and +2.8 ps at FF, clock insertion
595.3 ps (limit 595, missed by 0.3 ps) and skew 134.9 ps against 100, flat at SS (run
`levels-r7`). The tile's LEF draws windows two track pitches
wide in its M4 and M6 obstruction around the east and west link pins: with the pins drawn
along their wires (`top-r6`) the global route's overflow rose ninefold, and with windows of
one pitch (`top-r7`) the detailed router left 16,684 violations at those edges after four
passes, since the obstruction counts as wide metal (`runs/top-r7.rst`, `runs/top-r8.rst`).
The top's full sign-off on `top-r11` (`runs/top-r11-signoff-full.txt`) gives SIGNOFF FAIL with
24 items passed: `drc` (the judged rules clean on the windows it ran) and `clocks` (port skew
23.7 ps against 47.15 ps, clock slew 28.5 ps against 60 ps) failed only on their pending rows,
which were then removed; open are routing (235 rule violations, 218 of them within 3 um of a tile's east or west edge and
17 over the tiles, and 21 shorts), lvs (4 shorts, and the wells count that the tool cannot make at the top),
slack (setup -86.6 ps) and electrical (118 slew misses at SS); `ir` passes (1.35% on VDD, 1.75%
on VSS). A link repeater ECO on that layout (`make top-eco-links`) made setup far worse in run
`top-r12` (-1,631.7 ps), since the nets that it routed again through the full channels came out
with up to eight times the capacitance of a straight route, and in run `top-r13`, on the band
alone, left the worst setup at -93.3 ps and hold at -0.63 ps; it is not part of the flow's last
stage (`runs/top-r12.rst`).
Every open item stands in `signoff/pending`. The figures below name the run that gave each one;
the records in [runs/](runs/README.rst) say which sources each run used.

RTL freeze: commit `cf3d283` (the hash copy register beside each tile, for a top timing miss in
run `top-g8`). Later RTL changes need a reason from a report, a review or a failing test. Two
came after it, in commit `5a222d0`:

| change | reason |
|---|---|
| link registers at both inputs of request stage 3 and return stage 1, the links between tiles i and i^4, with deeper queues there; conflict-free read latency 11 to 13 | the top's sign-off on `top-r11` missed setup on exactly these links, by 86.6 ps on the stage-3 flits and 58.2 ps on the return stage-1 flits, and no clock offset, sizing or link repeater ECO did better than -85.4 ps (`runs/top-r10.rst`, `runs/top-r12.rst`) |
| the reorder buffer counts an entry that leaves at an edge without a new read as free for the next | bench `+test=latency` and `+test=hotspot`: with the buffer full, `req_ready` stayed low one cycle with room, against the specification's section Throughput (`runs/tile-r6.rst`) |

## Targets

| target | limit | measured | run |
|---|---|---|---|
| throughput, full load | at least 134 GB/s | 135.74 GB/s, with the link registers | bench `+test=workload` |
| conflict-free read latency | at most 14 cycles | 13 with the link registers (11 before) | bench `+test=latency` |
| core clock, setup in func at SS | 0.943 ns, slack at least 0 | tile +5.0 ps at sign-off with the link registers (+7.3 ps on `tile-r7`; +7.4 ps before them, `tile-eco`, `tile-r3`) | `tile-r9` |
| | | top with the link registers: -12.5 ps at sign-off after the routing ECO, on 16 paths from the `req_addr` inputs into tile 1, the stage-3 links passing (`top-r18`; -19.4 ps extracted in the flow); flat -99.8 ps on the stage-3 link registers (`levels-r8`); -92.9 ps on a detailed route bounded to its first pass (`top-r16`); before them -86.6 ps at sign-off (`top-r11`) | `top-r18`, `levels-r8`, `top-r16`, `top-r11` |
| placed setup, both levels | WNS no worse than -47 ps | tile -12.9 ps; top +0.08 ps (wires estimated on M4 and M5) | `tile-p2`, `top-r5` |
| tile size | about 25,000 cells | 27,570 synthesised with the link registers (24,953 before); 40,173 routed, 8,456 of them hold buffers | `tile-r9` |
| top size of its own | about 15,000 cells | 12,064 synthesised; 25,511 placed with 11,016 repeaters (`top-r3`); 27,057 routed without fill and taps (`top-r5`; 28,116 on `top-r4`) | `top-r3`, `top-r5` |
| tile utilisation | 52% | 54% placed; 66% routed, on a tile of 103.896 x 100.440 um | `tile-r9` |
| SLVT share, both levels | at most 25% | 9.87% of 348,841 cells: eight tiles of `tile-r9`'s `7_eco` and the top's `8_eco_route` of `top-r18`, with the link registers (12.09% of 320,718 before them, `levels-r7`) | `levels-r8` |
| top global route | no overflow | 1,534 after repair with the link registers (`top-r18`); 1,326 before them (`top-r9`) | `top-r18`, `top-r9` |
| hold at SS and FF, every mode | slack at least 0 | tile +3.1 ps at FF at sign-off with the link registers (`tile-r9`); top passes in every mode at sign-off after its routing ECO (`top-r18`); flat +4.8 ps at SS and -2.3 ps at FF on four paths from the `req_addr` inputs into tile 7 (`levels-r8`) | `tile-r9`, `top-r18`, `levels-r8` |
| clock insertion from the `clk` pin | at most 595 ps, late-derated | with the link registers 611.3 ps at a return stage-1 link register of tile 7, flat at SS, missed by 16.3 ps (`levels-r8` on `top-r18`); before them 595.3 ps (`levels-r7`), 592.8 ps (`levels-r6`), 757.8 ps with the builder's own tree (`levels-r3`) | `levels-r8` |
| skew across all tiles | at most 100 ps | with the link registers 151.7 ps flat at SS, 113.2 ps at FF (`levels-r8`); before them 134.9 ps at SS (`levels-r7`); 52.0 ps nominal inside a tile (`tile-r3`) | `levels-r8`, `levels-r7`, `tile-r3` |
| static IR drop | 0.6% tile, 1.8% top | tile with the link registers 0.427% on VDD and 0.268% on VSS (0.899% on VDD on `tile-r7`, with M5 pairs twice as far apart); top with the link registers 1.571% (VDD) and 1.419% (VSS) at sign-off after its routing ECO (`top-r18`; 1.766% and 1.371% on `top-r16`); before them 1.35% and 1.75% (`top-r11`) | `tile-r9`, `top-r18`, `top-r16` |
| idle and partial-load power | at most 15% and 40% of full load | 4.1% and 33.1% of 177.0 mW with the link registers (both levels extracted, `top-r18` and `tile-r9`); 4.5% and 31.2% of 164.3 mW before them (`power-r6`) | `power-r7` |
| DRC, LVS, antennas | clean | tile clean (the kit has no antenna rules, `tile-r9`); top with the link registers after its routing ECO: 157 router violations (180 in sign-off's `routing`), 1 short in `lvs`, `drc` fails on 42,513 V4 spacing violations of the supply stacks' vias and 6 M6 bends (`top-r18`); 32,097 router violations and 925 shorts on a first-pass route (`top-r16`); before them 213 router violations and 4 shorts (`top-r11`) | `tile-r9`, `top-r18`, `top-r16`, `top-r11` |
| scan shift, every chain | all chains shift | tile 4 chains of `7_eco`: 13 of 13 pass with the link registers (`tile-r9`, `make scan-shift-tile`); top's 3 chains and the 32 tile chains through it: 83 of 83 pass on `8_eco_route` of `top-r18` (`make scan-shift-top`), as on `top-r16` and `top-r11` | `tile-r9`, `top-r18` |

## Design review findings

Each finding of the review (doc/design_review.rst) and what now covers it:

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
| 9 | skew budget without OCV | flat timing at SS | 134.9 ps against 100 on the routed levels (`levels-r7`) |
| 10 | tile utilisation | tile placement | 54% placed, 65.8% routed |
| 11 | wake flops clocked at the root | `+test=wake`, top timing after the tree | wake paths pass after the tree (`top-r1`) |
| 12 | asynchronous reset into core flops | `+test=core_reset`, sign-off crossings | pass |
| 13 to 15 | reset and wake rules, transposed strides, `hresetn` and configuration | `+test=wake`, `+test=stride`, `+test=cfg_race` | pass |

## Open items and known weaknesses

- The top's detailed route was bounded to eight passes in the flow (run `top-r9`, 538
  violations); the routing ECO (`make top-eco-route`) routes the violating nets again and runs
  21 passes, which left 213 on `top-r11` (201 within 3 um of a tile's east or west edge: shorts
  between the top's metal and the tile's obstruction on M4, M6 and M2, and M4 and M5 spacing).
  The passes after the eighth took the count down by about two thirds; what remains sits where
  the top's wires reach the tile's edge pins, and no pass has cleared it.
- The routing ECO's slew and setup repair (`TOP_ECO_REPAIR=1`) time every net that they change
  without wire, since its SPEF is gone and placement estimates beside the SPEF stopped the first
  `insert_buffer` (EST-0104). On `top-r10` that repair put 348 buffers on the links, some a
  `BUFx2` beside a tile's output, and setup read -762 ps once extracted; it is off by default,
  so the 118 slew misses at the link repeaters (`top-r11`) have no repair yet.
- The link repeater ECO (`make top-eco-links`, `9_eco_links`) is not part of the flow's last
  stage. On `top-r12` it split every link segment over 100 um on 380 chains, and the nets that it
  routed again from a tile's pin through the channels came out with up to eight times the
  capacitance of a straight route (133 of 705), so setup fell to -1,631.7 ps
  (`runs/top-r12.rst`). A segment at a tile pin is now split only with
  `TOP_LINK_PIN_SEGMENTS=1`. The top has no rows in its channels, so no buffer can stand beside
  a tile's pin, and the tile's output drives the whole first segment (393 ps of
  clock-to-output into 49 fF on the worst path, against 339 ps into 1.44 fF in its view).
  On `top-r13` it split only the segments between two band cells (495 buffers): router
  violations fell from 213 to 149 and setup TNS from -4,195 to -2,857 ps, but the worst setup
  went from -86.6 to -93.3 ps and hold at FF from +2.82 to -0.63 ps, so it was not adopted and
  not signed off. A third repeater on the band does not pay at these lengths.
- The top's full sign-off on `top-r11` (`runs/top-r11-signoff-full.txt`, `runs/top-r10.rst`)
  leaves `slack`, `electrical`, `lvs` (4 shorts: VDD and VSS each to three link nets, and two
  between a link net and a flit net) and `routing` open; `drc` and `clocks` pass once their
  stale pending rows are gone. The `drc` deck ran on 486 of the die's 2,430 windows, as the
  command chooses; the others were not checked.
- The `lvs` item counts as taps only the tap cells that the top places itself
  (`TAPCELL_ASAP7_75t_R`), so it reports every row inside the eight tiles, which the tiles'
  own `TAPCELL_ASAP7_75t_L` tie, as untied. This stands in `signoff/pending` as a `tool:` row;
  `make wells-top` stands in for it (every n-well of the merged GDS must touch a tap cell's
  n-well: 0 of 4,273 untied on `top-r5`, 0 of 4,353 on `top-r16` and `top-r18`), and `make wells-top-bad` shows
  it failing once the tiles' taps are cleared (1,416 untied; 1,496 on `top-r16` and `top-r18`).
- Timing at the top before the link registers: setup -86.6 ps at sign-off after the routing ECO
  (-99.7 ps on `top-r9`), on the stage-3 links across the tiles only, both ways between tiles i
  and i^4 (-136.3 ps flat on `top-r11`); no clock offset did better than -85.4 ps there
  (`runs/top-r10.rst`). The link registers (commit `5a222d0`) use two of the three cycles that
  the plan kept for them. On them the top read -41.1 ps after its ECO by threshold voltage on
  `top-r14`, at the requester ports, since its tree was built on the clocked tile's view, and
  -5.2 ps at global route on `top-r15`, whose tree was built on the routed tile's views. Run
  `top-r16` read -11.8 ps at global route and -92.9 ps at sign-off on a detailed route bounded
  to its first pass. Routed to its end with the routing ECO (`top-r18`), the top passes setup on
  the stage-3 links at sign-off and misses by 12.5 ps on 16 paths from the `req_addr` inputs into
  tile 1; flat timing on the same layout reads -99.8 ps at the stage-3 link registers inside the
  tiles (`levels-r8`), a difference between the tile's view and its own clock arrivals that was not
  taken apart.
- The supply stacks of `flow/top/pdn.tcl` with their pads on the routing tracks (since `top-r18`)
  carry M4-M5 vias whose four cuts stand 24 nm apart, where the deck wants 33 nm: sign-off's `drc`
  on `top-r18` counts 42,513 `V4.S.1-2-3` violations (244 on `top-r16`). The fault is known and
  not mended; the next top run must give those vias the cut pitch again.
- The routing ECO on `top-r18` ran 41 passes in about three hours; from the 20th pass on the count
  stood between 157 and 231 and each pass took 3 to 5 minutes on 2 to 3 busy cores.
- The top of `top-r16` was built on the released views of `tile-r7`; `views/monrovia_tile` now
  holds those of `tile-r9` (the same LEF, new Liberty), and the top's sign-off read `tile-r9`'s
  own views and GDS.
- On the link-register RTL the top's last stage `8_eco_route` of `top-r18` has been through
  sign-off, flat timing (`levels-r8`), power (`power-r7`), scan shift (83 of 83) and
  `make wells-top` (0 of 4,353 n-wells untied; `wells-top-bad` 1,496 with the tiles' taps
  cleared).
- The clock: with the link registers flat insertion is 611.3 ps against 595 ps and skew 151.7 ps
  against 100 ps at SS (`levels-r8`; before them 595.3 ps and 134.9 ps, `levels-r7`). The latest
  register of every tile is a return stage-1 link register, 120 to 125 ps after the tile's
  earliest at SS, and tiles 6 and 7 sit about 35 ps after tiles 0 and 1 on the top's trunk. `TILE_CLOCK_BALANCE=1` balanced the tile's
  registers by clock gate to 21.5 ps at SS on the tree alone (`runs/tile-clock-trials.rst`), but
  has not been through a route, and the tile's ECO gives clock gates SLVT twins, which undoes
  part of it. At the top, sign-off's `clocks` failed on `top-r9` on the port reset synchronisers'
  clock (port skew 73.7 ps against 47.15 ps, clock slew 183.4 ps at TT against 60 ps). The routing
  ECO gave each synchroniser buffers of its own, and on `top-r11` the item passes (port skew
  23.7 ps at SS, clock slew 28.5 ps at TT).
- Run `top-r5` is commit `68b4910`: its stages up to global route ran on the scripts of
  `452e01a`, and its detailed route on those of `68b4910`, which changes only the route stage.
- Static IR at the top meets its 1.8%: 1.35% on VDD and 1.75% on VSS at sign-off on `top-r11`,
  with M7 straps of each net 5.4 um apart (3.17% and 3.42% on `top-r4` with 10.8 um).
- The tile's ECO gave 13 clock gates SLVT twins, which brought their registers' clock 11 ps
  earlier and widened the tile's spread from 40.9 to 52.0 ps at SS.
- The 8,456 hold buffers that make the tile's shift paths pass at FF take its utilisation to 66%
  (`tile-r9`; 8,485 on `tile-r7`, 7,644 on `tile-r3`).
- Static IR in the tile: 0.899% on VDD on `tile-r7`, at two abutting clock buffers midway
  between M5 supply pairs 10.8 um apart, where the M1 and M2 rails alone feed them; with the
  pairs 5.4 um apart it is 0.427% on `tile-r9` at the same buffers (`runs/tile-r9.rst`).
- The power figures come from the top's layout with its 157 router violations left
  (`runs/power-r7.rst`).
- The 10-bit age rests on a measured bound, not a proof: the hot-spot run's longest read latency
  is 62 cycles with the link registers (54 before them; the sign-off bench on `top-r18`) against a window of 512, and every node asserts that the ages it compares differ
  by less than 256 (the specification, section Age).
- One mutant survives with no test: the inverted clock of a reorder-buffer entry gate, which
  writes the entry at the falling edge with the same data and is invisible at the pins
  (`runs/bench.rst`).
- The four-state test (Icarus) cannot see every missing reset, since an `if` on an unknown value
  takes its else branch there; it was seen to catch one on the `STATUS` path.
- Flat timing in the shift mode cannot run: with `scan_en` held at 1, OpenSTA passes no rising
  edge through the clock gates, so almost no register is clocked. The flat script stops there
  with an error; the sign-off command times shift on its own.
- `rst_n` must stay low for at least 4 cycles (the interface manual).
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
| `tests/` | the project's own checks: four-state reset test, scan shift, floorplan rules |
| `runs/` | run table and records |
| `views/` | the tile's released views for the top (generated by `make tile-release`) |

## Use

The test command, which CI runs:

    make ci

It passed (`ci: 9 passed, 0 failed`) on a fresh clone of commit `ec297c7` with an empty HOME, beside the top's routing ECO; in about 12 minutes on a fresh clone of `8867a8f` on an otherwise idle machine. It runs the sign-off command's lock, design, bench and mutation checks on both levels and its
line and branch coverage of the RTL, the tile's flow through global placement with its
constraint, supply and floorplan checks, the early sign-off checks of both levels (the top on its
synthesised netlist), and the four-state reset test with its bad input. Other targets:
`make model` (Murphi, outside CI), `make tile-place`, `make tile-abstract` (views of the placed
tile), `make tile-finish tile-views` (the routed tile and its views), `make tile-eco` (by threshold voltage, `7_eco`), `make tile-eco-repair` (slew and hold repair on the routed tile, `8_eco_repair`, its last stage),
`make top-grt` (the top's placement study), `make top-route top-finish` (the top's back end),
`make tile-cts-views` (views of the clocked tile before routing, for a top that starts early),
`make tile-release tile-release-check tile-release-check-bad` (the released views in
`views/monrovia_tile`, their comparison with a rebuilt tile, and that comparison failing on a bad copy),
`make top-eco` (the top's ECO by threshold voltage, `7_eco`), `make top-eco-route` (the
top's routing ECO, `8_eco_route`, its last stage), `make top-eco-links` (repeaters added on the
links that miss setup or slew, `9_eco_links`; tried in `top-r12` and `top-r13`, not the last
stage),
`make scan-shift-tile scan-shift-top`, `make levels-flat-ss levels-flat-ff levels-slvt` (flat
timing and the SLVT share of both levels), `make power-workloads` (power of the three
workloads), `make wells-top wells-top-bad` (the top's n-well ties) and `make signoff` (both
levels from a clean checkout to GDS with their ECOs, the sign-off command on each, and the
project's own checks). The top's clock tree is the hand-built trunk by default
(`TOP_CLOCK_TRUNK=1`, routed in `top-r4`; `TOP_CLOCK_TRUNK=0` gives the builder's own tree).
`TILE_CLOCK_BALANCE=1` (`runs/tile-clock-trials.rst`) is tried on the tile's tree alone and is
off by default.

## Tools

The project needs the installed sign-off command `signoff`, which judges both levels; only its
verdict SIGNOFF PASS counts as signed off. It also uses OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout and, for `make model`, Debian's `rumur`.
