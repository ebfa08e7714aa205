Top: the tree built on the routed tile's views (run top-r15)
============================================================

Run ``top-r15`` rebuilt the top from synthesis on the routed views of ``tile-r6`` as released in
``views/monrovia_tile``, since ``top-r14``, whose tree was built on the clocked tile's view, put
the tiles about 37 ps early (``runs/top-r14.rst``)::

    make top-finish TILE_VIEWS=views/monrovia_tile TOP_ROUTE_THREADS=12 TOP_DROUTE_END_ITER=7

The tile views of ``tile-r7`` were not yet written when it started. They have since been
released into ``views/monrovia_tile``: the LEF is byte for byte that of ``tile-r6``, the Liberty
views are new and were not read by this run, so the next top run starts again from synthesis.
Detailed route was stopped in its second pass (32,378 violations after the first, 18,231 at half
of the second, 50 minutes into it) to free the machine for the tile's ECO and sign-off, since at
that pace its eight passes would not have ended in this session. There is no routed top, GDS,
sign-off or picture of a routed layout from this run.

Figures from the logs in the build folder::

    outline 939.17 x 270.44 um, north band 64.0 um                      (2_floorplan.log)
    link repeaters: 10480 (r1 3160, r2 1624, s2 2208, s3 3488)           (4_place.log)
    placed cells of the top: 26140, of them repeaters: 11657
    cts: tree built: slow, 1870 top registers on clk, 484.0 to 525.7 ps, mean 496.2 ps   (4_cts.log)
    cts: after repair: slow, tile registers (clk pin and 210.24 ps inside): 503.7, 498.4, 496.3, 496.2, 496.0, 496.5, 498.7, 503.9
    Total         25496464       5302855   20.80%   8 / 13 / 1506        (5_1_grt.log, after repair)
    worst slack max -5.24, tns max -10.28, worst slack min 5.25          (5_1_grt.log, estimated)
    [INFO DRT-0199]   Number of violations = 32378.                      (5_2_route.log, first pass)

The tree now puts the tiles' registers at 496.0 to 503.9 ps at SS against a mean of 496.5 ps for
the top's own registers, where ``top-r14`` had 528 to 531 against 581.8. At global route the
worst setup paths are a stage-2 link into tile 2 (``s2_in_flit[149]``, -5.2 ps) and a scan output
(-5.0 ps); ``req_addr``, the worst endpoint of ``top-r14``, now leads the hold list with +5.3 ps.
``top-r14`` read -27.73 ps at the same stage.

The overflow of 1,506 sits where it sat on earlier runs: M6 over the tiles' edges (437), M3 in
the channels between tiles (358) and M6 in the bank row (211), by ``flow/top/congestion.py`` on
``5_1_grt.odb``; its picture is ``top-r15-congestion.png`` (horizontal usage above, vertical
below). Not run: detailed route to its end, finish, ECOs, sign-off, flat timing and power.
