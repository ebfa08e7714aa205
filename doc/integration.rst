Monrovia-SPX integration
========================

Monrovia-SPX is a hard block of the compute core, built in ASAP7 with signals on M1 to M7 and its
power mesh on M8 and M9. One block is placed in each compute core. This note gives what the block needs from the chip around it and what is
handed over. The pins and registers are specified in the interface manual.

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
     - The core clock of the requesters. The requester port budgets count from the mean arrival
       at the block's registers, so the chip's tree must bring the requesters' registers to that
       same arrival (table below).
   * - ``hclk``
     - 2.0 ns (500 MHz), up to 4.0 ns
     - The AHB-Lite fabric clock, asynchronous to ``clk``. The AHB-Lite pins have 900 ps outside
       the block in each direction.
   * - both, in scan shift
     - 10 ns (100 MHz)
     - Both pins are driven by the tester. Inputs and outputs have 40% of the period outside the
       block.

The setup uncertainty is 30 ps on ``clk`` and 40 ps on ``hclk``, and the hold uncertainty 8 ps.
``hclk`` may stop between AHB-Lite transfers, and a register action on its way completes once
``hclk`` runs again. It must not stop from a write of ``BIST_CTRL`` until ``STATUS`` reads
``BIST_BUSY`` 0, because the AHB-Lite slave withdraws a BIST request on a core reset only while
``hclk`` runs, and a request left standing starts a March after the reset. The requester ports need
``hclk`` only for the configuration fetch after ``rst_n``, and after an ``hresetn`` that meets a
configuration value while the core takes it.

The ``clk`` tree of the handed-over layout (run ``top-r23``, flat timing run ``levels-r12``) measures as
follows. Insertion and skew are taken with 5% late and early derate over every register of the
eight tiles, and the mean arrival is taken midway between early and late over the top's own
registers.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - limit
   * - insertion, pin to the latest tile register
     - 629.1 ps
     - 447.8 ps
     - 595 ps at SS
   * - skew across the tiles' registers
     - 149.3 ps
     - 125.6 ps
     - 100 ps
   * - mean register arrival
     - 542.0 ps
     - 371.6 ps
     - none

Both limits are missed on this layout, and the chip's skew budget must allow for the measured
skew until they are met.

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
AHB-Lite. On the handed-over layout (run ``top-r23``) each tile chain holds 2,276 or 2,277 flops,
chains 32 and 33 hold 927 flops each and chain 34 holds 91 flops. A shift through every chain of
the layout's netlists passed there (83 of 83 checks).

Power
-----

The block needs bumps at 50 um pitch over its whole area, VDD and VSS alternating, landing on its
M9 mesh, with the bump centres 25 um in from the block's south edge so that two bump rows lie over
the tile row. A tile then sees one or two bumps of each rail. The static drop limit is 3% of the supply on
each rail at 1.25 times full-load power, which is 2.4% at full load, 1.8% from the bumps to the
tile pins and the top's cells and 0.6% inside a tile. The supply is 0.7 V at the typical corner,
0.63 V at SS and 0.77 V at FF.

.. list-table:: Power at TT with extracted parasitics (run ``power-r11`` on ``top-r23``)
   :header-rows: 1

   * - workload
     - traffic
     - standard-cell power
     - limit
   * - full load
     - every port one access a cycle, half reads, transposed-tile addresses, each SRAM at 3 mW
     - 177.5 mW, with 48 mW of SRAM
     - reference
   * - partial
     - two ports at full rate
     - 58.7 mW (33.1%), with 12 mW of SRAM
     - standard-cell power at most 40% of full load
   * - idle
     - both clocks running, no requests, tiles asleep
     - 7.4 mW (4.1%), no SRAM enabled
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
