Release 1.1 (run 20)
====================

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit fa5aa76, placed as a sibling
folder of the project's checkout, so that ``lock`` compared the locked limits and ``record``
compared the figures of run 19. Make rebuilt synthesis, equivalence, both layouts with their GDS
and hand-off views, and ran the project's scripts and both sign-offs, in 60 minutes. The final
DEFs are byte-identical to those of the checkout's run 19 with the enable fix (sha256
0379ba9e... for the frozen layout and 6530b7ba... for the ECO).

Project scripts
---------------

::

   RTL run core_reset from four_state: BENCH PASS, no assertion failed     (and five more runs)
   four-state RTL selftest: 47 assertions failed on the old disable condition, as they must
   CLOCK REPORT PASS                                                       (frozen, ss and ff)
   SCAN SHIFT PASS: 8 chains, 10278 flops, 1519 shift cycles               (frozen)
   RESET X PASS: 288 control samples known, in reset and 32 cycles after   (frozen)
   SPARE REPORT PASS                                                       (frozen, largest distance 228.4 um)
   spare report selftest: each fault failed the report, as it must
   KIT CHECK PASS, KIT SELFTEST PASS
   CLOCK REPORT PASS                                                       (impact and ECO, ss and ff)
   ECO REPORT PASS                                                         (0 banned, 131 changed, 0.20%)
   eco report selftest: every bad case failed for its reason, as it must
   SCAN SHIFT PASS, RESET X PASS                                           (ECO)
   SPARE REPORT PASS                                                       (ECO, all 2,071 spares and ties unchanged)

Frozen design, ``mre_top``
--------------------------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 76 s
   PASS  slack        36 of 36 items passed, 274 s
   PASS  lvs          11 of 11 items passed, 722 s
   PASS  drc          3 of 3 items passed, 1336 s
   PASS  mutants      2 of 2 items passed, 1600 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mre_top: 30 passed; not applicable: frozen, rebuilt, levels, faults

ECO design, ``mre_top_eco``
---------------------------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 256 s
   PASS  electrical   19 of 19 items passed, 319 s
   PASS  slack        36 of 36 items passed, 320 s
   PASS  lvs          11 of 11 items passed, 858 s
   PASS  drc          3 of 3 items passed, 1532 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mre_top_eco: 31 passed; not applicable: rebuilt, levels, faults

The ECO's ``frozen`` check now keeps ``logic`` as well as ports, pins, pin order and outline, and
passed: 1 cell added, 130 resized, 0 removed, 634 nets rerouted, ``eco_changed_share`` 0.0020
(goal at most 0.08, against the 64,894 frozen standard cells without spares).

Figures against release 1.0
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - 1.0 ``mre_top``
     - 1.1 ``mre_top``
     - 1.0 ``mre_top_eco``
     - 1.1 ``mre_top_eco``
   * - Setup WNS, ss / tt / ff (ns)
     - 0
     - +1.503 / +3.167 / +3.866
     - +1.519 / +3.177 / +3.870
     - +1.342 / +3.092 / +3.819
     - +1.363 / +3.098 / +3.824
   * - Hold WNS, ss / tt / ff (ns)
     - 0
     - +0.660 / +0.287 / +0.155
     - +0.659 / +0.276 / +0.147
     - +0.661 / +0.288 / +0.155
     - +0.653 / +0.278 / +0.148
   * - Setup WNS in ``shift`` at ss (ns)
     - 0
     - +20.4
     - +20.4
     - +20.2
     - +20.3
   * - ``clk`` insertion and skew at ss, clock report (ns)
     - 3.5, 0.7
     - 3.181, 0.337
     - 3.163, 0.313
     - 3.291, 0.345
     - 3.273, 0.322
   * - ``axi_clk`` against ``clk``, ss / ff (ns)
     - 0.2
     - 0.143 / 0.167
     - 0.137 / 0.169
     - 0.178 / 0.159
     - 0.172 / 0.160
   * - Clock pin slew at tt (ps)
     - 150
     - 124.8
     - 116.1
     - 136.5
     - 127.9
   * - IR drop
     - 3%
     - 0.371% (5.9 mV)
     - 0.371% (5.9 mV)
     - 0.372% (6.0 mV)
     - 0.372% (6.0 mV)
   * - Power at the sustained workload (mW)
     -
     - 96.7
     - 96.6
     - 97.2
     - 97.2
   * - Utilization after routing, cell area (um2)
     -
     - 48.2%, 641,089
     - 48.5%, 660,979
     - 48.2%, 641,515
     - 48.5%, 661,418
   * - Spare cells and ties
     -
     - none
     - 1,744 and 327 in 109 groups
     - none
     - the same, unchanged
   * - Banned instances, changed standard cells
     - 0, 8%
     - 139 (impact)
     - 125 (impact)
     - 0, 141 of 64,950 (0.22%)
     - 0, 131 of 64,894 (0.20%)
   * - Mutants caught, coverage
     - 85%, 70%; 90%
     - 29 of 30, 19 of 20; 100%, 99.7%
     - the same
     - the same
     - the same

The spares change no placement, tree or repair before their stage. The small changes of slack
come from the routes around them and from the hold buffers that the routed repair now keeps out
of the tie cells' free sites. Paths through the SRAMs rest on their typical-only views, so
their slacks are estimates. ``make model`` (the Murphi models) was not run in this release run.
