Runs
====

Every run that decided something, in order. Timing is at ss_100C_1v60 (setup) and
ff_n40C_1v95 (hold) with 5% OCV and 10% on the SRAMs. Paths through the SRAMs rest on their
typical-only views, so every slack below is an estimate for those paths. Overflow counts global
route edges over the adjusted capacity (none was over the real capacity). Router violations are
the detailed router's count. Area is the standard-cell area where the stage gives it, and the
design area with macros after routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - Router violations
     - Area (um2)
     - Record
   * - 1
     - e656592
     - synthesis, 32 queues
     - met by the synthesis estimate (+0.17)
     - 
     - 
     - 
     - 
     - 278,078 (25,890 cells)
     - queue count
   * - 2
     - 0e6fbd3
     - synthesis, 40 to 48 queues
     - 
     - 
     - 
     - 
     - 
     - see record
     - queue count
   * - 3
     - 0062ed3
     - synthesis, 45 queues
     - 
     - 
     - 
     - 
     - 
     - 397,719 (37,261 cells)
     - queue count
   * - 4
     - 0062ed3
     - detailed placement
     - +0.473
     - 0
     - 
     - 
     - 
     - 44.95% at floorplan
     - placement
   * - 5
     - 28c5f26
     - routed, 32 queues
     - +0.164
     - 0
     - +0.156
     - 13
     - 0
     - 
     - clock tree
   * - 6
     - 0062ed3
     - routed, 45 queues, as found
     - +1.831
     - 0
     - +0.153
     - 27
     - 0
     - 2,649,673
     - clock tree
   * - 7
     - 32116c5
     - routed, 45 queues, clock limits met
     - +1.379
     - 0
     - +0.165
     - 40
     - 0
     - 2,692,900
     - clock tree
   * - 8
     - 32116c5
     - full sign-off on run 7
     - +1.344
     - 0
     - +0.162
     - 
     - 0
     - 640,850 cells
     - first sign-off
   * - 9
     - 1bc46c6
     - sign-off slack, structure and IR on run 7
     - +1.344
     - 0
     - +0.162
     - 
     - 
     - 
     - first sign-off
   * - 10
     - 1eab268
     - ``make signoff`` from a clean clone, SIGNOFF PASS
     - +1.344
     - 0
     - +0.162
     - 40
     - 0
     - 640,846 cells
     - sign-off at RTL freeze
   * - 11
     - 1db3a6d
     - ``.ci/run`` from a clean clone with an empty home folder, exit 0 in 8.4 minutes
     - +0.473 (placement)
     - 0
     - 
     - 
     - 
     - 
     - sign-off at RTL freeze (mutants 28 of 30, 19 of 20)
   * - 12
     - 83ce066
     - ``make signoff`` on the 4:3 die, SIGNOFF FAIL (clock slew)
     - +1.623
     - 0
     - 
     - 
     - 0
     - 
     - sign-off on the 4:3 die
   * - 13
     - 02374e3, 0e44b0f
     - clock tree trials, routed and extracted in a side build
     - +1.205 to +1.719
     - 0
     - +0.154 to +0.163
     - 
     - 0
     - 
     - sign-off on the 4:3 die
   * - 14
     - 91da3a1
     - ``make signoff`` in the checkout, SIGNOFF PASS
     - +1.503
     - 0
     - +0.155
     - 54
     - 0
     - 641,089 cells
     - sign-off on the 4:3 die
   * - 15
     - 4874a63
     - ECO impact: run 14's layout under the updated kit views
     - +1.284
     - 0
     - +0.164
     - 
     - 
     - 
     - ECO
   * - 16
     - e70d2c3
     - ECO stages and ``mre_top_eco`` layout and timing checks, all passing
     - +1.342
     - 0
     - +0.155
     - 
     - 0
     - 141 cells changed (0.22%)
     - ECO
   * - 17
     - 85212f4
     - whole sign-off of ``mre_top_eco`` in the checkout with ``--record``, SIGNOFF PASS
     - +1.342
     - 0
     - +0.155
     - 
     - 0
     - 641,515 cells
     - ECO
   * - 18
     - 1878a50
     - ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone beside the checkout, both
       configurations
     - +1.503 / +1.342
     - 0
     - +0.155 / +0.155
     - 54
     - 0
     - 641,089 / 641,515 cells
     - release 1.0
   * - 19
     - 85c83e1
     - spare cells, ``make signoff SIGNOFF_FLAGS=--record`` in the checkout: ``mre_top`` SIGNOFF
       PASS, ``mre_top_eco`` failed ``electrical`` (three enable pins at 0.507 ns), fixed in
       eca9387 and passed by ``--only`` runs
     - +1.519 / +1.362
     - 0
     - +0.147 / +0.148
     - 70
     - 0
     - 660,979 / 661,406 cells
     - spares
   * - 20
     - fa5aa76
     - ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone beside the checkout, both
       configurations
     - +1.519 / +1.363
     - 0
     - +0.147 / +0.148
     - 70
     - 0
     - 660,979 / 661,418 cells
     - release 1.1
   * - 21
     - c403a9a
     - first sign-off of ``mre_top_fix`` (revision 02 from 19 spares on the ECO's layout), bench
       still being written; every check passed but ``record``, which had no row yet
     - +1.363
     - 0
     - +0.148
     - 
     - 0
     - 661,418 cells, none changed
     - fix
   * - 22
     - 0038404
     - ``signoff run signoff/mre_top_fix.toml --record`` in the checkout
     - +1.363
     - 0
     - +0.148
     - 
     - 0
     - 661,418 cells, none changed
     - fix
   * - 23
     - 00f045f
     - ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone beside the checkout, the three
       configurations
     - +1.519 / +1.363 / +1.363
     - 0
     - +0.147 / +0.148 / +0.148
     - 70
     - 0
     - 660,979 / 661,418 / 661,418 cells
     - release 1.2
   * - 24
     - (working tree before db0bd50)
     - speed grade, synthesis at 9.766 ns to extraction; tree on the updated rules' estimates
     - +0.151 placed, +0.784 extracted
     - 0
     - +0.161
     - 
     - 0
     - 401,175 at synthesis; clock report failed (4.435 ns insertion)
     - fast
   * - 25
     - (working tree before db0bd50)
     - speed grade from the tree stage, builder on the kit's own rules
     - +0.583
     - 0
     - +0.169
     - 
     - 0
     - clock report failed (``axi_clk`` match 0.255 ns at ss)
     - fast
   * - 26
     - db0bd50
     - speed grade from the tree stage, the grade's ``axi_clk`` correction; ``make fast-flow``
     - +0.620
     - 0
     - +0.169
     - 35
     - 0
     - 69,109 logic cells
     - fast
   * - 27
     - db0bd50
     - first sign-off of ``mre_top_fast``; every check passed but ``record``, which had no row yet
     - +0.743
     - 0
     - +0.165
     - 35
     - 0
     - 697,595 cell area
     - fast
   * - 28
     - f6c99f5
     - ``signoff run signoff/mre_top_fast.toml --record`` in the checkout, SIGNOFF PASS
     - +0.743
     - 0
     - +0.165
     - 35
     - 0
     - 697,595 cell area
     - fast
   * - 29
     - 3d962ed
     - ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone beside the checkout, the four
       configurations
     - +1.519 / +1.363 / +1.363 / +0.743
     - 0
     - +0.147 / +0.148 / +0.148 / +0.165
     - 70 / 35
     - 0
     - 660,979 / 661,418 / 661,418 cells / 697,595 cell area
     - release 1.3
   * - 30
     - efb75ac
     - release 1.3's grade rebuilt, ``signoff --only power``: 121.07 mW, the breakdown before any change
     - +0.743 (run 29)
     - 0
     - +0.165
     - 
     - 0
     - 697,595 cell area
     - power
   * - 31
     - efb75ac + trial
     - trial 1, gates on the sixteen SRAM clock pins: tree stage tried three feed settings, routed and extracted; clock report PASS
     - -0.164 placed (ideal), +0.312 extracted
     - 
     - 
     - 
     - 0
     - 
     - power
   * - 32
     - efb75ac + trial
     - trial 2, table port counters gated and repair at 0.5 ns: ``signoff --only power`` without recovery 85.59 mW; the resizer's recovery taken back or rerouting the tree; clock report FAIL (insertion 3.515 ns)
     - -0.325 placed, +0.835 extracted
     - 
     - +0.159
     - 
     - 0
     - 
     - power
   * - 33
     - efb75ac + trial
     - trial 3, the sixteen gates alone: clock report PASS, ``signoff --only power`` 87.00 mW
     - +0.753 extracted
     - 
     - +0.176
     - 
     - 0
     - 
     - power
   * - 34
     - e422ec3 + sizing rounds
     - own recovery stage, first whole sign-off of release 1.4: ``crossings`` and ``electrical`` FAIL, stopped
     - +0.714 flow
     - 
     - +0.174
     - 
     - 0
     - 
     - power
   * - 35
     - 73a5a65, 07a9247
     - reset bypass as one mux cell, tree tries and split nets: sign-off ``antenna`` FAIL at 73a5a65; with macro-pin drivers kept (07a9247), ``electrical`` FAIL on ``test_mode``; both stopped
     - +0.626 flow
     - 
     - +0.159
     - 
     - 0
     - 
     - power
   * - 36
     - 58681db
     - ``signoff run signoff/mre_top_fast.toml --record`` in the checkout, SIGNOFF PASS
     - +0.709
     - 0
     - +0.157
     - 56
     - 0
     - 671,189 cell area
     - power
   * - 37
     - 5199cce
     - ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone: SIGNOFF PASS ``mre_top``, then the
       ECO's four-state reset run stopped (its testbench call lacked the new gate list)
     - +1.519 (``mre_top``)
     - 0
     - +0.147
     - 70
     - 0
     - 660,979 cells
     - release 1.4
   * - 38
     - c2d0f7e
     - ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone beside the checkout, the four
       configurations: SIGNOFF PASS for the three released ones, the grade's final DEF equal to run
       36's, the grade's sign-off still running when these records were written
     - +1.519 / +1.363 / +1.363
     - 0
     - +0.147 / +0.148 / +0.148
     - 70
     - 0
     - 660,979 / 661,418 / 661,418 cells
     - release 1.4
   * - 39
     - 01be96b
     - ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone beside the checkout, the four
       released configurations against the lock that holds the derivative's limits: SIGNOFF PASS
       for all four, final DEFs as release 1.2 and run 36
     - +1.519 / +1.363 / +1.363 / +0.709
     - 0
     - +0.147 / +0.148 / +0.148 / +0.157
     - 
     - 0
     - 660,979 / 661,418 / 661,418 / 671,190 cells
     - release 1.4
   * - 40
     - 9ce071c (settings as named)
     - derivative: layout and clock report, the plan's orientations and the grade's clock
       settings; clock report failed (skew 1.028 ns, port registers 0.366 ns, four SRAM pins up
       to 0.747 ns, ``axi_clk`` 0.217 ns at ff)
     - +1.546 (placed +0.774)
     - 0
     - +0.152
     - 105
     - 0
     - 2,748,988 design after fill
     - derivative
   * - 41
     - 9ce071c (settings as named)
     - derivative: SRAM feed repeaters 800 um apart, tree try of least spread; clock report
       passed; one tree net 0.51 ns extracted
     - +1.761
     - 0
     - +0.163
     - 187
     - 0
     - 2,729,938 design after fill
     - derivative
   * - 42
     - 9ce071c (settings as named)
     - derivative: west macros turned (R180, MY); clock report passed; one tree net 0.51 ns
     - +1.840 (placed +0.229)
     - 0
     - +0.177
     - 5
     - 0
     - 2,726,706 design after fill
     - derivative
   * - 43
     - 9ce071c
     - derivative: tree slew target 0.33 ns, ``axi_clk`` bias of the tree; the project's checks
       and their selftests pass
     - +1.495 (placed +0.229)
     - 0
     - +0.162
     - 2
     - 0
     - 2,730,344 design after fill
     - derivative
   * - 44
     - 9ce071c
     - sign-off of ``mre_top_wide``: every check passed but ``record`` (no row yet)
     - +1.690
     - 0
     - +0.160
     - 
     - 0
     - 678,043 cells
     - derivative
   * - 45
     - 9ce071c, recorded at 190b619
     - ``signoff run --record`` of ``mre_top_wide``: SIGNOFF PASS, 29 passed
     - +1.690
     - 0
     - +0.160
     - 
     - 0
     - 678,043 cells
     - derivative
   * - 46
     - 40b858c
     - ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone beside the checkout, the five
       configurations: SIGNOFF PASS ``mre_top``, ``mre_top_eco``, ``mre_top_fix``, then ended
       in the grade's sign-off when the machine was shut down; log lost
     - 
     - 
     - 
     - 
     - 
     - 
     - release 1.5
   * - 47
     - 447eeb1
     - ``make signoff SIGNOFF_FLAGS=--record`` in the checkout: SIGNOFF PASS ``mre_top`` with its
       recorded figures unchanged, then stopped in the ECO's sign-off to leave the machine to run
       46; the derivative's recorded figures are run 45's, and run 39 compared those of the
       ECO, the fix and the grade
     - +1.519
     - 0
     - +0.147
     - 
     - 0
     - 660,979 cells
     - release 1.5
   * - 48
     - 61c7f1d
     - ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone beside the checkout, 181 min:
       SIGNOFF PASS for the five configurations, ``lock`` and ``record`` passing in each; final
       DEFs 0379ba9e, 6530b7ba, 60461491, 1fc93290 and 049882bc, as released and as run 43
     - +1.690 (``mre_top_wide``)
     - 0
     - +0.160
     - 
     - 0
     - 678,043 cells
     - release 1.5
   * - 49
     - 61c7f1d
     - ``make signoff SIGNOFF_FLAGS=--record`` in the checkout beside run 48, 181 min: SIGNOFF
       PASS for the five configurations; ``signoff.csv`` unchanged, the same final DEFs
     - +1.690 (``mre_top_wide``)
     - 0
     - +0.160
     - 
     - 0
     - 678,043 cells
     - release 1.5
   * - 50
     - f7bff58
     - ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone, with the frozen design laid out
       anew from the one-line read order mend: the project's clock report failed it at ss, ``clk``
       insertion 3.608 ns against 3.5 ns, three minutes in
     - 
     - 
     - 
     - 
     - 
     - 
     - release 1.6
   * - 51
     - 8077964
     - checkout: the five layouts built from release 1.5's RTL with the read order mend stage,
       the frozen design's DEF before the stage equal to release 1.2's (0379ba9e); clock reports,
       ECO, fix and floorplan reports pass; each final netlist proved equal to its mended RTL by
       the equivalence script, the unmended placed netlist not
     - +1.560 (flow, ``mre_top``)
     - 
     - +0.154 (flow)
     - 
     - 
     - 
     - release 1.6
   * - 52
     - 8077964
     - ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone: ``mre_top`` SIGNOFF FAIL on the
       port buffer rule (29 passed), the mend's ``and2_2`` on the ``s_axi_arvalid`` port net
     - +1.519
     - 0
     - +0.147
     - 
     - 0
     - 660,994 cells
     - release 1.6
   * - 53
     - b9022a7
     - ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone beside the checkout, 205 min:
       SIGNOFF PASS for the five configurations, ``lock`` and ``record`` passing in each; final
       DEFs eb430e55, 7d31ccfe, 91a7651b, 9f560d38 and 1d6412dc
     - +0.709 (``mre_top_fast``)
     - 0
     - +0.147 (``mre_top``)
     - 
     - 0
     - 660,994 to 678,058 cells
     - release 1.6
   * - 54
     - b9022a7
     - checkout beside run 53: the five layouts again, and ``signoff run --only`` electrical,
       structure, equivalence, frozen, crossings and antennas passing on the ECO, the fix (once its
       reference was synthesised from the current RTL), the grade and the derivative
     - +1.560 (flow, ``mre_top``)
     - 
     - +0.154 (flow)
     - 
     - 
     - 
     - release 1.6

The records are in this folder: ``queue_count.rst``, ``placement.rst``, ``clock_tree.rst``,
``first_signoff.rst``, ``signoff.rst`` (run 10), ``signoff_4x3.rst`` (runs 12 to 14), ``eco.rst``
(runs 15 to 17), ``release.rst`` (run 18), ``spares.rst`` (run 19), ``release_1_1.rst``
(run 20), ``fix.rst`` (runs 21 and 22), ``release_1_2.rst`` (run 23), ``fast.rst`` (the speed
grade, runs 24 to 28), ``release_1_3.rst`` (run 29), ``power.rst`` (the grade's power recovery,
runs 30 to 36), ``release_1_4.rst`` (runs 37 to 39), ``wide.rst`` (the 2:1 derivative, runs 40
to 45), ``release_1_5.rst`` (runs 46 to 49) and ``release_1_6.rst`` (the AXI read order mend, runs 50
to 54). ``signoff.csv`` holds the figures that run 19 wrote with ``signoff run --record``
(the ECO's renewed after the enable fix), which the sign-off's ``record`` check compared in
run 20. Release 1.0's figures, written by runs 14 and 17 and compared in run 18, stay in that
file's history at commit 1878a50. ``placed.png`` is from run 14, and detailed placement is
unchanged since. ``routed.png``, ``spares.png`` (the spare groups highlighted and numbered) and
``eco_changed.png`` (the ECO layout with its changed instances marked) are from run 19, and
``fix.png`` (the fix's area with the used spares and their nets highlighted) from run 22. The
fix's figures in ``signoff.csv`` were written by run 22, and the speed grade's by run 36 (run 28's
for release 1.3 stay in that file's history at commit 3d962ed). ``fast_placed.png`` and ``fast_routed.png`` are the speed grade's placed and routed
layouts of run 26 (release 1.3), and ``fast_power_routed.png`` its routed layout of run 36
(release 1.4). The derivative's figures in ``signoff.csv`` were written by run 45;
``wide_placed_first.png`` is its placement in run 40, and ``wide_placed.png`` and
``wide_routed.png`` its placed and routed layouts of run 43 (release 1.5). ``axi_mend.png`` is the frozen design's read order
mend, its two cells and the nets routed to them, from run 54.
