Power recovery on the speed grade (runs 30 to 36)
=================================================

Release 1.3's grade drew 121.07 mW at ss on the workload. Release 1.4 gates every SRAM port
clock, sizes standard cells down after routing and keeps every other bar. Each trial is judged
by sign-off's power figure and the project's breakdown (``make power-breakdown``), which splits
it by unit, by the cells the flow adds and by SRAM clock pin, on the same workload at 9.766 ns.
The SRAM share of every figure rests on the macros' typical, select-blind Liberty: it charges
each clock edge 9.589 pJ (256x32) or 13.808 pJ (512x32) whatever the chip select, so what a
gated edge saves on silicon is an estimate.

Before: release 1.3 (run 30)
----------------------------

Release 1.3's layout rebuilt from efb75ac (final DEF 2896af76, as released), with sign-off's
power check alone. Units include their macros.

.. list-table::
   :header-rows: 1

   * - Class
     - mW
     - Unit or group
     - mW
   * - total
     - 121.070
     - ``u_queues``
     - 22.112
   * - macro (48.0 from the limits)
     - 88.211
     - ``u_walker``
     - 12.580
   * - clock
     - 11.831
     - ``u_header``
     - 9.189
   * - sequential
     - 14.826
     - ``u_sequence``
     - 6.222
   * - combinational
     - 6.201
     - ``u_ingress``
     - 4.966
   * - leakage
     - 0.575
     - clock tree / repair buffers / SRAM feeds
     - 10.699 / 4.707 / 0.928

Every SRAM clock pin toggled at 204.8 M/s: 1.964 mW for each 256x32 pin and 2.828 mW for each
512x32 pin, 40.2 mW in all. The workload's port counts (23,118 cycles) gave each pin's idle share
and, pin by pin, the expected saving of exact gating: 35.16 mW for all sixteen pins, of which
26.21 mW outside the queue memories. The plan's 23 mW assumed the engine's read ports busy one
cycle in three; the workload's idle stretches leave them busy one cycle in seven.

Trial 1: gates on the sixteen pins (run 31)
-------------------------------------------

Each wrapper got a gate in front of each macro clock pin, placed beside the pin. With the frozen
SRAM feeds, three gated pins came 0.35 to 0.53 ns after their capture registers at the tree
stage (``u_queue_ram_lo`` clk1 3.205 ns against 2.673), since the gate adds about 0.3 ns. Run on
the same placement, ``clkbuf_16`` feeds alone took the worst to +0.29 ns, more tries and levels
alone to +0.50 ns, and both to +0.29 ns; both went in. The extracted layout then passed the clock
report (insertion 3.057 ns, skew 0.457 ns, SRAM pins within 0.30 ns), but setup was +0.312 ns at
ss. Placement had the queues' 44-level arbitration path 0.164 ns short with ideal clocks:

.. code-block:: text

   u_queues.ring_count[174]$_DFF_P_/D   8.94   9.10  -0.16 (VIOLATED)   ideal clocks

and after routing the same path's launch register sat 0.289 ns after its capture register. Fix:
the grade's timing repair aims at +0.5 ns, the floor that recovery must keep, in place of 0.1 ns.

Trial 2: table port counters gated, repair at 0.5 ns (run 32)
-------------------------------------------------------------

The five event counters of the table port (160 flops, 0.50 mW) loaded at 14% of the cycles at
most, so each got a gate on its event pulse. Extracted setup came to +0.835 ns, and sign-off's
power without recovery was 85.59 mW (macros 52.96 mW; the table port 0.616 mW against 1.092 mW).
Two things failed:

- The resizer's own recovery (``repair_timing -recover_power``) took back all of its changes
  whenever one endpoint ended a few ps under its margin (0.550 ns against 0.6, 0.549 against
  0.55, 0.484 against 0.5). Where it kept them, it had also resized registers and tree cells,
  their clock nets were routed again, and insertion rose from 3.06 to 3.52 ns.
- Even with no cell resized, the clock report failed at ss: insertion 3.515 ns and
  ``u_seq_ram`` clk1 0.364 ns from its captures. The netlist's few new cells had moved the
  placement: each queue entry's 64 flops spread over a mean half-perimeter of 1,071 um against
  793 um in release 1.3, six gated tree nets stayed over 0.4 ns of slew with their largest
  inverters, and the tree's registers spread from 2.685 to 3.100 ns at the tree stage.

Trial 3: the sixteen gates alone (run 33)
-----------------------------------------

Without the counter gates the netlist gave back trial 1's placement and a tree within its bars
(insertion 3.046 ns, skew 0.431 ns, ``axi_clk`` 0.077 / 0.185 ns), extracted setup +0.753 ns,
and 87.00 mW with no cell recovered (the resizer took its changes back at margins of 0.5, 0.6 and
0.7 ns). The clock power was 13.47 mW against 11.83 mW, 0.8 mW of it in the stronger SRAM feeds.

Run 34: own recovery, first sign-off
------------------------------------

Built from e422ec3 with the sizing rounds not yet committed. The recovery stage now sizes cells itself: one drive down where the worst path through the cell
keeps 2.0, 1.5 and then 1.0 ns, undoing cells on paths that fall under 0.6 ns and cells whose
loads see more than 0.35 ns of slew, with every cell on a clock net kept. It took 10,109 cells
down and 24,569 um2 of area, for 86.64 mW (0.36 mW). Sign-off failed two checks:

- ``crossings``: the reset synchronizers' test bypass had come out of synthesis as a nand2,
  o21ai and o21bai in which ``rst_n`` reconverged past ``test_mode``'s case analysis, a path from
  the pin around the synchronizer to 2,500 registers. The power patch now makes the bypass one
  ``mux2_1`` cell (release 1.3's netlist had it as one ``mux2i_2`` by chance).
- ``electrical``: four pins of a gated entry's tree at 0.5019 ns of slew, on a net whose
  ``inv_16`` driver could grow no further. Such a net now gets a second driver beside the first
  for its far loads.

Run 35: tree tries, and an antenna
----------------------------------

The new netlist gave a tree whose registers ran from 3.678 to 4.338 ns, a trunk of 13 levels with
0.7 ns stages at the top, where the good trees had 17 to 19 levels. On this placement the builder
gave the latest register at 2.976, 3.220 and 4.147 ns for fanout bounds of 8, 6 and 10, so the
grade's tree stage now builds all three side by side and keeps the earliest. Sign-off then failed
``antenna``: recovery had sized down the driver of a met4 net into ``u_list_ram_lo`` din0[22]
(ratio 598 against 400), which the layout tool's own check passed (73a5a65). Drivers of macro
pins now keep their size, and cells whose routed loads exceed 0.45 ns go back after routing (four
here). The next sign-off (07a9247) failed ``electrical`` on the new bypass cells' select pins,
0.536 ns of slew on ``test_mode``, a net that placement repair had left unbuffered under its case
analysis. The grade's placement repair now lifts that case analysis as it does for ``scan_en``.

Run 36: the grade as released
-----------------------------

Built from 58681db and signed off with ``--record`` (SIGNOFF PASS, 30 passed, nothing
pending). The tree stage kept the fanout bound
of 8 (latest register 2.976 ns at the tree stage, against 3.192 and 3.133 ns for 10 and 6), and
the recovery stage took 9,611 cells one drive down (22,313 um2). Placed with ideal clocks the
worst path was the ring counter loop at +0.099 ns, routed +0.857 ns before recovery and +0.633 ns
after it in the flow; sign-off gives +0.709 ns at ss, on a refill read from the queue memory.

.. code-block:: text

   u_queues.ring_count[99]$_SDFF_PP0_/D       8.95    8.85    0.10 (MET)   placed, ideal clocks
   power recovery: setup WNS 0.857 ns at ss before, 0.633 ns after; hold 0.160 / 0.161 ns at ff
   PASS  slack        36 of 36 items passed
   SIGNOFF PASS mre_top_fast: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - Release 1.3 (run 30)
     - Trial 2, no recovery (run 32)
     - Trial 3 (run 33)
     - Run 34
     - Release 1.4 (run 36)
   * - total
     - 121.070
     - 85.592
     - 86.996
     - 86.635
     - 86.813
   * - macro
     - 88.211
     - 52.957
     - 52.959
     - 
     - 52.951
   * - clock
     - 11.831
     - 12.482
     - 13.473
     - 
     - 13.521
   * - sequential
     - 14.826
     - 14.312
     - 14.804
     - 
     - 14.788
   * - combinational
     - 6.201
     - 5.841
     - 5.761
     - 
     - 5.553
   * - leakage
     - 0.575
     - 0.575
     - 0.567
     - 
     - 0.561

Run 34's sign-off stopped before its report, so only its instance sum is given. By unit and
group (mW, units with their macros):

.. list-table::
   :header-rows: 1

   * - Unit or group
     - Release 1.3
     - Release 1.4
   * - ``u_queues``
     - 22.112
     - 13.129
   * - ``u_walker``
     - 12.580
     - 2.089
   * - ``u_header``
     - 9.189
     - 1.886
   * - ``u_sequence``
     - 6.222
     - 1.365
   * - ``u_ingress``
     - 4.966
     - 1.320
   * - ``u_table_port``
     - 1.092
     - 1.090
   * - clock tree
     - 10.699
     - 11.905
   * - repair buffers
     - 4.707
     - 4.136
   * - SRAM clock feeds
     - 0.928
     - 1.361
   * - other units and groups
     - 0.575
     - 0.532

Per SRAM clock pin, release 1.4 (each was 1.964 mW for a 256x32 macro and 2.828 mW for a
512x32 one in release 1.3):

.. list-table::
   :header-rows: 1

   * - Macro
     - clk0 toggles (M/s), mW
     - clk1 toggles (M/s), mW
   * - ``u_group_ram``
     - 0.90, 0.009
     - 28.42, 0.273
   * - ``u_list_ram_lo``, ``u_list_ram_hi``, each
     - 1.88, 0.026
     - 28.46, 0.393
   * - ``u_seq_ram``
     - 30.36, 0.419
     - 28.46, 0.393
   * - ``u_tmpl_ram_lo``, ``u_tmpl_ram_hi``, each
     - 0.79, 0.008
     - 28.46, 0.273
   * - ``u_queue_ram_lo``, ``u_queue_ram_hi``, each
     - 84.03, 1.160
     - 0, 0

Each change and its measured gain:

- SRAM port gates: 35.26 mW off the macros against 35.16 mW expected from the idle shares, less
  about 1.7 mW more in the clock (0.43 mW in the ``clkbuf_16`` feeds, the rest in a different
  tree). This share rests on the select-blind typical view and is an estimate.
- Table port counter gates (trial 2 only, not in the release): 0.48 mW in the table port.
- Power recovery: 0.36 mW on trial 3's layout (run 33 to run 34). In the release the
  combinational class is 0.65 mW under release 1.3's and the repair buffers 0.57 mW, though the
  netlists differ too.

Project checks on the release layout: clock report PASS at ss and ff (insertion 3.361 / 1.233
ns, skew 0.622 / 0.222 ns, port registers 0.173 / 0.047 ns, every SRAM pin within 0.208 ns of
its captures, ``axi_clk`` 0.104 / 0.181 ns); gate enables' worst setup +4.812 ns at ss and hold
+0.362 ns at ff; scan shift through every chain and its selftest; four-state reset run with 106
gates and 16 gated pins known from the second edge under reset, and its two selftests; floorplan
check; spare report PASS (99 groups, every logic cell within 226.7 um of each kind); ECO report 0
banned. ``fast_power_routed.png`` is the routed layout.

Not checked: how much a deselected edge costs on silicon, which no view here gives; DRC density,
as before.
