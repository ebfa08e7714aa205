Monrovia-SPX interface
======================

Monrovia-SPX has eight requester ports, one AHB-Lite slave port, and the clock, reset and test
pins. Every requester port sees one shared scratchpad of 4,096 words of 128 bits. This manual
gives what is seen at those pins and registers, fully enough to verify the block from them. The
internal structure is in the specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - description
   * - ``clk``
     - in
     - Core clock, 0.943 ns. Every requester port is synchronous to its rising edge.
   * - ``rst_n``
     - in
     - Core reset, active low. Asserted asynchronously, released synchronously inside the block.
       It must stay low for at least 4 cycles of ``clk``.
   * - ``hclk``
     - in
     - AHB-Lite clock, 2.0 ns or any period up to 4.0 ns, asynchronous to ``clk``. It must run
       from a write of ``BIST_CTRL`` until ``STATUS`` reads ``BIST_BUSY`` 0. A longer period, or
       ``hclk`` stopped in that time, can let a BIST request made before a core reset start a
       March after it, which clears every word.
   * - ``hresetn``
     - in
     - AHB reset, active low. Synchronous reset of the ``hclk`` domain, sampled at the rising edge of
       ``hclk`` as AHB-Lite delivers it.
   * - ``scan_en``
     - in
     - Scan shift enable. Held at 0 in functional use.
   * - ``test_mode``
     - in
     - Scan test mode. Bypasses the ``rst_n`` synchroniser. Held at 0 in functional use.
   * - ``scan_in[34:0]``
     - in
     - Scan chain inputs. Chains 0 to 31 are the tiles' (tile i owns chains 4i to 4i+3), chains 32
       and 33 the top's ``clk`` domain, chain 34 the top's ``hclk`` domain.
   * - ``scan_out[34:0]``
     - out
     - Scan chain outputs, in the same order. Low in functional use until scan is inserted.

Requester ports
---------------

Port p (0 to 7) uses bit p of the one-bit signals, bits [12p+11:12p] of ``req_addr`` and bits
[128p+127:128p] of ``req_wdata`` and ``rsp_rdata``.

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - description
   * - ``req_valid[7:0]``
     - in
     - Request valid.
   * - ``req_ready[7:0]``
     - out
     - The port accepts a request at the next rising edge of ``clk``.
   * - ``req_addr[95:0]``
     - in
     - Word address, 12 bits a port.
   * - ``req_write[7:0]``
     - in
     - 1 for a write of the whole word, 0 for a read.
   * - ``req_wdata[1023:0]``
     - in
     - Write data, 128 bits a port.
   * - ``rsp_valid[7:0]``
     - out
     - Read data valid for one cycle. There is no ready: the requester must take it.
   * - ``rsp_rdata[1023:0]``
     - out
     - Read data, 128 bits a port. Valid only while ``rsp_valid`` is high.

A request is accepted at a rising edge of ``clk`` at which ``req_valid`` and ``req_ready`` are both
high. ``req_valid`` and the request fields may change at any time while ``req_valid`` is low or
``req_ready`` is low; a requester does not have to hold a request until it is accepted, and
``req_ready`` does not depend on ``req_valid`` of the same cycle. Every accepted read returns exactly
one response, and the responses of one port come in the order in which its reads were accepted.
Writes return nothing.

A port accepts at most one request a cycle. With no conflicts in the network, every port sustains
one accepted request a cycle indefinitely, and a read accepted at edge n gives ``rsp_valid`` high in
the cycle after edge n+13, so the requester samples it at edge n+14. The latency L of a read is
counted from the accepting edge to the edge after which ``rsp_valid`` is high: L = 13 without
conflicts, and never more than 14 without conflicts. Under conflicts L has no fixed bound, but every
read returns.

``req_ready`` of a port is low:

- while ``rst_n`` is low (it falls with the pin, combinationally, and not only at a clock edge);
- for at least 8 cycles after ``rst_n`` is released, and then until the core has fetched and applied
  the AHB configuration (see Configuration);
- while the port is disabled in ``CTRL.PORT_EN``;
- while the block is asleep or waking (see Sleep and wake);
- from the cycle after a configuration change or a BIST start is seen by the core until it has been
  applied or BIST has ended;
- while the port's reorder buffer or front end is full.

``rsp_valid`` is also forced low while ``rst_n`` is low. A response whose ``rsp_valid`` was high
before ``rst_n`` fell has been returned; responses still in flight when ``rst_n`` falls are dropped.

Addresses and banks
-------------------

The scratchpad has sixteen banks of 256 words. A word address A splits into the row ``A[11:4]`` and
the column ``A[3:0]``. The word is stored in bank ``b = A[3:0] XOR h(row)`` at bank word ``row``,
where h is the hash selected by ``CTRL.HASH``:

.. list-table::
   :header-rows: 1

   * - ``HASH``
     - h(row)
     - typical use
   * - 0
     - 0
     - no hash
   * - 1 to 6
     - ``(row >> (HASH-1))[3:0]``
     - transposed tiles with a row pitch of 2\ :sup:`HASH+3` words (16 to 512)
   * - 7
     - ``row[3:0] XOR row[7:4]``
     - mixed pitches

The mapping is a bijection for every ``HASH``, so the scratchpad holds 4,096 distinct words under
each hash. Data is stored by bank and bank word: a word written under one hash and read under
another is read from wherever the new hash places that address. Software that changes ``HASH``
must treat the contents as undefined.

Ordering and conflicts
----------------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - one port, one address
     - Performed in acceptance order. A read returns the data of the last write of this port to that
       address accepted before it, unless another port wrote the address in between (next row).
   * - two ports, one address, both in flight
     - The order is free. A read returns the value of one write to the address that was accepted
       before the read was returned and was not yet known to be overwritten: the value before the
       other port's write, or the value after it. A write from port A is known to be performed
       once a later read of the same address by port A has returned.
   * - two ports, one bank, different words
     - Both are performed; the order is free. Each port's own order holds.
   * - two requests in one cycle at one network node
     - The older one (earlier acceptance) goes first; between requests accepted in the same cycle
       the order is free. The other waits in the node's replay queue.
   * - requests and BIST
     - BIST starts only when no request is in flight, and ports do not accept while it runs. After
       a BIST that ends normally every word of every bank reads 0.
   * - requests and a configuration change
     - A new ``HASH`` or ``PORT_EN`` is applied only when no request is in flight. Requests
       accepted before the change is seen use the old setting, later ones the new.
   * - ``rst_n`` and requests in flight
     - Every request not yet performed when ``rst_n`` falls is dropped or performed whole; which one
       is free. No other word of the scratchpad changes. Reads in flight never return.
   * - ``hresetn`` and requests
     - Requests in flight are not affected. The reset register values (``HASH`` 0, ``PORT_EN`` 0xFF)
       are then applied as any configuration change: every port stops until nothing is in flight.

AHB-Lite port
-------------

The AHB-Lite slave takes single 32-bit transfers with no wait states: ``hreadyout`` is always 1 and
``hresp`` always 0 (OKAY). ``hsize``, ``hburst``, ``hprot`` and ``hmastlock`` are ignored, every write
writes the whole register, and ``haddr[31:12]`` and ``haddr[1:0]`` are ignored. A transfer is taken
when ``hsel``, ``htrans[1]`` and ``hready`` are high at a rising edge of ``hclk``; read data is given
in the next cycle. Unlisted addresses read 0 and ignore writes. While ``hresetn`` is low the slave
takes no transfer; a transfer whose address phase is at the first rising edge after ``hresetn`` is
high is taken.

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - description
   * - ``hsel``, ``haddr[31:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``,
       ``hprot[3:0]``, ``hmastlock``, ``hwdata[31:0]``, ``hready``
     - in
     - AHB-Lite slave inputs.
   * - ``hreadyout``, ``hrdata[31:0]``, ``hresp``
     - out
     - AHB-Lite slave outputs.

Registers
---------

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
     - reset
   * - 0x000
     - ``CTRL``
     - read, write
     - [2:0] ``HASH``, [15:8] ``PORT_EN`` (bit p enables port p)
     - ``HASH`` 0, ``PORT_EN`` 0xFF
   * - 0x004
     - ``STATUS``
     - read
     - [0] ``CFG_BUSY``, [1] ``SNAP_VALID``, [2] ``BIST_BUSY``, [3] ``BIST_DONE``,
       [4] ``CORE_RESET``, [5] ``AWAKE``
     - see below
   * - 0x008
     - ``SNAPSHOT``
     - write
     - [0] 1 takes a counter snapshot; reads 0
     - 0
   * - 0x00C
     - ``BIST_CTRL``
     - write
     - [0] 1 starts memory BIST; reads 0
     - 0
   * - 0x010
     - ``BIST_RESULT``
     - read
     - [15:0] bit b is 1 if bank b failed; 0 while ``BIST_DONE`` is 0
     - 0
   * - 0x020 + 4k
     - ``COUNT[k]``, k = 0 to 19
     - read
     - counter k at the last snapshot; 0 while ``SNAP_VALID`` is 0
     - 0

``STATUS`` fields:

.. list-table::
   :header-rows: 1

   * - field
     - meaning
   * - ``CFG_BUSY``
     - 1 from a write of ``CTRL`` (or from ``hresetn``, or from the core asking for its
       configuration after ``rst_n``) until the core has applied that value. Reset value 1: the
       reset values are always sent to the core after ``hresetn``.
   * - ``SNAP_VALID``
     - 0 from a write of ``SNAPSHOT`` until the snapshot is taken, then 1. Reset value 0.
   * - ``BIST_BUSY``
     - 1 from a write of ``BIST_CTRL`` until BIST has ended. Reset value 0.
   * - ``BIST_DONE``
     - 1 once a BIST has ended normally, until the next start or a ``rst_n`` during which ``hclk``
       runs. If ``hclk`` stops while the core is in reset, it may keep its value, and
       ``BIST_RESULT`` then still reads the result of that BIST. Reset value 0.
   * - ``CORE_RESET``
     - 1 while the core domain is in reset, about two ``hclk`` cycles late.
   * - ``AWAKE``
     - 1 while the tiles' clocks run, about two ``hclk`` cycles late.

The core-domain fields (``BIST_*``, ``CORE_RESET``, ``AWAKE``) pass through synchronisers and lag
the core by two to three ``hclk`` cycles. While the core is in reset the slave keeps answering:
``CORE_RESET`` reads 1, ``BIST_BUSY`` and ``BIST_DONE`` read 0, ``SNAP_VALID`` keeps its value,
and ``CTRL`` keeps its value and is applied after the core reset ends. A ``SNAPSHOT`` write while
the core is in reset is taken after the reset ends, from the cleared counters.

Counters are 32 bits, wrap, count in the ``clk`` domain and are cleared by ``rst_n`` only:

.. list-table::
   :header-rows: 1

   * - k
     - counter
   * - 0 to 7
     - reads accepted at port k
   * - 8 to 15
     - writes accepted at port k-8
   * - 16, 17, 18
     - request-network conflicts at stage 1, 2, 3: flits parked in a replay queue, counted as one
       per node output and cycle that parked at least one flit, summed over the eight tiles
   * - 19
     - cycles in which the tiles' clocks ran

A snapshot copies all twenty counters in one ``clk`` cycle. A write to ``SNAPSHOT`` while one is
being taken is ignored.

Configuration
-------------

A write of ``CTRL`` sets ``CFG_BUSY`` and sends the new value to the core. The core stops every port
from the cycle after it sees the new value, waits until no request is in flight, applies the value
and reports it done; ``CFG_BUSY`` then falls. Writes of ``CTRL`` while ``CFG_BUSY`` is 1 are kept, and
the core applies the last value written. A value already on its way to the core is applied
first, and the ports may accept requests under it before the last value is applied. Reading
``CTRL`` gives the last value written, and its bits outside ``HASH`` and ``PORT_EN`` read 0. After
``rst_n`` the core asks for the configuration and holds every port stopped until it has applied it.
After ``hresetn`` the reset values are sent and applied in the same way. If ``hresetn`` is asserted
while the core is taking a value, the core discards it, keeps the ports stopped and takes the reset
values that follow.

Memory BIST
-----------

A write of 1 to ``BIST_CTRL[0]`` starts BIST, unless ``BIST_BUSY`` is already 1. The core wakes the
tiles, stops every port, waits until no request is in flight, and runs March C- on all sixteen banks
at once at the ``clk`` rate: w0 up; r0 w1 up; r1 w0 up; r0 w1 down; r1 w0 down; r0, with words of all
zeros and all ones. It takes 2,560 access cycles plus a few. A bank fails if any read differs from
the expected word. At the end ``BIST_RESULT`` holds the failing banks, ``BIST_DONE`` rises and
``BIST_BUSY`` falls, and every word reads 0. ``rst_n`` during BIST ends it with ``BIST_DONE`` at 0 and
the contents undefined. A write of ``BIST_CTRL`` while ``CORE_RESET`` reads 1 is ignored, and a
start that the core has not begun when ``rst_n`` falls is dropped.

Sleep and wake
--------------

After 16 consecutive cycles in which no enabled port has ``req_valid`` high, nothing is in flight,
BIST is not running and the core is not in reset, ``req_ready`` falls at every port and the tiles'
clocks stop. Counted from the last edge at which ``req_valid`` was seen high at an enabled port,
and with no request in flight after that edge, ``req_ready`` is low after the 19th edge and the
tiles receive no clock edge after the 20th. A request in flight delays both until it has been
performed. A lone read accepted at that edge gives ``req_ready`` low after the 34th edge and no
tile clock edge after the 35th, and a lone write gives the 26th and the 27th. A sleeping block
keeps ``req_ready`` low. ``req_valid`` high at an enabled port wakes it, and ``req_ready`` rises
within 4 cycles of the first edge at which ``req_valid`` is seen. A block that is waking or asleep
holds the request. Nothing is lost, since no request is accepted while
``req_ready`` is low.
