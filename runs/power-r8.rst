Power of the three workloads on top-r19 (run power-r8)
======================================================

Run ``power-r8`` ran the bench's full-load, partial and idle phases on a gate-level simulation of
both levels and reported power at TT with extracted parasitics at both levels: the top of run
``top-r19`` (``8_eco_route.v``, ``8_eco_route.spef``) and the tile of ``tile-r10`` (``7_eco.v``,
``7_eco.spef``), the tile that the flow builds beside the top. Command::

    make power-workloads POWER_BUILD=build/power-r8

From its summary (``build/power-r8/summary.txt``)::

    power at TT (mW)                  full   partial      idle
    standard cells                 177.118    58.553     7.286
      internal                      85.825    31.031     3.182
      switching                     90.448    26.559     3.102
      leakage                        0.845     0.963     1.001
      tiles                        128.950    44.427     4.170
      top                           48.168    14.127     3.116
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
     - ``power-r7`` (``top-r18``, ``tile-r9``)
     - ``power-r8`` (``top-r19``, ``tile-r10``)
   * - standard cells, full load
     - 177.002
     - 177.118
   * - tiles / top, full load
     - 129.118 / 47.883
     - 128.950 / 48.168
   * - partial, share of full load
     - 58.516, 33.1%
     - 58.553, 33.1%
   * - idle, share of full load
     - 7.272, 4.1%
     - 7.286, 4.1%

Both ratios pass, and the figures moved by less than 0.3 mW in each group. The layout of
``top-r19`` keeps 615 router violations after its routing ECO (``top-r19.rst``), whose wires are
in the extracted parasitics.
