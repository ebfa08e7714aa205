Tile: the fixes for tile-r6's hold, slew and IR misses (run tile-r7)
=====================================================================

Run ``tile-r7`` took the tile from RTL to ``7_eco`` with the reorder buffer's room fix and the
three flow fixes that ``runs/tile-r6.rst`` traced: M5 stripes centred in the core, a trunk level
in the scan enable tree, and a minimum input delay of 30 ps on ``s3_in_*`` and ``r1_in_*``::

    make -f flow/tile/tile.mk tile-views TILE_BUILD=build/tile-v3

Synthesis to global route ran in an earlier session on the same commit's sources (the stages'
stamps matched and were skipped); detailed route, finish, ECO and views ran in this one, with 8
threads in detailed route beside the top's placement, tree and global route.

Synthesis, placement, tree, route and ECO (logs in the build folder)::

    27570 4.26E+03 cells                                            (synth_stat.txt)
    floorplan: core 9848.6 um2 at 52%, die 103.896 x 100.440 um     (2_floorplan.log)
    Design area 5308 um^2 54% utilization.                          (4_place.log)
    Design area 6517 um^2 66% utilization.                          (4_cts.log, after hold repair)
    worst slack max -14.10, worst slack min 5.78                    (5_1_grt.log, after repair, estimated)
    [INFO DRT-0199]   Number of violations = 11238.                 (first pass; 1235, 762, 6, 0 after it)
    worst slack max 0.90, worst slack min 1.35                      (6_final.log, extracted)
    finish: extracted: 25 slew and 0 capacitance violations
    eco: 80 cells to SLVT
    worst slack max 8.11, worst slack min 1.41                      (7_eco.log, extracted)

The routed tile has 40,343 cells without fill and taps, 8,485 of them hold buffers (counted in
``7_eco.def``). The scan enable tree no longer has a slew miss, and the 13 of ``tile-r6`` are
gone; the 25 slew misses are all loads of one net, ``net2922``, a placement buffer
(``BUFx10_ASAP7_75t_L``) with 104 loads in the reorder buffer's response data. Its far pins read
0.283 ns at global route, where ``repair_design`` judged them, and 0.338 ns at FF after extraction.
Resizing its driver to ``BUFx16f`` in a trial session left 16 of the 25 misses, since the wire's
resistance dominates.

Sign-off
--------

``signoff run signoff/monrovia_tile.toml -j 6 --record`` on ``7_eco`` (verdict lines in
``tile-r7-signoff.txt``)::

    OPEN  electrical   7 of 13 items passed, 335 s
    FAIL  slack        28 of 30 items passed, 337 s
            fail hold/func/FF: -0.000464 ns (at least 0), bank1_rdata[77] to r1_out_flit[77]$_DFF_P_/D; 1 of 18276 endpoints miss
    FAIL  ir           1 of 2 items passed, 1804 s
            fail drop/VDD: 0.89914 % (at most 0.6), 6.29 mV at clkbuf_2_0_0_clk_regs (28.998, 54.81)
    SIGNOFF FAIL monrovia_tile (not signed off): 23 passed; failed: ir, slack; open: electrical; ...

Bench, coverage, mutants, gatesim, equivalence, LVS, DRC, routing, clocks and the rest passed.
``--record`` wrote this run's figures into ``runs/signoff.csv``. Against ``tile-r6``:

- hold: the 57 misses at the stage-3 cross link register are gone; one input path,
  ``bank1_rdata[77]``, misses by 0.46 ps at FF.
- slew: the 25 pins of ``net2922`` above (0.338 ns at FF, 0.324 ns at SS).
- IR: the north-east corner is fixed (VSS now passes), but VDD drops 0.899% at two abutting
  clock buffers of the register tree's second level (``clkbuf_2_0_0_clk_regs`` and
  ``clkbuf_2_1_0_clk_regs``, 29.0, 54.8 um), midway between M5 stripes 10.8 um apart, where the
  M1 and M2 rails alone carry the current (``ir/VDD.voltage.csv``). No fix for it has run.

Run ``tile-r8`` adds an ECO stage on this layout for the slew and hold misses.
