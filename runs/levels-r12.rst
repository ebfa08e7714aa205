Flat timing and SLVT share across both levels on top-r23 (run levels-r12)
=========================================================================

Run ``levels-r12`` timed the whole block flat in ``sta``, one corner a session, in func mode: the
top of run ``top-r23`` after its last stage, the ECO by threshold voltage at a 25 ps margin
(``11_eco_vt.v``, ``11_eco_vt.spef``), and the tile of ``tile-r10`` (``7_eco.v``, ``7_eco.spef``)
read into each of the eight instances, as in ``levels-r11``. Commands (the SS and FF runs end on
their failing results)::

    make levels-flat-ss TOP_FINAL=11_eco_vt LEVELS_BUILD=build/levels-r12
    make levels-flat-ff TOP_FINAL=11_eco_vt LEVELS_BUILD=build/levels-r12
    make levels-slvt TOP_FINAL=11_eco_vt LEVELS_BUILD=build/levels-r12

From the reports (``flat_SS_func.txt``, ``flat_FF_func.txt``, ``slvt.txt``)::

    flat SS func setup fail wns_ps -86.8 tns_ps -14505.1 failing_endpoints 816 from gen_tile[4].tile/r1_out_flit[58]$_DFF_P_/QN to gen_tile[0].tile/return_stage1.cross_arriving_flit[58]$_DFF_P_/D
    flat SS func hold pass wns_ps 8.1 tns_ps 0.0 failing_endpoints 0
    flat SS func insertion fail insertion_ps 629.1 limit_ps 595.0 at gen_tile[2].tile/return_stage1.cross_arriving_flit[115]$_DFF_P_/CLK
    flat SS func tile 0 late_ps 605.2 early_ps 479.5
    flat SS func tile 2 late_ps 629.1 early_ps 500.5
    flat SS func tile 3 late_ps 623.7 early_ps 495.8
    flat SS func skew fail skew_ps 149.3 limit_ps 100.0 latest_ps 629.1 ... earliest_ps 471.7 earliest gen_tile[6].tile/request_stage2.straight_queue.g_entry[1].stored[98]$_DFF_P_/CLK common_credit_ps 8.1 common_pin clock_trunk/Y
    flat FF func hold fail wns_ps -0.1 tns_ps -0.1 failing_endpoints 1 from req_addr[32] to gen_tile[2].tile/front_end.head_flit[132]$_DFF_P_/D
    flat FF func insertion not_judged insertion_ps 447.8
    flat FF func skew not_judged skew_ps 125.6 limit_ps 100.0
    slvt both_levels cells 348413 slvt 34439 lvt 114414 rvt 199560
    slvt share_pct 9.88 limit_pct 25 pass

.. list-table::
   :header-rows: 1

   * - figure
     - ``levels-r8`` (``top-r18``, ``tile-r9``)
     - ``levels-r11`` (``top-r22``, ``tile-r10``)
     - ``levels-r12`` (``top-r23``, ``tile-r10``)
   * - setup WNS / TNS at SS (ps), failing endpoints
     - -99.8 / -32,630, 1,811
     - -99.3 / -25,714, 1,528
     - -86.8 / -14,505, 816
   * - hold WNS at SS / FF (ps)
     - +4.8 / -2.3 (4 endpoints)
     - +8.1 / +1.6
     - +8.1 / -0.1 (1 endpoint)
   * - clock insertion from ``clk`` at SS (ps, limit 595)
     - 611.3
     - 629.1
     - 629.1, at the same register of tile 2
   * - skew across all tiles at SS / FF (ps, limit 100)
     - 151.7 / 113.2
     - 149.3 / 125.6
     - 149.3 / 125.6
   * - SLVT share of both levels
     - 9.87% of 348,841 cells
     - 9.79% of 348,413 cells
     - 9.88% of 348,413 cells

The 348 cells that the 25 ps margin took to SLVT (321 more than ``top-r22``'s 27) took the worst
flat setup from -99.3 to -86.8 ps and halved the failing endpoints; the worst is now a return
stage-1 link from tile 4 into tile 0, where sign-off's worst path also ends. The clock is
unchanged: no clock cell changed flavour, so insertion and skew are those of ``levels-r11``, set
by the clock pins of tiles 2 and 3 (``runs/top-r23.rst``). Hold at FF fell from +1.6 to -0.1 ps
on one endpoint, a port input into tile 2 (``req_addr[32]``), the path on which ``levels-r11``
read its worst hold (``req_addr[26]``, +1.6 ps); the flow's own timing, with the tile's views,
reads +3.2 ps at FF on the top after the ECO. Which swapped cells sit on that path was not read.
It stays above ``levels-r8``'s -2.3 ps. Shift mode is not timed flat (see the README's open
items).
