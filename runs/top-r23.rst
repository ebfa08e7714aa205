Top: the ECO by threshold voltage at a 25 ps margin (run top-r23), and the clock of tiles 2 and 3
=================================================================================================

Run ``top-r23`` builds the top's last stage, ``11_eco_vt``, once more on ``top-r22``'s
``10_clock_vt`` with one setting changed: the cells on the setup paths within 25 ps of missing at
SS in the flow's timing take their SLVT twin (``TOP_FINAL_VT_MARGIN=25``, now the flow's
default, against 5 on ``top-r22``). No wire changes. It is the run that ``top-r22c`` studied
(``runs/top-r22.rst``), now with its GDS and a full sign-off.

Command (every stage before ``11_eco_vt`` was skipped on its stamp)::

    make top-eco-vt-final

The stage took 11 minutes, its GDS included. From ``11_eco_vt.log``, the same figures as
``top-r22c``'s::

    eco: round 1, 126 setup endpoints below 25 ps, 348 cells to SLVT
    eco: 0 cells on hold paths to RVT, 0 kept for setup
    worst slack max 11.28
    worst slack min 3.23

Sign-off
--------

``signoff run signoff/monrovia.toml -j 12 --record --out build/signoff/monrovia-r23`` took
2 hours 58 minutes, with the power run (``power-r11``) and short ``sta`` sessions beside it. Its console is
in ``top-r23-signoff.txt``::

    SIGNOFF OPEN monrovia (not signed off): 23 passed; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

- ``slack``: setup misses by 6.4 ps at SS on one return stage-1 link path from tile 4 into tile 0
  (``gen_tile[4].tile/r1_out_flit[58]`` to ``gen_tile[0].tile/r1_in_flit[58]``), 1 of 16,652
  endpoints in func and 1 of 16,660 in bist; ``top-r22`` missed by 12.1 ps on 6 paths and
  ``top-r18`` by 12.5 ps. The flow's timing reads +11.3 ps or more on every path after the ECO;
  where it and sign-off, with its 5% derates, part on this path was not read. Hold passes at SS
  and FF in every mode (+3.2 ps at FF).
- ``electrical``: 119 pins over the slew limit at SS and 4 at TT, in every mode, the worst at
  ``link_4518/A`` (0.414 ns at SS), as on ``top-r22``: no wire changed, and the swapped cells are
  not the drivers of these pins.
- ``lvs``: the same 1 short (``VDD`` to ``VSS`` to ``link_10408_net`` to ``link_1952_net``) and
  the wells item's ``tool:`` row (1,472 n-wells).
- ``drc``: the same 11 M6 bends (``M6.AUX.3``) in the 527 windows that the deck ran.
- ``clocks``: port skew at FF in func and bist, 49.2 ps against 47.15 ps at port 3's reset
  synchroniser, as on ``top-r22``; no clock cell changed.
- ``routing``: the same 10 rule items with 199 markers and 26 shorts as on ``top-r22``: the wires
  are those of ``top-r21``.
- ``ir`` passes: 1.55% on VDD and 1.39% on VSS. ``power`` passes.
- ``levels`` passes: the tile's sign-off report, run again on ``tile-r10`` after the comment
  change in ``rtl/spx_mbist.sv`` (``runs/top-r22.rst``), is newer than the tile's sources.

All other groups pass or do not apply. Every failing item is on the pending list, so the verdict
is OPEN, where ``top-r22``'s was FAIL: its ``levels`` item failed, and its pending rows were
written after it ran.

The project's own scripts on this layout, with ``TOP_FINAL=11_eco_vt`` (the default)::

    make scan-shift-top                      83 passed, 0 failed
    make wells-top wells-top-bad             wells: 4353 n-wells, 0 reach no tap; 1496 with the tiles' taps cleared
    flat timing and power                    runs levels-r12 and power-r11

``make top-picture-route`` gave a picture byte for byte that of ``top-r21`` (``top-r21.png``): no
wire changed. ``make fourstate`` reads the RTL only, which this run did not change; it runs
in CI (``make ci``).

Against the figures of ``top-r18``
----------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-r18``
     - ``top-r22``
     - ``top-r23``
   * - hold at FF at sign-off, every mode
     - passes
     - passes
     - passes
   * - setup at SS at sign-off (ps)
     - -12.5
     - -12.1
     - -6.4
   * - flat setup at SS / hold at FF (ps)
     - -99.8 / -2.3
     - -99.3 / +1.6
     - -86.8 / -0.1
   * - flat insertion / skew at SS (ps)
     - 611.3 / 151.7
     - 629.1 / 149.3
     - 629.1 / 149.3
   * - router violations after the routing ECO
     - 157 (41 passes)
     - 179 (7 and 23 passes)
     - 179 (the same wires)
   * - ``lvs`` shorts
     - 1
     - 1
     - 1
   * - slew pins over the limit at SS
     - 107
     - 119
     - 119

Hold at sign-off, setup at sign-off and flat, flat hold, skew and the ``lvs`` shorts are no worse
than ``top-r18``'s; flat hold at FF fell from +1.6 to -0.1 ps against ``top-r22``, on one port
input into tile 2 (``runs/levels-r12.rst``). Flat insertion, the router's violations and the slew
pins are still worse, for the reasons below and in ``runs/top-r22.rst``.

The clock of tiles 2 and 3
--------------------------

Flat insertion is set by the latest register of tile 2, 629.1 ps at SS (``levels-r12``), and tile
3's follows at 623.7 ps; tile 0's latest is at 605.2 ps. The latest register of every tile is the
same return stage-1 link register, so the tiles differ by their clk pins. An ``sta`` session on
this layout (``flow/top/study/trunk_arrivals.tcl``) read the trunk, at SS and FF in ps::

    pin                                   SS      FF    slew at SS
    clock_trunk_2_0/A                   222.8   174.0    93.9
    clock_trunk_2_2/A                   233.5   184.4   120.6
    clock_trunk_2_0/Y                   252.8   192.3    34.0
    clock_trunk_2_2/Y                   266.0   204.0    42.5
    gen_tile_gate[0].tile_gate.gate/CLK 273.6   212.7    75.9
    gen_tile_gate[1].tile_gate.gate/CLK 275.3   214.3    80.1
    gen_tile_gate[2].tile_gate.gate/CLK 299.5   236.6   114.5
    gen_tile_gate[3].tile_gate.gate/CLK 295.0   232.1   102.7
    tile clk pins 0 to 7 at SS          321.2, 318.7, 345.0, 340.0, 319.7, 317.5, 313.9, 313.5
    tile clk pins 0 to 7 at FF          241.6, 241.2, 264.9, 260.1, 235.0, 233.0, 225.0, 223.0

Tiles 2 and 3 hang on ``clock_trunk_2_2`` and tiles 0 and 1 on ``clock_trunk_2_0``, two SLVT
``BUFx16f`` driven by the same net, ``clock_trunk_1_0_out``, whose two branches have about the
same length. Tile 2's pin is about 24 ps after tile 0's at SS: the input of ``clock_trunk_2_2``
is 10.7 ps after that of ``clock_trunk_2_0``, and its output net reaches the gates some 12 ps
later than ``clock_trunk_2_0_out`` does. ``clock_trunk_2_2_out`` also feeds ``clock_top_tap_1``,
the root of the top's own registers' tree, 11 um short of gate 3; how much of the 12 ps its pin
and wire take was not read. ``flow/top/study/net_wire.py`` on ``11_eco_vt.def``::

    clock_trunk_2_2_out: 171.1 um (M2 0.3 M3 0.6 M4 9.2 M5 2.4 M6 106.1 M7 52.5), 61 vias
    clock_trunk_2_0_out: 160.0 um (M3 0.1 M4 0.5 M5 0.4 M6 115.4 M7 43.6), 27 vias
    clock_trunk_1_0_out: 271.3 um (M3 0.4 M4 6.2 M5 0.3 M6 226.7 M7 37.6), 52 vias
    clock_trunk_r_0_out: 145.2 um (M3 0.6 M4 0.4 M5 0.0 M6 116.4 M7 27.7), 24 vias

The two late stretches run on M6 between x 315 and 353 um, and each drops to M4 and back about
ten times there: on ``clock_trunk_2_2_out`` along the gates' row (y 93.8 to 94.2 um), on the
right branch of ``clock_trunk_1_0_out`` at y 38.7 um. The global route's guides for both nets
hold these rows (``flow/top/study/guides.tcl``), on a 0.57 um grid, so the detailed route had
some nine M6 tracks to choose from; every row there carries the supply stacks' M6 pads at the
M7 supply stripes, and the gates' row carries 678 um of signal M6 over the 117 um from
gate 2 to gate 3 (``flow/top/study/m6_rows.py``; 394 um in row 153 at y 87.2 um). The first
round of the routing ECO moved tile 2 a further 9 ps later at SS (551.0 to 560.0 ps with the
view's insertion, ``8_eco_route.log``), since it routed again the nets near the cells it added.

A stage to route the two nets again is written but not yet run through: ``make top-clock-route``
(``flow/top/clock_route.tcl``, ``12_clock_route``, not one of the flow's stages). It gives the
two nets the guides of ``flow/top/clock_route.guides``, in place of the global route's:
``clock_trunk_2_2_out`` across rows 152 to 154 (y 86.6 to 88.4 um) and up to the gates and the
top's clock tap on M7, ``clock_trunk_1_0_out`` two rows wide where it had one. Two ways to get
new guides from the global route failed first, each in an ``sta`` session that stopped before the
detailed route:

- the incremental global route keeps the old guides of a net whose wire alone is removed
  (``Routed nets: 0``), as it did in the routing ECO's rounds;
- taking a pin off the net and putting it back stops on ODB-0372, since the trunk nets are
  ``dont_touch``; with the mark lifted for the moment the global route still routed no net and
  the guides stayed the same, with or without boxes of no capacity on M4 and M6 in those rows.

A session of ``clock_route.tcl`` on this layout, stopped before its detailed route, read the guide
file and gave the two nets 29 and 34 guide boxes and no wire; with the M1 box at gate 3's pin
taken out it stopped on "no M1 guide box over gen_tile_gate\[3\].tile_gate.gate/CLK", and a file
with a short line, a layer V6 or no net stopped it before the database was read.

A first try at routing the two nets again without new guides (``clock_route.tcl``'s forerunner:
``flow/top/eco_route.tcl`` with the two nets as its report, on 8 threads) was stopped in the
detailed route's first pass after about 50 minutes, at 28 GB, beside the sign-off; see below.

The sign-off run that the kernel stopped
----------------------------------------

The first start of this sign-off (``-j 10``) was stopped by the kernel's out-of-memory killer
after 1 hour 45 minutes, when its Python process held about 23 GB: two ``sta`` sessions of the
guide trials above and the power run were running beside it, and the forerunner's detailed route
(28 GB) had been stopped 20 minutes before. By then 17 groups had passed or stayed open as in the
run above (``slack`` and ``electrical`` with the same items) and 3 did not apply. It was started
again with nothing beside it but the power run, the picture and short ``sta`` sessions.

Not done
--------

- ``make top-clock-route`` through its detailed route (about 40 minutes at 14 threads before its
  first pass ends, and 33 GB), then the flat clock, setup across the links of tiles 2 and 3, the
  ECO by threshold voltage again and a full sign-off. Tiles 2 and 3 earlier at SS move setup
  slack from the links into them to the links out of them.
- The router's 179 violations (157 on ``top-r18``) and the 119 slew pins at SS (107): unchanged
  by this run, which changes no wire. 106 of the 112 pins over the limit in the flow's timing are
  link repeater inputs driven straight from a tile output, 140 to 190 um away
  (``flow/top/study/slew_drivers.tcl``); the other 6 are driven by SLVT link repeaters.
- DRT-1231 at a tile pin is still not answered.
