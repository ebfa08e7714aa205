Power of the three workloads: development run
=============================================

Run ``power-d1`` (``make -f flow/power/power.mk power-workloads`` with development inputs) ran
the bench's full-load, partial and idle phases on a gate-level simulation of both levels and
reported power at TT. Its inputs were not final: the top's netlist came from the first trial of
the top's clock-tree stage (run ``top-r0``, before the hash copy registers, with the placed tile's
views), without wire parasitics (``POWER_NO_TOP_SPEF=1``); the tile's netlist and parasitics were
those of ``tile-r2``. The simulation is Verilator's, two-state and without delays, so glitches are
not counted; the windows are found at the pins (``tb/spx_power_window.sv``).

From its summary::

    power at TT (mW)                  full   partial      idle
    standard cells                 116.690    41.404     6.932
      tiles                        101.965    33.942     4.272
      top                           14.725     7.463     2.660
    SRAM, 3 mW at 0.5 enables       48.000    12.000     0.000
    pins with activity (%)           99.98     99.98     99.98
    PASS idle / full load standard-cell power 5.9% (at most 15%)
    PASS partial / full load standard-cell power 35.5% (at most 40%)

The full-load window is 1,000 cycles of ``+test=workload`` with every port requesting, the
partial window 1,000 cycles of ``+test=wake`` with exactly two ports, and idle 618 cycles in 28
windows of ``+test=wake`` with no request and every tile clock stopped. The SRAMs are counted at
3 mW each in proportion to their enables (eight a cycle at full load, two in partial, none in
idle), and are left out of both ratios. In idle the tiles still draw 4.3 mW, most of it in the
front ends and input buffers, since the bench keeps changing the address and data inputs while
no request is made. 224 pins of 78 top instances whose names hold a ``/`` are not annotated.

The Verilator build took 23 minutes and the three workloads 17 more. The figures for the routed
top, with its parasitics, are not measured; the partial ratio has 4.5 points of margin, and the
top's wires will add switching power to both full and partial load.
