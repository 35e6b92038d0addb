Sign-off on the 4:3 die (runs 12 to 14)
=======================================

The die became 2,760.00 um by 2,070.00 um around the same core (commit a971b0b), the scan enable
got the tester's input delay in shift mode (f471b33), and the RTL assertions' disable condition
changed with a byte-identical netlist (c84e9d5). The layout was rebuilt from the floorplan.

Run 12: first sign-off, failed
------------------------------

``make signoff`` in the checkout at commit 83ce066 passed 27 checks and failed two on the clock
tree, besides ``record``, whose figures had moved with the new layout:

::

   FAIL  electrical   17 of 19 items passed, 486 s
           fail slew/func/ss_100C_1v60: 526 pins over; worst clkbuf_leaf_78_clk/A 0.7987 ns (at most 0.5), ...
   FAIL  clocks       14 of 16 items passed, 998 s
           fail slew/func/tt_025C_1v80: 180.43 ps (at most 150), u_queues.copy_data[190]$_DFFE_PP_/CLK; 1133 of 10278 pins over
   SIGNOFF FAIL mre_top (not signed off): 27 passed; failed: clocks, electrical, record

The tree builder had left an inner net of 15 inverter loads (``clknet_6_3__f_clk``) whose far
loads saw 0.77 ns of slew at ss, against the design's 0.5 ns limit. Its leaves then passed slow
edges to their registers, 1,133 of which had more than 150 ps at tt. At the clock tree stage
many more inner nets showed up to 0.75 ns on the estimate; later repair had mended all but this
one. The run before (run 10) had passed with a tree of the same settings by chance.

Run 13: clock tree, in a side build
-----------------------------------

Each change was tried on the whole layout in a second build folder (``PNR_OUT``), about three
minutes from placement to extraction, and judged by the clock report and by clock pin slew at tt
on extraction with the nominal rules:

.. list-table::
   :header-rows: 1

   * - Change
     - Insertion, ss (ns)
     - Skew, ss (ns)
     - ``axi_clk`` against ``clk``, ss / ff (ns)
     - Worst clock pin slew, tt (ns)
   * - Run 12's tree
     - 3.030
     - 0.552
     - 0.164 / 0.174
     - 0.180 (sign-off)
   * - Drivers sized up to 0.4 ns of estimated slew
     - 3.001
     - 0.668
     - 0.151 / 0.176
     - slew violation left (0.75 ns)
   * - At most ten loads on a tree net
     - 3.164
     - 0.275
     - 0.096 / 0.216 (fails)
     - not measured
   * - ``axi_clk`` chain chosen as a whole
     - 3.165
     - 0.283
     - 0.166 / 0.155
     - 0.147
   * - SRAM clock pins held to 0.2 ns of estimated slew (commit 0e44b0f)
     - 3.181
     - 0.337
     - 0.143 / 0.167
     - 0.141
   * - Repeaters 250 um apart on SRAM feeds (dropped)
     - 3.305
     - 0.377
     - 0.114 / 0.173
     - 0.119

The fanout bound cured the slew, with more levels, a quarter of the skew and 0.13 ns more
insertion. It also moved the ``axi_clk`` match off its narrow window at ff, since the greedy
root chain could only add delay. The chain is now chosen as a whole from measured shifts. The
SRAM clock pins were the slowest clock pins at tt, and 0.147 ns left too little for the ECO's
added capacitance, so each SRAM feed is now held to 0.2 ns at the pin. Closer repeaters gave
more slew margin but pushed insertion over the 3.2 ns aim and were dropped.

Run 14: sign-off, passed
------------------------

``make signoff SIGNOFF="signoff run signoff/mre_top.toml -j 4 --record"`` in the checkout at
commit 91da3a1 rebuilt the layout and ran everything, 42 minutes for the sign-off itself:

::

   CLOCK REPORT PASS (ss: insertion 3.181 ns, skew 0.337 ns, axi_clk 0.143 ns)
   CLOCK REPORT PASS (ff: insertion 1.227 ns, skew 0.177 ns, axi_clk 0.167 ns)
   SCAN SHIFT PASS: 8 chains, 10278 flops, 1519 shift cycles
   RESET X PASS: 288 control samples known, in reset and 32 cycles after
   PASS  electrical   19 of 19 items passed, 788 s
   PASS  slack        36 of 36 items passed, 790 s
   PASS  clocks       16 of 16 items passed, 1503 s
   PASS  ir           2 of 2 items passed, 1785 s
   PASS  drc          3 of 3 items passed, 2203 s
   PASS  mutants      2 of 2 items passed, 2474 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS mre_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +1.503 / +3.167 / +3.866 ns and hold +0.660 / +0.287 / +0.155 ns at ss / tt / ff, shift
mode +20.4 ns; clock latency 2.92 ns and skew 0.32 ns by sign-off's count, clock pin slew
124.8 ps at tt, port skew 0.20 ns; IR drop 0.371% (5.9 mV); power 96.7 mW; utilization 48.2%;
cell area 641,089 um2; die 5,713,200 um2; mutants 29 of 30 and 19 of 20. ``record`` wrote
``runs/signoff.csv`` and compared nothing.

The scan enable in shift mode, latest endpoint at ss (excerpt): the tester's 10 ns, then a
15-stage repair tree to the scan flops and clock gates.

::

   Startpoint: scan_en (input port clocked by axi_clk)
   Endpoint: u_axi.access_wdata[7]$_DFFE_PP_
           10.000   13.227 ^ input external delay
      1    0.049   13.276 ^ scan_en (in)
      1    0.281   13.557 ^ load_slew25176/X (sky130_fd_sc_hd__buf_12)
      ...
      9    0.441   19.681 ^ load_slew28081/X (sky130_fd_sc_hd__buf_4)
            0.002   19.683 ^ u_axi.access_wdata[7]$_DFFE_PP_/SCE (sky130_fd_sc_hd__sdfxtp_1)
                    51.531   data required time
                    31.848   slack (MET)

The SRAM share of the power report, 70.6 mW, is the macros' own Liberty power in the workload
(3.15 mW for each 1 KB macro and 4.54 mW for each 2 KB macro, 32.2 mW) plus the 4.8 mW per macro
that the limits add (38.4 mW). Timing through the SRAMs rests on their typical-only views, so the
slacks of those paths are estimates.
