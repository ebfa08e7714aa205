Top: on the routed tile's views, stock tree against a hand-built trunk (run top-r4)
====================================================================================

Run ``top-r4`` built the top again from the synthesised netlist of ``top-r3`` (the same
``1_synth.v`` and floorplan, byte for byte) on the routed tile's final views of run ``tile-r3``
(``7_eco``, each corner written in a session of its own), copied to ``build/tile-views-r3`` so
that no later tile run restarts the top. From commit ``203acc9``, after the placement that both
share, the stock clock tree and the trunk of ``TOP_CLOCK_TRUNK=1`` were each taken through global
route side by side, in two checkouts of that commit::

    make top-groute TILE_VIEWS=build/tile-views-r3 TOP_TILE_GDS=build/tile-views-r3/7_eco.gds \
      TOP_ECO_VIEWS=build/tile-views-r3                      # stock tree
    make top-groute TILE_VIEWS=build/tile-views-r3 TOP_TILE_GDS=build/tile-views-r3/7_eco.gds \
      TOP_ECO_VIEWS=build/tile-views-r3 TOP_CLOCK_TRUNK=1    # trunk

Changes against ``top-r3`` besides the views: repair at global route works to slew and load
margins of 20% and 10% (``top-r3`` left 153 repeater inputs over the slew limit after its
route), and the later stages read the SLVT views when the database holds SLVT cells, which the
trunk needs.

Placement (shared)
------------------

Setup +0.08 ps, TNS 0 (wires on M4 and M5, ideal clocks), against -13.4 ps on the clocked tile's
views of ``top-r3``; 1,339 buffers from repair; 101,564 um2, 43% of the core.

Clock tree and global route, by variant
---------------------------------------

Clock arrivals at SS from the stage logs (``cts: after repair``, ``grt: repaired``); a tile's
registers are its ``clk`` pin plus the view's 213.7 ps inside.

.. list-table::
   :header-rows: 1

   * - stage
     - stock tree
     - trunk (``TOP_CLOCK_TRUNK=1``)
   * - clock tree, after repair: setup WNS, TNS (ps)
     - -70.3, -3,446
     - -24.2, -301
   * - clock tree, after repair: hold WNS, TNS at FF (ps)
     - +0.68, 0
     - -3.29, -11.8
   * - clock tree: hold buffers
     - 2,560
     - 1,084 (and 77 padding buffers in the tree)
   * - global route, before repair: setup WNS, TNS; hold WNS
     - -156.2, -10,152; -17.8
     - -171.6, -7,132; -46.5
   * - global route, after repair: setup WNS, TNS (ps)
     - -81.7, -1,481
     - -77.3, -15,580
   * - global route, after repair: hold WNS, TNS at FF (ps)
     - -0.84, -0.84
     - -8.5, -32.5 (tile ``req_addr`` inputs from the ports)
   * - global route: slew buffers, hold buffers
     - 724, 88
     - 774, 383
   * - overflow after repair
     - 2,296
     - 2,272
   * - tile registers at SS (ps)
     - 551.5 to 591.4 (tile pins 40 ps apart)
     - 483.8 to 501.4 (tile pins 17.6 ps apart)
   * - top registers at SS (ps)
     - 547.0 to 674.8
     - 451.5 to 529.7
   * - SRAM clock pins at SS (ps)
     - 613.2 to 679.0
     - 451.9 to 476.0

The trunk meets the plan's 20 ps between tile pins and puts the tile pins about 75 ps nearer
``clk``, with a setup WNS 4 ps better; its TNS is ten times the stock tree's and its hold misses
at global route are not repaired (RSZ-0064). The trunk was taken on to detailed route, since
the insertion and the spread between tile pins are figures that the clock checks judge and that
no later stage can mend, while setup and hold have the ECO.

Two faults of the trunk variant, found in these logs and kept in this run:

- The SLVT views were read before the tree's repair in ``flow/top/cts.tcl`` and were not marked
  don't-use there, so that repair used SLVT buffers (``input1160``, ``wire3643`` and others on
  the ``rst_n`` net). Commit ``891e5dd`` marks them don't-use once read.
- The padding that brings the top registers and the counters' gates to the tile registers'
  mean is a chain of single BUFx4 cells (13 in a row ahead of ``clock_top_gates``, the
  counters' gate branch), sized at SS only.

Detailed route, finish and ECO (trunk)
--------------------------------------

::

    make top-eco TILE_VIEWS=build/tile-views-r3 TOP_TILE_GDS=build/tile-views-r3/7_eco.gds \
      TOP_ECO_VIEWS=build/tile-views-r3 TOP_CLOCK_TRUNK=1 TOP_ROUTE_THREADS=14 TOP_DROUTE_END_ITER=1

Detailed route ran two passes at 14 threads: 27,977 violations after the first (52 minutes) and
3,218 after the second (59 minutes), against 26,759 and 3,604 on ``top-r3``; 2,912,195 um of wire
and 723,466 vias; peak 23.7 GB. By where they lie (``5_2_route.drc.rpt``): 1,403 in the tile row,
1,212 in the bank row and 603 in the north band. By layer after the second pass::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    159      0    444      0    206      0     42      0
    EOL                  0     22      0     20      0    105      0     43      0     14      0      5
    Metal Spacing        6     19      0     63      0    114      0     94      0     32      0      8
    Recheck              3     50      0     24      0      2      0      0      0      2      0      2
    Short                0     83      4    375      0    160      6     56      0    145      2      7
    eolKeepOut           0    129      0     67      0    384      0    177      0    129      0     15

The finish stage stopped first with DPL-0050 (no filler for the SLVT implant, which the trunk's
cells bring); with the SLVT fillers added (``flow/top/finish.tcl``, commit ``d455f0b``, copied
into the run's checkout of ``203acc9`` alone so that no earlier stage restarted) it placed
1,838,742 fillers. So this run is commit ``203acc9`` with the ``finish.tcl`` of ``d455f0b``; a
rebuild from ``d455f0b`` also takes the don't-use line of ``891e5dd`` and so a different repair
after the tree.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, TNS (ps)
     - hold WNS, TNS at FF (ps)
     - clock at SS (ps)
   * - finish, extracted
     - -117.1, -18,953
     - -33.1, -1,477
     - tile registers 506.1 to 528.7 (tile pins 22.6 ps apart); top registers 457.7 to 552.2;
       SRAM pins 472.0 to 501.1
   * - ECO by threshold voltage, extracted again
     - -117.1, -5,020
     - -32.3, -1,278
     - unchanged

The ECO took 2,182 cells to SLVT in its first round and found none more in its second, and
took 51 cells on hold paths to RVT (5 kept for setup). The worst setup paths are the stage-3
links between tiles (``gen_tile[7].tile/s3_in_flit[152]``, -117.1 ps); the worst hold paths are
the port inputs into the tiles (``req_addr`` into ``gen_tile[4]`` and ``gen_tile[5]``, -33.1 ps
at FF). The latter follow from the padding: sized at SS, it brings the top registers to the
tile registers' mean there (511.3 against 506 to 529 ps), but at FF the top registers' mean is
311.6 ps against 346 to 368 ps at the tiles, and the port budgets count from the registers' mean
arrival, so a port input reaches a tile up to 55 ps before that tile's clock. Padding with the
tiles' own mix of cells, or to both corners, is the change that this points to; it was not tried.

Project checks and sign-off
---------------------------

On ``7_eco``: scan shift at the top 83 passed, 0 failed (1,937 scan flops, the 32 tile chains
through the top); ``make wells-top`` 0 of 4,273 n-wells untied, ``make wells-top-bad`` 1,416 as
it must; flat timing in ``runs/levels-r4.rst``, power in ``runs/power-r4.rst``.

``signoff run signoff/monrovia.toml -j 11 --record`` started at 22:29 on this layout (build
linked as ``build/monrovia``); its console lines up to the close of the round are in
``top-r4-signoff.txt``. Passed: lock, size, structure, design, equiv, bench, coverage, gatesim,
rtl, mutants, crossings, placement, grid, power, macros, parasitics, corners. What fails::

    OPEN  lvs          5 of 7 items passed, 2569 s
            fail wells: 1392 n-wells reach no tap (fill every row): ...
            fail shorts: 166 shorts: VDD to VSS to _00044_ to _00307_, ...
    OPEN  drc          3 of 14 items passed, 3728 s
            fail rule/M4.S.2: 70 of 'Min. horizontal spacing between M4 : 40nm' ...
            fail rule/V4.S.1-2-3: 154 of 'Min. spacing between V4 : 33nm' ...
            fail rule/V6.S.1-2-3: 21 of 'Min. spacing between V6 : 45nm' ... (in the grid's via arrays, give add_pdn_connect a wider -cut_pitch)
    OPEN  ir           0 of 2 items passed, 5251 s
            fail drop/VDD: 3.1683 % (at most 1.8), 22.2 mV at link_6955 (436.644, 255.15)
            fail drop/VSS: 3.4183 % (at most 1.8), 23.9 mV at link_3569 (457.596, 254.88)
    OPEN  electrical   10 of 19 items passed, 5762 s
            fail slew/func/SS: 113 pins over; worst link_4893/A 0.4724 ns (at most 0.32), link_7017/A 0.412 ns (at most 0.32)
    OPEN  slack        58 of 63 items passed, 5762 s
            fail setup/func/SS: -0.11713 ns (at least 0), gen_tile[3].tile/s3_out_flit[152] to gen_tile[7].tile/s3_in_flit[152]; 183 of 16636 endpoints miss
            fail hold/func/FF: -0.013836 ns (at least 0), req_addr[69] to gen_tile[5].tile/req_addr[9]; 40 of 16627 endpoints miss

The ``lvs`` wells item, tried again with signoff 1.6d, still counts only the top's own tap
cells (its ``tool:`` row). The slew margin at global route took the slew misses at SS from 153
to 113, not to none: the worst input now reads 472 ps, on a link repeater whose route the
detailed router lengthened; the cause on each was not examined. The drc note on V6 points at
the grid's via arrays; its 21 markers lie in the bank row near the centre, as most of the
others, and were not traced to the grid or the router. Hold at the sign-off command's FF corner
(-13.8 ps, 40 endpoints) is smaller than the flow's figure (-32.3 ps), on the same port inputs.
When the round closed, 98 minutes in, the run had not reported ``routing``, ``clocks``, ``sdc``,
``constrained``, ``exceptions`` and ``levels``, and had no verdict.
