Flat timing and SLVT share across both levels on top-r18 (run levels-r8)
========================================================================

Run ``levels-r8`` timed the whole block flat in ``sta``, one corner a session, in func mode, on
the link-register RTL: the top of run ``top-r18`` after its routing ECO (``8_eco_route.v``,
``8_eco_route.spef``) and the tile of ``tile-r9`` (``7_eco.v``, ``7_eco.spef``) read into each
of the eight instances. Commands (commit ``ec297c7``; the first stops on its failing result, so
the others ran with ``-k``)::

    make levels-flat-ss LEVELS_BUILD=build/levels-r8 LEVELS_TOP_NETLIST=build/top-r18/8_eco_route.v LEVELS_TOP_SPEF=build/top-r18/8_eco_route.spef
    make -k levels-flat-ff levels-slvt (same variables)

From the reports (``flat_SS_func.txt``, ``flat_FF_func.txt``, ``slvt.txt``)::

    flat SS func setup fail wns_ps -99.8 tns_ps -32630.4 failing_endpoints 1811 from gen_tile[5].tile/request_stage2.out_flit[53]$_DFF_P_/QN to gen_tile[1].tile/request_stage3.cross_arriving_flit[53]$_DFF_P_/D
    flat SS func hold pass wns_ps 4.8 tns_ps 0.0 failing_endpoints 0
    flat SS func insertion fail insertion_ps 611.3 limit_ps 595.0 at gen_tile[7].tile/return_stage1.cross_arriving_flit[115]$_DFF_P_/CLK
    flat SS func skew fail skew_ps 151.7 limit_ps 100.0 latest_ps 611.3 ... earliest_ps 451.5 ... common_credit_ps 8.1 common_pin clock_trunk/Y
    flat SS func skew_without_credit skew_ps 159.8
    flat FF func hold fail wns_ps -2.3 tns_ps -5.8 failing_endpoints 4 from req_addr[92] to gen_tile[7].tile/front_end.head_flit[132]$_DFF_P_/D
    flat FF func insertion not_judged insertion_ps 428.8
    flat FF func skew not_judged skew_ps 113.2 limit_ps 100.0
    slvt both_levels cells 348841 slvt 34416 lvt 114378 rvt 200047
    slvt share_pct 9.87 limit_pct 25 pass

.. list-table::
   :header-rows: 1

   * - figure
     - ``levels-r7`` (``top-r11``, before the link registers)
     - ``levels-r8`` (``top-r18``)
   * - setup WNS / TNS at SS (ps), failing endpoints
     - -136.3 / -243,891, 5,134
     - -99.8 / -32,630, 1,811
   * - hold WNS at SS / FF (ps)
     - +13.5 / +2.8
     - +4.8 / -2.3 (4 endpoints, from the ``req_addr`` inputs into tile 7)
   * - clock insertion from ``clk`` at SS (ps, limit 595)
     - 595.3
     - 611.3, at a register of tile 7
   * - skew across all tiles at SS (ps, limit 100)
     - 134.9 (83.7 at FF)
     - 151.7 (159.8 without the common-path credit; 113.2 at FF)
   * - each tile's registers at SS, latest / earliest (ps)
     - 580.5 to 595.3 / 452.4 to 465.1
     - 572.3 to 611.3 / 451.5 to 486.6
   * - SLVT share of both levels
     - 12.09% of 320,718 cells
     - 9.87% of 348,841 cells

The worst flat setup now ends at the stage-3 link registers (``cross_arriving_flit``) inside the
receiving tile, from the sending tile's stage-2 output register across the top's links; the
sign-off command's own figure on the same layout, from the tile's view, is in ``top-r18.rst``.
Insertion and skew both got worse than on ``levels-r7``: the latest register of every tile is a
return stage-1 link register, 120 to 125 ps after the tile's earliest register at SS, and tiles 6
and 7 sit about 35 ps later than tiles 0 and 1 on the top's trunk. The flat hold miss at FF is
4 endpoints at the port inputs into tile 7's front end, 2.3 ps short; the sign-off command, which
times the tile from its view, is in ``top-r18.rst``. Shift mode is not timed flat (see the
README's open items).
