Top: second round of the routing ECO, ended after its 23rd pass (run top-r21)
===============================================================================

Run ``top-r21`` is the second round of the routing ECO (``9_eco_reroute``, ``runs/top-r20.rst``)
on ``top-r19``'s ``8_eco_route`` once more, with one change: the round's detailed route ends after
its 23rd pass (``TOP_REROUTE_END_ITER=22``, now the flow's default), the last pass that ``top-r20``
completed before its 24th stopped on DRT-1231 at a tile pin. Nothing else changed: the same
database, SPEF, router report, tile views, scripts and 14 threads.

Run
---

Command::

    make top-eco-reroute

Every stage before ``9_eco_reroute`` was skipped on its stamp. The stage took 3 hours 58 minutes,
its GDS included. The round repeated ``top-r20`` exactly: the log's repair figures are the same
(14 of 22 slew drivers to SLVT, 173 hold buffers, 4 pin buffers, worst slack -1.76 ps and +5.04
ps with the changed nets timed without wire, 1,868 nets routed again), and each of the 22 reports
that the router wrote after its passes (``9_eco_reroute.drc.rpt-N.rpt``) is byte for byte the one
of ``top-r20``. Violations after each pass: 4,336, 1,131, 1,044, 748, 653, 636, 614, 585, 546,
533, 421, 392, 381, 374, 338, 327, 242, 297, 202, 192, 181, 180, 179. The 179 that remain are
those that ``runs/top-r20.rst`` read by position: 157 within 3 um of a tile's east or west edge
and 22 over the tiles, none elsewhere. ``top-r18`` kept 157.

From ``9_eco_reroute.log``, the flow's own timing on the round's extracted wires (both corners in
one session, the released tile views)::

    eco-route: extracted: slow, tile registers (clk pin and 215.2278225 ps inside): 536.4, 533.9, 560.3, 555.3, 535.0, 532.7, 520.9, 520.5
    eco-route: extracted: fast, tile registers (clk pin and 136.3251575 ps inside): 377.9, 377.5, 401.2, 396.4, 371.3, 369.4, 358.5, 356.5
    worst slack max -19.42
    tns max -19.42
    worst slack min 3.25
    gen_tile[6].tile/s3_in_flit[107] (monrovia_tile) 1270.1 1289.6  -19.4 (VIOLATED)
    gen_tile[6].tile/s3_in_flit[16] (monrovia_tile) 1267.6 1267.1    0.5 (MET)

Hold passes at FF in the flow's timing (+3.25 ps; -8.77 ps on ``top-r19``). Setup misses on one
endpoint only, by 19.4 ps, and the next passes by 0.5 ps. An ``sta``-only session on the round's
database and SPEF (slow corner) read that path: tile 2's ``s3_out_flit[107]`` through the link
repeaters ``link_3516``, ``link_3517`` and ``link_3518`` into tile 6. ``link_3517`` and
``link_3518`` take 199.6 and 164.4 ps, against 175.3 and 142.1 ps for the repeaters of the next
path (``s3_in_flit[16]``), and the tile pin sees a slew of 179.8 ps, which raises the view's setup
time to 62.4 ps. The round routed all three nets of that chain again (their wiring in the DEF
differs from ``8_eco_route``'s). How the new wires differ, and why those nets were in the round's
list, was not read.

The project's own scripts on this layout, with ``TOP_FINAL=9_eco_reroute`` on make's command line::

    make wells-top                           wells: 4353 n-wells, 0 reach no tap
    make scan-shift-top                      83 passed, 0 failed
    make top-picture-route                   runs/top-r21.png
    flat timing and power                    runs levels-r10 and power-r9

``make fourstate`` reads the RTL only, which this run did not change, and was not run again.

Flat timing (``levels-r10``) reads setup -99.4 ps at SS, hold +8.1 ps at SS and +0.5 ps at FF,
insertion 629.1 ps and skew 157.0 ps at SS.

The sign-off command's ``lvs`` group alone, on this layout's GDS, took 25 minutes::

    signoff run signoff/monrovia.toml -D top_final=9_eco_reroute --only lvs -j 4 --out build/signoff/lvs-r21
    OPEN  lvs          5 of 7 items passed, 1534 s
            fail wells: 1472 n-wells reach no tap (fill every row): 875.244,180.774 um, ... and 1467 more
            fail shorts: 1 shorts: VDD to VSS to link_10408_net to link_1952_net

One short is left, against 12 on ``top-r19`` and 1 on ``top-r18``. The wells item still counts
the rows inside the tiles as untied (its ``tool:`` row stands; ``make wells-top`` finds every
n-well tied). No other group of the sign-off command was run on this layout.

Against the figures of ``top-r18``
----------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-r18``
     - ``top-r19``
     - ``top-r21``
   * - router violations after the routing ECO
     - 157 (41 passes)
     - 615 (7 passes)
     - 179 (7 and 23 passes)
   * - hold at FF, flow's timing after the ECO (ps)
     - +8.99
     - -8.77
     - +3.25
   * - setup at SS, flow's timing after the ECO (ps)
     - -19.38
     - -9.18
     - -19.42, one endpoint
   * - flat setup at SS / hold at FF (ps)
     - -99.8 / -2.3
     - -102.1 / -13.0
     - -99.4 / +0.5
   * - flat insertion / skew at SS (ps)
     - 611.3 / 151.7
     - 628.8 / 167.3
     - 629.1 / 157.0
   * - shorts in ``lvs``
     - 1
     - 12
     - 1

Flat setup and flat hold are now no worse than ``top-r18``'s. The router's violations (179
against 157) and flat insertion and skew are still worse. Insertion is set at a return stage-1
link register of tile 2, whose clock pin the first round moved later (392.7 to 401.0 ps at FF)
and which this round does not change; the gates of tiles 4 to 7 took those tiles 11 ps later at
SS, which cut the skew from 167.3 to 157.0 ps.

Not done
--------

- The sign-off run on this layout (about two and a half hours here): its hold and setup at every
  corner and mode, slew pins, ``routing``, ``drc`` and ``clocks``. The flow's last stage
  (``TOP_FINAL``) and ``make signoff`` therefore stay at ``8_eco_route``, and the figures of the
  handed-over layout stay ``top-r19``'s.
- The setup miss on ``gen_tile[6].tile/s3_in_flit[107]`` has no repair: a repeater or a sizing on
  that chain is an ECO on the routed database with another detailed route.
- DRT-1231 at a tile pin is not answered; the round ends before the pass that met it.
