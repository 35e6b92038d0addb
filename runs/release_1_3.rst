Release 1.3 (run 29)
====================

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit 3d962ed, placed as a sibling
folder of the project's checkout, so that ``lock`` compared the locked limits and ``record``
compared the figures of runs 19, 22 and 28. Make rebuilt synthesis of revision 01, of revision 02
and of the speed grade, equivalence, the four layouts with their GDS and hand-off views, and ran
the project's scripts and the four sign-offs, in 151 minutes. The final DEFs equal those of the
checkout and, for the three released configurations, those of release 1.2:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Final DEF, sha256
   * - ``mre_top``
     - 0379ba9e...
   * - ``mre_top_eco``
     - 6530b7ba...
   * - ``mre_top_fix``
     - 60461491...
   * - ``mre_top_fast``
     - 2896af76...

Project scripts on the grade
----------------------------

::

   CLOCK REPORT PASS          ss: insertion 3.268 ns, skew 0.387 ns, ports 0.054 / 0.014 ns (limit 0.29), axi_clk 0.134 ns
   CLOCK REPORT PASS          ff: insertion 1.216 ns, skew 0.139 ns, axi_clk 0.161 ns
   FLOORPLAN CHECK PASS       45.02% at floorplan, die 2760.00 x 2070.00 um, 8 chains, 150 feed points a net
   SCAN SHIFT PASS: 8 chains, 10279 flops, 1519 shift cycles
   scan shift selftest: the swapped chain list failed, as it must
   RESET X PASS: 288 control samples known, in reset and 32 cycles after
   reset selftest: the unknown register failed the check, as it must
   SPARE REPORT PASS          97 groups, 0 banned, every logic cell within 226.4 um of each kind
   spare report selftest: each fault failed the report, as it must
   banned instances in the ECO design: 0 (limit 0)       (the grade's final DEF)
   ECO REPORT PASS            die and 286 pins the same as the ECO's
   ECO REPORT FAIL (125 banned instances)                (selftest on the frozen DEF, as it must)

The SRAM read-margin table of the plan was written again by this build, with the same figures.

Sign-off
--------

::

   SIGNOFF PASS mre_top: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mre_top_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS mre_top_fix: 31 passed; not applicable: rebuilt, levels, faults

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 121 s
   PASS  frozen       4 of 4 items passed, 281 s
   PASS  rtl          7 of 7 items passed, 526 s
   PASS  slack        36 of 36 items passed, 539 s
   PASS  lvs          11 of 11 items passed, 1055 s
   PASS  clocks       16 of 16 items passed, 1072 s
   PASS  drc          3 of 3 items passed, 1586 s
   PASS  ir           2 of 2 items passed, 1659 s
   PASS  gatesim      24 of 24 items passed, 1758 s
   PASS  mutants      2 of 2 items passed, 1895 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mre_top_fast: 31 passed; not applicable: rebuilt, levels, faults

The figures of the four configurations match those recorded, so the README's tables hold for
this build. Nothing was pending.
