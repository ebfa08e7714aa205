Flat timing and SLVT share across both levels on top-r21 (run levels-r10)
=========================================================================

Run ``levels-r10`` timed the whole block flat in ``sta``, one corner a session, in func mode: the
top of run ``top-r21`` after the second round of its routing ECO (``9_eco_reroute.v``,
``9_eco_reroute.spef``) and the tile of ``tile-r10`` (``7_eco.v``, ``7_eco.spef``) read into each
of the eight instances, as in ``levels-r9``. Commands (the SS run ends on its failing result)::

    make levels-flat-ss TOP_FINAL=9_eco_reroute LEVELS_BUILD=build/levels-r10
    make levels-flat-ff TOP_FINAL=9_eco_reroute LEVELS_BUILD=build/levels-r10
    make levels-slvt TOP_FINAL=9_eco_reroute LEVELS_BUILD=build/levels-r10

From the reports (``flat_SS_func.txt``, ``flat_FF_func.txt``, ``slvt.txt``)::

    flat SS func setup fail wns_ps -99.4 tns_ps -28587.7 failing_endpoints 1511 from gen_tile[5].tile/r1_out_flit[35]$_DFF_P_/QN to gen_tile[1].tile/return_stage1.cross_arriving_flit[35]$_DFF_P_/D
    flat SS func hold pass wns_ps 8.1 tns_ps 0.0 failing_endpoints 0
    flat SS func insertion fail insertion_ps 629.1 limit_ps 595.0 at gen_tile[2].tile/return_stage1.cross_arriving_flit[115]$_DFF_P_/CLK
    flat SS func skew fail skew_ps 157.0 limit_ps 100.0 latest_ps 629.1 ... earliest_ps 464.0 earliest gen_tile[6].tile/... common_credit_ps 8.1 common_pin clock_trunk/Y
    flat SS func skew_without_credit skew_ps 165.1
    flat FF func hold pass wns_ps 0.5 tns_ps 0.0 failing_endpoints 0 from req_addr[26] to gen_tile[2].tile/front_end.spare_flit[138]$_DFF_P_/D
    flat FF func insertion not_judged insertion_ps 447.8
    flat FF func skew not_judged skew_ps 128.3 limit_ps 100.0
    slvt both_levels cells 348413 slvt 34092 lvt 114443 rvt 199878
    slvt share_pct 9.78 limit_pct 25 pass

.. list-table::
   :header-rows: 1

   * - figure
     - ``levels-r8`` (``top-r18``, ``tile-r9``)
     - ``levels-r9`` (``top-r19``, ``tile-r10``)
     - ``levels-r10`` (``top-r21``, ``tile-r10``)
   * - setup WNS / TNS at SS (ps), failing endpoints
     - -99.8 / -32,630, 1,811
     - -102.1 / -31,273, 1,483
     - -99.4 / -28,588, 1,511
   * - hold WNS at SS / FF (ps)
     - +4.8 / -2.3 (4 endpoints)
     - +3.1 / -13.0 (141 endpoints)
     - +8.1 / +0.5
   * - clock insertion from ``clk`` at SS (ps, limit 595)
     - 611.3
     - 628.8
     - 629.1, at the same register of tile 2
   * - skew across all tiles at SS / FF (ps, limit 100)
     - 151.7 / 113.2
     - 167.3 / 132.2
     - 157.0 / 128.3
   * - SLVT share of both levels
     - 9.87% of 348,841 cells
     - 9.79% of 348,236 cells
     - 9.78% of 348,413 cells

Against ``levels-r9`` the round's hold repair cleared the flat hold miss at the port inputs into
tile 2, and its LVT gates took the earliest registers (tile 6) from 453.3 to 464.0 ps at SS, which
cut the skew by 10.3 ps. The latest register is the same return stage-1 link register of tile 2,
which the round does not move. The worst flat setup moved to a return stage-1 link path from tile
5 into tile 1, and the stage-3 links into tile 6 no longer lead. Insertion and skew still fail the
limits and stay worse than ``levels-r8``'s. Shift mode is not timed flat (see the README's open
items).
