Monrovia-SPX integration
========================

Monrovia-SPX is a hard block of the compute core, built in ASAP7 with signals on M1 to M7 and its
power mesh on M8 and M9. One block is placed in each compute core. This note gives what the block needs from the chip around it and what is
handed over. The pins and registers are specified in the interface manual. Figures marked "planned"
have not been measured on a routed block yet.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - outline
     - 939.17 x 270.44 um (run top-r14), from a tile of 103.896 x 100.440 um. The plan's first
       outline was 844 x 250 um.
   * - north edge
     - the eight requester ports, 2,176 pins on M5, port p above tile p from west to east
   * - south edge
     - ``clk`` at the centre, the AHB-Lite pins and ``hclk``, ``hresetn`` west of it, ``rst_n``,
       ``test_mode``, ``scan_en`` and the scan chains east of it, 190 pins on M5
   * - east and west edges
     - no pins
   * - routing over the block
     - None. M1 to M7 are the block's signal layers, and M8 and M9 carry its supply.

The requester units should sit north of the block, because each port has 380 ps outside the block
in each direction and its pins lie over the tile that serves it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - requirement
   * - ``clk``
     - 0.943 ns (1.06 GHz)
     - The core clock of the requesters. Its tree inside the block is at most 595 ps from the
       pin to any register or SRAM clock pin at SS with 5% late derate (planned 480 ps nominal).
       The requester port budgets count from the mean arrival at the block's registers, so the
       chip's tree must bring the requesters' registers to that same arrival.
   * - ``hclk``
     - 2.0 ns (500 MHz)
     - The AHB-Lite fabric clock, asynchronous to ``clk``. The AHB-Lite pins have 900 ps outside
       the block in each direction.
   * - both, in scan shift
     - 10 ns (100 MHz)
     - Both pins are driven by the tester. Inputs and outputs have 40% of the period outside the
       block.

The setup uncertainty is 30 ps on ``clk`` and 40 ps on ``hclk``, and the hold uncertainty 8 ps.
Clock insertion, skew and the mean register arrival are not measured yet.

Resets and their order
----------------------

``rst_n`` may be asserted at any time, and ``req_ready`` and ``rsp_valid`` fall with it. It may be
released at any time, because the release is synchronised inside the block. The core is reset by
clock edges, so ``clk`` must run while ``rst_n`` is low and after it, or the core keeps its state.
``hresetn`` must be asserted and released on ``hclk`` edges, as AHB-Lite delivers it, and ``hclk``
must run during it.

No order between the two resets is required, and either may be asserted alone at any time. After
``rst_n`` the ports stay closed until the core has fetched the AHB-Lite configuration, so ``hclk``
must run and ``hresetn`` must be high before any port can accept. At power-up both resets are
asserted.

Test
----

``test_mode`` and ``scan_en`` are held at 0 in functional use. For scan, ``test_mode`` is 1 and
bypasses the ``rst_n`` synchroniser, and ``scan_en`` is 1 during shift and opens every clock gate.

.. list-table:: Scan chains
   :header-rows: 1

   * - chains
     - domain
     - contents
   * - 0 to 31
     - ``clk``
     - tile i owns chains 4i to 4i+3
   * - 32, 33
     - ``clk``
     - the top's core-clock flops
   * - 34
     - ``hclk``
     - the AHB-Lite slave and the ``hclk`` side of the crossings

Every chain stays in one clock domain, and no chain ends on a synchroniser's first stage. The
sixteen SRAMs are black boxes to scan and are tested by the block's own memory BIST, started over
AHB-Lite. Chain lengths come from scan insertion and are not measured yet.

Power
-----

The block needs bumps at 50 um pitch over its whole area, VDD and VSS alternating, landing on its
M9 mesh, with the bump centres 25 um in from the block's south edge so that two bump rows lie over
the tile row. A tile then sees one or two bumps of each rail. The static drop limit is 3% of the supply on
each rail at 1.25 times full-load power, which is 2.4% at full load, 1.8% from the bumps to the
tile pins and the top's cells and 0.6% inside a tile. The supply is 0.7 V at the typical corner,
0.63 V at SS and 0.77 V at FF.

.. list-table:: Power reports (none measured yet)
   :header-rows: 1

   * - workload
     - traffic
     - limit
   * - full load
     - every port one access a cycle, half reads, transposed-tile addresses, each SRAM at 3 mW
     - reference
   * - partial
     - two ports at full rate
     - standard-cell power at most 40% of full load
   * - idle
     - both clocks running, no requests, tiles asleep
     - standard-cell power at most 15% of full load, no SRAM enabled

Timing views
------------

.. list-table::
   :header-rows: 1

   * - corner
     - Liberty
     - checked
   * - SS, 0.63 V, 100 C
     - kit's SS cell views, SRAM at its typical view with a 10% derate
     - setup and hold in ``func``, ``shift`` and ``bist``, with 5% OCV
   * - FF, 0.77 V, 0 C
     - kit's FF cell views, SRAM at its typical view with a 10% derate
     - hold in every mode, with 5% OCV
   * - TT, 0.7 V, 25 C
     - kit's TT cell views
     - power and IR

The memory ``fakeram_256x128`` has a typical view only, so every path to or from an SRAM pin is an
estimate at SS and FF.

Hand-off files
--------------

``make views`` builds the hand-off files from the signed-off databases:

.. list-table::
   :header-rows: 1

   * - view
     - levels
     - use
   * - GDS
     - ``monrovia``, ``monrovia_tile``
     - layout. The SRAMs are references to ``fakeram_256x128``, which has no layout in the kit.
   * - LEF
     - ``monrovia``, ``monrovia_tile``
     - abstract for placement and routing of the chip
   * - Liberty, SS, TT and FF
     - ``monrovia``, ``monrovia_tile``
     - timing model at each corner
   * - netlist
     - ``monrovia``, ``monrovia_tile``
     - gate-level Verilog after routing, with scan
   * - SPEF
     - ``monrovia``, ``monrovia_tile``
     - extracted parasitics (the kit has one RC set)
   * - SDC
     - ``monrovia``, ``monrovia_tile``
     - constraints by mode (``func``, ``shift`` and, at the top, ``bist``)

Power and IR reports for idle, partial and full load come with these views.
