Flat timing and SLVT share across both levels: the top with its clock trunk (run levels-r4)
==========================================================================================

Run ``levels-r4`` (``make levels-flat-ss LEVELS_BUILD=build/levels-r4``, then ``make -k
levels-flat-ff levels-slvt LEVELS_BUILD=build/levels-r4``, commit ``d455f0b``) timed the whole
block flat in ``sta``, one corner a session, in func mode: the top of run ``top-r4`` after its
ECO (``7_eco.v``, ``7_eco.spef``; the trunk of ``TOP_CLOCK_TRUNK=1``, built on the routed
tile's views) and the tile of ``tile-r3`` (``7_eco.v``, ``7_eco.spef``) read into each of the
eight instances. The top carries the router's 3,218 violations of its second pass
(``runs/top-r4.rst``).

From the reports::

    flat SS func setup fail wns_ps -151.4 tns_ps -258386.6 failing_endpoints 4893 from gen_tile[3].tile/request_stage2.out_flit[152]$_DFF_P_/QN to gen_tile[7].tile/request_stage3.out_flit[0]$_DFF_P_/D
    flat SS func hold pass wns_ps 13.5 tns_ps 0.0 failing_endpoints 0
    flat SS func insertion fail insertion_ps 598.0 limit_ps 595.0 at gen_tile[5].tile/request_stage1.cross_queue.g_entry[1].stored[90]$_DFF_P_/CLK
    flat SS func skew fail skew_ps 142.5 limit_ps 100.0 latest_ps 598.0 ... earliest_ps 446.6 ... common_credit_ps 8.9 common_pin clock_trunk/Y
    flat SS func skew_without_credit skew_ps 151.4
    flat FF func hold pass wns_ps 6.4 tns_ps 0.0 failing_endpoints 0
    flat FF func skew not_judged skew_ps 91.5 limit_ps 100.0
    slvt both_levels cells 322148 slvt 39127 lvt 101041 rvt 181980
    slvt share_pct 12.15 limit_pct 25 pass

.. list-table::
   :header-rows: 1

   * - figure
     - ``levels-r3`` (builder's tree, clocked tile's views)
     - ``levels-r4`` (trunk, routed tile's views)
   * - setup WNS / TNS at SS (ps), failing endpoints
     - -134.5 / -225,234, 4,628
     - -151.4 / -258,387, 4,893 (stage-2 to stage-3 links across the tiles)
   * - hold WNS at SS (ps)
     - -2.7, 2 endpoints
     - +13.5
   * - hold WNS at FF (ps)
     - -42.7, 1,519 endpoints
     - +6.4
   * - insertion from the ``clk`` pin, late-derated, at SS (ps)
     - 757.8 at an SRAM clock pin (limit 595)
     - 598.0 at a register in tile 5
   * - skew across the tiles' registers at SS (ps)
     - 185.9, 194.6 without the common-path credit
     - 142.5, 151.4 without it
   * - skew at FF (ps, not judged)
     - 106.4
     - 91.5
   * - SLVT share of both levels
     - 12.02% of 321,707 cells
     - 12.15% of 322,148 cells (limit 25%)

Per tile at SS, the latest and earliest register (late and early, derated) lie 575.2 / 447.7 ps
(tile 0) to 598.0 / 468.4 ps (tile 5): each tile's own spread, about 128 ps derated, is most of
the skew, and the tile pins differ by 24 ps. Hold passes at both corners now that the top was
built on the routed tile's views. Setup is 17 ps worse than ``levels-r3``, on the same kind of
path (stage-2 to stage-3 links between tiles four places apart).
