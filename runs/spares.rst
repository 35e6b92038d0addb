Spare cells (run 19)
====================

Release 1.0 had no spare cells, so a functional fix after tape-out would have needed new base
layers (review row R4-1). We added a stage, ``flow/spare_cells.tcl``, that places groups of spare
cells in the frozen layout, rebuilt both layouts with it and signed both off with ``--record``
(run 19, commit 85c83e1, ``make signoff SIGNOFF_FLAGS=--record`` in the checkout). The plan's
section Spare cells gives the group, the count and the reach.

First placement, after global placement
---------------------------------------

The stage first ran after global placement, before legalization, on trial layouts that were not
committed. That did not work, for two reasons:

- The groups stood FIRM in the densest logic, and the legalizer moved the logic around them.
  On near-identical placements the tree builder's estimated latency then moved between 2.7 and
  4.3 ns at ss. Once it built its tree for 1.6 times the slew and load limits, because a long
  reset path asked for it, and the clock report read 4.83 ns of insertion and 0.72 ns of skew.
  The flow's setup WNS at ss moved between +0.51 and +2.01 ns.
- Port buffers, the tree and the repair buffers come after global placement. On the final
  layouts the farthest logic cell stood 388 to 552 um from a spare, against the 250 um reach.

The stage now runs after timing repair and takes only free sites. Floorplan, placement, clock
tree and repair are those of release 1.0 (the flow's ss setup WNS after extraction is +1.558 ns
against +1.562 ns for 1.0, rebuilt from commit 86ef968), and the groups see every logic cell.

Hold buffers next to tie cells
------------------------------

The legalizer pads only movable ``conb_1`` cells. The routed repair placed hold buffers against
three spare tie cells of the frozen layout, and the ECO's placement check failed on them
(``DPL-0011 Padding check failed (3)``). The sites beside each spare tie are now blocked while a
later step legalizes, and the spare report fails any cell within two sites of a spare tie.

Results
-------

::

   logic cells 60521 placed, 41 groups for density (one per 1500), 109 in all for a reach of 250 um
   spare cells 1744 (2.88% of the placed logic cells), ties 327, tied inputs 4142, flops 218
   groups in a channel's soft blockage 13
   spare area 20321 um2, 0.363 points of the core

The spare report on the final layout (``make spare-report``):

::

   tied inputs 4142, on 327 low nets
   used spares 0
   dont_touch checked on 1526 gates, 218 flops, 327 ties and 327 low nets
   tie cells with two free sites on each side: 327 of 327
   banned masters among spares 0
   master                       unused       um  beyond    0.4    0.8  spare            logic cell
   sky130_fd_sc_hd__a21oi_2        109    219.4       0  56.7% 100.0%  spare_g93_u07    load_slew25742
   sky130_fd_sc_hd__buf_4          109    228.4       0  55.9% 100.0%  spare_g52_u09    rebuffer7331
   sky130_fd_sc_hd__sdfxtp_1       218    212.6       0  64.7% 100.0%  spare_g52_u00    rebuffer7331
   ...
   overall 228.4 um, rebuffer7331 from spare_g52_u09
   SPARE REPORT PASS

Its selftest fails the report on a floating spare input, on a spare turned into a banned master
and on a missing group, each with its own line. The ECO layout passes the same report, and the
ECO report shows all 2,071 spares and ties unchanged.

Sign-off with --record
----------------------

``mre_top`` ended with SIGNOFF PASS (29 passed, ``record`` written). ``mre_top_eco`` failed one
check:

::

   FAIL  electrical   17 of 19 items passed, 439 s
     fail slew/func/ss_100C_1v60: 3 pins over; worst u_queues.g_queue[16].g_entry[0].u_entry.u_clock_gate.u_cell/SCE 0.5067 ns (at most 0.5)

The ``scan_en`` tree is repaired in the frozen flow with its case analysis lifted, before
routing, and kept from later repair. The spares changed the routes around three clock gates of
the spine, and the 12% of extra capacitance took their enable pins just over the limit. The
ECO's swap stage now extracts the frozen wires by the updated rules, lifts the case analysis and
sizes up each enable-tree driver whose loads exceed 0.45 ns at ss (four drivers, commit
eca9387). ``signoff run --only electrical,frozen,slack,clocks,routing`` then passed all five, and
``--record --only slack,placement,routing,power`` renewed the ECO's figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 frozen (run 18)
     - 1.1 frozen (run 19)
     - 1.0 ECO (run 18)
     - 1.1 ECO (run 19, before the enable fix)
   * - Setup WNS ss / tt / ff (ns)
     - +1.503 / +3.167 / +3.866
     - +1.519 / +3.177 / +3.870
     - +1.342 / +3.092 / +3.819
     - +1.362 / +3.098 / +3.824
   * - Hold WNS ss / tt / ff (ns)
     - +0.660 / +0.287 / +0.155
     - +0.659 / +0.276 / +0.147
     - +0.661 / +0.288 / +0.155
     - +0.652 / +0.278 / +0.148
   * - Setup WNS in ``shift`` at ss (ns)
     - +20.4
     - +20.4
     - +20.2
     - +20.3
   * - ``clk`` insertion, skew at ss, clock report (ns)
     - 3.181, 0.337
     - 3.163, 0.313
     - 3.291, 0.345
     - 3.273, 0.322
   * - ``axi_clk`` against ``clk`` at ss / ff (ns)
     - 0.143 / 0.167
     - 0.137 / 0.169
     - 0.178 / 0.159
     - 0.172 / 0.160
   * - Clock pin slew at tt (ps)
     - 124.8
     - 116.1
     - 136.5
     - 127.9
   * - IR drop
     - 0.371%
     - 0.371% (5.9 mV)
     - 0.372%
     - 0.372% (6.0 mV)
   * - Power (mW)
     - 96.7
     - 96.6
     - 97.2
     - 97.2
   * - Cell area (um2), placed cells
     - 641,089
     - 660,979, 66,965
     - 641,515
     - 661,406, 66,966
   * - Utilization after routing
     - 48.2%
     - 48.5%
     - 48.2%
     - 48.5%
   * - Global route edges over adjusted capacity (congestion report)
     - 54
     - 70
     -
     -
   * - Banned, changed (of the frozen standard cells without spares)
     -
     - 125 banned (impact)
     - 0, 141 of 64,950
     - 0, 127 of 64,894

The spares add 19,890 um2 of cell area and 2,071 instances. Global routing leaves 70 gcell
edges over the adjusted capacity in its congestion report, 16 more than release 1.0, none over
the real capacity, and the detailed router ends with no violation. DRC, LVS, antennas and the router are clean in both
layouts. The figures of release 1.1 itself are those of run 20.

.. image:: spares.png
   :width: 640
   :alt: final layout with the 109 spare groups highlighted and numbered
