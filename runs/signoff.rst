Sign-off at RTL freeze (run 10)
===============================

``make signoff SIGNOFF="signoff run signoff/mre_top.toml -j 4 --record"`` in a clean clone of
commit 1eab268, with an empty build folder. Make rebuilt synthesis, equivalence, the whole
layout, the hand-off views, the clock report at ss and ff, the scan shift and four-state reset
simulations with their self-tests, and then ran the whole sign-off. 45 minutes in all.

The clone stood outside the project's usual place, where the locked limits are not beside it,
so the ``lock`` check had nothing to compare and read N/A. It passes in the checkout (runs 8 and
9). ``record`` wrote ``runs/signoff.csv`` in this run and compared nothing.

::

   SCAN SHIFT PASS: 8 chains, 10278 flops, 1519 shift cycles
   scan shift selftest: the swapped chain list failed, as it must
   RESET X PASS: 288 control samples known, in reset and 32 cycles after
   reset selftest: the unknown register failed the check, as it must
   ...
   PASS  slack        36 of 36 items passed, 1419 s
   PASS  bench        16 of 16 items passed, 1456 s
   PASS  clocks       16 of 16 items passed, 1750 s
   PASS  drc          3 of 3 items passed, 1961 s
   PASS  coverage     3 of 3 items passed, 1997 s
   PASS  ir           2 of 2 items passed, 2204 s
   PASS  gatesim      24 of 24 items passed, 2352 s
   PASS  mutants      2 of 2 items passed, 2563 s
   SIGNOFF PASS mre_top: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Clock report on the extracted design:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - ss_100C_1v60
     - ff_n40C_1v95
   * - ``clk`` insertion, latest sink
     - 3.5 ns
     - 3.156
     - 1.184
   * - Skew over registers and the 16 SRAM clock pins
     - 0.7 ns
     - 0.392
     - 0.135
   * - ``clk`` port registers from their clock's mean
     - 0.3 ns
     - 0.208
     - 0.073
   * - ``axi_clk`` port registers from their clock's mean
     - 0.3 ns
     - 0.005
     - 0.002
   * - Worst SRAM clock pin against its capture registers
     - 0.3 ns
     - 0.152
     - 0.080
   * - ``axi_clk`` mean against ``clk`` mean
     - 0.2 ns
     - 0.179
     - 0.150

Sign-off figures: setup slack +1.344 ns (ss), +3.051 (tt), +3.795 (ff) in ``func`` and at least
+20.2 ns in ``shift``; hold +0.561, +0.295 and +0.162 ns; ``clk`` latency 2.79 ns and skew
0.31 ns by sign-off's count; port skew 0.19 ns; clock slew 116 ps at tt; 0 DRC and router
violations; IR drop 0.36% (5.8 mV); power 96.1 mW, of which 70.6 mW are the SRAMs (their own Liberty power in the workload,
3.15 mW for each 1 KB macro and 4.54 mW for each 2 KB macro, plus the 4.8 mW per macro that the
limits add, as the power report of run 14 shows); utilization 48.2%; cell area 640,846 um2; lines 100% and branches 99.7% covered; mutants
26 of 30 and 18 of 20 caught.

Paths through the SRAMs rest on their typical-only views, so their slacks are estimates.

Still open, though not judged by sign-off:

- Six mutants survived in this run. The bench then gained a test that fills every queue and
  checks the round-robin order and the full rate of the drain, and holds an AXI response across
  the AXI reset (commit 1db3a6d). A clean-clone CI run of that commit caught 28 of 30 and 19 of
  20. Three survive: a bit of a ring counter that the ring depth of 11 never reaches, a bit of
  the refill arbiter's priority span, which changes only the order in which waiting refills are
  served, and the reset of the sequence increment flag, which only affects the write-back of a
  copy that the core reset abandons anyway. None of them has a test that catches it.
- Global routing leaves 40 edges over the adjusted capacity, none over the real one.
- The clock tree is the tree builder's, not the planned trunk with taps.
