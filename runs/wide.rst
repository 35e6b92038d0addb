Derivative in a 2:1 outline (runs 40 to 45)
===========================================

The derivative, ``mre_top_wide``, is revision 02 with the grade's SRAM port gating, synthesised
at 12.207 ns on the updated kit and laid out by the project's stages in a die of 3380 um by
1690 um. Runs 40 to 43 are layouts in the checkout, each from the stage that its change touched,
judged at placement and then on the extracted layout by the project's clock report; run 44 is
the first sign-off of ``mre_top_wide`` and run 45 the sign-off with ``--record``. Runs 40 to 42 took settings files outside the repository that
source ``wide/settings.tcl`` as it then stood and change what each run's section names: run 40
the plan's orientations, 400 um feed repeaters, a 0.4 ns tree slew target, the grade's
``axi_clk`` bias and the try with the earliest latest register; run 41 as run 40 with 800 um
repeaters and the try of least spread; run 42 as run 41 with the west macros turned. Runs 40 and
41 were laid out again after run 43 with those settings to read all their figures; the figures
logged the first time (run 40's clock report, run 41's clock report and slacks) came out the
same. Timing in the flow is at ss and ff with scan flops, clock
gates, 5% OCV, 10% on the SRAMs and 0.35 ns of setup uncertainty.

Synthesis and floorplan
-----------------------

The derivative's netlist has 36,734 cells, 10,279 of them registers, and 397,668 um2 of cells;
31,321 cells are the queues'. None is of a banned master. The floorplan stage set the core inside
the fixed die from that area (see the plan's section on the derivative): 3350.18 um by 1667.36 um,
613 rows, width over height 2.0093, margins 14.72 / 15.10 / 10.88 / 11.76 um (west, east, south,
north), 45.01% at the floorplan by the floorplan check. The pins were placed by interface with
the 4:3 die's clockwise order:

.. code-block:: text

   pins classifier  66 on the west edge from 567.46 to 1122.34 um: cls_data[9] ... cls_data[0]
   pins scheduler   82 on the east edge from 566.78 to 1123.02 um: sch_data[6] ... sch_credit_queue[2]
   pins host_bus   114 on the south edge from 1421.17 to 1658.99 um: s_axi_wdata[10] ... s_axi_araddr[0]
   pins clocks       4 on the south edge from 1678.77 to 1701.31 um: axi_rst_n ... rst_n
   pins test        18 on the south edge from 1722.47 to 1807.57 um: scan_in[7] ... scan_in[0]

Run 40: the plan's arrangement
------------------------------

Macros as in the plan's picture, MX in the north row and R0 in the south, with the grade's clock
settings. The placement (``wide_placed_first.png``) put the queue logic in one block from about
1560 um to 2640 um under S and L1, over the clock entry, with the head-buffer region between the
queue memories nearly empty, as the plan's W-5 note expected. Placed timing with ideal clocks was
met by +0.774 ns; the worst paths were the queues' one-cycle loops (``issue_valid`` to
``refill_pick`` +0.774 ns, ``ring_count`` +0.781 ns). Extracted: setup +1.546 ns at ss, hold +0.152 ns at ff, 105
congested global-route edges. The clock report failed six bars at ss and one at ff:

.. code-block:: text

   clk skew over registers and SRAM clock pins                         1.028 ns  limit  0.70  FAIL
   clk port registers (465) from their clock's mean                    0.366 ns  limit  0.30  FAIL
   u_header.u_tmpl_ram_lo.u_macro/clk0 against its 32 capture registers    0.413 ns  limit  0.30  FAIL
   u_ingress.u_group_ram.u_macro/clk0 against its 32 capture registers    0.599 ns  limit  0.30  FAIL
   u_ingress.u_group_ram.u_macro/clk1 against its 19 capture registers    0.326 ns  limit  0.30  FAIL
   u_walker.u_list_ram_lo.u_macro/clk0 against its 32 capture registers    0.747 ns  limit  0.30  FAIL
   axi_clk mean (1.134) against clk mean (0.918)                       0.217 ns  limit  0.20  FAIL   (ff)

Causes, read off the tree stage's log and its three tries:

- The port 0 clock pins of the macros west of the clock entry stand at their west ends, 1.0 to
  1.6 mm from the nearest tree net above their capture registers. The candidate feeds took one to
  five ``clkbuf_16`` repeaters 400 um apart, about 0.25 ns each at ss, the kept ones two or
  three, and the best reached
  the low list memory's port 0 pin at 3.145 ns against its captures' 2.448 ns at the tree stage.
- The grade keeps the tree try whose latest register comes earliest. Here that was the try with
  fanout bound 10, whose registers spread from 2.153 to 2.689 ns at the tree stage; the try with
  bound 6 spread 0.145 ns. The port registers and the skew bar follow the spread.
- The ``axi_clk`` match carried the grade's estimate bias, read off another tree.

Run 41: feed repeaters 800 um apart, the try of least spread
------------------------------------------------------------

The SRAM feeds' repeaters stand up to 800 um apart (``sram_repeater_distance``), and the tree
stage keeps the try whose registers spread least (``CLOCK_TREE_PICK=spread``). Same orientations.
Every clock bar passed: insertion 3.245 ns, skew 0.333 ns, port registers 0.157 ns, SRAM pins
within 0.174 ns of their captures at ss, ``axi_clk`` 0.093 ns at ss and 0.197 ns at ff. Setup
+1.761 ns at ss, hold +0.163 ns at ff. Two findings remained: one tree net of a queue entry's gated
clock reached 0.51 ns of slew once extracted (``clkbuf_2_2_0_u_queues_g_queue_35__g_entry_0__u_entry__001_/A``,
limit 0.5 ns), and global routing had 187 congested edges, 104 of them in the 60 um channel between
the two list memories and at its mouth on the spine, where L1's port 0 pins on its west side and
both lists' port 0 wires meet.

Run 42: the west macros turned
------------------------------

The macros west of the clock entry turned about their upright axis: L0 and L1 R180, T0, T1 and G
MY. Port 0's clock, address and control pins then stand on their east sides, 450 to 680 um
nearer the table port and the clock entry, and every read port still faces the spine. Global
routing had 5 congested edges. Clock: insertion 2.839 ns at ss (1.052 ns at ff), skew 0.434 ns,
port registers 0.170 ns, SRAM pins within 0.128 ns, ``axi_clk`` 0.111 ns at ss and 0.186 ns at
ff; the tree stage kept the try with bound 8 (spread 0.244 ns). Setup +1.840 ns at ss, hold
+0.177 ns at ff. One leaf inverter's input again reached 0.51 ns once extracted
(``clkbuf_leaf_263_clk/A``). The tree stage had sized every tree driver whose estimated load slew
at ss was over 0.4 ns; the builder's wire model takes the kit's own rules and the extraction the
update's, so 0.4 ns on the estimate is not enough margin in this die.

Run 43: tree slew target 0.33 ns, ``axi_clk`` bias of this tree
----------------------------------------------------------------

Tree drivers are sized up until their estimated load slew at ss is under 0.33 ns (140 drivers
sized; 3 nets of the queue entries' gated trees stayed over 0.33 ns with their largest
inverter, none split), and the ``axi_clk`` estimate bias is the one read off run 42's tree, {-0.030 0.042}
(extracted less estimated, ss and ff). This is the layout of commit 9ce071c and of the release;
its final DEF has sha256 049882bc2fbe7dc2....

Placed timing with ideal clocks was met by +0.229 ns, again on the queues' ring count loop, whose
placement changed with the macros' orientation; after the tree, repair and routing no ``clk``
path at ss is under +1.495 ns:

.. code-block:: text

   clk  u_queues.ring_count[27]$_SDFF_PP0_ -> u_queues.ring_count[109]$_SDFF_PP0_ 0.229
   clk  u_queues.ring_count[27]$_SDFF_PP0_ -> u_queues.ring_count[94]$_SDFF_PP0_  0.410
   clk  u_queues.ring_count[27]$_SDFF_PP0_ -> u_queues.ring_count[119]$_SDFF_PP0_ 0.449
   axi_clk  u_core_reset_sync.second_stage$_DFF_P_ -> u_axi.awready$_SDFF_PP0_  4.761

After routing and extraction, the worst ``clk`` path at ss is the refill pick, +1.495 ns in the
flow (sign-off +1.690 ns):

.. code-block:: text

   Startpoint: u_queues.issue_valid$_SDFF_PP0_
   Endpoint: u_queues.refill_pick[35]$_SDFFE_PP0P_
                            2.222   14.429   clock network delay (propagated)
                           -0.350   14.079   clock uncertainty
                                    14.003   data required time
                                   -12.508   data arrival time
                                     1.495   slack (MET)

The worst hold path at ff is ``u_core_reset_sync.second_stage`` to ``u_axi.core_rst_seen`` on
``axi_clk`` (+0.162 ns). Global routing had 2 congested edges; the detailed router and the fill
stage left no violation. The flow's slew check on the extracted layout found none over 0.5 ns.

Project checks on run 43's layout:

.. code-block:: text

   corner ss: clk insertion 2.802 ns, skew 0.412 ns, port registers 0.161 ns, SRAM pins within 0.121 ns,
              axi_clk mean 2.314 against clk 2.428 ns (0.114 ns)          CLOCK REPORT PASS
   corner ff: clk insertion 1.035 ns, skew 0.142 ns, port registers 0.061 ns, SRAM pins within 0.062 ns,
              axi_clk mean 1.091 against clk 0.907 ns (0.184 ns)          CLOCK REPORT PASS
   PASS utilization        45.01% at floorplan over 82675 instances, target 45% within 0.5 points
   PASS outline            core 3350.18 x 1667.36 um, width over height 2.0093
   PASS outline            die 3380.00 x 1690.00 um, width over height 2.0000
   PASS pin sides          284 ports checked, 0 misplaced
   FLOORPLAN CHECK PASS
   SCAN SHIFT PASS: 8 chains, 10279 flops, 1519 shift cycles
   RESET X PASS: 288 control samples known, in reset and 32 cycles after; 106 clock gates and 16 gated
                 macro clock pins known from edge 4 on, in 9882 samples
   banned instances in the ECO design: 0 (limit 0)
   die and pins: a layout in a slot of its own (information)
   ECO REPORT PASS

With the 4:3 targets the floorplan check failed the same layout, as its selftest requires:

.. code-block:: text

   FAIL outline            core 3350.18 x 1667.36 um, width over height 2.0093
   FAIL outline            die 3380.00 x 1690.00 um, width over height 2.0000
   FAIL pin sides          284 ports checked, 201 misplaced {axi_clk on the south edge at 1693.9 um} ...

and the ECO report with the slot comparison failed it with ``ECO REPORT FAIL (die area differs)``;
on the frozen layout it failed with ``ECO REPORT FAIL (125 banned instances)``. The selftests of
the scan shift (swapped chain list), the reset run (an unknown register, an unknown gate enable)
and the spare report (floating input, banned master, missing group) failed as they must.

Scan chains, ordered radially from the scan pins' centre on the south edge:

.. code-block:: text

   chain 0 clk   1455 flops, 32.8 mm between flops, first and last flop 568 and 545 um from their pins
   chain 1 clk   1455 flops, 34.1 mm between flops, first and last flop 541 and 532 um from their pins
   chain 2 clk   1455 flops, 31.8 mm between flops, first and last flop 471 and 447 um from their pins
   chain 3 clk   1455 flops, 29.7 mm between flops, first and last flop 389 and 418 um from their pins
   chain 4 clk   1455 flops, 27.9 mm between flops, first and last flop 343 and 432 um from their pins
   chain 5 clk   1454 flops, 28.4 mm between flops, first and last flop 306 and 553 um from their pins
   chain 6 clk   1454 flops, 41.5 mm between flops, first and last flop 856 and 182 um from their pins
   chain 7 axi_clk 96 flops,  2.6 mm between flops, first and last flop 125 and 170 um from their pins

Spares: 98 groups, every placed logic cell within 231.8 um of an unused spare of each kind
(limit 250 um), none of a banned master. SRAM read margins at ss (estimates, typical views): the
tightest is the refill read from queue memory Q1, +1.711 ns with 2.252 ns of clock-to-output
allowed against 0.541 ns in the derated view.

Runs 44 and 45: sign-off
------------------------

Run 44 signed off run 43's layout in the checkout: every check passed but ``record``, which had
no row for the new configuration yet. Run 45 repeated it with ``--record`` (commit 190b619 holds
its rows):

.. code-block:: text

   signoff 1.6d: mre_top_wide (block, sky130hd)
   PASS  lock, design, size, structure, crossings, equiv, antenna, coverage, grid, parasitics,
         electrical, corners, slack, placement, rtl, exceptions, constrained, clocks, sdc, bench,
         routing, macros, power, lvs, ir, gatesim, drc, mutants, goals
   figures: bench_cycles_per_copy=3 bench_first_copy_cycles=11 synth_cells=36734 die_area_um2=5.7122e+06
     power_mw=69.715 setup_slack_ns=1.6896 hold_slack_ns=0.1595 copies_per_us=27.307 die_aspect=2
   SIGNOFF PASS mre_top_wide: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure (run 45)
     - ss
     - tt
     - ff
   * - setup, ``func`` (ns)
     - +1.690
     - +3.261
     - +3.924
   * - hold, ``func`` (ns)
     - +0.560
     - +0.295
     - +0.160
   * - setup, ``shift`` (ns)
     - +20.586
     - +22.158
     - +22.821
   * - hold, ``shift`` (ns)
     - +0.560
     - +0.295
     - +0.160
   * - ``clk`` / ``axi_clk`` mean arrival (ns)
     - 2.471 / 2.304
     - 1.386 / 1.446
     - 0.935 / 1.093

Sign-off's clock figures: skew 0.454 ns, port skew 0.288 ns, clock pin slew 121.5 ps at tt
(limit 150 ps). IR drop 0.303% (4.85 mV) with 4.8 mW per SRAM and the 122 strap ends per net as
sources. 69,021 placed cells, 678,043 um2 of cells, 48.9% utilization routed, 3.71 m of wire.
Mutants 96.7% and 90% (control), coverage 100% of lines and branches. DRC 0 (density not
checked), LVS, antennas and routing pass.

Power at ss on the workload
---------------------------

``make power-breakdown`` on run 45 (``build/wide/power``), with the port activity of the workload
at 12.207 ns:

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - Derivative, 81.92 MHz
     - Grade, 102.4 MHz (run 36)
   * - total
     - 69.715
     - 86.813
   * - macros (of which the limits' adder)
     - 42.392 (38.4, 4.8 mW per SRAM)
     - 52.951 (48.0, 6.0 mW per SRAM)
   * - clock
     - 10.789
     - 13.521
   * - sequential
     - 11.876
     - 14.788
   * - combinational
     - 4.658
     - 5.553
   * - leakage
     - 0.563
     - 0.561

By unit and group: queues 10.577 mW, clock tree 9.649 mW, repair buffers 3.497 mW, walker
1.691 mW, header 1.525 mW, sequence 1.102 mW, ingress 1.065 mW, SRAM clock feeds 0.937 mW, table
port 0.875 mW. The macros' own Liberty power is 3.99 mW, each port charged only in its access
cycles (idle shares as in the grade: group and templates port 1 85.9%, queue memories' writes
58.1%, their port 1 never read in this workload). The SRAM share rests on their typical,
select-blind views and is an estimate. The derivative has no power recovery stage.

Pictures
--------

``wide_placed_first.png`` is run 40's placement, ``wide_placed.png`` and ``wide_routed.png`` are
run 43's placed and routed layouts.

.. image:: wide_placed.png
   :width: 640
   :alt: mre_top_wide placed, 3.38 mm by 1.69 mm

.. image:: wide_routed.png
   :width: 640
   :alt: mre_top_wide routed
