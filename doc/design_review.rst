Monrovia-SPX design review
==========================

Before design work the plan was reviewed by readers who had no part in it and had only the
requirements and the plan. They worked concrete cases through it and recomputed its budgets.
Findings 1 to 11 come from that review and findings 12 to 15 from a second reading of the plan.
Each was fixed in the plan before the specification was written, and each is covered by a
testbench run (named by its plusarg), a model or a flow run.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - finding
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - With bank b under tile b>>1, a transposed-tile access sends ports p and p^1 to one stage-1
       output. About half the node outputs carry traffic and the block reaches about 76 GB/s
       instead of 136.
     - serious
     - Bank b lies under tile ``b[2:0]``. The stages resolve ``b[0]``, ``b[1]``, ``b[2]`` and
       ``b[3]`` picks the bank controller.
     - ``+test=workload``, which prints the throughput and checks that all eight stage outputs
       carry traffic
   * - 2
     - A replay queue fed from stage 2 on is not in age order, so a read can be granted ahead of
       an earlier write of the same port to the same address and return old data.
     - serious
     - No flit is granted while an earlier flit from the same input is queued. Each input has its
       own first-in first-out queue.
     - node pipeline model (``make model``), ``+test=hotspot`` (write then read of one address
       from one port under hot-spot load)
   * - 3
     - BIST started over AHB-Lite on a sleeping block runs with the SRAM clocks stopped. Every
       March write is lost and all sixteen banks fail.
     - serious
     - BIST running or pending is a wake condition and holds the block awake.
     - ``+test=bist``, started with the tiles asleep
   * - 4
     - With ``hresetn`` released through a synchroniser, a write in the first cycle after the
       release completes with OKAY while the slave is still in reset, and is lost.
     - serious
     - ``hresetn`` is the synchronous reset of the ``hclk`` domain as it arrives, timed as an
       AHB-Lite input.
     - ``+test=ahb`` (write and read in the first cycle after ``hresetn``)
   * - 5
     - ``rst_n`` alone resets the core's copy of ``HASH`` and ``PORT_EN`` while the AHB-Lite
       registers keep theirs. Disabled ports accept and addresses map to other banks.
     - moderate
     - After its reset the core asks for the configuration and keeps the ports stopped until it
       has applied it.
     - ``+test=core_reset`` (non-default configuration, ``rst_n`` in mid-traffic, reads of data
       written before)
   * - 6
     - ``rst_n`` falls between edges while ``req_valid`` is high. The registered ``req_ready``
       stays high until the next edge, and a request is accepted in reset and never answered.
     - moderate
     - ``req_ready`` and ``rsp_valid`` are gated at the block outputs by the asynchronously
       asserted reset.
     - ``+test=core_reset`` (``rst_n`` between edges with requests valid)
   * - 7
     - With all of ``s2_``, ``s3_``, ``r1_``, ``r2_`` on one tile edge, two tiles face one channel
       and 2,400 wires turn through 770 vertical tracks (156%).
     - serious
     - ``r1_`` and ``r2_`` move to the stage-1 edge. A strip of about 2 um along each east and west
       tile edge is kept free of cells, M3 and M5, giving about 980 tracks for at most 678 wires.
     - top global route at first placement, with its congestion map (runs ``top-g3`` to
       ``top-g8``)
   * - 8
     - Four stage-3 pairs (2,432 wires) cross the centre, and a 40 um north band gives about 2,245
       tracks at 70%. The outline width was added wrongly (8 x 88 + 9 x 12 is 812 um, not 808).
       The 4,800 link wires need 7,000 to 12,000 repeaters that no budget held.
     - serious
     - North band 52 um, tile 92 um, outline 844 x 250 um. The M6 power shapes over the SRAMs are
       counted, and the repeaters are in the top's cell budget.
     - top global route at first placement and the top's placed cell count (runs ``top-g3`` to
       ``top-g8``). The tile grew to 103.9 x 100.4 um and the band to 64 um, so the outline is
       939.17 x 270.44 um.
   * - 9
     - The skew budget ignored OCV. About 520 ps of unshared path at 5% late and 5% early adds
       52 ps to 70 ps of nominal spread, 122 ps against 100.
     - serious
     - Insertion 200 + 280 ps nominal (504 ps derated) and a nominal spread of 20 ps between tile
       pins and 25 ps inside a tile, with 44 ps of derate and 11 ps to spare. SRAM clocks are
       outside the skew figure and inside the insertion limit.
     - flat timing at SS (derated insertion and skew over every register of the eight tiles),
       run ``levels-r12``, which misses both limits: insertion 629.1 ps against 595 ps and skew
       149.3 ps against 100 ps
   * - 10
     - About 7,000 scan flops and 18,000 other cells need at least 4,150 um\ :sup:`2`, which puts
       an 88 um tile at 54 to 57%.
     - moderate
     - The tile was planned at 92 x 92 um and is sized from its synthesised cell area at 52%. The
       specification's register count (7,886 flops) makes it about 99 x 96 um if the other cells
       reach 18,000.
     - tile placement run ``tile-p1``, utilisation from the floorplan check (53.7% on a die of
       98.28 x 95.04 um)
   * - 11
     - A port input arrives 380 ps after the mean register clock. A wake flop clocked at the root,
       about 440 ps early, misses the next edge.
     - moderate
     - The wake flops that sample ``req_valid`` are clocked with the tile registers' latency.
     - ``+test=wake`` for function, top timing at SS after clock tree synthesis (run ``top-r1``)
       and the sign-off of ``top-r23`` for the path
   * - 12
     - The asynchronously asserted reset, used as a synchronous reset of core flops, can change
       the SRAM pins between edges and corrupt a word.
     - serious
     - The asynchronous reset only gates the port outputs. Two plain flops make the core's
       synchronous reset, so that its assertion and release are both timed to ``clk``.
     - ``+test=core_reset``, sign-off crossings check
   * - 13
     - The tile clocks are stopped while the core is in reset, so the tiles never clear.
     - serious
     - Reset is a wake condition, and the core reset is held for 8 cycles with the clocks running.
     - ``+test=wake`` (``rst_n`` on a sleeping block)
   * - 14
     - Transposed tiles with a 32-word pitch run at half rate or worse under every hash of the
       plan, because ports p and p^1 need the same ``b[0]``.
     - serious
     - ``HASH`` 1 to 6 select the row shifted right by 0 to 5, which covers pitches of 16 to 512
       words.
     - ``+test=stride``
   * - 15
     - ``hresetn`` alone changes the configuration value while the core is capturing it, and the
       core applies a mixture of old and reset values.
     - serious
     - The core keeps a synchronised copy of ``hresetn`` and discards a value if ``hresetn`` was
       low from its capture until four cycles after it. The reset values follow.
     - ``+test=cfg_race``

The review did not cover the static IR figures (the kit gives M8 and M9 no resistance), hold at
FF away from the SRAM pins, AHB-Lite and scan-shift timing, BIST routing, or the age field's width
against the longest hot-spot wait. The specification's Known limits section lists what follows
from these.
