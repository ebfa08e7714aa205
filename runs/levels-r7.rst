Flat timing and SLVT share across both levels on top-r11 (run levels-r7)
========================================================================

Run ``levels-r7`` (``make levels-flat-ss LEVELS_BUILD=build/levels-r7``, then ``make -k
levels-flat-ff levels-slvt`` with the same folder, since the first stops on its failing result;
commit ``c9852a6``) timed the whole block flat in ``sta``, one corner a session, in func mode:
the top of run ``top-r11`` after its routing ECO (``8_eco_route.v``, ``8_eco_route.spef``;
``build/monrovia`` pointed at that run's build folder) and the tile of ``tile-r5`` (``7_eco.v``,
``7_eco.spef``) read into each of the eight instances.

From the reports::

    flat SS func setup fail wns_ps -136.3 tns_ps -243891.2 failing_endpoints 5134 from gen_tile[6].tile/request_stage2.out_flit[147]$_DFF_P_/QN to gen_tile[2].tile/request_stage3.out_flit[0]$_DFF_P_/D
    flat SS func hold pass wns_ps 13.5 tns_ps 0.0 failing_endpoints 0
    flat SS func insertion fail insertion_ps 595.3 limit_ps 595.0 at gen_tile[0].tile/request_stage1.cross_queue.g_entry[1].stored[90]$_DFF_P_/CLK
    flat SS func skew fail skew_ps 134.9 limit_ps 100.0 latest_ps 595.3 ... earliest_ps 452.4 ... common_credit_ps 7.9 common_pin clock_trunk/Y
    flat SS func skew_without_credit skew_ps 142.9
    flat FF func hold pass wns_ps 2.8 tns_ps 0.0 failing_endpoints 0 from counters.gen_counter[12].snapshot_q[21]$_DFF_P_/QN to counters.gen_counter[13].snapshot_q[27]$_DFF_P_/SI
    flat FF func skew not_judged skew_ps 83.7 limit_ps 100.0
    slvt both_levels cells 320718 slvt 38779 lvt 101269 rvt 180670
    slvt share_pct 12.09 limit_pct 25 pass

.. list-table::
   :header-rows: 1

   * - figure
     - ``levels-r6`` (``top-r9``)
     - ``levels-r7`` (``top-r11``)
   * - setup WNS / TNS at SS (ps), failing endpoints
     - -153.4 / -233,699, 4,984
     - -136.3 / -243,891, 5,134
   * - hold WNS at SS / FF (ps)
     - +13.5 / -0.0
     - +13.5 / +2.8
   * - clock insertion from ``clk`` at SS (ps, limit 595)
     - 592.8
     - 595.3, at a register of tile 0 (fails by 0.3 ps)
   * - skew across all tiles at SS (ps, limit 100)
     - 140.1
     - 134.9 (142.9 without the common-path credit); 83.7 at FF
   * - each tile's registers at SS, latest to earliest (ps)
     - 571.5 to 592.1 latest, 444.1 to 462.9 earliest
     - 580.5 to 595.3 latest, 452.4 to 465.1 earliest
   * - SLVT share of both levels
     - 12.09% of 320,703 cells
     - 12.09% of 320,718 cells

The routing ECO of ``top-r11`` put three clock cells of tiles 0 and 1 in LVT, which clocks those
tiles about 19 ps later: the worst flat setup improved by 17 ps (13 ps at sign-off), and
hold at FF now passes, but the latest register of tile 0 now lies 0.3 ps over the insertion
limit. Skew still fails, mostly from each tile's own spread of about 128 ps at SS. Flat setup
is about 50 ps worse than sign-off's hierarchical figure (-86.6 ps) on the same links; the flat
run reads each tile's own clock arrivals, where the tile's view gives one insertion, and the
difference was not taken apart further.
