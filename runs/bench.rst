Bench, coverage and mutants on the RTL
======================================

``signoff run signoff/monrovia.toml --only design,bench`` ran the eleven runs of the bench on the
RTL. All pass; the runs take about 3.6 s of simulated work, 65 s with the Verilator build. The
figures it gave::

    figures: bench_block_gbps=135.74 bench_cycles=3886 bench_hotspot_max_latency=54
             bench_stride_pitch16_rate=1 ... bench_stride_pitch512_rate=1 bench_latency_max=11

The full-load run moves eight requests in each of the 3,400 cycles of its window, and every
conflict-free read has latency 11. The hot-spot run's longest read latency, 54 cycles, is the
measured bound behind the 10-bit age (the specification, section Age); the node assertion at a
quarter of the window did not fire.

``--only coverage,mutants``::

    PASS  coverage     3 of 3 items passed, 82 s
    PASS  mutants      2 of 2 items passed, 648 s
          note: survivor 13 (all): rtl/spx_pkg.sv:50: bit 9 of 'a - b' stuck at 0, in ... return_stage1.cross_wins
          note: survivor 18 (all): rtl/spx_reset_sync.sv:10: reset_synchroniser.stage_q[0] stuck at 1
          note: survivor 104 (control): rtl/spx_ahb_slave.sv:122: ahb_slave.transfer stuck at 1
          note: survivor 106 (control): rtl/spx_mbist.sv:144: mbist.ce_q stuck at 1
          note: survivor 107 (control): rtl/spx_replay_queue.sv:59: ... entry_gate.enable

Survivors 13, 104 and 107 showed missing tests: the age grant at a node was judged only through
data and order, AHB transfers that must be ignored were never sent, and the return network saw
too few conflicts to fill its queues. Survivor 18 is the first stage of the reset synchroniser,
which changes the release by one cycle inside the specification's tolerance, and survivor 106
enables the SRAMs in BIST cycles that carry no access, which changes no port or register.

A second mutation run, with the bench extended by those tests, caught survivors 13, 104 and 107::

    PASS  bench        15 of 15 items passed, 57 s
    PASS  mutants      2 of 2 items passed, 493 s

Survivors 18 and 106 remain, for the reasons above. The extended bench carries a cycle model of
both networks built from the specification's Pipeline, Node outputs and Flow control sections; it
predicted every response cycle of the latency and hot-spot runs, including 96 directed collisions
that cover both orders at every node of both networks in every tile. That mutation run used the
bench one edit before the committed one (a log line); the bench was run again after the edit and
passed, and the mutation run was not repeated.

The tile's mutation run (``signoff run signoff/monrovia_tile.toml --only mutants``), with the
tile tested where it stands by all eleven runs of the top's bench::

    PASS  mutants      2 of 2 items passed, 196 s
          note: survivor 3 (all): rtl/spx_clock_gate.sv:8: ... entry_gate.clk inverted at pin CLK of reorder_buffer.g_entry[6].entry_gate.gate
          note: survivor 4 (all): rtl/monrovia_tile.sv:454: reorder_buffer.busy stuck at 0 in 'tile_busy <= ...'
          note: survivor 97 (control): rtl/monrovia_tile.sv:454: 'tile_busy <= ...' stuck at 0
          note: survivor 104 (control): rtl/spx_reorder_buffer.sv:122: 'count != '0' stuck at 0, in the logic of reorder_buffer.busy

The three ``tile_busy`` survivors are in tile 0 alone. A read's flit is always held by some
register of the network until the cycle it is written into the reorder buffer, and the buffer
releases it within two cycles, while sleep needs 16 idle cycles and a configuration step waits
four; no run reaches a state in which tile 0's reorder buffer is the only busy unit for long
enough to matter. An earlier CI trial ran the tile with only the workload run and caught 14 of
30; that is why the tile's design file now lists every run.

Checks at the pins for the survivors
------------------------------------

The bench gained four checks, all at the block's pins (the bench reads no internal signal, and
the mutation runs simulate a flattened netlist in which no hierarchical name survives):
``core_reset`` pulses ``rst_n`` under load with every port ready, with ``test_mode`` low and then
high, and requires the end of the core reset to move by exactly the synchroniser's two flops;
``bist`` runs a second BIST without a reset after rewriting word 0 of every bank, which must pass
and leave every word 0; ``wake`` and ``ports`` compare the cycles to sleep or to reopening after a
lone read and a lone write to the port's own bank, which must differ by the seven cycles between
the bank register and the response register. Each survivor was checked on a copy of the RTL with
the mutation made by hand:

.. list-table::
   :header-rows: 1

   * - survivor
     - result
     - failure line
   * - top reset synchroniser, ``stage_q[0]`` stuck at 1
     - caught by ``core_reset``
     - test_mode moved the end of the core reset by 1 cycles, not by the synchroniser's 2 flops
   * - ``mbist.ce_q`` stuck at 1
     - caught by ``bist``
     - BIST_RESULT of the second run (0x010) read 0000ffff, expected 00000000
   * - tile 0, reorder buffer's busy left out of ``tile_busy``
     - caught by ``wake`` and ``ports``
     - port 0: sleep 30 cycles after a lone read, 25 after a lone write
   * - tile 0, ``tile_busy`` stuck at 0
     - caught by ``ports``
     - port 0 reopened after a CTRL write with 2 of its reads still in flight
   * - tile 0, ``count != 0`` stuck at 0 in the reorder buffer's busy
     - caught by ``ports``
     - reopened 15 cycles after its last read, 10 after its last write
   * - inverted clock at ``reorder_buffer.g_entry[6].entry_gate``
     - survives every run
     - none

The inverted gate clock writes entry 6 at the falling edge with the data that the rising edge
would take, so nothing changes at the pins with ``scan_en`` low; only the gate's output shows it.
It stays a known survivor.

One mutation run of each level with these checks (``make mutants``, four threads) passed both
bars: the top in 493 s, the tile in 220 s, where survivors 4, 97 and 104 were caught by ``ports``
and survivor 3 (the gate above) lived. The top's draw held a new survivor, port 5's synchroniser
with ``rst_n`` stuck at 1 on its ``test_mode`` path, which is why ``core_reset`` now pulses
``rst_n`` with every port ready; that mutant, rebuilt from the mutation run's own netlist, now
fails with "req_ready 20 did not fall with rst_n". The full mutation run was not repeated after
that last edit. All eleven runs pass with seeds 2 to 7 and at periods of 0.9 to 1.1 ns.
