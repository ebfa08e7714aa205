Flat timing and SLVT share across both levels on top-r19 (run levels-r9)
========================================================================

Run ``levels-r9`` timed the whole block flat in ``sta``, one corner a session, in func mode: the
top of run ``top-r19`` after its routing ECO (``8_eco_route.v``, ``8_eco_route.spef``) and the tile
of ``tile-r10`` (``7_eco.v``, ``7_eco.spef``), the tile that the flow builds beside the top, read
into each of the eight instances. The top itself was placed and routed against the released views
of ``tile-r9``, whose Liberty differs from that of ``tile-r10`` (``tile-r10.rst``). Commands (the
first stops on its failing result, so the others ran with ``-k``)::

    make levels-flat-ss LEVELS_BUILD=build/levels-r9
    make -k levels-flat-ff levels-slvt LEVELS_BUILD=build/levels-r9

From the reports (``flat_SS_func.txt``, ``flat_FF_func.txt``, ``slvt.txt``)::

    flat SS func setup fail wns_ps -102.1 tns_ps -31273.3 failing_endpoints 1483 from gen_tile[2].tile/request_stage2.out_flit[53]$_DFF_P_/QN to gen_tile[6].tile/request_stage3.cross_arriving_flit[53]$_DFF_P_/D
    flat SS func hold pass wns_ps 3.1 tns_ps 0.0 failing_endpoints 0
    flat SS func insertion fail insertion_ps 628.8 limit_ps 595.0 at gen_tile[2].tile/return_stage1.cross_arriving_flit[115]$_DFF_P_/CLK
    flat SS func skew fail skew_ps 167.3 limit_ps 100.0 latest_ps 628.8 ... earliest_ps 453.3 ... common_credit_ps 8.1 common_pin clock_trunk/Y
    flat SS func skew_without_credit skew_ps 175.4
    flat FF func hold fail wns_ps -13.0 tns_ps -548.7 failing_endpoints 141 from req_addr[32] to gen_tile[2].tile/front_end.head_flit[132]$_DFF_P_/D
    flat FF func insertion not_judged insertion_ps 447.5
    flat FF func skew not_judged skew_ps 132.2 limit_ps 100.0
    slvt both_levels cells 348236 slvt 34082 lvt 114439 rvt 199715
    slvt share_pct 9.79 limit_pct 25 pass

.. list-table::
   :header-rows: 1

   * - figure
     - ``levels-r8`` (``top-r18``, ``tile-r9``)
     - ``levels-r9`` (``top-r19``, ``tile-r10``)
   * - setup WNS / TNS at SS (ps), failing endpoints
     - -99.8 / -32,630, 1,811
     - -102.1 / -31,273, 1,483
   * - hold WNS at SS / FF (ps)
     - +4.8 / -2.3 (4 endpoints)
     - +3.1 / -13.0 (141 endpoints, the port inputs into tile 2)
   * - clock insertion from ``clk`` at SS (ps, limit 595)
     - 611.3
     - 628.8, at a register of tile 2
   * - skew across all tiles at SS / FF (ps, limit 100)
     - 151.7 / 113.2
     - 167.3 / 132.2
   * - each tile's registers at SS, latest / earliest (ps)
     - 572.3 to 611.3 / 451.5 to 486.6
     - 575.5 to 628.8 / 453.3 to 500.2
   * - SLVT share of both levels
     - 9.87% of 348,841 cells
     - 9.79% of 348,236 cells

The worst flat setup is still at the stage-3 link registers inside the receiving tile, from the
sending tile's stage-2 output register across the top's links. Insertion and skew grew against
``levels-r8``. Tiles 2 and 3 now carry the latest registers (623 to 629 ps at SS against 576 ps
in tiles 6 and 7), and the latest register of every tile is again a return stage-1 link register,
about 125 ps after the tile's earliest. The flat hold miss at FF sits at the port inputs into tile
2, where the flow's own timing after the routing ECO also read -8.8 ps. The two changes from
``levels-r8`` were not taken apart: the top's layout (``top-r19``) and the tile's netlist
(``tile-r10`` in place of ``tile-r9``). Shift mode is not timed flat (see the README's open
items).
