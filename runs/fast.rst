Speed grade 102.4 MHz (runs 24 to 28)
=====================================

The grade is revision 02 synthesised at 9.766 ns on the updated kit and laid out by the frozen
flow in the kit-update ECO's die, core and pins. Runs 24 to 26 are three trials of the layout,
each started from the stage that its change touched, and run 27 is the first sign-off of
``mre_top_fast``. Timing is at ss with scan flops, clock gates, 5% OCV, 10% on the SRAMs and
0.35 ns of setup uncertainty.

Synthesis
---------

The grade's netlist has 37,944 cells, 10,279 of them registers, and 401,175 um2 of cells
(release 1.0's frozen netlist: 37,261 cells, 397,719 um2). None is of a banned master. The
synthesis estimate missed the clock by 2.36 ns on a table-port counter, as it had missed 12.207 ns
by 3.23 ns on the same counter for the frozen design, which met by 1.5 ns after layout. The
estimate takes longer wires and no repair, so we judged the RTL at placement instead. The floorplan
took 45.02% utilization in the ECO's core (2730.56 x 2048.16 um), against 44.95% for release 1.0,
with the macros where the plan's table puts them.

Placement
---------

Placed timing (ideal clocks) was met by +0.151 ns, 1.5% of the period, with no negative endpoint.
The worst paths are the queue ring counters and the refill pick, which are the one-cycle loops that
the rate needs.

.. code-block:: text

   u_queues.ring_count[119]$_DFF_P_/D          8.94    8.79    0.15 (MET)
   u_queues.ring_count[203]$_DFF_P_/D          8.93    8.77    0.16 (MET)
   u_queues.ring_count[117]$_DFF_P_/D          8.95    8.65    0.30 (MET)
   u_queues.refill_pick[9]$_DFFE_PP_/D         8.93    8.62    0.31 (MET)
   u_queues.ring_count[59]$_DFF_P_/D           8.95    8.61    0.34 (MET)

Since no path missed at placement, the speed patch that the plan allowed for was not written: the
grade's RTL is revision 02 as released. Placement is the same in all three trials.

Run 24: the tree on the updated rules
-------------------------------------

Routed and extracted, setup was +0.784 ns and hold +0.161 ns at ff, but the clock report failed
at ss:

.. code-block:: text

   clk insertion, latest sink                                 4.435 ns  limit  3.50  FAIL
   clk skew over registers and SRAM clock pins                0.790 ns  limit  0.70  FAIL
   u_ingress.u_group_ram.u_macro/clk1 against its 19 capture registers    0.485 ns  limit  0.30  FAIL
   u_sequence.u_seq_ram.u_macro/clk1 against its 16 capture registers     0.460 ns  limit  0.30  FAIL
   axi_clk mean (1.664) against clk mean (1.456) at ff        0.208 ns  limit  0.20  FAIL

One leaf buffer's input also reached 0.57 ns of slew. The tree stage's own estimate already gave
4.07 ns of mean insertion (2.90 ns for release 1.0), and 80 trunk drivers had to be sized up for
slew, against 4 in release 1.0. The trunk's 17 levels were each 0.18 to 0.43 ns, with smaller
inverters than release 1.0's on wires of the same length (370 to 400 um). We ran the tree stage
alone on the same placement to find what the builder reacted to:

.. list-table::
   :header-rows: 1

   * - Tree stage on the run 24 placement
     - Mean insertion at ss (estimate, ns)
   * - updated max rules for the builder's estimates, 9.766 ns constraints (run 24)
     - 4.074
   * - updated rules, 12.207 ns constraints
     - 3.017
   * - updated rules, builder told to ignore data paths
     - 3.214
   * - the kit's own max rules for the builder's estimates, 9.766 ns constraints
     - 2.738

The builder's wire model was the cause. Fix: ``clock_estimate_rules`` in ``fast/settings.tcl``
gives the builder the kit's own max rules. Extraction, repair after routing and every judgement
of the tree keep the updated rules.

Run 25: the axi_clk match
-------------------------

With the new estimate rules the tree had 3.282 ns of insertion and 0.420 ns of skew at ss, and every
SRAM clock pin was within 0.3 ns of its capture registers. Setup was +0.583 ns and hold +0.169 ns.
The axi_clk match failed at ss, 0.255 ns against 0.2 (0.121 ns at ff). The balance works on
estimates with a correction read off an earlier extraction of the same tree, and the frozen
design's correction was still in use. Extracted less estimated, this tree was off by -0.063 ns at
ss and -0.074 ns at ff. Fix: the grade's own ``axi_estimate_bias`` of -0.074 and +0.031 ns.

Run 26: the grade as committed
------------------------------

Run 26 is the layout that ``make`` builds from commit db0bd50 (final DEF sha256 2896af76...,
built again to the same file in the clean clone of run 29).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 24
     - Run 25
     - Run 26
   * - Setup WNS at ss, extracted (ns)
     - +0.784
     - +0.583
     - +0.620
   * - Hold WNS at ff, extracted (ns)
     - +0.161
     - +0.169
     - +0.169
   * - clk insertion at ss, latest sink (ns)
     - 4.435
     - 3.282
     - 3.268
   * - clk skew at ss (ns)
     - 0.790
     - 0.420
     - 0.387
   * - Port registers from their clock's mean, ss (ns)
     - 0.234
     - 0.056
     - 0.054
   * - axi_clk match, ss / ff (ns)
     - 0.035 / 0.208
     - 0.255 / 0.121
     - 0.134 / 0.161

After routing the worst paths are the same ring counter loop, 35 cell levels from another
queue's ring count through the ring-empty flag, the refill request and the refill arbiter to the
read take. The launching register's clock is 0.317 ns later than the capturing one's, which costs
this path as much.

.. code-block:: text

   u_queues.ring_count[142]$_DFF_P_/D          11.86   11.24    0.62 (MET)
   u_queues.ring_count[207]$_DFF_P_/D          11.87   11.19    0.68 (MET)
   u_queues.refill_pick_after[41]$_DFFE_PP_/D  11.79   11.09    0.71 (MET)
   u_queues.ring_count[143]$_DFF_P_/D          11.87   11.16    0.71 (MET)
   u_queues.credit_count[239]$_DFF_P_/D        11.81   11.05    0.75 (MET)

Global routing left 35 edges over their adjusted capacity, none over the real capacity, and the
detailed router none. The grade has 69,109 logic cells (the ECO 64,895) and 97 spare groups.

Run 27: first sign-off
----------------------

``signoff run signoff/mre_top_fast.toml`` on the layout of run 26, with the configuration of
commit db0bd50, passed every check but ``record``, which had no row for the grade yet (30
passed). The worst setup path at ss is the refill read from the queue memory into a head-buffer
entry, a half-cycle read that rests on the macro's typical view:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   setup/func/ss_100C_1v60   0.7426 ns (at least 0), u_queues.u_queue_ram_hi.u_macro/dout1[16] to
                             u_queues.g_queue[37].g_entry[1].u_entry.data[48]$_DFF_P_/D
   hold/func/ff_n40C_1v95    0.16546 ns (at least 0), u_queues.g_queue[15].g_entry[0].u_entry.data[46]$_DFF_P_/Q
                             to u_queues.g_queue[15].g_entry[1].u_entry.data[46]$_DFF_P_/SCD
   port_skew/func/ss_100C_1v60/clk   0.11348 ns (at most 0.5)
   slew/func/tt_025C_1v80    125.38 ps (at most 150)
   drop/VPWR                 0.46575 % (at most 3), 7.45 mV
   total                     121.1 mW on the run test=workload, mode func, corner ss_100C_1v60
   bench_cycles_per_copy     3 (at most 3)
   copies_per_us             34.133 (at least 34.13)
   bench_first_copy_cycles   11 (at most 14)
   SIGNOFF FAIL mre_top_fast (not signed off): 30 passed; failed: record

Setup is +0.743 ns at ss, +2.223 ns at tt and +2.852 ns at ff in the functional mode, hold +0.670,
+0.302 and +0.165 ns. DRC, LVS and antennas are clean, and ``frozen`` found no change of ports,
pins, pin order or outline against the ECO's final DEF.

Run 28: the record
------------------

``signoff run signoff/mre_top_fast.toml --record`` on the same layout and configuration (commit
f6c99f5) wrote the grade's 16 figures to ``signoff.csv`` and ended with SIGNOFF PASS
``mre_top_fast`` (30 passed), every figure equal to run 27's.

Pictures
--------

``fast_placed.png`` is the placed layout and ``fast_routed.png`` the routed one, both of run 26.
