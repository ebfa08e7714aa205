Monrovia-SPX specification
==========================

Monrovia-SPX is the banked scratchpad crossbar of one compute core. Eight requester ports reach
sixteen single-port SRAM banks of 256 x 128 bits through a three-stage radix-2 butterfly, and read
data comes back through a mirrored butterfly to a reorder buffer at each port. It is built in ASAP7
at 1.06 GHz (0.943 ns) as two levels: the partition ``monrovia_tile``, placed eight times, and the
top ``monrovia``, which holds the tiles, the SRAMs and the shared control. What is seen at the pins
and registers is given in the interface manual; this document gives the structure, the rules that
the RTL follows and the sizes and margins behind them.

Names
-----

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - levels
     - ``monrovia`` (top), ``monrovia_tile`` (partition)
   * - clocks
     - ``clk`` (core, 0.943 ns), ``hclk`` (AHB-Lite, 2.0 ns, asynchronous to ``clk``)
   * - resets
     - ``rst_n`` (core, asserted asynchronously, released through ``spx_reset_sync``), ``hresetn``
       (synchronous reset of the ``hclk`` domain)
   * - timing modes
     - ``func``, ``shift``, ``bist`` at the top; ``func``, ``shift`` in the tile
   * - tile link prefixes
     - ``s1_``, ``s2_``, ``s3_`` (request network, partner i^1, i^2, i^4) and ``r1_``, ``r2_``,
       ``r3_`` (return network, partner i^4, i^2, i^1), each with ``_in_`` and ``_out_`` groups
   * - tile bank prefixes
     - ``bank0_`` (bank i), ``bank1_`` (bank i+8)

Banks and routing
-----------------

Bank b lies below tile ``b[2:0]``, so tile i holds banks i and i+8. Stage 1 of the request network
resolves ``b[0]`` between tile i and i^1, stage 2 ``b[1]`` between i and i^2, stage 3 ``b[2]`` between
i and i^4. After stage 3 the request is in tile ``b[2:0]``, and ``b[3]`` picks the bank controller
(``bank0_`` for 0, ``bank1_`` for 1). A transposed-tile access, in which port p reaches bank p XOR k
in one cycle for all p, is a permutation at every stage and meets no conflict. So does its return.

Each stage replaces the bank bit that it used with a bit that is 1 if the flit came in on the cross
input. At the bank the three low bank bits therefore hold ``{c3, c2, c1}``, and the source port is
``tile_id XOR {c3, c2, c1}``. The return network resolves ``port[2]`` at stage 1 (partner i^4),
``port[1]`` at stage 2 (i^2) and ``port[0]`` at stage 3 (i^1). At every stage a flit in tile t goes
straight when the resolved bit equals the matching bit of t, and crosses otherwise.

Flits
-----

.. list-table:: Request flit, 155 bits
   :header-rows: 1

   * - bits
     - field
   * - [154:145]
     - ``age``, acceptance cycle modulo 1,024
   * - [144:141]
     - ``tag``, reorder buffer entry (reads)
   * - [140]
     - ``write``
   * - [139:136]
     - ``bank``; bits [2:0] become the route bits as the flit passes stages 1 to 3
   * - [135:128]
     - ``row``, the bank word
   * - [127:0]
     - ``data`` (writes)

.. list-table:: Return flit, 145 bits
   :header-rows: 1

   * - bits
     - field
   * - [144:135]
     - ``age``, copied from the request
   * - [134:131]
     - ``tag``
   * - [130:128]
     - ``port``, the source port
   * - [127:0]
     - ``data``

Pipeline
--------

The links between tiles i and i^4, at request stage 3 and at return stage 1, are the longest of
the block. Each of these two node outputs takes both its inputs through a link register: the cross
input's at the receiving tile's pins, and the straight input's beside it, so that both inputs
arrive with the same delay and a load that meets no conflict in any one cycle meets none from one
cycle to the next. The other node outputs have none.

.. list-table::
   :header-rows: 1

   * - edge after acceptance
     - register
     - unit
   * - 0
     - front-end register (head of the front-end queue)
     - ``spx_front_end``
   * - 1
     - request stage-1 output
     - ``spx_node``, partner i^1
   * - 2
     - request stage-2 output
     - ``spx_node``, partner i^2
   * - 3
     - stage-3 link register, straight or cross
     - ``spx_node`` (``STRAIGHT_REGISTER``, ``CROSS_REGISTER``)
   * - 4
     - request stage-3 output
     - ``spx_node``, partner i^4
   * - 5
     - bank register, drives the SRAM pins
     - ``spx_bank_ctrl``
   * - 6
     - SRAM access
     - ``fakeram_256x128``
   * - 7
     - read-data register
     - ``spx_bank_ctrl``
   * - 8
     - return stage-1 link register, straight or cross
     - ``spx_node`` (``STRAIGHT_REGISTER``, ``CROSS_REGISTER``)
   * - 9, 10, 11
     - return stage-1, -2, -3 outputs
     - ``spx_node``, partners i^4, i^2, i^1
   * - 12
     - reorder buffer entry
     - ``spx_reorder_buffer``
   * - 13
     - ``rsp_valid``, ``rsp_rdata`` register
     - ``spx_reorder_buffer``

A conflict-free read has a latency of 13 cycles against the bound of 14. Two of the three spare
cycles hold the two link registers; one is left. The link registers were added because the top's
timing after routing missed setup on exactly these links, by 86.6 ps on the stage-3 flits and
58.2 ps on the return stage-1 flits at SS, with the stop of return stage 1 missing by 11.5 ps (the
project's sign-off of the top on run top-r11, before the registers). A write reaches its bank at
edge 5.

Node outputs
------------

Each tile holds one output of every 2 x 2 switch of both networks, six ``spx_node`` instances in all.
A node output has two inputs: straight, from the register of its own tile that feeds this stage,
and cross, from the matching register of the partner tile. Each input has its own first-in
first-out replay queue. The candidate of an input is the head of its queue, or the arriving flit
when the queue is empty. Every cycle in which the output register is empty or moves on, the node
grants the older of the two candidates; on equal ages the straight input wins. A candidate that is
not granted, and every arriving flit that is not itself the granted candidate, is written into its
input's queue. A flit is thus never granted while an earlier flit from the same input is queued,
which keeps the order of the flits of one port from stage 2 on, where the arrivals of one input are
no longer in age order.

The collision check, age comparison and 145- or 155-bit steer sit between two registers with
nothing else on the path.

Flow control
------------

Every link uses a registered stop. A node computes, for each input queue, the count it will hold
after the current edge, and registers ``stop = (next count >= DEPTH - INFLIGHT - S - L)``. The
upstream register sends a flit only while the stop it sees is low and otherwise holds it. Since the
stop is registered from the next count, at most one flit is in flight when it rises and
``INFLIGHT`` is 0, except at return stage 1: there the decision to send is taken when a read enters
the bank register, three registers (bank register, SRAM, read-data register) before the flit
reaches the queue, so ``INFLIGHT`` is 3. No ready signal crosses a tile boundary combinationally.

The two node outputs with link registers add two terms. ``L`` is 1 for an input that passes a
link register, which holds one more flit. ``S`` is 1 for a cross input whose stop reaches the sender
through a register at the sender's pin (``s3_stop_seen`` in front of request stage 2,
``r1_stop_seen`` in front of request stage 3), so one more flit may be sent after the stop rises.
A link register takes a flit only under the same rule as the node would: at request stage 3, where
the sender holds under the stop, while the stop the sender sees is low. For the cross input that is
the node's own copy of its stop, delayed by one register as the sender's is, so the two tiles agree
on every flit that moves. A straight link register has a clock gate, opened only for a flit it
takes. A cross link register loads every cycle, because the take condition arrives over the link
too late for a clock gate's enable, and its flit only changes when the sender loads a new one.
Both stop registers and the copy are reset with the tile.

.. list-table:: Replay queue depths
   :header-rows: 1

   * - node output and input
     - DEPTH
     - INFLIGHT, S, L
     - stop when the next count reaches
   * - request stages 1 and 2, both inputs
     - 2
     - 0, 0, 0
     - 2
   * - request stage 3, straight
     - 2
     - 0, 0, 1
     - 1
   * - request stage 3, cross
     - 3
     - 0, 1, 1
     - 1
   * - return stage 1, straight
     - 5
     - 3, 0, 1
     - 1
   * - return stage 1, cross
     - 6
     - 3, 1, 1
     - 1
   * - return stages 2 and 3, both inputs
     - 2
     - 0, 0, 0
     - 2

The request network's stage-3 output moves a write into the bank register whenever it holds one,
and a read only when the return stage-1 queue that the read will reach has its stop low (the own
tile's straight queue when ``c3`` is 0, the partner's cross queue otherwise). The return stage-3
output always moves into the reorder buffer, which reserved the entry at acceptance. Both networks
are acyclic and end in sinks that always drain, so neither can deadlock, and the request network
cannot wait on the return network for longer than the return network takes to drain.

Age
---

The age is the acceptance cycle, counted by a 10-bit counter in each front end that advances on every
tile clock edge and is cleared by the core reset. All tiles share the reset and the gated clock, so
their counters are equal. Flit a is older than flit b when ``(age_a - age_b) mod 1024`` is 512 or more.
This is right while the two acceptance cycles differ by less than 512. Each ``spx_node`` asserts that
the two ages it compares differ by less than 256, a quarter of the window, and the bench runs the
hot-spot load with that assertion live; the longest request residence seen there is recorded in
the bench's log. The width is therefore held by a measured bound with a margin of at least two,
guarded by the assertion, not by a proof.

Front end
---------

The front end applies the swizzle (``spx_swizzle``), stamps the age and, for a read, takes the next
reorder buffer tag, all before the front-end register. It has two entries: the head, which drives
stage 1, and one more that catches a request accepted while the head is held by a stop.
``req_ready`` is a register in the tile, set for the next cycle when ``cfg_accept`` is high, the front
end will have a free entry and the reorder buffer will have a free entry, whatever the next request
turns out to be.

Reorder buffer
--------------

``ROB_DEPTH`` entries of 128 bits, 14 by default and 16 at most (the tag has four bits). Reads take
entries in circular order, entry 0 first after the core reset. The return network writes an entry
by its tag, and the oldest entry moves to the ``rsp_`` register as soon as it is written, one a
cycle, and is then free. Each entry has its own clock gate, opened only for its write.

Bank controller
---------------

Each tile has two bank controllers. A bank register holds ``ce``, ``we``, the row and the write data
for exactly one cycle for each access, so an SRAM is enabled once for each granted access and never
in idle. The stage-3 output of a tile feeds both controllers and moves at most one flit a cycle, so
at most one read a cycle reaches the tile's single read-data register, which also takes the tag,
port and age from a side pipeline.

Throughput
----------

A port moves 16 bytes a cycle, so eight ports at 1.06 GHz give 8 x 16 bytes x 1.06 GHz =
135.68 GB/s. The goal of 134 GB/s is 98.8% of that, so at most 1.2% of port cycles may pass
without an accepted request in the workload run. The testbench clocks at 0.943 ns (1.0604 GHz),
where the peak is 135.74 GB/s and the goal is 98.7% of port cycles.

A read holds its reorder buffer entry from the edge that accepts it (edge 0 in the pipeline
table) until its data moves to the ``rsp_`` register at edge 13. Because ``req_ready`` is a
register, the decision to accept at edge m + 1 is taken before edge m. It can count the entry
that leaves at edge m, whose data was written at edge m - 1, but not the entry that leaves at
edge m + 1. A read accepted at edge n therefore keeps its entry from new reads until edge n + 14,
and a port that reads every cycle needs 14 entries when nothing conflicts. The default depth of
14 meets that need with no slack: a conflict that delays a read of such a port stalls the port
for as long. With a depth D below 14 a port that reads every cycle is cut to D/14 of the cycles.
Writes take no entry, so the half-read full-load run keeps about half the entries busy and is not
limited by the depth.

Tile ports
----------

The top instantiates ``monrovia_tile`` eight times with no parameter override. Tile i drives the
``_out_`` group of each link into the ``_in_`` group of its partner.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - the tile's gated core clock
   * - ``rst_n``
     - in
     - core reset, synchronous, active low
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - scan; ``scan_out`` is 0 until scan is inserted, and ``scan_en`` is every clock gate's test enable
   * - ``tile_id[2:0]``
     - in
     - the tile's index, tied at the top
   * - ``req_*``, ``rsp_*``
     - in, out
     - the port's own signals, as in the interface manual, one port wide
   * - ``cfg_hash[2:0]``
     - in
     - applied ``HASH``, from a copy of the hash register beside the tile, one cycle behind it
   * - ``cfg_accept``
     - in
     - the port may accept (enabled, awake, no change or BIST pending, not in reset)
   * - ``tile_busy``
     - out
     - registered from the tile's state before each edge: high in the cycle after an edge at which
       any flit, queued flit, bank access, unreturned read or response was in the tile, or at which
       the port accepted a request or a flit arrived on the ``s1``, ``s2``, ``r2`` or ``r3`` link.
       A flit from the ``s3`` or ``r1`` link raises it one edge later, from its link register.
       It falls one cycle after the tile has emptied.
   * - ``evt_read``, ``evt_write``
     - out
     - high for the one cycle after the edge that accepts a read or write
   * - ``evt_conflict[2:0]``
     - out
     - registered: request stage s+1 parked at least one flit in the previous cycle
   * - ``sN_out_valid``, ``sN_out_flit[154:0]``, ``sN_in_stop``
     - out, out, in
     - request flit to the partner's stage-N node, and that node's stop (N = 1, 2, 3)
   * - ``sN_in_valid``, ``sN_in_flit[154:0]``, ``sN_out_stop``
     - in, in, out
     - request flit from the partner into this tile's stage-N node, and its stop
   * - ``rN_out_valid``, ``rN_out_flit[144:0]``, ``rN_in_stop``
     - out, out, in
     - return flit to the partner's return stage-N node, and that node's stop
   * - ``rN_in_valid``, ``rN_in_flit[144:0]``, ``rN_out_stop``
     - in, in, out
     - return flit from the partner into this tile's return stage-N node, and its stop
   * - ``bankK_ce``, ``bankK_we``, ``bankK_addr[7:0]``, ``bankK_wdata[127:0]``
     - out
     - bank register K (0 or 1), to the SRAM through the BIST multiplexer
   * - ``bankK_rdata[127:0]``
     - in
     - read data of SRAM K, straight from its ``rd_out``

The sizes: ``s`` links carry 157 signals each way with the stop and ``r`` links 147, the requester
port 272 and the bank ports 532.

Top
---

Reset
~~~~~

``rst_n`` enters nine instances of ``spx_reset_sync``, whose two flops each are the only ones with
an asynchronous reset; ``test_mode`` bypasses them. The eight port copies sit by the requester
pins on the north edge, and each one's output, asserted asynchronously and released on ``clk``,
gates ``req_ready`` and ``rsp_valid`` of its port and does nothing else: one copy at the south edge
could not reach every port within the 533 ps that the output budget leaves. The central copy
feeds two plain flops that make the request for the core's synchronous reset, so that both its
assertion and its release are timed to ``clk`` and no register or SRAM pin sees a reset that falls
between edges. While that request is active the tile clocks run, and the core reset
(``core_rst_n``) is held for 8 more cycles after it ends, so every tile register has seen at least
8 reset edges before ``req_ready`` can rise. The registers of ``spx_bist_mux`` have no reset: they
copy the BIST controller's registers, which the core reset clears, and settle within two cycles
of a reset that lasts at least 8.

``rst_n`` must be held low for at least 4 ``clk`` cycles. A shorter pulse releases the port gates
before the core reset has cleared the tiles' ``req_ready`` registers, so a request could be
accepted and then dropped by the reset.

``hresetn`` is the synchronous reset of every ``hclk`` register, used as it arrives: AHB-Lite releases
it on an ``hclk`` edge and a master may start a transfer in the next cycle, which a release
synchroniser would lose.

Sleep and wake
~~~~~~~~~~~~~~

``spx_clock_ctrl`` runs on the ungated ``clk`` and drives eight clock gates near the root, one for
each tile, all with the same enable; the two SRAMs below tile i take tile i's gated clock. The block
is awake while any wake condition holds: ``req_valid`` at an enabled port, any ``tile_busy``, BIST
running or pending, a configuration step pending, or the core reset. After 16 cycles with none,
``cfg_accept`` falls, and two cycles later the gates close. On a wake the gates open at once and
``cfg_accept`` rises once the tile clocks have run for one cycle. The flops that sample ``req_valid``
for the wake are clocked with the tile registers' latency, because a port input arrives 380 ps after
the mean register clock and a flop clocked at the root would see it too late.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

``CTRL`` lives in the ``hclk`` domain. A four-phase handshake carries it to the core: the ``hclk`` side
holds the value in a send register and raises a request; the core synchronises the request, captures
the value, stops all ports (``cfg_accept`` low), waits until ``cfg_accept`` has been low for three
cycles and no tile is busy, applies the value and raises its acknowledge; the ``hclk`` side then drops
the request and the core its acknowledge. The ``hclk`` side starts a transfer when ``CTRL`` was
written, after ``hresetn``, or when the core asks for the configuration after its own reset (a level
from the core, synchronised into ``hclk``). A synchronised copy of ``hresetn`` is kept in the core: a
captured value is applied only if ``hresetn`` was not seen low from the capture until at least four
cycles after it, and is otherwise discarded with the ports still stopped, since the ``hclk`` side
sends the reset values once ``hresetn`` ends. A four-phase handshake with level signals recovers from
a reset of either side alone.

The applied hash reaches each tile through a copy register beside it, one cycle after the central
register, because the wire from the centre of the bank row to the outer tiles takes more than the
tile's input budget leaves. ``cfg_accept`` rises at the earliest one cycle after the apply and a
tile's ``req_ready`` one cycle later, so the first request under a new hash is taken three cycles
after the apply, when every copy already holds it.

Counters and snapshot
~~~~~~~~~~~~~~~~~~~~~

``spx_counters`` keeps the twenty counters of the interface manual on ``clk``. A snapshot request from
the ``hclk`` side (four-phase) copies them all in one cycle into snapshot registers, which hold still
until the next request. The ``hclk`` side reads them only while its ``SNAP_VALID`` flag, set from the
synchronised acknowledge, is high.

Memory BIST
~~~~~~~~~~~

``spx_mbist`` runs on ``clk``. It is started by a four-phase request from the ``hclk`` side, wakes the
tiles, stops every port and waits for an empty network as a configuration step does, then takes the
SRAM pins through the sixteen ``spx_bist_mux`` instances and runs March C-. Each ``spx_bist_mux``
compares its own SRAM's read data with the expected word and keeps a sticky fail flag. The results
are held until the next start and read over AHB only while the synchronised ``BIST_DONE`` is high.

The core keeps two status levels of its own, which the core reset clears: started, set at the
first start, and ended, set when a March has ended and its acknowledge falls, and cleared at the
next start. Each status change moves one of them only, so their synchronised copies in ``hclk``
never show a state that the core did not pass through. ``BIST_BUSY`` is 1 while the ``hclk`` side
holds a start or a request, or while the levels show a March running. ``BIST_DONE`` is 1 once the
``hclk`` side has seen the acknowledge, or while the ended level is high and no start is on its
way. Both therefore outlive ``hresetn``. A write of ``BIST_CTRL`` while ``BIST_BUSY`` reads 1 is
ignored. A write taken while the synchronisers refill after ``hresetn``, when ``BIST_BUSY`` still
reads its reset value, is held until the levels show no March running in the core, and then starts
a March of its own.

Test
----

Full scan with muxed scan flops (``SDFH``), four chains in each tile and, at the top, two chains of
``clk`` flops and one of ``hclk`` flops. No chain ends on a synchroniser's first stage. The SRAMs are
black boxes to scan. Every clock gate takes ``scan_en`` as its test enable.

Floorplan
---------

Tile outline
~~~~~~~~~~~~

The tile is sized from its registers, which the sections above fix. The table counts them as
scan flops. A queue of depth D keeps a count of ceil(log2(D + 1)) bits and read and write
pointers of log2(D) bits each.

.. list-table:: Tile registers
   :header-rows: 1

   * - unit
     - registers
     - flops
   * - front end
     - two 155-bit entries with their valid bits, the 10-bit age counter, ``req_ready``
     - 323
   * - request stage-1 and stage-2 outputs
     - output register of 156, two queues of 2 x 155, queue state of 2 x 4, two stops
     - 2 x 786 = 1,572
   * - request stage-3 output
     - output register of 156, queues of 2 x 155 (straight) and 3 x 155 (cross), queue state of
       4 and 6, two stops and the cross stop's delayed copy, two link registers of 156
     - 1,256
   * - return stage-1 output
     - output register of 146, queues of 5 x 145 (straight) and 6 x 145 (cross), queue state of
       2 x 9, two stops, two link registers of 146
     - 2,053
   * - return stage-2 and stage-3 outputs
     - output register of 146, two queues of 2 x 145, queue state of 2 x 4, two stops
     - 2 x 736 = 1,472
   * - stop registers at the link pins
     - ``s3_stop_seen``, ``r1_stop_seen``
     - 2
   * - bank controllers
     - two bank registers of 138 (``ce``, ``we``, row, data), a side pipeline of 2 x 18 (tag,
       port, age, valid), the read-data register of 146
     - 458
   * - reorder buffer
     - 14 entries of 128 with their written flags, allocation and release pointers and a count
       of 4 bits each, the ``rsp_`` register of 129
     - 1,947
   * - events
     - ``evt_read``, ``evt_write``, ``evt_conflict[2:0]``, ``tile_busy``
     - 6
   * - total
     -
     - 9,089

The replay queues hold 4,770 of these flops, the four link registers 604 and the reorder buffer
1,947. Synthesis gives 9,107 flops (run tile-r6). At 0.3645 um\ :sup:`2` for ``SDFHx1`` the
flops take 3,313 um\ :sup:`2`, and the 52 clock gates (``ICGx1``,
0.262 um\ :sup:`2`) of the reorder buffer entries, replay queue entries, node output registers,
straight link registers and bank registers take 14 um\ :sup:`2`. With about 18,000 other cells of
0.1 um\ :sup:`2` (1,800 um\ :sup:`2`) the tile has 5,127 um\ :sup:`2` of cells.

The core holds the rows. It lies 2.16 um (40 sites) inside the east and west edges and two rows
(0.54 um) inside the north and south edges. The east and west strips carry no cell and none of
the tile's M3 or M5, so that the top can use their vertical tracks beside the channel. The
tile's LEF obstructs all of M1 to M6 except the strips on M3 and M5. Each link pin on an east or
west edge keeps the length at the edge that the pin placement gives it (84 nm on M4, 70 nm on
M6), and the M4 or M6
obstruction leaves a window two track pitches wide around it (96 nm on M4, 128 nm on M6: the
obstruction counts as wide metal, from which the spacing tables want 72 nm); inside a window the
pin's own net on
the pin's track is left out, and any other metal of the tile stays an obstruction
(``flow/tile/abstract.tcl``). Before the windows, the obstruction covered the pins, and on run
top-r5 966 of the top's 1,233 remaining router violations lay at them, most about 0.1 um inside
the edge, where the top's wires and vias met the obstruction over the pin. The first form of the
windows drew each pin over the length of its own net's wire across the 2.16 um strip. On run
top-r6, the first top built on it, the global route's overflow rose to 13,392 from top-r5's
1,475, 11,939 of it within 3 um of a tile's east or west edge. A study on the top's clocked
database (``flow/top/study``, ``runs/top-r7.rst``) traced it to the pins' length: with the pins'
access points taken from the detailed router's pin access, as the flow does, the long pins gave
an overflow of 16,410 in that study's setting, the same pins with no tile metal kept inside the
windows 16,417, and the short pins with that metal kept 5,205. The likely mechanism, not
checked access point by access point: a long pin offers access points anywhere along it, up to
2.16 um inside the tile, where the neighbouring pins leave no horizontal track to leave by. The pins are short again since run
top-r7, whose first global route left an overflow of 1,614, near top-r5's. With windows of one
pitch, that run's detailed route left 16,684 violations at the tiles' edges after four passes;
with two, run top-r9 left 538 after eight, 507 of them at those edges (``runs/top-r8.rst``). The core
is a square sized from the synthesised cell area, with every flop counted as a scan flop, at 52%.
For the 5,127 um\ :sup:`2` above that is a core of 9,860 um\ :sup:`2` (99 um square) and a tile of
about 104 x 101 um. Synthesis counted this way gives 5,121 um\ :sup:`2` and a die of 103.896 x
100.440 um (run tile-r6). Before the link registers the tile was 98.28 x 95.04 um. The first outline of 92 x 92 um assumed about 7,000 flops. Its core of
87.68 x 90.92 um holds 52% only if the logic other than flops, gates and taps stays within
1,220 um\ :sup:`2` (about 12,200 cells), and 18,000 such cells would fill it to 59%. The first
synthesis sets the size.

.. list-table:: Tile pins by edge, for even tiles (odd tiles are mirrored)
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
     - tracks on a 92 um edge
   * - north
     - ``req_``, ``rsp_``
     - 272
     - M5
     - 1,916 (14% used)
   * - south
     - ``bank0_``, ``bank1_`` (532), and ``clk``, ``rst_n``, ``scan_*``, ``tile_id``, ``cfg_*``,
       ``tile_busy``, ``evt_*`` (24)
     - 556
     - M5
     - 1,916 (29%)
   * - east
     - ``s1_``, ``r3_``, ``r1_``, ``r2_``
     - 1,196
     - M4, M6
     - 1,916 + 1,437 = 3,353 (36%)
   * - west
     - ``s2_``, ``s3_``
     - 628
     - M4, M6
     - 3,353 (19%)

The 2,652 pins are those of the tile port table. The control pins are on the south edge because
the top's control logic and the clock root lie in the bank row. Tile i is placed R0 for even i and
MY for odd i, so the east edges of tiles i and i^1 face each other across one channel and the
stage-1 links (``s1_`` and ``r3_``, 608 wires) cross it straight. The front end and the reorder
buffer lie along the north edge, the bank controllers along the south edge, and the node outputs
between them on the side of their link pins.

Top outline
~~~~~~~~~~~

The top uses M1 to M7 for signals and M8 and M9 for power only. From south to north it has these
bands:

.. list-table::
   :header-rows: 1

   * - band
     - height (um)
     - contents
   * - south edge
     - 10
     - AHB-Lite, ``clk``, reset and test pins near the centre, top logic rows
   * - bank row
     - 84
     - SRAMs i and i+8 under tile i, the AHB-Lite slave, counters, BIST controller, clock root and
       tile gates between the pairs, the root at the centre
   * - mid channel
     - 12
     - bank buses (vertical), part of the stage-2 and stage-3 links (horizontal)
   * - tile row
     - 92
     - tiles 0 to 7 from west to east, 12 um channels between them and at both ends
   * - north band
     - 64
     - the rest of the stage-2 and stage-3 links in three strips of repeater rows, 8, 30 and 52 um
       above the tiles, and the requester port wires to the north edge

The outline is 8 x 92 + 9 x 12 = 844 um wide and 10 + 84 + 12 + 92 + 52 = 250 um high with a
92 um tile. The top takes the tile's size from its abstract, so the tile of 103.896 x 100.440 um
makes it 939.17 x 270.44 um (run top-r14). The link budget below depends on the band heights only.

Under each tile the two SRAMs face each other across a 16 um bus gap, the west one MY and the east
one R0, so that both pin edges (M4, on the macro's left side) face the gap. The pair is
2 x 16.72 + 16 = 49.44 um wide and is centred under the tile. The gap holds the BIST multiplexers
and the hold buffers of its two SRAMs.

Five of the seven cuts between neighbouring tiles are crossed by the links of four tile pairs, each
pair exchanging two request links of 157 wires and two return links of 147 (608). Between tiles 3
and 4 these are the four stage-3 pairs, 2,432 wires. Horizontal tracks over a tile belong to the
tile, so these wires run in the bands:

.. list-table:: Horizontal tracks across the cut between tiles 3 and 4
   :header-rows: 1

   * - route
     - layers
     - tracks
   * - mid channel, 12 um
     - M4 (0.048 um pitch), M6 (0.064 um)
     - 250 + 187 = 437
   * - over the SRAMs, 84 um (their obstruction ends at M4)
     - M6
     - 1,312, less about 130 for the M6 shapes of the power drops: about 1,180 (estimate until
       the grid is built)
   * - north band, 52 um
     - M4, M6 (36.46 tracks a micron)
     - 1,896
   * - total
     -
     - 3,513

At 70% of their tracks the bands carry 2,459 wires, and the cut needs 2,432 (69.2%), which leaves
27. The south routes hold 46% of the tracks and the north band 54%, so the link pins in the upper
54% of a tile edge leave north and the rest leave south. The south routes can take at most
0.7 x 1,617 = 1,132 wires, so at least 1,300 of the 2,432 (53.4%) must leave north. The top's global
route at the first placement decides the north band's height, and its run record gives the
figure. The band was raised to 64 um (2,336 tracks, 57% for the 1,320 north wires), and its link
repeaters stand in three strips of rows, chosen by bit, because with one strip every wire ran
between repeaters at one height and the band overflowed there (runs ``top-g7`` and ``top-g8``).

The links leave the tiles through the channels. A 12 um channel has 333 + 250 + 187 = 770
vertical tracks on M3, M5 and M7, and the strips of its two tiles add 120 on M3 and 90 on M5, 980
in all. M7 over the tiles is not counted, because it carries the power drops.

.. list-table:: Channel escape with 54% of the link wires turning north
   :header-rows: 1

   * - channel
     - links that turn
     - wires
     - north
     - south
   * - between tiles 2k+1 and 2k+2
     - ``s2_``, ``s3_`` of both tiles
     - 1,256
     - 678 (69%)
     - 578 (59%)
   * - between tiles 2k and 2k+1
     - ``r1_``, ``r2_`` of both tiles
     - 1,176
     - 635 (65%)
     - 541 (55%)
   * - at the west and east ends
     - ``s2_``, ``s3_`` of one tile
     - 628
     - 339 (35%)
     - 289 (29%)

A stage-2 wire runs 2 x 104 = 208 um along a band between channel centres and a stage-3 wire
416 um. The turns add about 56 um at each end. A pin that leaves north is on average 25 um from
the tile's north edge and its track 26 um into the band. A pin that leaves south is on average
21 um from the south edge and its track 41 um further, in the mid channel or over the SRAMs. The
wires are therefore about 320 um and 530 um long. With a repeater every 150 to 250 um at SS, a stage-2 wire takes one or
two and a stage-3 wire two or three, 2,432 x 3 = 7,296 to 2,432 x 5 = 12,160 repeaters. With the
top's own 11,500 cells and about 2,500 hold buffers at the SRAM pins, the top holds 21,300 to
26,200 cells. These counts are estimates until the top is placed.

Clocking
--------

``clk`` enters at the south edge near the centre. The eight tile gates, one for each tile, are all
driven with the same enable by ``spx_clock_ctrl``, and each has ``scan_en`` as its test enable. A
gated clock runs to its tile's ``clk`` pin and, in the top, to the two SRAMs under that tile and
their BIST multiplexers. The gates stand in the bank row below their tiles, where placement puts
them: with the gates at the root and a net of their own to each tile, a trial of the tree stage
came out about 60 ps later at SS, since every gated branch then spans up to 450 um.

The top's tree is built by OpenROAD's tree builder, which balances each tile's ``clk`` pin plus
the insertion that the tile's view states against the top's registers. Two groups of sinks are
left out of that balance. The SRAM clock pins are joined after the tree to the leaf net of their
own BIST multiplexer's registers, since the builder otherwise puts them on one tree with the
tiles. The eight port synchronisers by the north edge get a net of their own from a buffer at the
clock pin, buffered after the tree: built into it they set the latency that every other branch
was padded to. Their release is bounded by a maximum delay that ignores clock latency.

Insertion from the ``clk`` pin to any register or SRAM clock pin is at most 595 ps at SS with the
5% late derate. The budget is:

.. list-table::
   :header-rows: 1

   * - segment
     - nominal (ps)
     - late-derated (ps)
   * - ``clk`` pin to a tile's ``clk`` pin, through the root and a tile gate
     - 200
     - 210
   * - tile ``clk`` pin to a register
     - 280
     - 294
   * - total
     - 480
     - 504
   * - limit
     -
     - 595
   * - margin
     -
     - 91

Skew across all tiles is the latest late-derated arrival minus the earliest early-derated arrival
over every register clock pin of the eight tiles, and must be at most 100 ps. About 40 ps of each
path, from the pin to the root gates, is shared by every pair, and its derate is removed as common
path. The other 440 ps is not shared, so 5% late on the latest path and 5% early on the earliest
take 22 + 22 = 44 ps. The nominal spread is 20 ps between tile clock pins and 25 ps inside a tile.
That is 89 ps, which leaves 11 ps. If the shared 40 ps were derated too, the margin would be 7 ps.

The SRAM clocks are outside the skew figure and inside the insertion limit. They arrive 0 to
60 ps before the mean register clock of their tile (420 to 480 ps nominal), which relieves hold at
the SRAM inputs and costs the same time on the paths from the bank registers to the SRAM pins.

The ``spx_clock_ctrl`` flops that sample ``req_valid`` for the wake are clocked on the ungated
``clk`` with the latency of the tile registers (480 ps nominal), not at the root. A port input
arrives 380 ps after the mean register clock, so a flop at the root, about 440 ps earlier than the
tile registers, would leave 943 - 380 - 440 = 123 ps for the route from the north edge to the
centre of the bank row, the OR of eight inputs, setup and 30 ps of uncertainty. At the tile
latency the same path has 943 - 380 - 30 = 533 ps less setup. The enable that these flops drive to
the root gates then starts 440 ps late and has 943 - 440 - 30 = 473 ps less the gate's setup, on a
short path at the centre.

``hclk`` clocks the AHB-Lite slave, its registers and the ``hclk`` side of the crossings, at the
south edge near the centre. Its tree has no insertion limit of its own. The AHB-Lite inputs and
outputs have 900 ps outside the block in each direction.

.. list-table:: Timing modes
   :header-rows: 1

   * - mode
     - level
     - clocks
     - held by case analysis
   * - ``func``
     - top, tile
     - ``clk`` 0.943 ns, ``hclk`` 2.0 ns
     - ``scan_en`` 0, and ``test_mode`` 0 at the top
   * - ``shift``
     - top, tile
     - ``clk`` and ``hclk`` at 10 ns
     - ``scan_en`` 1, so every clock gate is open, and ``test_mode`` 1 at the top
   * - ``bist``
     - top
     - ``clk`` 0.943 ns, ``hclk`` 2.0 ns
     - ``scan_en`` 0, ``test_mode`` 0, the BIST select at 1, so the paths from ``spx_mbist``
       through the ``spx_bist_mux`` instances to the SRAM pins are timed

``clk`` and ``hclk`` are asynchronous in every mode. In ``shift`` no chain crosses between them, so
they stay apart there too. The setup uncertainty is 30 ps on ``clk`` and 40 ps on ``hclk``, and the
hold uncertainty 8 ps on both.

Tile port budgets
-----------------

The tile is timed alone against budgets at its pins, and the top against the tile's timing
model. Every budget counts from the mean clock arrival at the registers, in the tile as in the
top, so the two levels agree when the top's tree delivers each tile's ``clk`` pin in step. The
numbers are chosen when the tile is first placed and are kept in the tile's sign-off
configuration.

The requester port has 380 ps outside the block on each side, counted at the block pin. The
tile's budget is the cycle less those 380 ps and less the top's wire between the block pin and the
tile's north edge, in which the outputs also pass the reset gate. A link must close in one cycle
from the register of one tile to the register of its partner, so the output budget of one tile,
the top's link wire with its repeaters, and the input budget of the partner add up to the period
less 30 ps of uncertainty and the setup time. The bank pins are timed against the SRAM's setup of
50 ps with the SRAM clock at its earliest (60 ps before the tile's mean), against its hold of 50 ps
with the clock at its latest, and from its clock-to-output of 218 ps, which the 10% derate of a
model with a typical view only makes 240 ps.

.. list-table::
   :header-rows: 1

   * - tile pins
     - direction
     - budget rule
     - value
   * - ``req_valid``, ``req_addr``, ``req_write``, ``req_wdata``
     - in
     - 380 ps at the block pin plus the top's wire to the north edge
     - see signoff/monrovia_tile.toml
   * - ``req_ready``, ``rsp_valid``, ``rsp_rdata``
     - out
     - 380 ps at the block pin plus the top's wire from the north edge and the reset gate
     - see signoff/monrovia_tile.toml
   * - ``s1_in_*``, ``s2_in_*``, ``r2_in_*``, ``r3_in_*`` (flits and valid)
     - in
     - the partner's output budget plus the longest link wire of the stage
     - see signoff/monrovia_tile.toml
   * - ``s3_in_*``, ``r1_in_*`` (flits, valid and stop)
     - in
     - the link register or stop register at the pin, behind at most the take condition of its
       clock gate, leaves the rest of the cycle to the partner and the top's wire
     - see signoff/monrovia_tile.toml
   * - ``sN_out_valid``, ``sN_out_flit``, ``rN_out_valid``, ``rN_out_flit``
     - out
     - the period less the partner's input budget, less the longest link wire of the stage
     - see signoff/monrovia_tile.toml
   * - ``s1_in_stop``, ``s2_in_stop``, ``r2_in_stop``, ``r3_in_stop``, every ``_out_stop``
     - in, out
     - as the flits, one cycle from register to register
     - see signoff/monrovia_tile.toml
   * - ``bankK_ce``, ``bankK_we``, ``bankK_addr``, ``bankK_wdata``
     - out
     - top wire, BIST multiplexer and hold buffers, plus 50 ps of setup and 60 ps of early SRAM
       clock
     - see signoff/monrovia_tile.toml
   * - ``bankK_rdata``
     - in
     - 240 ps of SRAM clock-to-output plus the top's wire
     - see signoff/monrovia_tile.toml
   * - ``cfg_hash``
     - in
     - from the tile's own copy of the hash register, beside it
     - see signoff/monrovia_tile.toml
   * - ``cfg_accept``, ``rst_n``
     - in
     - from top registers near the centre of the bank row, up to about 420 um away
     - see signoff/monrovia_tile.toml
   * - ``tile_busy``, ``evt_*``
     - out
     - to top registers near the centre of the bank row
     - see signoff/monrovia_tile.toml

Power and IR
------------

Bumps lie at 50 um pitch over the whole block, VDD and VSS alternating, on the top's M9. M9 and M8
form the mesh, and M7 straps drop to the tiles' M6 pins and to M5 straps over the SRAMs' M4 power
pins. With the bump centres 25 um in from the south edge, the rows at 125 and 175 um lie over the
tile row, and each tile lies under one or two bump columns. A tile therefore sees one or two bumps
of each rail.

Static drop must stay within 3% of the supply on each rail at 1.25 times full-load power. Static
drop scales with current, so this is 3 / 1.25 = 2.4% at full-load power. It is shared as 0.6%
inside the tile, from its M6 pins to its cells, and 1.8% from the bumps to the tile pins and the
top's cells. At the typical corner (0.7 V) these are 4.2 mV and 12.6 mV.

.. list-table:: Power workloads
   :header-rows: 1

   * - workload
     - traffic
     - run
   * - full load
     - every port one access a cycle, half reads, random data, transposed-tile addresses with
       ``HASH`` 1, each SRAM counted at 3 mW
     - ``+test=workload``
   * - partial
     - two ports at full rate
     - the two-port phase of ``+test=wake``
   * - idle
     - both clocks running, no requests, tiles asleep
     - the asleep phases of ``+test=wake``

Idle standard-cell power must be at most 15% of full-load standard-cell power, and partial at most
40%. SRAM power is left out of both ratios. No SRAM is enabled in idle, and exactly one enable is
given for each granted access. In idle the tile clocks and the SRAM clocks are stopped, and only
the top's ungated registers and the ``hclk`` domain are clocked. Under partial load all eight tiles are awake, because every tile's nodes
carry other ports' traffic, so the ratio rests on the clock gates of the queue entries, output
registers, bank registers and reorder buffer entries. SLVT cells may be at most 25% of the cells of
both levels together.

Resets and special cases
------------------------

.. list-table::
   :header-rows: 1

   * - case
     - behaviour
   * - ``rst_n`` alone
     - ``req_ready`` and ``rsp_valid`` fall with the pin. Requests in flight are dropped or performed
       whole, reads in flight never return, and no other SRAM word changes. The core reset is a
       wake condition, so the tiles are clocked through it and held in reset for 8 cycles after its
       request ends. The counters are cleared. The snapshot registers are not reset, so a snapshot
       taken before stays readable while ``SNAP_VALID`` holds. A running BIST ends with
       ``BIST_DONE`` at 0 and the SRAM contents undefined. The ``hclk`` side keeps answering and
       keeps ``CTRL``. After the reset the core asks for the configuration and opens the ports
       once it has applied it.
   * - ``hresetn`` alone
     - The ``hclk`` registers take their reset values and ``CFG_BUSY`` is 1. The reset values are
       sent to the core and applied like a write of ``CTRL``, with the ports stopped until no
       request is in flight, so ``PORT_EN`` returns to 0xFF. A value that the core was capturing
       when ``hresetn`` was asserted is discarded. The core domain is not reset. A BIST that is
       running completes. The ``BIST_*`` fields read their reset values while their synchronisers
       refill, two to three ``hclk`` cycles, and then show the core's state again. Each handshake
       restarts from a low request on the ``hclk`` side and waits for the core's acknowledge to
       fall.
   * - both resets
     - Both domains are reset, and they may be released in either order. The ports open once the
       core is out of reset and has applied the reset values, which the ``hclk`` side sends after
       ``hresetn`` or when the core asks for them. If both happen, the same values are applied
       twice.
   * - sleep
     - After 16 cycles with no wake condition ``cfg_accept`` falls, and the gates close two cycles
       later. The tile registers and the SRAM contents are kept. A wake condition in those two
       cycles keeps the gates open, and ``cfg_accept`` rises again after one cycle.
   * - wake
     - The gates open as soon as the wake flops have seen the condition, and ``cfg_accept`` rises
       once the tile clocks have run for one cycle. ``req_valid`` at a disabled port does not wake
       the block.
   * - BIST entry
     - A start wakes the tiles, stops every port and waits, as a configuration step does, until
       ``cfg_accept`` has been low for three cycles and no tile is busy. The multiplexers then take
       the SRAM pins.
   * - BIST run and exit
     - March C- makes 10 passes over 256 words, 2,560 access cycles (2.41 us at 0.943 ns). At the
       end the multiplexers return the pins to the tiles, the results are held, and every word of
       every bank is 0. The ports then accept again.
   * - configuration change
     - The core stops every port from the cycle after it captures a value and applies it once
       ``cfg_accept`` has been low for three cycles and no tile is busy. Three cycles cover the
       registered ``req_ready``, a request accepted at the last edge it was high, and the
       registered ``tile_busy`` that shows it. Requests accepted before the change use the old
       ``HASH``, later ones the new. Data stays at its bank and word, so addresses move under a new
       ``HASH``.
   * - ``test_mode``
     - The two flops of ``spx_reset_sync`` are bypassed, so that scan controls the reset from the
       pin.

Known limits
------------

.. list-table::
   :header-rows: 1

   * - limit
     - consequence
     - settled by
   * - The age width rests on the longest wait measured under hot-spot load and on the assertion in
       every ``spx_node`` (see Age), not on a proof.
     - A longer wait than any seen in the testbench would misorder two flits.
     - ``+test=hotspot`` with the assertion live
   * - The SRAM has a typical view only.
     - Every bank-port budget and the hold at the SRAM pins use 218 ps and 50 ps at every corner,
       with a 10% derate. Timing of these paths at SS and FF is an estimate.
     - a view of the real memory at each corner
   * - The link budget leaves 27 of 2,459 wires at the cut, and the channels between odd and even
       tiles run at 69% at their north end.
     - The north band may have to grow.
     - the top's global route at the first placement
   * - The tile's cell count is not known before synthesis.
     - The planned registers and logic make the tile about 99 x 96 um rather than 92 x 92 um,
       and the top's width follows.
     - the tile placement run
   * - The kit gives M8 and M9 no resistance.
     - The static drop rests on the values set for the analysis, and a tile with one bump per rail
       sees the largest drop.
     - the top's IR run at full load
   * - The skew margin is 11 ps.
     - The two nominal spreads together may exceed their 45 ps by no more than 11 ps.
     - flat timing at SS
   * - Only the node outputs of the two links to partner i^4 have link registers.
     - The stage-2 links (partner i^2) pass with the least margin of the rest; registers there
       need the queue depths of the Flow control section to change the same way, and the last
       spare cycle of the latency bound.
     - the top's timing after routing, at SS
   * - A reorder buffer of 14 entries has no slack for a port that reads every cycle.
     - Any conflict delay then stalls such a port.
     - ``+test=workload`` and ``+test=latency`` at the chosen depth
   * - The BIST commands travel up to about 420 um in one cycle, from ``spx_mbist`` to the local
       registers of the sixteen ``spx_bist_mux`` instances.
     - A further register stage would lengthen BIST by a cycle and change no result.
     - top timing in ``bist`` at SS
