Power of the three workloads on top-r21 (run power-r9)
======================================================

Run ``power-r9`` ran the bench's full-load, partial and idle phases on a gate-level simulation of
both levels and reported power at TT with extracted parasitics at both levels, as ``power-r8``
did: the top of run ``top-r21`` after the routing ECO's second round (``9_eco_reroute.v``,
``9_eco_reroute.spef``) and the tile of ``tile-r10`` (``7_eco.v``, ``7_eco.spef``). Command::

    make power-workloads TOP_FINAL=9_eco_reroute POWER_BUILD=build/power-r9

From its summary (``build/power-r9/summary.txt``)::

    power at TT (mW)                  full   partial      idle
    standard cells                 177.171    58.604     7.341
      internal                      85.870    31.069     3.222
      switching                     90.455    26.572     3.117
      leakage                        0.845     0.963     1.001
      tiles                        128.953    44.427     4.170
      top                           48.218    14.176     3.171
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
     - ``power-r8`` (``top-r19``, ``tile-r10``)
     - ``power-r9`` (``top-r21``, ``tile-r10``)
   * - standard cells, full load
     - 177.118
     - 177.171
   * - tiles / top, full load
     - 128.950 / 48.168
     - 128.953 / 48.218
   * - partial, share of full load
     - 58.553, 33.1%
     - 58.604, 33.1%
   * - idle, share of full load
     - 7.286, 4.1%
     - 7.341, 4.1%

Both ratios pass. The top's share rose by 0.05 mW at full load and idle, with the round's 173 hold
buffers, 4 pin buffers and flavour swaps.
