Flat timing and SLVT share across both levels on top-r22 (run levels-r11)
=========================================================================

Run ``levels-r11`` timed the whole block flat in ``sta``, one corner a session, in func mode: the
top of run ``top-r22`` after its last stage, the ECO by threshold voltage (``11_eco_vt.v``,
``11_eco_vt.spef``), and the tile of ``tile-r10`` (``7_eco.v``, ``7_eco.spef``) read into each
of the eight instances, as in ``levels-r10``. Commands (the SS run ends on its failing result)::

    make levels-flat-ss TOP_FINAL=11_eco_vt LEVELS_BUILD=build/levels-r11
    make levels-flat-ff TOP_FINAL=11_eco_vt LEVELS_BUILD=build/levels-r11
    make levels-slvt TOP_FINAL=11_eco_vt LEVELS_BUILD=build/levels-r11

From the reports (``flat_SS_func.txt``, ``flat_FF_func.txt``, ``slvt.txt``)::

    flat SS func setup fail wns_ps -99.3 tns_ps -25714.3 failing_endpoints 1528 from gen_tile[5].tile/r1_out_flit[35]$_DFF_P_/QN to gen_tile[1].tile/return_stage1.cross_arriving_flit[35]$_DFF_P_/D
    flat SS func hold pass wns_ps 8.1 tns_ps 0.0 failing_endpoints 0
    flat SS func insertion fail insertion_ps 629.1 limit_ps 595.0 at gen_tile[2].tile/return_stage1.cross_arriving_flit[115]$_DFF_P_/CLK
    flat SS func skew fail skew_ps 149.3 limit_ps 100.0 latest_ps 629.1 ... earliest_ps 471.7 earliest gen_tile[6].tile/request_stage2.straight_queue.g_entry[1].stored[98]$_DFF_P_/CLK common_credit_ps 8.1 common_pin clock_trunk/Y
    flat SS func skew_without_credit skew_ps 157.4
    flat FF func hold pass wns_ps 1.6 tns_ps 0.0 failing_endpoints 0 from req_addr[26] to gen_tile[2].tile/front_end.spare_flit[138]$_DFF_P_/D
    flat FF func insertion not_judged insertion_ps 447.8
    flat FF func skew not_judged skew_ps 125.6 limit_ps 100.0
    slvt both_levels cells 348413 slvt 34118 lvt 114444 rvt 199851
    slvt share_pct 9.79 limit_pct 25 pass

.. list-table::
   :header-rows: 1

   * - figure
     - ``levels-r8`` (``top-r18``, ``tile-r9``)
     - ``levels-r10`` (``top-r21``, ``tile-r10``)
     - ``levels-r11`` (``top-r22``, ``tile-r10``)
   * - setup WNS / TNS at SS (ps), failing endpoints
     - -99.8 / -32,630, 1,811
     - -99.4 / -28,588, 1,511
     - -99.3 / -25,714, 1,528
   * - hold WNS at SS / FF (ps)
     - +4.8 / -2.3 (4 endpoints)
     - +8.1 / +0.5
     - +8.1 / +1.6
   * - clock insertion from ``clk`` at SS (ps, limit 595)
     - 611.3
     - 629.1
     - 629.1, at the same register of tile 2
   * - skew across all tiles at SS / FF (ps, limit 100)
     - 151.7 / 113.2
     - 157.0 / 128.3
     - 149.3 / 125.6
   * - SLVT share of both levels
     - 9.87% of 348,841 cells
     - 9.78% of 348,413 cells
     - 9.79% of 348,413 cells

The LVT trunk buffer of tiles 6 and 7 took their earliest register from 464.0 to 471.7 ps at SS,
which cut the skew by 7.7 ps to 149.3 ps, below ``levels-r8``'s 151.7 ps and still over the 100
ps limit; tile 6 still holds the earliest register. The latest register, and so the insertion, is
the same return stage-1 link register of tile 2, which no stage after the routing ECO's first
round moves. Flat setup and hold are no worse than ``levels-r8``'s. Why the hold at FF on the same
port path rose from +0.5 to +1.6 ps was not read. Shift mode is not timed flat (see the README's
open items).
