Release 1.2 (run 23)
====================

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit 00f045f, placed as a sibling
folder of the project's checkout, so that ``lock`` compared the locked limits and ``record``
compared the figures of runs 19 and 22. Make rebuilt synthesis of both RTL revisions, equivalence,
the three layouts with their GDS and hand-off views, and ran the project's scripts and the three
sign-offs, in 98 minutes. The final DEFs are byte-identical to those of the checkout (sha256
0379ba9e... for the frozen layout, 6530b7ba... for the ECO and 60461491... for the fix).

Project scripts
---------------

::

   RTL run core_reset from four_state: BENCH PASS, no assertion failed     (and five more runs)
   four-state RTL selftest: 47 assertions failed on the old disable condition, as they must
   CLOCK REPORT PASS                                                       (frozen, ss and ff)
   SCAN SHIFT PASS: 8 chains, 10278 flops, 1519 shift cycles               (frozen)
   RESET X PASS: 288 control samples known, in reset and 32 cycles after   (frozen)
   SPARE REPORT PASS, spare report selftest                                (frozen)
   KIT CHECK PASS, KIT SELFTEST PASS
   CLOCK REPORT PASS                                                       (impact and ECO, ss and ff)
   ECO REPORT PASS, eco report selftest                                    (ECO: 0 banned, 131 changed, 0.20%)
   SCAN SHIFT PASS, RESET X PASS, SPARE REPORT PASS                        (ECO)
   CLOCK REPORT PASS                                                       (fix, ss and ff)
   SCAN SHIFT PASS: 8 chains, 10279 flops, 1520 shift cycles               (fix, chain 0 of 1,456 flops)
   RESET X PASS                                                            (fix)
   SPARE REPORT PASS                                                       (fix, 19 used)
   ECO REPORT PASS                                                         (fix against the ECO: 0 banned)
   FIX REPORT PASS, FIX REPORT SELFTEST PASS
   44 mutants, 44 caught, 0 survived                                       (the patch's RTL lines)
   fix mutants selftest: the script fails on a blind bench, as it must

Sign-off
--------

::

   SIGNOFF PASS mre_top: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mre_top_eco: 31 passed; not applicable: rebuilt, levels, faults

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 124 s
   PASS  antenna      1 of 1 items passed, 241 s
   PASS  frozen       6 of 6 items passed, 267 s
   PASS  slack        36 of 36 items passed, 446 s
   PASS  rtl          7 of 7 items passed, 483 s
   PASS  lvs          11 of 11 items passed, 983 s
   PASS  drc          3 of 3 items passed, 1548 s
   PASS  gatesim      24 of 24 items passed, 1696 s
   PASS  mutants      2 of 2 items passed, 1822 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mre_top_fix: 31 passed; not applicable: rebuilt, levels, faults

The figures of the three configurations match those recorded, so the README's table holds for
this build. Nothing was pending. After commit 00f045f only documents, run records and one
comment of the fix stage changed.
