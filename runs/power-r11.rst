Power of the three workloads on top-r23 (run power-r11)
=======================================================

Run ``power-r11`` ran the bench's full-load, partial and idle phases on a gate-level simulation of
both levels and reported power at TT with extracted parasitics at both levels, as ``power-r10``
did: the top of run ``top-r23`` after its last stage, the ECO by threshold voltage at a 25 ps
margin (``11_eco_vt.v``, ``11_eco_vt.spef``), and the tile of ``tile-r10`` (``7_eco.v``,
``7_eco.spef``). Command::

    make power-workloads TOP_FINAL=11_eco_vt POWER_BUILD=build/power-r11

From its summary (``build/power-r11/summary.txt``)::

    power at TT (mW)                  full   partial      idle
    standard cells                 177.460    58.672     7.352
      internal                      86.148    31.126     3.220
      switching                     90.457    26.572     3.117
      leakage                        0.855     0.974     1.015
      tiles                        128.953    44.428     4.170
      top                           48.506    14.245     3.182
    SRAM, 3 mW at 0.5 enables       48.000    12.000     0.000
    SRAM enables per cycle           8.000     2.000     0.000
    SRAM, Liberty view              47.776    47.773     2.062
    pins with activity (%)           99.98     99.98     99.98
    windows                              1         1        28
    cycles                            1000      1000       615
    PASS idle / full load standard-cell power 4.1% (at most 15%)
    PASS partial / full load standard-cell power 33.1% (at most 40%)

.. list-table::
   :header-rows: 1

   * - figure (mW at TT)
     - ``power-r10`` (``top-r22``, ``tile-r10``)
     - ``power-r11`` (``top-r23``, ``tile-r10``)
   * - standard cells, full load
     - 177.202
     - 177.460
   * - tiles / top, full load
     - 128.953 / 48.249
     - 128.953 / 48.506
   * - partial, share of full load
     - 58.609, 33.1%
     - 58.672, 33.1%
   * - idle, share of full load
     - 7.338, 4.1%
     - 7.352, 4.1%

Both ratios pass. The top's share rose by 0.26 mW at full load with the 321 cells more in SLVT
(348 against 27), mostly internal power (+0.25 mW), and its leakage by 0.01 mW; the tiles'
figures are unchanged.
