r04: first bench, coverage and mutant runs
==========================================

``signoff run signoff/shannon_gbx.toml --only lock,design,bench`` passed at
commit 92f0ee8 (lock 2 of 2, design 14 of 14, bench 15 of 15 items, 33 s).
The bench's figures were ``bench_throughput_gbps=128`` and
``bench_cycles=6889``. The workload measured 128.0 Gb/s on each of the four
streams. The only note was that no run toggles scan_clk.

``--only mutants,coverage`` then passed both checks (coverage 46 s, mutants
197 s), with these survivors:

.. list-table::
   :header-rows: 1

   * - draw
     - place
     - change
   * - all
     - gbx_event_counters.sv:62
     - mask_q[12] inverted at the start of an operation
   * - all
     - gbx_clock_mux.sv:16
     - test_mode stuck at 1 at pin B2 of the clk_d2 mux
   * - all
     - gbx_replay_tracker.sv:40
     - PC1 launch history shift inverted
   * - control
     - gbx_event_counters.sv:45
     - request stuck at 1 in ``ready``
   * - control
     - gbx_release_timer.sv:171
     - ``!accept`` stuck at 0 in the PC1 fill count
   * - control
     - gbx_axi_slave.sv:142
     - ``access_write`` stuck at 0 in the read data path

Each survivor is answered by a better test in the bench. The bench holds
scan_clk low, for example, so a clock mux that let scan_clk through in
functional mode was not seen. The new tests toggle scan_clk during traffic.

After the new tests, ``--only lock,design,bench,coverage,mutants`` passed
every check (4 minutes on six cores): coverage 100% of lines and branches,
mutants 30 of 30 over all modules and 18 of 20 in control logic. Two draws
with other seeds passed the bars too. Two survivors stay, and no test at the
ports can catch them:

* ``gbx_event_counters.sv:45``, request stuck at 1 in ``ready``. It matters
  only in a window of about six aclk cycles after a handshake, which only an
  ``axi_rst_n`` shorter than its 16-cycle minimum opens. With a one-cycle
  reset the bench does see it (a counter reads 5 for 28).
* ``gbx_axi_slave.sv:142``, the write flag in the read data path. It changes
  ``axi_rdata`` only while ``axi_rvalid`` is low, where the data is free.

The bench now prints ``FIGURE replay_loop_cycles 8`` (the first marked slot
was served at X + 7 or X + 8 by phase, and every slot at X + 12 or later
carried the replayed burst) and ``FIGURE read_latency_cycles 8`` (8, 7, 6 and
5 cycles by expiry phase, checked against 18 on every read). The seven
scenarios of the Murphi message model are directed cases in the replay run.
