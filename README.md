# Monrovia-SPX

Monrovia-SPX is the banked scratchpad crossbar of one compute core: eight requester ports reach
sixteen 256 x 128-bit SRAM banks through a three-stage radix-2 butterfly, and read data returns
through a mirrored butterfly to a reorder buffer at each port. It is built in ASAP7 at 1.06 GHz as
a tile (`monrovia_tile`: front end, reorder buffer, one node output of each stage of both networks
and two bank controllers) placed eight times, and a top (`monrovia`) with the SRAMs, the AHB-Lite
slave, counters, clock gates and memory BIST.

![the top routed with two detailed-route passes: eight tiles in a row, the SRAM pairs and bank buses below, the links in the channels and the north band; run top-r4](runs/top-r4.png)

The block is **not signed off**. The tile is signed off: its routed layout after an ECO by
threshold voltage gives SIGNOFF PASS, with setup +11.0 ps, output setup +7.4 ps and hold
+3.9 ps (run `tile-eco`, rebuilt from a clean checkout with the same figures in `tile-r3`). The
top has been built on the routed tile's views with a hand-built clock trunk, taken to GDS with
two detailed-route passes and its ECO (run `top-r4`): 3,218 router violations remain, setup is
-117.1 ps (stage-3 links across tiles) and hold -32.3 ps at FF (port inputs into the tiles)
after extraction. Flat timing across both levels gives -151.4 ps of setup at SS, hold passes at
SS and FF (+13.5 and +6.4 ps), and the clock comes within 3 ps of its insertion limit (598.0 ps
against 595) and misses skew (142.5 ps against 100), both flat at SS (run `levels-r4`).
The top's sign-off run on that layout (`runs/top-r4-signoff.txt`) passes lock, size, structure,
design, equiv, bench, coverage, gatesim, rtl, mutants, crossings, placement, grid, power, macros,
parasitics and corners, and fails slack (setup -117.1 ps, hold -13.8 ps at FF), electrical (113
slew pins at SS), lvs (166 shorts; wells is a `tool:` row), drc (11 of 14 judged rules) and ir
(3.17% and 3.42% against 1.8%); routing, clocks, sdc, constrained, exceptions and levels had not
reported when the round closed, so the run has no verdict.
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
| | | top -117.1 ps after its ECO (-77.3 ps at global route after repair); flat -151.4 ps (links across tiles) | `top-r4`, `levels-r4` |
| placed setup, both levels | WNS no worse than -47 ps | tile -12.9 ps; top +0.08 ps (wires estimated on M4 and M5) | `tile-p2`, `top-r4` |
| tile size | about 25,000 cells | 24,953 synthesised; 36,754 routed, 7,644 of them hold buffers | `tile-r2`, `tile-r3` |
| top size of its own | about 15,000 cells | 12,064 synthesised; 25,511 placed with 11,016 repeaters (`top-r3`); 28,116 routed without fill and taps (`top-r4`) | `top-r3`, `top-r4` |
| tile utilisation | 52% | 54% placed; 65.8% routed | `tile-p2`, `tile-r3` |
| SLVT share, both levels | at most 25% | 12.15% of 322,148 cells: eight tiles of `7_eco` and the top's `7_eco` | `levels-r4` |
| top global route | no overflow | 2,272 after repair | `top-r4` |
| hold at SS and FF, every mode | slack at least 0 | tile +3.9 ps (sign-off); top -32.3 ps at FF after its ECO (port inputs into the tiles); flat +13.5 ps at SS and +6.4 ps at FF | `tile-r3`, `top-r4`, `levels-r4` |
| clock insertion from the `clk` pin | at most 595 ps, late-derated | 598.0 ps at a tile register, flat at SS (757.8 ps with the builder's own tree, `levels-r3`) | `levels-r4` |
| skew across all tiles | at most 100 ps | 142.5 ps flat at SS, 91.5 ps at FF; 52.0 ps nominal inside a tile | `levels-r4`, `tile-r3` |
| static IR drop | 0.6% tile, 1.8% top | tile 0.515% (VSS), 0.493% (VDD); top 3.17% (VDD) and 3.42% (VSS), local to clumps of repeaters and clock buffers | `tile-r3`, `top-r4` |
| idle and partial-load power | at most 15% and 40% of full load | 4.7% and 31.4% of 164.1 mW (both levels extracted) | `power-r4` |
| DRC, LVS, antennas | clean | tile clean (the kit has no antenna rules); top 3,218 router violations after two passes, 166 shorts in `lvs`, 11 of 14 judged rules failing in `drc` on a fifth of its windows | `tile-r3`, `top-r4` |
| scan shift, every chain | all chains shift | tile 4 chains of `7_eco`: pass; top's 3 chains and the 32 tile chains through it: 83 of 83 pass | `tile-r3`, `top-r4` |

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
| 7 | channel escape at 156% | top global route | channels 1,379 overflow (`top-g8`) |
| 8 | north band too small, repeaters unbudgeted | top global route, placed cell count | band clear in `top-g8` at 64 um |
| 9 | skew budget without OCV | flat timing at SS | 142.5 ps against 100 on the routed levels (`levels-r4`) |
| 10 | tile utilisation | tile placement | 54% placed, 65.8% routed |
| 11 | wake flops clocked at the root | `+test=wake`, top timing after the tree | wake paths pass after the tree (`top-r1`) |
| 12 | asynchronous reset into core flops | `+test=core_reset`, sign-off crossings | pass |
| 13 to 15 | reset and wake rules, transposed strides, `hresetn` and configuration | `+test=wake`, `+test=stride`, `+test=cfg_race` | pass |

## Open items and known weaknesses

- The top's detailed route was bounded to two passes (run `top-r4`) so that the round could reach
  its ECO and sign-off: 3,218 router violations remain (1,403 in the tile row, 1,212 in the bank
  row, 603 in the north band). The router's own run to the end takes longer than one round.
- The top's sign-off run of `top-r4` (`runs/top-r4.rst`) fails `slack` (setup -117.1 ps on the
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
  n-well: 0 of 4,273 untied on `top-r4`), and `make wells-top-bad` shows it failing once the
  tiles' taps are cleared (1,416 untied).
- Timing at the top: setup -117.1 ps after the ECO, on the stage-3 links across the tiles
  (-151.4 ps flat, on a stage-2 link), and hold -32.3 ps at FF on the port inputs into the
  tiles. The trunk's padding brings the top registers to the tile registers' mean at SS only:
  at FF their mean is 311.6 ps against 346 to 368 ps at the tiles, and the port budgets count
  from the registers' mean, so a port input reaches a tile up to 55 ps before its clock.
  Padding to both corners is the change that this points to; it was not tried
  (`runs/top-r4.rst`).
- The clock: flat insertion 598.0 ps against 595 and skew 142.5 ps against 100 at SS with the
  trunk (`TOP_CLOCK_TRUNK=1`, the default since `top-r4`), from 757.8 and 185.9 ps with the
  builder's own tree (`levels-r3`). The tile's own spread (52.0 ps at SS after its ECO) is most
  of what is left of the skew; `TILE_CLOCK_BALANCE=1` balanced the tile's registers by clock
  gate to 21.5 ps at SS on the tree alone (`runs/tile-clock-trials.rst`), but has not been
  through a route, and the tile's ECO gives clock gates SLVT twins, which undoes part of it.
- Run `top-r4` is commit `203acc9` with the `flow/top/finish.tcl` of `d455f0b` (SLVT fillers,
  without which its finish stage stopped). Its clock-tree repair used SLVT buffers, since the
  SLVT views were read there without being marked don't-use; commit `891e5dd` marks them, so a
  rebuild from a later commit repairs in RVT and LVT only and will not give the same figures.
- Static IR at the top: 3.17% on VDD and 3.42% on VSS on `top-r4` (3.05% and 3.22% on
  `top-r3`) against 1.8% (`runs/top-r3.rst`), local to clumps of clock buffers and link repeaters on M1 and M2 rails
  between M7 straps 10.8 um apart, with no strap on M3 to M6 in the core grid. A denser grid
  there has not been tried.
- The tile's ECO gave 13 clock gates SLVT twins, which brought their registers' clock 11 ps
  earlier and widened the tile's spread from 40.9 to 52.0 ps at SS.
- The 7,644 hold buffers that make the tile's shift paths pass at FF take its utilisation to 66%.
- The power figures come from the top's layout with its router violations left
  (`runs/power-r4.rst`).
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

## Use

The test command, which CI runs:

    make ci

It passed in 13 minutes on a fresh clone of commit `203acc9`. It runs the sign-off command's lock, design, bench and mutation checks on both levels and its
line and branch coverage of the RTL, the tile's flow through global placement with its
constraint, supply and floorplan checks, the early sign-off checks of both levels (the top on its
synthesised netlist), and the four-state reset test with its bad input. Other targets:
`make model` (Murphi, outside CI), `make tile-place`, `make tile-abstract` (views of the placed
tile), `make tile-finish tile-views` (the routed tile and its views), `make tile-eco`,
`make top-grt` (the top's placement study), `make top-route top-finish` (the top's back end),
`make tile-cts-views` (views of the clocked tile before routing, for a top that starts early),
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
