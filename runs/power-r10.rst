Power of the three workloads on top-r22 (run power-r10)
=======================================================

Run ``power-r10`` ran the bench's full-load, partial and idle phases on a gate-level simulation of
both levels and reported power at TT with extracted parasitics at both levels, as ``power-r9``
did: the top of run ``top-r22`` after its last stage, the ECO by threshold voltage
(``11_eco_vt.v``, ``11_eco_vt.spef``), and the tile of ``tile-r10`` (``7_eco.v``,
``7_eco.spef``). Command::

    make power-workloads TOP_FINAL=11_eco_vt POWER_BUILD=build/power-r10

From its summary (``build/power-r10/summary.txt``)::

    power at TT (mW)                  full   partial      idle
    standard cells                 177.202    58.609     7.338
      internal                      85.900    31.073     3.218
      switching                     90.456    26.572     3.117
      leakage                        0.846     0.964     1.002
      tiles                        128.953    44.427     4.170
      top                           48.249    14.182     3.168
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
     - ``power-r9`` (``top-r21``, ``tile-r10``)
     - ``power-r10`` (``top-r22``, ``tile-r10``)
   * - standard cells, full load
     - 177.171
     - 177.202
   * - tiles / top, full load
     - 128.953 / 48.218
     - 128.953 / 48.249
   * - partial, share of full load
     - 58.604, 33.1%
     - 58.609, 33.1%
   * - idle, share of full load
     - 7.341, 4.1%
     - 7.338, 4.1%

Both ratios pass. The top's share rose by 0.03 mW at full load with the 27 cells that took their
SLVT twin and the trunk buffer that took its LVT twin; the tiles' figures are unchanged.
