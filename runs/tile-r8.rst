Tile: slew and hold ECO on the routed tile (run tile-r8)
=======================================================

Run ``tile-r8`` is a new scripted stage, ``8_eco_repair`` (``flow/tile/eco_repair.tcl``), on the
layout of ``tile-r7`` (``7_eco``), for its 25 slew misses on one net and its hold miss of 0.46 ps
at FF::

    make -f flow/tile/tile.mk tile-eco-repair TILE_BUILD=build/tile-v3

It reads ``7_eco.spef`` at both corners, runs ``repair_design -slew_margin 10`` and hold repair
with a 5 ps margin, legalises the new cells around the locked ones, destroys the wires of every
net within 2 um of a changed cell and routes them again (``flow/tile/eco_common.tcl``, which
``flow/tile/eco.tcl`` now shares). From ``8_eco_repair.log``::

    eco_repair: start: 25 slew and 0 capacitance violations, worst slack max 8.11, min 1.41
    [INFO RSZ-0038] Inserted 4 buffers in 3 nets.
    [INFO RSZ-0032] Inserted 12 hold buffers.
    eco_repair: repaired: 0 slew and 0 capacitance violations, worst slack max 8.11, min 5.21
    eco: 16 cells changed, 2088 nets to route again
    [INFO DRT-0199]   Number of violations = 3768.      (first pass; 627 after the second)
    [ERROR DRT-1231] Pin request_stage2.cross_queue.g_entry\[1\].stored\[92\]$_DFF_P_/D does not have access point
    eco: no access at request_stage2.cross_queue.g_entry\[1\].stored\[92\]$_DFF_P_/D, 205 nets around it routed again
    [INFO DRT-0199]   Number of violations = 11845.     (first pass of the second attempt)

The repair itself closed both misses on the extracted parasitics (0 slew misses, hold +5.21 ps),
but the detailed route stopped in its third pass on two flops' data pins without an access
point. The retry routed 205 more nets, and its first pass left 11,845 violations, about as many
as the tile's own first pass (11,238). It was stopped at 40% of its second pass, 2 h 10 min after the
stage began, since at that pace it would not have ended in time for a sign-off in this
session. The stage therefore has no database; the tile's last stage stays ``7_eco``
(``TILE_FINAL``), whose views ``make tile-release`` wrote into ``views/monrovia_tile`` (the LEF
unchanged from ``tile-r6``, the three Liberty views new), and ``make tile-release-check`` and
``make tile-release-check-bad`` passed.

What the next attempt needs: a route that touches fewer nets (2,088 nets for 16 cells came from
the 2 um reach around each changed cell), and a retry that does not start the router's passes
again over the whole tile. Not run: sign-off on this stage.
