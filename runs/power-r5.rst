Power of the three workloads on top-r5 (run power-r5)
=====================================================

Run ``power-r5`` (``make power-workloads POWER_BUILD=build/power-r5``, commit ``68b4910``) ran
the bench's full-load, partial and idle phases on a gate-level simulation of both levels and
reported power at TT with extracted parasitics at both levels: the top of run ``top-r5`` after
its ECO (``7_eco.v``, ``7_eco.spef``) and the tile of ``tile-r3`` (``7_eco.v``, ``7_eco.spef``).
From its summary::

    power at TT (mW)                  full   partial      idle
    standard cells                 164.741    51.404     7.467
      internal                      78.417    25.863     3.172
      switching                     85.455    24.524     3.228
      leakage                        0.868     1.018     1.067
      tiles                        116.364    37.108     4.287
      top                           48.377    14.296     3.181
    SRAM, 3 mW at 0.5 enables       48.000    12.000     0.000
    pins with activity (%)           99.98     99.98     99.98
    PASS idle / full load standard-cell power 4.5% (at most 15%)
    PASS partial / full load standard-cell power 31.2% (at most 40%)

Against ``power-r4`` the top's full-load power rose from 48.1 to 48.4 mW and its idle power fell
from 3.48 to 3.18 mW; the two tops differ in the clock tree's branches, the supply straps and
the route, whose shares were not measured apart.
