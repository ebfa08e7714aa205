Tile: link registers on the stage-3 and return stage-1 links (run tile-r6)
=========================================================================

Run ``tile-r6`` took the tile with the link registers (the specification, sections Pipeline and
Flow control) from RTL to its final views on a new machine with ``make tile-views`` (8 threads in
global and detailed route, 4 elsewhere). The registers were added because the top's sign-off on
run ``top-r11`` missed setup by 86.6 ps on the stage-3 links and 58.2 ps on the return stage-1
links. The run took 146 minutes, 103 of them in detailed route, which shared the machine with the
top's detailed route of ``top-r14``.

Synthesis and floorplan (``synth_stat.txt``, ``2_floorplan.log``)::

    27702 4.26E+03 cells
    floorplan: 27702 cells of 4263.4 um2, 9107 flops add 663.9 um2 as scan flops, 2651 port buffers 193.3 um2
    floorplan: core 9847.2 um2 at 52%, die 103.896 x 100.440 um

The link registers and the deeper queues add 1,200 flops to the 7,907 of ``tile-r5``, so the
tile grew from 98.28 x 95.04 um to 103.896 x 100.440 um at the same 52% (the specification,
section Tile outline). Placement, tree, route and ECO::

    Design area 5325 um^2 54% utilization.                    (4_place.log)
    cts: tree built: clock at slow, 9107 registers, latency 226.3 to 274.7 ps, mean 250.3 ps, spread 48.4 ps
    Design area 6539 um^2 66% utilization.                    (4_cts.log, after hold repair)
    [INFO DRT-0199]   Number of violations = 11166.           (first pass; 1121, 721, 28, 4, 4, 0 after it)
    finish: extracted: clock at slow, 9107 registers, latency 214.2 to 259.7 ps, mean 239.5 ps, spread 45.6 ps
    finish: extracted: 13 slew and 0 capacitance violations
    eco: 339 cells to SLVT
    worst slack max 8.09                                      (7_eco.log, extracted)
    worst slack min -10.51

The routed tile has 40,741 cells without fill and taps, 8,735 of them hold buffers (36,754 and
7,644 on ``tile-r3``). The views of the clocked tile (``make tile-cts-views``) were written after
the tree for the top to start on; their LEF equals the routed tile's byte for byte. ``make
tile-release`` wrote the routed tile's views into ``views/monrovia_tile``, and ``make
tile-release-check`` passed on all four. ``make tile-release-check-bad`` now changes the LEF's
size line whatever the size is, since its old pattern named the old outline; it failed the
changed copy as it must.

Sign-off
--------

``signoff run signoff/monrovia_tile.toml -j 3`` on ``7_eco``::

    FAIL  electrical   7 of 13 items passed, 715 s
    FAIL  slack        28 of 30 items passed, 718 s
    FAIL  bench        12 of 14 items passed, 1720 s
    FAIL  ir           0 of 2 items passed, 2126 s
    PASS  drc          3 of 3 items passed, 3005 s
    FAIL  gatesim      18 of 22 items passed, 3018 s
    FAIL  record       14 of 22 items passed, 0 s
    SIGNOFF FAIL monrovia_tile (not signed off): 19 passed; failed: bench, coverage, mutants, gatesim, ir, slack, electrical, record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The console's verdict lines are in ``tile-r6-signoff.txt``. Every other item passed, ``lvs``,
``routing``, ``drc``, ``clocks`` and ``equiv`` among them. ``bench``, ``coverage``, ``mutants``
and ``gatesim`` failed on two runs of the bench, ``+test=latency`` and ``+test=hotspot``, whose
new check found the reorder buffer holding ``req_ready`` low for one cycle with room: full, with
an entry leaving and no read accepted at that edge, it counted the buffer as still full. That
is a fault of the RTL against the specification (section Throughput), fixed in
``spx_reorder_buffer``; the top's bench then passed all 15 runs with coverage and all mutants
(``signoff run signoff/monrovia.toml --only lock,design,bench,coverage`` and ``--only
mutants``). ``record`` fails because the figures of ``runs/signoff.csv`` are those of the tile
before the link registers. Three items fail on the layout:

- ``slack``: hold at FF in func and shift, -4.8 ps on 57 of 18,276 endpoints, every one a bit of
  the request stage-3 cross link register behind an ``s3_in_flit`` pin. The ungated registers
  hang on a branch of their own (``clkbuf_leaf_9_clk_regs``), 46 ps later at FF than the gated
  register that the input delay's clock is taken from, and the port's minimum input delay is 0.
  The tree's hold repair stopped at -7.5 ps with one ``HB4xp67`` on each such input
  (``RSZ-0064``); the later stages do not repair hold. What drives these pins is the partner's
  register and at least two of the top's repeaters, so a minimum of 0 ps is far below any
  arrival, and the top times hold at these pins against the tile's view.
- ``electrical``: 13 pins over the 0.32 ns slew limit in every mode and corner, all on the scan
  enable tree (``scan_enable_branch_248/A`` 0.448 ns at FF), which the larger tile stretches; the
  finish stage reports the same 13 and no stage repairs them.
- ``ir``: 1.27% on VDD and 1.14% on VSS against 0.6%, at the north-east corner
  (``output4717`` at 101.4, 96.4 um). The M5 stripes started 2.7 um into the core at a pitch of
  10.8 um, so on the wider core the last pair stopped 10.3 um short of the east edge (4.7 um on
  the old tile), and the rails there fed the corner alone.

Run ``tile-r7`` takes all three fixes: the M5 stripes centred in the core, a trunk level in the
scan enable tree (the port buffer drives eight trunk buffers, each at most four branches), and a
minimum input delay of 30 ps on ``s3_in_*`` and ``r1_in_*``. Not run on this layout: the scan
shift simulation, flat timing and power.
