Flat timing across both levels: development run
===============================================

Run ``levels-d1`` (``make levels-flat-ss levels-flat-ff`` with ``LEVELS_TOP_NETLIST`` and
``LEVELS_TOP_SPEF`` set) timed the whole block flat in ``sta``, one corner a session, in func
mode: the top's netlist after its clock tree in run ``top-r1``, with parasitics estimated from
its placement on M4 and M5 (``estimate_parasitics -placement``, not an extraction), and the routed
tile of ``tile-r2`` with its extracted SPEF read into each of the eight instances. The top has no
routed netlist, so these figures are not sign-off figures; the top's wires are estimated, and its
clock tree has not been through global-route repair.

From the reports::

    flat SS func setup fail wns_ps -115.0 tns_ps -121179.9 failing_endpoints 3195 from gen_tile[3].tile/request_stage2.out_flit[152]$_DFF_P_/QN to gen_tile[7].tile/request_stage3.cross_queue.g_entry[0].entry_gate.gate/ENA
    flat SS func hold pass wns_ps 14.1 tns_ps 0.0 failing_endpoints 0
    flat SS func insertion fail insertion_ps 678.2 limit_ps 595.0 at gen_bank[4].sram.macro/clk
    flat SS func skew fail skew_ps 159.8 limit_ps 100.0 latest_ps 674.2 ... earliest_ps 504.8
    flat FF func hold fail wns_ps -11.0 tns_ps -133.4 failing_endpoints 36 from gen_tile[3].tile/bank_ctrl1.bank_addr[5]$_DFF_P_/QN to gen_bank[11].sram.macro/addr_in[5]
    flat FF func skew not_judged skew_ps 93.3 limit_ps 100.0

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - setup WNS / TNS (ps), failing endpoints
     - -115.0 / -121,180, 3,195
     - +171.1 (not judged)
   * - hold WNS (ps), failing endpoints
     - +14.1, 0
     - -11.0, 36 (SRAM address and data pins)
   * - insertion from the ``clk`` pin, late-derated (ps)
     - 678.2 at an SRAM clock pin (limit 595)
     - 423.7 (not judged)
   * - skew across the tiles' registers (ps)
     - 159.8 (limit 100), 169.4 without the common-path credit
     - 93.3 (not judged)
   * - each tile's registers, early to late (ps)
     - 504.8 to 674.2; inside one tile 126 to 131
     - 309.7 to 407.8

Skew and insertion both miss. Inside each tile the registers spread by about 130 ps at SS once
the late and early derates are applied to their 520 to 670 ps paths: 41 ps of nominal spread
(``tile-r2``) and about 60 ps of derate on the unshared path, since the top's tree sits above
each tile's for 330 ps or more. Between tiles the mean arrivals differ by about 40 ps. The
specification budgets 20 ps between tile pins, 25 ps inside a tile and 44 ps of derate on 440 ps
of unshared path; every term is over. Setup fails on the links across the tiles, where the
flat view sees each tile's clock where the top's tree puts it rather than at the mean that the
tile's budgets assume. The FF hold misses are at the SRAM pins, whose clocks arrive later than
their tile's registers.

The shift mode was not run: with ``scan_en`` at 1, OpenSTA passes no rising edge through the
clock gates, and the script stops on it. Each corner took about 6 minutes at 4 threads.
