Top: to GDS with two detailed-route passes, ECO and sign-off (run top-r3)
=========================================================================

Run ``top-r3`` rebuilt both levels from a clean checkout on a new machine, since no build of the
earlier runs was left. To fit one round, the top started while the tile was still being routed:
it was placed, clocked and routed on the views of the clocked tile before routing
(``make tile-cts-views``, ``build/tile-cts-views``: the built tree with wires estimated from
placement, each corner in a session of its own), and timed at its ECO and sign-off on the routed
tile's final views (``7_eco`` of run ``tile-r3``). The commands, from commit ``77be1ef``::

    make tile-cts-views
    make top-groute TILE_VIEWS=build/tile-cts-views
    make top-route TILE_VIEWS=build/tile-cts-views TOP_ROUTE_THREADS=12 TOP_DROUTE_END_ITER=1
    make top-eco TILE_VIEWS=build/tile-cts-views TOP_ROUTE_THREADS=12 TOP_DROUTE_END_ITER=1 \
      TOP_TILE_GDS=build/monrovia_tile/7_eco.gds TOP_ECO_VIEWS=build/monrovia_tile
    signoff run signoff/monrovia.toml -j 12 --record

The clocked tile's view puts 238.9 ps of insertion inside the tile at SS and 156.5 ps at FF
(the routed tile of ``tile-r2`` gave 218.6 ps at SS), and its arcs come from estimated wires. The
top's tree was balanced to that figure, and its repair worked on those arcs.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, TNS (ps)
     - hold WNS (ps)
     - other
   * - placement (wires on M4 and M5, ideal clocks)
     - -13.4, -108
     - not timed
     - 25,511 cells (11,016 repeaters), 43% of the core
   * - clock tree, after repair
     - -120.8, -9,137
     - +2.0
     - 1,451 hold buffers, 1,216 cells resized; tile registers 587 to 628 ps, SRAM pins 630 to
       693 ps, top registers 591 to 688 ps at SS
   * - global route, before repair
     - -176.3, -17,333
     - -4.5
     - overflow 2,034
   * - global route, after repair
     - -115.9, -6,399
     - -0.01
     - overflow 2,222 (M3 1,073, M5 359, M7 353, M6 330, M4 64, M2 43); 88 slew buffers, 23
       setup buffers, 558 cells resized, 25 hold buffers
   * - detailed route (two passes), fill, extraction
     - -175.4, -38,322 (on the clocked tile's views)
     - -4.1
     - 3,604 router violations (26,759 after the first pass); 2,914,153 um of wire, 771,966
       vias; 1,840,659 filler cells; 72 minutes for the second pass at 12 threads
   * - ECO by threshold voltage on the routed tile's final views (``7_eco``), extracted again
     - -122.0 before, -101.2 after, -6,399
     - -33.2 (TNS -12,322)
     - 2,348 cells to SLVT; tile registers 574 to 629 ps at SS (pin and 213.7 ps inside)

Against ``top-r2`` (on the routed tile's views), setup after repair at global route is 57.6 ps
worse (-115.9 against -58.3 ps) and the hold buffers after the tree fewer (1,451 against
2,560). The clocked tile's view has later outputs than the routed tile's (the largest entry of
each output's clock-to-output table at SS: median 574 against 532 ps) and an insertion 20 ps
longer, so the paths across tiles read longer. Its LEF equals the routed tile's. Overflow is about the same (2,222 against 2,249).

Detailed route ran two passes (``TOP_DROUTE_END_ITER=1``, 12 threads), the first in 61 minutes
and the second in 72, beside the tile's detailed route. The router's count by layer after the
second pass::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    147      0    417      0    215      0     44      0
    EOL                  0     29      0     26      0    113      0     60      0     15      0      3
    Metal Spacing        7     17      0     54      0    122      0    141      0     41      0      7
    Recheck              4     63      0     36      0      8      0      5      0      5      0      0
    Short                0     93      2    372      1    171      4     84      2    171      5     16
    eolKeepOut           0    156      0     86      0    398      0    262      0    193      0      9

By where they lie (``5_2_route.drc.rpt``): 1,582 in the tile row (the channels between tiles and
the wires over them), 1,362 in the bank row and 660 in the north band. ``top-r2`` left 28,685
after one pass; the lost run of that round reached 3,866 after two.

ECO. ``make top-eco`` timed the routed top on the routed tile's final views, which put
213.7 ps of insertion inside the tile at SS and 131.6 ps at FF, 25 ps less than the views the
top was built on::

    worst slack max -121.98   tns max -25027.71   (start)
    worst slack min -33.24    tns min -12318.40
    eco: round 1, 875 setup endpoints below 5 ps, 2348 cells to SLVT
    eco: round 2, 207 setup endpoints below 5 ps, 0 cells to SLVT
    eco: 0 cells on hold paths to RVT, 1 kept for setup
    worst slack max -101.24   tns max -6399.18    (extracted)
    worst slack min -33.24    tns min -12322.24

The tile registers are now clocked 25 ps earlier than the top's tree was balanced for, against
the SRAM clock pins and the top's registers, so the tile outputs into the SRAMs miss hold at FF
(flat: -42.7 ps at 1,519 endpoints, ``runs/levels-r3.rst``). The tool notes warn of this for a
top started on a clocked block's views. On those paths the ECO found one faster cell, which setup
needed, and none other to slow down, so a change of threshold voltage cannot mend them; the next
top must be built on the routed tile's views.

Scan shift on ``7_eco`` (``make scan-shift-top``): 83 passed, 0 failed, 1,937 of 1,937 top scan
flops on the chains, and the 32 tile chains through their top buffers. The n-well check
(``make wells-top``) found 0 of 4,273 n-wells without a tap, and its bad case (``make
wells-top-bad``, the tiles' taps cleared) 1,416, as it must. The four-state test passed 8 of 8.

Sign-off. ``signoff run signoff/monrovia.toml -j 12 --record`` on ``7_eco`` started at 16:46;
its console lines up to the close of the round are in ``top-r3-signoff.txt``. That run read the
configuration of commit ``77be1ef``, which had no ``[[crossing]]`` entries: ``crossings``
reported 695 unlisted crossings between ``hclk`` and ``clk`` in func and bist. The entries were
added afterwards (the synchronisers both ways, cleared by the core reset in the ``clk`` domain,
the reset synchronisers, the configuration word captured behind the synchronised request, and
the snapshot and BIST words as static under their handshakes), and ``--only crossings`` on the
same layout then failed only on its stale pending row::

    FAIL  crossings    9 of 10 items passed, 182 s
            fail pending/*: nothing fails under the pending row monrovia:crossings: remove the row
            note: listed with a reason, and not verified: static/counters.gen_counter[*].snapshot_q

Items of the full run that failed only on a pending row that nothing failed under any more
(``grid``, ``power``, ``macros``, ``parasitics``, ``corners``) pass; their rows were removed.
What fails:

    OPEN  electrical   10 of 19 items passed, 3348 s
            fail slew/func/SS: 153 pins over; worst link_2011/A 0.426 ns (at most 0.32), link_2472/A 0.4002 ns (at most 0.32)
    OPEN  slack        55 of 66 items passed, 3348 s
            fail setup/func/SS: -0.10124 ns (at least 0), gen_tile[5].tile/s3_out_flit[152] to gen_tile[1].tile/s3_in_flit[152]; 186 of 16636 endpoints miss
            fail hold/func/FF: -0.033241 ns (at least 0), gen_tile[5].tile/bank1_wdata[45] to gen_bank[13].sram.macro/wd_in[45]; 1008 of 16627 endpoints miss
            fail removal/shift/SS: -0.10425 ns (at least 0), rst_n to reset_synchroniser/stage_q[1]$_DFF_PN0_/RESETN; 2 of 18 endpoints miss
            fail hold/shift/SS: -0.023055 ns (at least 0), rst_n to clock_ctrl.reset_request_q[0]$_DFF_P_/D; 1 of 16643 endpoints miss
            fail hold/bist/FF: -0.007655 ns (at least 0), tile_hash[23]$_DFF_P_/QN to gen_bank[3].bist_mux.mismatch_q[5]$_DFF_P_/SI; 5 of 16635 endpoints miss
    OPEN  lvs          5 of 7 items passed, 3937 s
            fail wells: 1392 n-wells reach no tap (fill every row): 833.124,179.694 um, ...
            fail shorts: 178 shorts: VDD to VSS to _00044_ to _00293_, _05884_ to counters.gen_counter[2].count_q[31], ...
            note: traced to their pins, and not checked inside: monrovia_tile

The worst slew misses are at link repeater inputs. The
removal and hold misses in shift come from ``rst_n`` into the reset synchroniser and
``clock_ctrl.reset_request_q``; no earlier sign-off run of the top reached ``slack``, and their
cause was not examined in this round. The
``lvs`` item again counts only the top's own tap cells (its ``tool:`` row), and its shorts, one
of them between VDD and VSS, fell from 920 on ``top-r2`` (one route pass) to 178 with the
router's violations.

``drc`` reported after 84 minutes, on 486 of the die's 2,430 windows::

    OPEN  drc          3 of 18 items passed, 5042 s
            fail rule/M4.S.2: 76 of 'Min. horizontal spacing between M4 : 40nm' at (445.49, 54.73) in monrovia, ...
            fail rule/M5.S.2: 72 of 'Min. vertical spacing between M5 : 40nm' at (441.76, 52.08) in monrovia, ...
            note: the deck ran on 486 of the die's 2430 windows; --seed draws others

Its 15 failing rules are spacing and bends on M4 to M7 and via spacing on V3; most of the
markers that the console lists lie in the bank row near the centre (x = 420 to 500 um). When the round closed, 88 minutes in, the run had not
reported ``routing``, ``ir``, ``clocks``, ``sdc``, ``constrained``, ``exceptions`` and
``levels``. Their figures are not known, and the run has no verdict.


The items that run had not reached were run alone on the same layout in the next session, with
the shift-mode SDC of commit ``203acc9`` (``rst_n`` taken as an asynchronous input, as in func)::

    signoff run signoff/monrovia.toml -D top=build/top-r3 \
      --only routing,ir,clocks,sdc,constrained,exceptions,levels,slack -j 4 --out build/signoff/rest-r3

``sdc``, ``constrained`` and ``exceptions`` pass (each failed only on its stale pending row).
``slack`` keeps the misses above except the two from ``rst_n`` in shift, which are gone with the
new SDC. What else fails::

    OPEN  clocks       15 of 24 items passed, 6330 s
            fail port_skew/func/SS/clk: 0.052762 ns (at most 0.04715), gen_port_reset[4].port_reset_synchroniser/stage_q[1]$_DFF_PN0_/CLK at 0.7045, mean 0.6517; 1 of 20 port registers over
            fail slew/func/TT: 87.377 ps (at most 60), gen_port_reset[0].port_reset_synchroniser/stage_q[0]$_DFF_PN0_/CLK; 46 of 1955 pins over
    OPEN  ir           0 of 2 items passed, 7136 s
            fail drop/VDD: 3.0501 % (at most 1.8), 21.4 mV at wire5234 (286.956, 93.69)
            fail drop/VSS: 3.216 % (at most 1.8), 22.5 mV at link_3569 (457.596, 254.88)
            note: static, with ideal supplies: VDD at the 270 points of power.sources; VSS at the 270 points of power.sources

Both clock misses are on the net of the port reset synchronisers, which the stock tree leaves
out (``port_reset_clk``) and which is buffered after it: its 16 flops get the clock late and
slowly. The IR drop is local. Of the 1,883,110 VDD terminals in ``ir/VDD.voltage.csv``, 383 lie
over 1.8%; the worst sit in two clumps: the tree's delay buffers and a BIST multiplexer's root
buffer in the row just below tile 2 (x = 285 to 288 um, y = 93.7 um), and link repeaters in the
strip on the north edge (x = 678 um, y = 255.2 um). Of the 80 squares of 50 um that hold
cells, 8 have a terminal over 1.8%; the median of the squares' worst drop is 7.6 mV (1.1%). Cells there hang on the M1 and M2 rails between M7 straps 10.8 um apart, with no
strap on M3 to M6 between.

``routing`` reads the router's remaining violations from the layout (4 of 39 items pass: cut
shorts on V2 to V6, cut spacing on V3 to V6 and end-of-line keep-out on M2 to M4 lead), and
``levels`` passes, the tile having signed off. With these, every item of the top's sign-off has
reported on ``top-r3``::

    SIGNOFF FAIL monrovia (not signed off): 0 passed; failed: sdc, constrained, exceptions, levels; open: routing, ir, slack, clocks; not run: ...

(the four failed items failed only on their stale pending rows, which were then removed).
