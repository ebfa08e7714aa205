Power of the three workloads on top-r11 (run power-r6)
======================================================

Run ``power-r6`` (``make power-workloads POWER_BUILD=build/power-r6``, on commit ``c9852a6`` with
the top's last stage ``8_eco_route``) ran the bench's full-load, partial and idle phases on a
gate-level simulation of both levels and reported power at TT with extracted parasitics at both
levels: the top of run ``top-r11`` (``8_eco_route.v``, ``8_eco_route.spef``) and the tile of
``tile-r3`` (``7_eco.v``, ``7_eco.spef``). From its summary::

    power at TT (mW)                  full   partial      idle
    standard cells                 164.296    51.227     7.392
      internal                      78.094    25.756     3.136
      switching                     85.336    24.457     3.193
      leakage                        0.866     1.015     1.064
      tiles                        116.282    37.097     4.287
      top                           48.014    14.130     3.105
    SRAM, 3 mW at 0.5 enables       48.000    12.000     0.000
    pins with activity (%)           99.98     99.98     99.98
    PASS idle / full load standard-cell power 4.5% (at most 15%)
    PASS partial / full load standard-cell power 31.2% (at most 40%)

Against ``power-r5`` (on ``top-r5``) the top's full-load power fell from 48.4 to 48.0 mW and the
ratios are unchanged. The layout of ``top-r12`` (``9_eco_links``) was not measured by this run.
