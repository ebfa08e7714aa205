Power of the three workloads: the top with its clock trunk (run power-r4)
=========================================================================

Run ``power-r4`` (``make power-workloads POWER_BUILD=build/power-r4``, commit ``d455f0b``) ran
the bench's full-load, partial and idle phases on a gate-level simulation of both levels and
reported power at TT with extracted parasitics at both levels: the top of run ``top-r4`` after
its ECO (``7_eco.v``, ``7_eco.spef``) and the tile of ``tile-r3`` (``7_eco.v``, ``7_eco.spef``).
The windows are those of ``power-r3``. From its summary::

    power at TT (mW)                  full   partial      idle
    standard cells                 164.133    51.484     7.762
      internal                      78.106    25.946     3.371
      switching                     85.166    24.530     3.337
      leakage                        0.861     1.008     1.054
      tiles                        116.032    37.052     4.287
      top                           48.100    14.432     3.475
    SRAM, 3 mW at 0.5 enables       48.000    12.000     0.000
    pins with activity (%)           99.98     99.98     99.98
    PASS idle / full load standard-cell power 4.7% (at most 15%)
    PASS partial / full load standard-cell power 31.4% (at most 40%)

Against ``power-r3`` the top's full-load power fell from 48.4 to 48.1 mW, and its idle power from
3.98 to 3.48 mW; the top differs in its clock tree (the trunk), its views and its route, whose
shares were not measured apart. The tiles' power is 0.7 mW lower at full load with the same
tile netlist; what moved it (the slews the top drives into the tiles' pins, or the simulated
activity) was not measured.
