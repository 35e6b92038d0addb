Release 1.0 (run 18)
====================

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit 1878a50, placed as a sibling
folder of the project's checkout, so that ``lock`` compared the locked limits and ``record``
compared the figures of runs 14 and 17. Make rebuilt synthesis, equivalence, both layouts with
their GDS and hand-off views, and ran the project's scripts and both sign-offs. The final DEFs
are byte-identical to those of runs 14 and 16 (sha256 b50e03e2... for the frozen layout and
0ee12268... for the ECO), and the frozen sign-off's 89 figures equal run 14's but for the
simulator's run time.

Project scripts
---------------

::

   RTL run core_reset from four_state: BENCH PASS, no assertion failed     (and five more runs)
   four-state RTL selftest: 47 assertions failed on the old disable condition, as they must
   CLOCK REPORT PASS                                                       (frozen, ss and ff)
   SCAN SHIFT PASS: 8 chains, 10278 flops, 1519 shift cycles               (frozen)
   scan shift selftest: the swapped chain list failed, as it must
   RESET X PASS: 288 control samples known, in reset and 32 cycles after   (frozen)
   reset selftest: the unknown register failed the check, as it must
   KIT CHECK PASS, KIT SELFTEST PASS
   CLOCK REPORT PASS                                                       (impact, ss and ff)
   CLOCK REPORT PASS                                                       (ECO, ss and ff)
   ECO REPORT PASS                                                         (0 banned, 141 changed, 0.22%)
   eco report selftest: every bad case failed for its reason, as it must
   SCAN SHIFT PASS: 8 chains, 10278 flops, 1519 shift cycles               (ECO)
   RESET X PASS: 288 control samples known, in reset and 32 cycles after   (ECO)

Frozen design, ``mre_top``
--------------------------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 115 s
   PASS  bench        16 of 16 items passed, 451 s
   PASS  slack        36 of 36 items passed, 764 s
   PASS  lvs          11 of 11 items passed, 1376 s
   PASS  clocks       16 of 16 items passed, 1550 s
   PASS  ir           2 of 2 items passed, 1681 s
   PASS  drc          3 of 3 items passed, 2342 s
   PASS  mutants      2 of 2 items passed, 2744 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mre_top: 30 passed; not applicable: frozen, rebuilt, levels, faults

ECO design, ``mre_top_eco``
---------------------------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 109 s
   PASS  bench        16 of 16 items passed, 146 s
   PASS  slack        36 of 36 items passed, 658 s
   PASS  frozen       4 of 4 items passed, 1090 s
   PASS  lvs          11 of 11 items passed, 1439 s
   PASS  clocks       16 of 16 items passed, 1631 s
   PASS  routing      6 of 6 items passed, 1716 s
   PASS  drc          3 of 3 items passed, 2140 s
   PASS  ir           2 of 2 items passed, 2286 s
   PASS  mutants      2 of 2 items passed, 2629 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mre_top_eco: 31 passed; not applicable: rebuilt, levels, faults

The ECO sign-off's 95 figures equal run 17's but for the simulator's run time. Its ``frozen``
figures against the frozen layout: 1 cell added, 140 resized, 0 removed, 523 nets rerouted,
``eco_changed_share`` 0.0022 (goal at most 0.08). The ECO report gives 0 banned instances and
141 of 64,950 standard cells changed (0.22%), with every SRAM, the die and the pins unchanged.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - ``mre_top``
     - ``mre_top_eco``
   * - Setup WNS, ss / tt / ff (ns)
     - 0
     - +1.503 / +3.167 / +3.866
     - +1.342 / +3.092 / +3.819
   * - Hold WNS, ss / tt / ff (ns)
     - 0
     - +0.660 / +0.287 / +0.155
     - +0.661 / +0.288 / +0.155
   * - Setup WNS in ``shift`` at ss (ns)
     - 0
     - +20.399
     - +20.238
   * - ``clk`` latency and skew by sign-off's count (ns)
     - 3.5, 0.7
     - 2.92, 0.32
     - 3.02, 0.36
   * - Clock pin slew at tt (ps)
     - 150
     - 124.8
     - 136.5
   * - Port skew (ns)
     - 0.37
     - 0.20
     - 0.22
   * - IR drop
     - 3%
     - 0.371% (5.9 mV)
     - 0.372% (6.0 mV)
   * - Power at the sustained workload (mW)
     - 
     - 96.7
     - 97.2
   * - Utilization, cell area
     - 
     - 48.2%, 641,089 um2
     - 48.2%, 641,515 um2
   * - Die
     - 5,690,000 to 5,714,000 um2
     - 5,713,200 um2
     - 5,713,200 um2
   * - Mutants caught, all and control
     - 85%, 70%
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Coverage, lines and branches
     - 90%, 90%
     - 100%, 99.7%
     - 100%, 99.7%

Paths through the SRAMs rest on their typical-only views, so their slacks are estimates.
``make model`` (the Murphi models) was not run in this release run.
