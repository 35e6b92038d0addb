Kit-update ECO (runs 15 to 17)
==============================

Impact on the frozen layout (run 15)
------------------------------------

``make eco-impact`` at commit 4874a63 read the frozen final DEF of run 14 under the updated
technology LEF and timed it on parasitics extracted by the updated rules, one session for each
corner and mode. Nothing in the layout was changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen, original kit (run 14)
     - Frozen, updated kit (run 15)
   * - Setup WNS ``func`` at ss / tt / ff (ns)
     - +1.562 / n.a. / +3.905 (flow's extraction)
     - +1.284 / +3.160 / +3.868
   * - Hold WNS ``func`` at ss / tt / ff (ns)
     - +0.675 / n.a. / +0.163
     - +0.678 / +0.301 / +0.164
   * - Setup WNS ``shift`` at ss (ns)
     - 
     - +20.308
   * - ``clk`` insertion, latest sink, ss / ff (ns)
     - 3.181 / 1.227
     - 3.290 / 1.265
   * - Skew over registers and SRAM clock pins, ss (ns)
     - 0.337
     - 0.345
   * - ``axi_clk`` mean against ``clk`` mean, ss / ff (ns)
     - 0.143 / 0.167
     - 0.198 / 0.149
   * - Banned instances
     - 139
     - 139

The banned instances by master: 80 ``dlygate4sd1_1`` (hold cells of the routed repair), 44
``a32oi_1``, 14 ``o2111ai_1`` and 1 ``o32ai_1``; none of ``a2111oi_1``, ``a222oi_1`` or
``dlymetal6s2s_1``. The report lists each instance.

The update slows the long ``clk`` tree by about 0.09 ns at ss and the short ``axi_clk`` tree by
about 0.04 ns, so the match at ss moved from 0.143 ns to 0.198 ns, 2 ps inside its 0.2 ns limit.
Insertion stays under 3.5 ns with 0.21 ns to spare. The match is fixed in the ECO, which can
carry a change of the ``axi_clk`` root chain: the chain's cells are its own, off every data path.
A trunk on met4 alone would take part of the ``clk`` tree out of the update, but the tree routes
on met3 and met4 and its leaves on met1 to met3, so retuning the ``axi_clk`` chain was the
smaller change.

ECO (run 16)
------------

``make eco-swap eco-repair eco-finish eco-extract eco-clock-report eco-report`` at commit
e70d2c3:

::

   sky130_fd_sc_hd__dlygate4sd1_1          80 replaced
   sky130_fd_sc_hd__a32oi_1                44 replaced
   sky130_fd_sc_hd__o2111ai_1              14 replaced
   sky130_fd_sc_hd__o32ai_1                 1 replaced
   139 cells changed, 0 unchanged cells moved, 434 nets routed again
   before repair: setup WNS 1.282 ns, hold WNS 0.164 ns
   axi_clk against clk: -0.197 ns at ss, +0.149 ns at ff on the frozen layout; worst 0.197 ns, 0.177 ns after 1 swaps

The first repair used the frozen flow's 0.15 ns hold margin and padded 1,721 endpoints that met
hold with 1,266 buffers (1,645 changed cells, 2.53%). The hold margin of the ECO's repair is now
just under zero, which repairs real misses only: the repair then added one buffer for a slew
miss and nothing for hold.

ECO report against the frozen layout:

::

   banned instances in the ECO design: 0 (limit 0)
   added                                     1
   resized (same cell, other drive)         60
   retyped (other cell)                     80
   changed                                 141
   base (frozen standard cells)          64950
   changed share: 0.22% (limit 8%)
   SRAM placement, die area and pins: same
   ECO REPORT PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - ECO (run 16)
   * - Setup WNS ``func`` at ss (ns)
     - 0
     - +1.279 (flow), +1.342 (sign-off)
   * - Hold WNS at ff (ns)
     - 0
     - +0.164 (flow), +0.155 (sign-off)
   * - ``clk`` insertion, ss / ff (ns)
     - 3.5
     - 3.291 / 1.266
   * - Skew, ss (ns)
     - 0.7
     - 0.345
   * - ``axi_clk`` against ``clk``, ss / ff (ns)
     - 0.2
     - 0.178 / 0.159
   * - Banned instances
     - 0
     - 0
   * - Changed share
     - 8%
     - 0.22% (sign-off's ``eco_changed_share`` 0.00217)

A sign-off run of ``mre_top_eco`` with ``--only`` the layout, timing and frozen checks passed
them all: frozen (ports, pins, pin order, outline), placement, routing with the updated
technology LEF, macros, grid, parasitics and corners with the updated rules, slack, clocks,
electrical, SDC, constraints and exceptions. Its only failure was the two bench goals, whose
figures that subset does not measure.

Run 17: whole sign-off of the ECO
---------------------------------

``signoff run signoff/mre_top_eco.toml -j 4 --record`` in the checkout at commit 85212f4, on the
layout of run 16, after ``make`` of the ECO's views, clock report, ECO report with its selftest,
picture and gate-level runs, 43 minutes:

::

   PASS  frozen       4 of 4 items passed
   PASS  routing      6 of 6 items passed, 1961 s
   PASS  drc          3 of 3 items passed, 2176 s
   PASS  ir           2 of 2 items passed, 2182 s
   PASS  mutants      2 of 2 items passed, 2587 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS mre_top_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Setup +1.342 / +3.092 / +3.819 ns and hold +0.661 / +0.288 / +0.155 ns at ss / tt / ff, shift
+20.2 ns; clock latency 3.02 ns and skew 0.36 ns by sign-off's count, clock pin slew 136.5 ps at
tt; IR drop 0.372% (6.0 mV); power 97.2 mW; cell area 641,515 um2; frozen figures: 1 cell added,
140 resized, 0 removed, 44 moved, 523 nets rerouted; ``eco_changed_share`` 0.0022. ``record``
wrote the ECO's rows of ``runs/signoff.csv``.

``eco_changed.png`` is the ECO layout with each changed instance marked by a cross. The swaps
lie where the banned gates were, in the spine and at the AXI logic by the south edge.
