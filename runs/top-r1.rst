Top: clock tree and global route on the routed tile's interim views
===================================================================

Run ``top-r1`` (``make top-route TOP_BUILD=build/top-r1 TILE_VIEWS=build/tile-interim-views``,
commit ``cf3d283`` for the RTL) took the top with the hash copies and the three repeater strips
through synthesis, floorplan, grid, placement, the clock tree and global route with repair. Its
tile views were interim: the LEF of ``tile-p2``, whose pins are the routed tile's, and the
Liberty of the routed tile ``tile-r1`` at SS, TT and FF, since ``tile-r2`` was still routing when
the run started. Those views have the same ports and about 197 ps of insertion at SS.

Clock tree. ``flow/top/cts.tcl`` builds the tree with LVT buffers and resizes the top's clock
gates in LVT (the tile gates to ``ICGx5``, the counters' to ``ICGx2``). The SRAM clock pins are
joined after the tree to their BIST multiplexers' leaf nets, and the eight port synchronisers get
a net of their own from a buffer at the clock pin, buffered after the tree. Trials of the stage
on the placed top of ``top-g6`` decided these: with the placed tile's views (280 ps of insertion
and a clock pin loaded by every unbuffered register) the registers came out at 750 ps at SS;
with the port synchronisers inside the balance every branch was padded to 740 ps; with the tile
gates at the root on a net of their own the tiles came out about 60 ps later than with the gates
where placement put them.

From the logs::

    top cells: 12016 of its own (plan 15,000), 48 macros
    placed cells of the top: 25699, of them repeaters: 11208
    worst slack max 0.28
    cts: after repair: slow, 1870 top registers on clk, 545.0 to 631.5 ps, mean 590.0 ps
    cts: after repair: slow, tile registers (clk pin and 196.99183250000002 ps inside): 566.2, 543.3, 556.9, 584.1, 572.8, 546.4, 549.9, 572.1
    Total         23697091       5069283           21.39%             6 / 11 / 2275

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - other
   * - placement (wires on M4 and M5, ideal clocks)
     - +0.3
     - not timed
     - 25,699 cells, 43% of the core
   * - clock tree, after repair
     - -52.1 (``req_valid`` into tiles 5 and 6, stage-3 links)
     - +2.2
     - 1,930 hold buffers; tile registers 543 to 584 ps, SRAM pins 573 to 636 ps, top registers
       545 to 632 ps at SS (midway between early and late)
   * - global route, before repair
     - -165.7
     - -2.8
     - overflow 2,275 (M3 940, M5 469, M7 376, M6 246, M2 149, M4 95)
   * - global route, after repair
     - -109.7 (return-1 links into tile 1)
     - +5.2
     - 634 cells resized, 29 buffers, 12 hold buffers

The clock's insertion misses the specification's 595 ps: the SRAM pins reach 644 ps and the
tile registers 592 ps at SS before the 5% late derate. The tree builder balances each tile pin
plus its view's insertion against the top's registers and pads the near branches to the farthest
with delay buffers. The tile registers' mean arrivals differ by 41 ps between tiles, against 20
planned between tile pins.

Global route with three rounds of rip-up took about 30 minutes, and the incremental route after
repair over 35 minutes, most of it in rounds after the router had given up the clock nets'
non-default rule in the channels. Detailed routing was started after it; its result is not in this
record.

Scan shift of the top after its tree (``make scan-shift-top SCAN_TOP_DB=build/top-r1/4_cts.odb``,
with the routed tile of ``tile-r2`` as the tiles' netlist) passed 83 of 83: the top's chains 32
and 33 (926 flops each, ``clk``) and 34 (85 flops, ``hclk``), and the 32 tile chains through
their top buffers::

    PASS chain32 returns its pattern after 926 cycles
    PASS chain34 returns its pattern after 85 cycles, inverted
    83 passed, 0 failed
