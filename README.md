# Monrovia-SPX

Monrovia-SPX is the banked scratchpad crossbar of one compute core: eight requester ports reach
sixteen 256 x 128-bit SRAM banks through a three-stage radix-2 butterfly, and read data returns
through a mirrored butterfly to a reorder buffer at each port. It is built in ASAP7 at 1.06 GHz as
a tile (`monrovia_tile`: front end, reorder buffer, one node output of each stage of both networks
and two bank controllers) placed eight times, and a top (`monrovia`) with the SRAMs, the AHB-Lite
slave, counters, clock gates and memory BIST.

![the top routed with six detailed-route passes: eight tiles in a row, the SRAM pairs and bank buses below, the links in the channels and the north band; run top-r5](runs/top-r5.png)

The block is **not signed off**. The tile is signed off: its routed layout after an ECO by
threshold voltage gives SIGNOFF PASS, with setup +11.0 ps, output setup +7.4 ps and hold
+3.9 ps (run `tile-eco`, rebuilt from a clean checkout with the same figures in `tile-r3`, and
again on a new machine in `tile-r4`, whose sign-off run passed). The tile's views as released to
the top are committed in `views/monrovia_tile`; `make tile-release-check` fails unless a rebuilt
tile gives them byte for byte. The
top has been built on the routed tile's views with a hand-built clock trunk, taken to GDS with
six detailed-route passes and its ECO (run `top-r5`): 1,233 router violations remain, most at
the tiles' edge pins, setup is -113.7 ps (stage-3 links across tiles) and hold +0.8 ps at FF
after extraction. Flat timing across both levels gives -166.9 ps of setup at SS, hold passes at
SS and FF (+13.5 and +0.8 ps), and the clock misses its insertion limit (647.8 ps against 595)
and skew (145.8 ps against 100), both flat at SS (run `levels-r5`).
The top's sign-off on that layout ran as two commands side by side, `drc` alone and every
other item (`runs/top-r5-signoff.txt`). When the round closed, an hour in, they had passed lock,
size, structure, design, equiv, bench, coverage, gatesim, rtl, mutants and power, and had not
reported the layout items (crossings, placement, grid, lvs, drc, macros, ir, parasitics,
electrical, slack, routing, clocks, sdc, constrained, exceptions, levels, corners), so there is
no verdict for `top-r5`. On `top-r4` the command failed slack, electrical, lvs, drc and ir
(`runs/top-r4-signoff.txt`). A full sign-off run on `top-r5` started later was lost with its
machine before it ended. Run `top-r6`, the first top on the tile LEF that draws windows in the
M4 and M6 obstruction around the edge pins, left nine times the global route's overflow of
`top-r5` (13,392, 11,939 of it at the tiles' east and west edges) and was stopped in its first
detailed-route pass (`runs/top-r6.rst`). A study on the top's clocked database traced that to
the edge pins drawn along their wires across the tile's 2.16 um strip, not to the tile's metal
kept in the windows; the tile's LEF keeps short edge pins with their windows since `tile-r5`,
and the first global route of `top-r7` on it left an overflow of 1,614 (`runs/top-r7.rst`).
Every open item stands in `signoff/pending`. The figures below name the run that gave each one;
the records in [runs/](runs/README.rst) say which sources each run used.

RTL freeze: commit `cf3d283` (the hash copy register beside each tile, for a top timing miss in
run `top-g8`). Later RTL changes need a reason from a report, a review or a failing test.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| throughput, full load | at least 134 GB/s | 135.74 GB/s | bench `+test=workload` |
| conflict-free read latency | at most 14 cycles | 11 | bench `+test=latency` |
| core clock, setup in func at SS | 0.943 ns, slack at least 0 | tile +7.4 ps (sign-off, an output; +11.0 ps inside) | `tile-eco`, `tile-r3` |
| | | top -113.7 ps after its ECO (-65.7 ps at global route after repair); flat -166.9 ps (links across tiles) | `top-r5`, `levels-r5` |
| placed setup, both levels | WNS no worse than -47 ps | tile -12.9 ps; top +0.08 ps (wires estimated on M4 and M5) | `tile-p2`, `top-r5` |
| tile size | about 25,000 cells | 24,953 synthesised; 36,754 routed, 7,644 of them hold buffers | `tile-r2`, `tile-r3` |
| top size of its own | about 15,000 cells | 12,064 synthesised; 25,511 placed with 11,016 repeaters (`top-r3`); 27,057 routed without fill and taps (`top-r5`; 28,116 on `top-r4`) | `top-r3`, `top-r5` |
| tile utilisation | 52% | 54% placed; 65.8% routed | `tile-p2`, `tile-r3` |
| SLVT share, both levels | at most 25% | 12.11% of 321,089 cells: eight tiles of `7_eco` and the top's `7_eco` | `levels-r5` |
| top global route | no overflow | 1,475 after repair (2,272 on `top-r4`) | `top-r5` |
| hold at SS and FF, every mode | slack at least 0 | tile +3.9 ps (sign-off); top +0.8 ps at FF after its ECO in the flow (sign-off not reported on `top-r5`; -13.8 ps at FF on `top-r4`); flat +13.5 ps at SS and +0.8 ps at FF | `tile-r3`, `top-r5`, `levels-r5` |
| clock insertion from the `clk` pin | at most 595 ps, late-derated | 647.8 ps at a counter register of the top, 638.8 ps at a tile register, flat at SS (598.0 ps on `levels-r4`, 757.8 ps with the builder's own tree on `levels-r3`) | `levels-r5` |
| skew across all tiles | at most 100 ps | 145.8 ps flat at SS, 93.6 ps at FF; 52.0 ps nominal inside a tile | `levels-r5`, `tile-r3` |
| static IR drop | 0.6% tile, 1.8% top | tile 0.515% (VSS), 0.493% (VDD); top 3.17% (VDD) and 3.42% (VSS), local to clumps of repeaters and clock buffers (not reported on `top-r5`, whose M7 straps are twice as dense) | `tile-r3`, `top-r4` |
| idle and partial-load power | at most 15% and 40% of full load | 4.5% and 31.2% of 164.7 mW (both levels extracted) | `power-r5` |
| DRC, LVS, antennas | clean | tile clean (the kit has no antenna rules); top 1,233 router violations after six passes (`top-r5`, whose `lvs` and `drc` had not reported); on `top-r4`, 3,218 after two passes, 166 shorts in `lvs`, 11 of 14 judged rules failing in `drc` on a fifth of its windows | `tile-r3`, `top-r5`, `top-r4` |
| scan shift, every chain | all chains shift | tile 4 chains of `7_eco`: pass; top's 3 chains and the 32 tile chains through it: 83 of 83 pass | `tile-r3`, `top-r5` |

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
| 9 | skew budget without OCV | flat timing at SS | 145.8 ps against 100 on the routed levels (`levels-r5`) |
| 10 | tile utilisation | tile placement | 54% placed, 65.8% routed |
| 11 | wake flops clocked at the root | `+test=wake`, top timing after the tree | wake paths pass after the tree (`top-r1`) |
| 12 | asynchronous reset into core flops | `+test=core_reset`, sign-off crossings | pass |
| 13 to 15 | reset and wake rules, transposed strides, `hresetn` and configuration | `+test=wake`, `+test=stride`, `+test=cfg_race` | pass |

## Open items and known weaknesses

- The top's detailed route was bounded to six passes (run `top-r5`, 2 h 17 min at 14 threads):
  1,233 router violations remain, 966 of them within 3 um of a tile's east or west edge, at the
  link pins on M4 and M6, where the last passes gained little (1,512, 1,327, 1,233). The first
  pass left more than on `top-r4` (36,032 against 27,977), mostly on M6.
- The top's sign-off on `top-r5` had reported no layout item when the round closed. The last
  run that reported them, on `top-r4` (`runs/top-r4.rst`), fails `slack` (setup -117.1 ps on the
  stage-3 links, 183 endpoints; hold -13.8 ps at FF on the port inputs into the tiles, 40
  endpoints), `electrical` (113 pins over the 0.32 ns slew limit at SS, the worst at link
  repeater inputs, despite the 20% slew margin of repair at global route), `lvs` (166 shorts,
  VDD to VSS among them), `drc` (11 of 14 judged rules on 486 of 2,430 windows) and `ir`. It had
  not reported `routing`, `clocks`, `sdc`, `constrained`, `exceptions` and `levels` when the
  round closed; on `top-r3` they were run alone (`runs/top-r3.rst`): `sdc`, `constrained`,
  `exceptions` and `levels` passed, `clocks` failed on the port reset synchronisers' net of the
  stock tree.
- The `lvs` item counts as taps only the tap cells that the top places itself
  (`TAPCELL_ASAP7_75t_R`), so it reports every row inside the eight tiles, which the tiles'
  own `TAPCELL_ASAP7_75t_L` tie, as untied. This stands in `signoff/pending` as a `tool:` row;
  `make wells-top` stands in for it (every n-well of the merged GDS must touch a tap cell's
  n-well: 0 of 4,273 untied on `top-r5`), and `make wells-top-bad` shows it failing once the
  tiles' taps are cleared (1,416 untied).
- Timing at the top: setup -113.7 ps after the ECO, on the stage-3 links across the tiles
  (-166.9 ps flat, on a stage-2 to stage-3 link). On the worst one the tile's clock-to-output
  (380 ps) and input setup (242 ps) leave 321 ps, before uncertainty and skew, for three
  repeaters and their wires across half the block, which take 353 ps; the launching tile's
  clock pin (tile 5, 375.3 ps late-derated) is 60 ps behind the capturing one's (tile 1,
  early-derated). Hold passes in the flow (+0.8 ps at FF): with the top registers and the counters'
  gates on the trunk's last level, their mean comes within 5 ps of the tile registers at SS
  and FF after the tree, where on `top-r4` it was 45 ps early at FF (`runs/top-r5.rst`).
- The clock: flat insertion 647.8 ps against 595 and skew 145.8 ps against 100 at SS
  (`levels-r5`), from 598.0 and 142.5 ps on `levels-r4`. The trunk is routed with the other
  nets, and on `top-r5` its first levels took detours on M7 that made every register about
  40 ps later; fixing the trunk's routes ahead of the signal route has not been tried. The
  tile's own spread (52.0 ps at SS after its ECO) is most of the skew; `TILE_CLOCK_BALANCE=1`
  balanced the tile's registers by clock gate to 21.5 ps at SS on the tree alone
  (`runs/tile-clock-trials.rst`), but has not been through a route, and the tile's ECO gives
  clock gates SLVT twins, which undoes part of it.
- Run `top-r5` is commit `68b4910`: its stages up to global route ran on the scripts of
  `452e01a`, and its detailed route on those of `68b4910`, which changes only the route stage.
- Static IR at the top: 3.17% on VDD and 3.42% on VSS on `top-r4` (3.05% and 3.22% on
  `top-r3`) against 1.8% (`runs/top-r3.rst`), local to clumps of clock buffers and link
  repeaters on M1 and M2 rails between M7 straps 10.8 um apart, with no strap on M3 to M6 in
  the core grid; the worst point lay 8 um past the last strap, at the end of a repeater strip's
  rails. `top-r5` has M7 straps of each net 5.4 um apart; its drop has not been measured.
- The tile's ECO gave 13 clock gates SLVT twins, which brought their registers' clock 11 ps
  earlier and widened the tile's spread from 40.9 to 52.0 ps at SS.
- The 7,644 hold buffers that make the tile's shift paths pass at FF take its utilisation to 66%.
- The power figures come from the top's layout with its router violations left
  (`runs/power-r5.rst`).
- The 10-bit age rests on a measured bound, not a proof: the hot-spot run's longest read latency
  is 54 cycles against a window of 512, and every node asserts that the ages it compares differ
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
| `model/` | Murphi models of the node messages and the node pipeline |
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

It passed in 13 minutes on a fresh clone of commit `452e01a`. It runs the sign-off command's lock, design, bench and mutation checks on both levels and its
line and branch coverage of the RTL, the tile's flow through global placement with its
constraint, supply and floorplan checks, the early sign-off checks of both levels (the top on its
synthesised netlist), and the four-state reset test with its bad input. Other targets:
`make model` (Murphi, outside CI), `make tile-place`, `make tile-abstract` (views of the placed
tile), `make tile-finish tile-views` (the routed tile and its views), `make tile-eco`,
`make top-grt` (the top's placement study), `make top-route top-finish` (the top's back end),
`make tile-cts-views` (views of the clocked tile before routing, for a top that starts early),
`make tile-release tile-release-check tile-release-check-bad` (the released views in
`views/monrovia_tile`, their comparison with a rebuilt tile, and that comparison failing on a bad copy),
`make top-eco` (the top's ECO by threshold voltage, `7_eco`),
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
