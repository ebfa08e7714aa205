Top: clock flavour and threshold-voltage ECO on the second round's layout (run top-r22)
=======================================================================================

Run ``top-r22`` adds the top's last two stages on the routed and extracted database of
``top-r21`` (``9_eco_reroute``, ``runs/top-r21.rst``). Neither changes a wire: ASAP7's flavours
of a cell share one footprint and one pin layout.

- ``10_clock_vt`` (``flow/top/clock_vt.tcl``): ``clock_trunk_2_6``, the trunk buffer that drives
  only the clock gates of tiles 6 and 7, takes its LVT twin (``TOP_FINAL_CLOCK_VT``). The stage
  keeps the input's SPEF.
- ``11_eco_vt`` (``flow/top/eco_vt.tcl``, the script of ``7_eco``): the cells on the setup paths
  within 5 ps of missing at SS in the flow's timing take their SLVT twin
  (``TOP_FINAL_VT_MARGIN=5``), hold is checked at FF, and the parasitics are extracted again;
  then the GDS.

Command (every stage before ``10_clock_vt`` was skipped on its stamp)::

    make top-eco-vt-final

Both stages took 11 minutes, the GDS included. ``make signoff`` now runs this target, and
``TOP_FINAL`` is ``11_eco_vt``.

Why these stages
----------------

On ``top-r21`` the flow's timing missed setup on one stage-3 link from tile 2 into tile 6 by 19.4
ps, and flat timing put the earliest register of the clock tree in tile 6 (464.0 ps at SS) and
the latest in tile 2 (629.1 ps), a skew of 157.0 ps against 151.7 ps on ``top-r18``. Tiles 6 and
7 capture the stage-3 links from tiles 2 and 3, and launch the links back. Two variants were run
before the chosen one, each with the same scripts and a setting:

``top-r22a``, no clock cell swapped (``TOP_FINAL_CLOCK_VT=``, built as one stage)
    54 cells to SLVT; the flow's timing read setup +3.53 ps and hold +3.25 ps. Flat timing on it
    read setup -99.4 ps at SS, hold +0.5 ps at FF and skew 157.0 ps at SS: the clock is
    ``top-r21``'s. Its sign-off was started and stopped after its first groups.
``top-r22b``, the gates of tiles 6 and 7 in RVT (``gen_tile_gate[6].tile_gate.gate:R gen_tile_gate[7].tile_gate.gate:R``)
    Tiles 6 and 7 about 20 ps later at SS. Setup then missed by 21.4 ps on the links back out of
    tiles 6 and 7; 73 cells to SLVT left -7.92 ps with nothing left to swap. Flat timing read skew
    146.1 ps at SS and hold -1.0 ps at FF (``req_addr[33]`` into tile 2).
``top-r22``, ``clock_trunk_2_6`` in LVT
    Tiles 6 and 7 8.3 ps later at SS and 2.8 ps later at FF. Setup -11.70 ps before the swaps,
    27 cells to SLVT, then::

        eco: start: slow, tile registers (clk pin and 215.2278225 ps inside): 536.4, 533.9, 560.3, 555.3, 535.0, 532.7, 529.2, 528.7
        eco: start: fast, tile registers (clk pin and 136.3251575 ps inside): 377.9, 377.5, 401.2, 396.4, 371.3, 369.4, 361.3, 359.3
        eco: round 1, 9 setup endpoints below 5 ps, 27 cells to SLVT
        eco: 0 cells on hold paths to RVT, 0 kept for setup
        worst slack max 5.06
        worst slack min 3.23

The chosen variant keeps setup and hold in the flow's timing and takes the flat skew below
``top-r18``'s (``levels-r11``: 149.3 ps). ``clock_vt.tcl`` was seen to stop with an error on a
cell that drives no clock net (``link_3516:SL``) and on a flavour that the cell has already
(``clock_trunk_2_6:SL``).

Sign-off
--------

``signoff run signoff/monrovia.toml -D top_final=11_eco_vt -j 12 --record --out
build/signoff/monrovia-r22`` took 2 hours 37 minutes, beside the project's own scripts. Its console is in
``top-r22-signoff.txt``::

    SIGNOFF FAIL monrovia (not signed off): 22 passed; failed: routing, drc, slack, clocks, levels; open: lvs, electrical; not applicable: frozen, antenna, rebuilt, faults, record

- ``slack``: hold passes at FF in func, shift and bist, so the three pending hold rows of
  ``top-r19`` fail as rows with nothing under them and are removed. Setup misses by 12.1 ps at SS
  on 6 stage-3 link paths from tile 5 into tile 1 (``gen_tile[5].tile/s3_out_flit[32]`` to
  ``gen_tile[1].tile/s3_in_flit[32]``), in func and bist; ``top-r18`` missed by 12.5 ps. Those
  paths run through three RVT link repeaters (``link_7640`` to ``link_7642``) that the ECO left
  alone: the flow's timing read those paths at 5 ps or more, where sign-off, with its 5% derates,
  reads -12.1 ps. Where the two timings part on these paths was not read.
- ``electrical``: 119 pins over the slew limit at SS, 4 at TT and none at FF, in every mode, the
  worst at link repeater inputs (``link_4518/A`` 0.414 ns at SS); ``top-r18`` had 107 at SS.
- ``lvs``: 1 short (``VDD`` to ``VSS`` to ``link_10408_net`` to ``link_1952_net``), and the wells
  item's ``tool:`` row.
- ``drc``: the M5, M7, V5 and V6 spacing markers of ``top-r19`` are gone, so their four pending
  rows are removed. It fails on 11 M6 bends (``M6.AUX.3``) in the 527 windows that the deck ran,
  at the east edges of tiles 3 and 5 (6 on ``top-r18``, 32 on ``top-r19``).
- ``clocks``: port skew fails at FF in func and bist by 2.1 ps: port 3's reset synchroniser is
  49.2 ps from the mean of the 20 port registers (47.15 ps allowed), 2 of 20 over. ``top-r18``
  failed it at 50.0 ps and ``top-r19`` passed. An ``sta`` session on ``9_eco_reroute`` and
  ``11_eco_vt`` read the same clock arrival at FF at every reset synchroniser flop (port 3's
  322.4 ps), so these stages did not move them; which of the 20 registers moved the mean was not
  read.
- ``routing``: 10 rule items with 199 markers in all (73 M6 and 45 M4 shorts, the most) and 26
  shorts, all at the tiles' east and west edges or over the tiles; ``top-r18`` had 180 markers
  and 31 shorts, ``top-r19`` 657 and 61. The rows of ``top-r19``'s rule items are replaced by
  rows for ``top-r22``'s. Thirteen of the old rows had a key long enough to run into its reason
  with no space between (``rules/Lef58CutSpacingTable/V31`` for ``.../V3`` and a count of 1), so
  they never matched an item; the new file leaves two spaces after such a key.
- ``ir`` passes: 1.55% on VDD and 1.38% on VSS.
- ``levels`` fails: the tile's sign-off report (``build/signoff/monrovia_tile``, run on
  ``tile-r10``) predates a comment change in ``rtl/spx_mbist.sv``, which the tile's bench reads.
  The tile's sign-off was then run again on the same ``tile-r10`` build (``signoff run
  signoff/monrovia_tile.toml -j 8``, 23 minutes): ``SIGNOFF PASS monrovia_tile: 27 passed``, its
  recorded figures within their bounds. The ``levels`` group alone on the top then passed
  (``signoff run signoff/monrovia.toml --only levels --out build/signoff/levels-r22``: ``PASS
  levels 1 of 1 items passed``). ``make signoff`` runs the tile's sign-off before the top's, so a
  clean build does not meet this.

The project's own scripts on this layout, with ``TOP_FINAL=11_eco_vt`` (now the default)::

    make scan-shift-top                      83 passed, 0 failed
    make wells-top wells-top-bad             wells: 4353 n-wells, 0 reach no tap; 1496 with the tiles' taps cleared
    flat timing and power                    runs levels-r11 and power-r10

``make top-picture-route`` gave a picture byte for byte that of ``top-r21`` (``top-r21.png``):
no wire changed. ``make fourstate`` reads the RTL only, which this run did not change; it runs
in CI (``make ci``).

Against the figures of ``top-r18``
----------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-r18``
     - ``top-r19``
     - ``top-r22``
   * - hold at FF at sign-off, every mode
     - passes
     - -5.1 ps
     - passes
   * - setup at SS at sign-off (ps)
     - -12.5
     - -13.3
     - -12.1
   * - flat setup at SS / hold at FF (ps)
     - -99.8 / -2.3
     - -102.1 / -13.0
     - -99.3 / +1.6
   * - flat insertion / skew at SS (ps)
     - 611.3 / 151.7
     - 628.8 / 167.3
     - 629.1 / 149.3
   * - router violations after the routing ECO
     - 157 (41 passes)
     - 615 (7 passes)
     - 179 (7 and 23 passes)
   * - ``lvs`` shorts
     - 1
     - 12
     - 1
   * - slew pins over the limit at SS
     - 107
     - 123
     - 119

Hold at sign-off, setup, flat setup and hold, skew and the ``lvs`` shorts are now no worse than
``top-r18``'s. Three figures are still worse:

- Flat insertion, 629.1 against 611.3 ps: the latest register is a return stage-1 link register
  of tile 2, whose clock pin the routing ECO's first round moved 8 ps later at FF (``top-r19``).
  No flavour swap reaches it: tile 2's gate and the trunk above it are SLVT already.
- Router violations, 179 against 157: the second round ends after its 23rd pass, before the pass
  that stopped on DRT-1231 at a tile pin (``runs/top-r21.rst``).
- Slew pins at SS, 119 against 107: most are link repeater inputs driven straight from a tile
  output, which no swap at the top reaches.

A study: the margin for sign-off's derates (run top-r22c)
---------------------------------------------------------

The sign-off's setup miss runs through link repeaters that the ECO left in RVT, since the flow's
timing read those paths at 5 ps or more. Run ``top-r22c`` ran ``flow/top/eco_vt.tcl`` on
``top-r22``'s ``10_clock_vt`` with a 25 ps margin, into a folder of its own (the settings of
``make top-eco-vt-final`` with ``TOP_FINAL_VT_MARGIN=25``, without the GDS), and the sign-off
command's ``slack`` and ``electrical`` groups alone on it (``signoff run signoff/monrovia.toml -D
top=build/study-r22/m25 -D top_final=11_eco_vt --only slack,electrical -j 4``, 41 minutes)::

    eco: round 1, 126 setup endpoints below 25 ps, 348 cells to SLVT
    worst slack max 11.28
    worst slack min 3.23
    fail setup/func/SS: -0.006353 ns (at least 0), gen_tile[4].tile/r1_out_flit[58] to gen_tile[0].tile/r1_in_flit[58]; 1 of 16652 endpoints miss, by 0.006353 ns in all
    figures: period_ns=0.943 setup_slack_ns=-0.006353 hold_slack_ns=0.003233

Setup then misses by 6.4 ps on one return stage-1 link, hold is unchanged at +3.2 ps at FF, and
the slew pins are the same 119 at SS. The rest of the sign-off (``drc``, ``lvs``, ``power``,
``clocks``) was not run on it, so it is not the flow's default.

Not done
--------

- Sign-off of ``top-r22c`` in full, and then ``TOP_FINAL_VT_MARGIN=25`` as the flow's default.
  The default stays 5 ps, the setting of the signed-off layout.
- The planned attempt on tile 2's clock: a first round that keeps the wires of the clock nets
  whose pins did not change (about six and a half hours of routing ECO).
