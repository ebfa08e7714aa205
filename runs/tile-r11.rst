Tile rebuilt from a clean checkout (run tile-r11)
=================================================

Run ``tile-r11`` built the tile on a new machine from an empty build folder, with the files of
``tile-r10`` (the tile's RTL, scripts and settings are unchanged), beside the top's run
``top-r24``::

    make tile-views
    make tile-release-check
    signoff run signoff/monrovia_tile.toml -j 4 --record
    make scan-shift-tile

The tile took about 70 minutes to its views, beside the top's stages up to its detailed route.
From the logs in ``build/monrovia_tile``::

    27570 4.26E+03 cells                                            (synth_stat.txt)
    Design area 5309 um^2 54% utilization.                          (4_place.log)
    worst slack max -24.52, worst slack min 5.27                    (5_1_grt.log, after repair, estimated)
    Number of violations: 11468, 1293, 1032, 18, 1, 1, 0            (5_2_route.log, by pass)
    worst slack max 8.04, worst slack min 2.09                      (7_eco.log, extracted)
    Design area 6502 um^2 66% utilization.                          (6_final.log)

As ``tile-r10`` did, the tile routes differently from the build whose views were released
(``tile-r10``: 11,588, 1,401, 942, 18, 3, 3, 0 by pass). The LEF is byte for byte the released
one and the Liberty views are not::

    PASS monrovia_tile.lef 74b94ba3b02cacfa
    FAIL monrovia_tile_SS.lib differs from the released copy
    FAIL monrovia_tile_TT.lib differs from the released copy
    FAIL monrovia_tile_FF.lib differs from the released copy

The sign-off gives::

    SIGNOFF PASS monrovia_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

with setup +4.0 ps at an output (+12.2 ps inside, ``r1_in_flit[42]`` into the return stage-1
link register) and hold +9.0 ps at SS, hold +2.1 ps at FF, worst slew 0.268 ns at SS, static IR
0.429% on VDD and 0.268% on VSS, port skew 24.3 ps at SS (``build/signoff/monrovia_tile``).

``make scan-shift-tile`` on ``7_eco`` gives ``13 passed, 0 failed``. No layout picture was made of
this tile.
