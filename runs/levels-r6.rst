Flat timing and SLVT share across both levels on top-r9 (run levels-r6)
=======================================================================

Run ``levels-r6`` (``make levels-flat-ss``, then ``make levels-flat-ff`` and ``make levels-slvt``,
at commit ``fab1f0b``, each with the default ``build/levels``) timed the whole block flat in
``sta``, one corner a session, in func mode: the top of run ``top-r9`` after its ECO
(``7_eco.v``, ``7_eco.spef``; ``build/monrovia`` pointed at that run's build folder) and the
tile of ``tile-r5`` (``7_eco.v``, ``7_eco.spef``) read into each of the eight instances. The top
carries the router's 538 violations of its eighth pass (``runs/top-r8.rst``).

From the reports::

    flat SS func setup fail wns_ps -153.4 tns_ps -233699.0 failing_endpoints 4984 from gen_tile[5].tile/request_stage2.out_flit[145]$_DFF_P_/QN to gen_tile[1].tile/request_stage3.out_flit[0]$_DFF_P_/D
    flat SS func hold pass wns_ps 13.5 tns_ps 0.0 failing_endpoints 0
    flat SS func insertion pass insertion_ps 592.8 limit_ps 595.0 at counters.gen_counter[4].snapshot_q[25]$_DFF_P_/CLK
    flat SS func skew fail skew_ps 140.1 limit_ps 100.0 latest_ps 592.1 ... earliest_ps 444.1 ... common_credit_ps 7.9 common_pin clock_trunk/Y
    flat SS func skew_without_credit skew_ps 148.0
    flat FF func hold fail wns_ps -0.0 tns_ps 0.0 failing_endpoints 0 from counters.gen_counter[12].snapshot_q[26]$_DFF_P_/QN to counters.gen_counter[13].snapshot_q[16]$_DFF_P_/SI
    flat FF func skew not_judged skew_ps 89.9 limit_ps 100.0
    slvt both_levels cells 320703 slvt 38782 lvt 101256 rvt 180665
    slvt share_pct 12.09 limit_pct 25 pass

.. list-table::
   :header-rows: 1

   * - figure
     - ``levels-r5``
     - ``levels-r6``
   * - setup WNS / TNS at SS (ps), failing endpoints
     - -166.9 / -247,304, 4,975
     - -153.4 / -233,699, 4,984
   * - hold WNS at SS / FF (ps)
     - +13.5 / +0.8
     - +13.5 / -0.0 (a miss under 0.05 ps; the report counts no endpoint below zero at its 0.1 ps rounding)
   * - clock insertion from ``clk`` at SS (ps, limit 595)
     - 647.8
     - 592.8, at a counter register of the top
   * - skew across all tiles at SS (ps, limit 100)
     - 145.8
     - 140.1 (148.0 without the common-path credit); 89.9 at FF
   * - each tile's registers at SS, latest to earliest (ps)
     - not listed
     - 571.5 to 592.1 latest, 444.1 to 462.9 earliest
   * - SLVT share of both levels
     - 12.11%
     - 12.09% of 320,703 cells

Insertion meets its limit for the first time, by 2.2 ps, 55 ps below ``levels-r5``; where the
55 ps came from was not traced. Skew still fails: inside each tile the registers spread over about 128 ps
at SS (the latest in ``request_stage1``, the earliest in ``request_stage3``), which is most of
it, against 25 ps that the plan gives a tile. Setup fails on the same stage-3 links across tiles
as before.
