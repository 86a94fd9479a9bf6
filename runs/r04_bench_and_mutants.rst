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
