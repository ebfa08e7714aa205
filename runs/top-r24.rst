Top: the clock trunk on its own guides and wider wires, and a longer routing ECO (runs top-r24a and top-r24)
============================================================================================================

Runs ``top-r24a`` and ``top-r24`` build the top on a new machine from an empty build folder, with
the tile's views released in ``views/monrovia_tile`` and the GDS of ``tile-r11``. Against
``top-r23`` they change the stages from the detailed route on, for the four figures in which
``top-r23`` was worse than ``top-r18``: flat insertion (629.1 against 611.3 ps), router violations
(179 against 157), slew pins at SS (119 against 107) and M6 bends in ``drc`` (11 against 6).
``top-r24a`` has the changes below but the wider trunk wires, and was stopped in its second round
once its flat insertion was read; ``top-r24`` adds the wider wires.

Changes
-------

- **Trunk guides.** The detailed route (``flow/top/route.tcl``) gives ``clock_trunk_2_2_out`` and
  ``clock_trunk_1_0_out`` the guides of ``flow/top/clock_route.guides`` in place of the global
  route's (``flow/top/clock_guides.tcl``, the reader that ``make top-clock-route`` used). On
  ``top-r23`` those nets dropped from M6 to M4 and back about ten times each in crowded rows.
- **Trunk kept in the routing ECO.** The ECO routes again the nets of the cells near each cell it
  adds; the clock trunk's nets (``dont_touch``) are now left out of that set and keep their wires
  unless the router's report names them. On ``top-r19`` the first round moved tile 2's clock 9 ps
  later at SS this way.
- **Slew at the tiles' outputs.** Each link repeater input over the slew limit that a tile output
  drives takes a ``BUFx8_ASAP7_75t_R`` halfway along the link's planned route, out of the tile into
  the middle of its channel, along the channel and across to the load (``TOP_ECO_SLEW_BUFFER``,
  in both rounds). Halfway on the straight line between the pins would have put 41 of the 110
  over a tile.
- **DRT-1231.** The routing ECO's detailed route writes a snapshot after every pass. A pin left
  without access point ends the round's session; ``flow/top/eco_route.sh`` then starts
  ``flow/top/eco_resume.tcl``, which takes the last snapshot, unroutes the pin's net (and, at a
  kit cell, the nets of the cells within 2 um) and runs the passes that the round has left, at
  most three times. On ``top-r20`` the round's own answer found no cell near the tile pin and
  began the detailed route again from its first pass.
- **Passes.** The second round runs 41 passes (``TOP_REROUTE_END_ITER=40``, was 22), so the
  routing ECO runs 48 in all, against 41 in ``top-r18``'s single round.
- **Wider trunk wires** (``top-r24`` only). The route stage gives the trunk's nine nets, those
  driven by the ``clock_trunk*`` buffers, twice the width and spacing on M4 to M7 (``create_ndr``,
  ``assign_ndr``).
- **Clock flavours.** The second round and the last stage swap no clock cell
  (``TOP_REROUTE_CLOCK_VT`` and ``TOP_FINAL_CLOCK_VT`` empty). Those swaps were chosen for tiles 2
  and 3 some 24 ps late.

The snapshot and resume were tried before the run: on OpenROAD's ``gcd`` example a route with
snapshots gave the same violations pass by pass as one without (63, 9, 8, 0), and a route started
from the second pass's snapshot ended clean; on this run's ``5_2_route`` database,
``eco_resume.tcl`` with a stand-in for ``detailed_route`` that stops on DRT-1231 found the tile
pin ``gen_tile\[5\].tile/s3_out_flit[153]``, unrouted its net, asked for the 31 passes left after
9 and wrote the pin beside a new snapshot folder; ``eco_route.sh`` with a stand-in ``openroad``
went on twice and then ended, and failed when the round stopped without a pin.

Run top-r24a
------------

Commands, on 15 cores beside the tile's run ``tile-r11``::

    make top-groute
    make top-route
    make top-eco
    make top-eco-route
    make top-eco-reroute

The stages up to ``5_1_grt`` repeat ``top-r19``: 1,469 overflow after repair, -0.86 ps of setup
and +1.85 ps of hold there, estimated. From the logs in ``build/monrovia``::

    route: clock_trunk_2_2_out routed along 29 guide boxes                    (5_2_route.log)
    route: clock_trunk_1_0_out routed along 34 guide boxes
    [INFO DRT-0199]   Number of violations = 29214.                            (first pass, 27 min at 14 threads)
    worst slack max -96.57, worst slack min -3.49                             (6_final.log, extracted)
    eco: round 1, 117 setup endpoints below 5 ps, 350 cells to SLVT           (7_eco.log)
    eco-route: 110 tile outputs over the slew limit split by a BUFx8_ASAP7_75t_R   (8_eco_route.log)
    eco-route: 26835 cells kept, 126 changed, 2157 cells near them; 10404 nets to route again
    Number of violations: 42736, 3053, 1878, 864, 733, 692, 648               (8_eco_route, by pass, 72 min)
    worst slack max -6.31, worst slack min -1.16                              (8_eco_route.log, extracted)

``flow/top/study/net_wire.py`` on ``7_eco.def``::

    clock_trunk_2_2_out: 164.4 um (M3 0.5 M4 0.0 M5 0.1 M6 115.9 M7 47.9), 21 vias   (61 on top-r23)
    clock_trunk_1_0_out: 269.2 um (M3 0.3 M4 0.5 M5 0.1 M6 232.4 M7 35.9), 24 vias   (52)
    clock_trunk_2_0_out: 160.0 um (M3 0.1 M4 0.5 M5 0.4 M6 115.4 M7 43.6), 27 vias   (27)

The tiles' clock pins at SS, in ps (``flow/top/study/trunk_arrivals.tcl`` on ``7_eco``, and the
mean tile register with the view's 215.2 ps from ``8_eco_route.log``)::

    tile clk pins 0 to 7              315.0, 312.8, 330.9, 331.1, 311.9, 309.5, 297.4, 296.6   (top-r23: 321.2, 318.7, 345.0, 340.0, ...)
    tile registers, 7_eco             530.2, 528.1, 546.1, 546.3, 527.1, 524.7, 512.6, 511.8
    tile registers, 8_eco_route       531.9, 529.8, 548.0, 548.5, 526.6, 524.4, 510.2, 509.7

Tile 2's pin moved 14 ps earlier against tile 0's, and the first round moved it 1.9 ps where it
moved 9 ps on ``top-r19``. Tiles 2 and 3 are still some 16 ps after tiles 0 and 1: the input of
``clock_trunk_2_2`` is 10.7 ps after that of ``clock_trunk_2_0`` on the same net, with 120.5
against 93.7 ps of slew, and its output net reaches the gates 5.3 ps later. An Elmore sum over
the SPEF of ``clock_trunk_1_0_out`` gives both loads about 12 ps; where the timer's 10.7 ps
come from was not found. Flat timing on ``8_eco_route`` (``make levels-flat-ss
TOP_FINAL=8_eco_route``)::

    flat SS func insertion fail insertion_ps 616.0 limit_ps 595.0 at gen_tile[3].tile/return_stage1.cross_arriving_flit[115]$_DFF_P_/CLK
    flat SS func skew fail skew_ps 155.1 limit_ps 100.0 latest_ps 616.0 ... earliest_ps 452.9 earliest gen_tile[6].tile/...

Insertion is 13 ps better than ``levels-r12`` (629.1) and still 4.7 ps worse than ``levels-r8``
(611.3); skew is 5.8 ps worse than ``levels-r12`` (149.3), since tiles 6 and 7 keep their early
clock without ``clock_trunk_2_6`` in LVT.

Slew: the flow's timing of ``7_eco`` counts 129 pins over the limit at SS, 110 of them link
repeater inputs driven by a tile output; on ``8_eco_route`` it counts 30 (10 driven by a tile
output, 13 by a top ``BUFx8_ASAP7_75t_R``, 7 by a scan register).

Clock swaps: ``flow/top/study/clock_pins.tcl`` and ``clock_offsets.py`` on ``7_eco`` found the worst
setup between tiles at +4.1 ps with no swap and no set of swaps better. On ``8_eco_route`` it is
-6.3 ps (the top's registers into tile 7), and ``clock_trunk_2_6`` in LVT would give -0.5 ps.

The second round started on ``8_eco_route`` with no clock swap::

    eco-route: 30 pins over their slew limit, 14 of their 20 drivers to SL
    eco-route: 10 tile outputs over the slew limit split by a BUFx8_ASAP7_75t_R
    [INFO RSZ-0032] Inserted 7 hold buffers.
    eco-route: 2 buffers ahead of pins that repair left below the hold margin
    eco-route: 26961 cells kept, 19 changed, 445 cells near them; 895 nets to route again

Its first two passes left 4,878 and 1,121 violations (25 and 19 minutes), and it was stopped
there for ``top-r24``, since the insertion above needs the trunk's wires changed.

Run top-r24
-----------

Commands, on the same build folder (every stage before ``5_2_route`` skipped on its stamp)::

    make top-eco
    make top-eco-route

From the logs in ``build/monrovia``::

    route: 9 trunk nets at twice the width and spacing                         (5_2_route.log)
    [INFO DRT-0199]   Number of violations = 32904.                            (first pass, 29 min)
    worst slack max -90.04, worst slack min -10.57                            (6_final.log, extracted)
    eco: round 1, 111 setup endpoints below 5 ps, 342 cells to SLVT           (7_eco.log)
    worst slack max 5.04, worst slack min -7.10                               (7_eco.log, after the ECO)

``flow/top/study/net_wire.py`` on ``7_eco.def`` counts 152, 271 and 58 vias on
``clock_trunk_2_2_out``, ``clock_trunk_1_0_out`` and ``clock_trunk_2_0_out``: the wide wires
take vias of several cuts, and ``clock_trunk_1_0_out`` has 15.2 um of M4. The tiles' clock pins
and mean registers at SS, in ps (``trunk_arrivals.tcl`` and ``7_eco.log``)::

    tile clk pins 0 to 7              302.5, 301.6, 305.1, 307.2, 287.0, 286.9, 276.9, 277.5
    tile registers, 7_eco             517.7, 516.9, 520.4, 522.5, 502.3, 502.2, 492.1, 492.8   (top-r24a: 530.2, 528.1, 546.1, 546.3, ...)
    clock_trunk_2_0/A, 2_2/A          208.3, 211.4                                              (top-r24a: 216.8, 227.5)

Flat timing on ``7_eco`` (``make levels-flat-ss TOP_FINAL=7_eco``)::

    flat SS func insertion pass insertion_ps 589.6 limit_ps 595.0 at gen_tile[3].tile/return_stage1.cross_arriving_flit[115]$_DFF_P_/CLK
    flat SS func skew fail skew_ps 146.8 limit_ps 100.0 latest_ps 589.6 ... earliest_ps 434.8 earliest gen_tile[6].tile/...

Insertion meets the specification's 595 ps here for the first time (611.3 on ``levels-r8``,
629.1 on ``levels-r12``), and skew is 146.8 ps against 151.7 and 149.3. Both are read before the
routing ECO, which reroutes some 10,000 nets and repairs hold, and before the last stages; the
flow's hold at FF reads -7.10 ps at ``7_eco`` and is repaired in the routing ECO.

``clock_pins.tcl`` and ``clock_offsets.py`` on ``top-r24``'s ``7_eco``: the worst setup between
tiles in the flow's timing is +5.0 ps with no swap; ``clock_trunk_2_6`` in LVT (tiles 6 and 7
later) takes the spread of the tile pins from 30.3 to 22.4 ps and that setup to +0.4 ps. The
routing ECO's first round on ``top-r24`` (111 tile outputs split, 10,608 nets routed again) left
46,000 violations after its first pass.

Not done
--------

- The routing ECO's first round was started on ``top-r24``'s ``7_eco`` and had not ended when
  this record was written; its second round (41 passes), the last two stages, the layout
  picture, sign-off, flat timing at both corners, scan shift, the four-state test with its
  faults, the n-well check and power have not run on ``top-r24``. The handed-over layout is
  still ``top-r23``.
- The clock swaps of the last stage (``TOP_FINAL_CLOCK_VT``, now empty) are to be chosen again
  from the flow's timing of the second round's layout; tiles 6 and 7 take their clock some 30 ps
  before tile 3 at SS, which sets the skew.
- No round has met DRT-1231 since the resume was written, so its path has run only with
  stand-ins.
