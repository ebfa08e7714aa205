Flat timing and SLVT share across both levels on top-r5 (run levels-r5)
=======================================================================

Run ``levels-r5`` (``make levels-flat-ss LEVELS_BUILD=build/levels-r5``, then ``make -k
levels-flat-ff levels-slvt LEVELS_BUILD=build/levels-r5``, commit ``68b4910``) timed the whole
block flat in ``sta``, one corner a session, in func mode: the top of run ``top-r5`` after its
ECO (``7_eco.v``, ``7_eco.spef``) and the tile of ``tile-r3`` (``7_eco.v``, ``7_eco.spef``) read
into each of the eight instances. The top carries the router's 1,233 violations of its sixth
pass (``runs/top-r5.rst``).

From the reports::

    flat SS func setup fail wns_ps -166.9 tns_ps -247304.1 failing_endpoints 4975 from gen_tile[5].tile/request_stage2.out_flit[145]$_DFF_P_/QN to gen_tile[1].tile/request_stage3.out_flit[0]$_DFF_P_/D
    flat SS func hold pass wns_ps 13.5 tns_ps 0.0 failing_endpoints 0
    flat SS func insertion fail insertion_ps 647.8 limit_ps 595.0 at counters.gen_counter[4].snapshot_q[25]$_DFF_P_/CLK
    flat SS func skew fail skew_ps 145.8 limit_ps 100.0 latest_ps 638.8 ... earliest_ps 485.1 ... common_credit_ps 7.8 common_pin clock_trunk/Y
    flat SS func skew_without_credit skew_ps 153.6
    flat FF func hold pass wns_ps 0.8 tns_ps 0.0 failing_endpoints 0
    flat FF func skew not_judged skew_ps 93.6 limit_ps 100.0
    slvt both_levels cells 321089 slvt 38891 lvt 101313 rvt 180885
    slvt share_pct 12.11 limit_pct 25 pass

.. list-table::
   :header-rows: 1

   * - figure
     - ``levels-r4``
     - ``levels-r5``
   * - setup WNS / TNS at SS (ps), failing endpoints
     - -151.4 / -258,387, 4,893
     - -166.9 / -247,304, 4,975 (stage-2 to stage-3 links across the tiles)
   * - hold WNS at SS / FF (ps)
     - +13.5 / +6.4
     - +13.5 / +0.8
   * - insertion from the ``clk`` pin, late-derated, at SS (ps)
     - 598.0 at a register in tile 5
     - 647.8 at a counter register of the top; 638.8 at a register in tile 5
   * - skew across the tiles' registers at SS (ps)
     - 142.5, 151.4 without the common-path credit
     - 145.8, 153.6 without it
   * - skew at FF (ps, not judged)
     - 91.5
     - 93.6
   * - SLVT share of both levels
     - 12.15% of 322,148 cells
     - 12.11% of 321,089 cells (limit 25%)

The clock reaches every register about 40 ps later than on ``top-r4``. Timed in OpenROAD on
each run's ``7_eco`` at SS, tile 3's clock pin reads 327.3 ps against 290.8 ps: the trunk's
first levels are slower (``clock_trunk_r_0`` 74.2 ps against 59.7 ps, ``clock_trunk_1_0``
69.7 ps against 45.1 ps), and their nets carry more M7 (``clock_trunk_r_0``'s output net 49.2 um
against 0.3 um, ``clock_trunk``'s 76.6 um against 43.7 um, read from the DEF). The trunk's
nets are routed with the rest, and on this run the horizontal runs at the SRAM row's height
climbed to M7 more often; the cause of those detours was not traced further. Per tile at SS, the
latest and earliest registers lie 617.4 / 485.1 ps (tile 6) to 638.8 / 504.1 ps (tile 5), so
the tile pins are 21 ps apart and each tile's own spread, about 133 ps derated, is most of the
skew, as before. The latest counter registers of the top come 9 ps after the latest tile
register, behind the counters' clock gates. Setup is 15.5 ps worse and TNS 11,000 ps better.
