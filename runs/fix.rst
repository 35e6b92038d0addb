Metal-only fix, revision 02 (runs 21 and 22)
============================================

Revision 02 adds ``DROP_SEEN`` to ``STATUS`` and sets ``ID`` to 0x4D524502 on metal alone, from the
spare cells of release 1.1. The layout stage ``eco/fix.tcl`` works on the final routed database of
the kit-update ECO (DEF sha256 6530b7ba...). It reconnects 19 spares, reroutes the nets it
changes on met1 to met4, and adds, removes, moves or resizes no cell. The stage takes about a
minute.

.. image:: fix.png
   :width: 420
   :alt: the fix's area with the used spares and their nets highlighted

The picture shows the fix's area with the used spares (labelled by group) and every net they
join highlighted. It was drawn by ``eco/fix_image.tcl`` from the layout of run 22. The table
port's logic is at the bottom left, between the AXI pins and the template memories, and the three
drop-event registers stand 400 to 700 um north and east of it, next to their counters.

Layout trials
-------------

The first trial of the stage took each spare nearest the middle of the pins it taps. It gave an
equivalent netlist at once (the fix's netlist against the resynthesised patched RTL), but 17 pins
over 0.45 ns of slew at ss once the routed nets were extracted:

::

   spare_g22_u07/Y  (a21oi_2, 150 um to the next group)       0.858 ns
   spare_g22_u06/Y  (nand3_2, loads in two groups)            0.726 ns
   spare_g82_u09/X  (buf_4, 830 um to the table port)         0.690 ns
   u_table_port.wdata[2]$_DFFE_PP_/Q  (sdfxtp_1)              0.629 ns
   u_table_port.full_strobe$_DFFE_PP_/Q  (sdfxtp_1)           0.517 ns

The two groups near the table port stand 150 um apart, and the stacked gates (``a21oi``,
``nand3``) and the drive-1 register outputs cannot drive that far at ss. We changed three things:

- Each cell of the fix now names the tap or fix cell that it stands by, so that a chain of gates
  stays within one group and only inverters, ``nand2`` and ``mux2`` outputs cross between groups.
  The flag's reset gate went from a second ``a21oi`` to a ``nor2``, and three ``mux2`` cells (two
  with a tied-low input) replaced six ``inv``, ``nor2`` and ``nand2`` cells.
- Every tap joins the buffered copy of its net, of like polarity and not of drive 1, with a pin
  nearest the spare. The core reset, for one, is taken from a ``buf`` copy next to the flag's
  group and not from the synchronizer's ``inv_1``.
- The three drop events are joined into one ``drop_any`` in the group between them (``g96``),
  fed by a ``buf_4`` next to each far event, and a ``buf_4`` drives the result to the flag.

The stage now stops if any pin of its nets is over 0.45 ns at ss, which leaves 50 ps to the
limit for sign-off's own extraction. The last trial's worst is 0.416 ns.

The clock report first read the fix's layout with placement estimates, because it took
extracted parasitics only for the frozen and ECO stages. It gave 0.199 ns for the ``axi_clk``
match at ff, against 0.160 ns on the ECO. With the fix's SPEF it gives the ECO's figures, 0.172
and 0.160 ns.

Bench
-----

The revision 02 bench was written from the specification. Of the bugs injected into copies of the
patched RTL, two could not be seen at the ports: a clear that wins over a drop on the same edge,
and a flag set one edge after its counter. The ports show neither the edge at which the core
performs a clear nor that at which a counter moves, so either bug only shifts the step of the
bench's sweep by one trial. The patched RTL now holds an assertion that a counted drop leaves the
flag set, and both bugs fail the drops run against it. The 44 mutants of the patched RTL lines
(``make fix-mutants``) are all caught by the drops run.

Sign-off
--------

Run 21 was the first sign-off of ``mre_top_fix``, at commit c403a9a with the bench still being
written. Every check passed but ``record``, because ``runs/signoff.csv`` had no row for the fix yet.
Run 22, at commit 0038404, wrote that row with ``--record``:

::

   PASS  equiv        6 of 6 items passed
   PASS  frozen       6 of 6 items passed     (ports, pins, pin order, outline, placement, base layers)
   PASS  slack        36 of 36 items passed
   PASS  electrical   19 of 19 items passed
   PASS  antenna      1 of 1 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed

   figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 55

Project scripts on the fix's layout:

::

   fix stage: 19 spares used, 45 nets routed again, no cell added, removed, moved or resized
   fix stage: antenna check round 0: 0 nets; worst slew on the routed nets 0.416 ns at ss
   FIX REPORT PASS      19 spares (g02 3, g22 10, g82 1, g96 4, g98 1); 55 nets changed (19 new,
                        26 with new connections, 10 rerouted only); +2,607 um of wire, +182 vias
   FIX REPORT SELFTEST PASS  (floating spare input, unloaded spare output, moved cell, frozen DEF)
   SPARE REPORT PASS    used 19: 1 a21oi_2, 3 buf_4, 3 inv_2, 3 mux2_2, 4 nand2_2, 1 nand3_2,
                        3 nor2_2, 1 sdfxtp_1; placed spares within 228.4 um of every logic cell
   ECO REPORT PASS      0 banned, SRAMs, outline and pins as in the ECO's layout
   SCAN SHIFT PASS: 8 chains, 10279 flops, 1520 shift cycles (chain 0 of 1,456 flops)
   RESET X PASS: 288 control samples known, in reset and 32 cycles after
   CLOCK REPORT PASS    (ss and ff)

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO, release 1.1 (run 20)
     - Fix (runs 21 and 22)
   * - Setup slack, func, ss / tt / ff
     - +1.363 / +3.098 / +3.824 ns
     - +1.363 / +3.098 / +3.824 ns
   * - Hold slack, func, ss / tt / ff
     - +0.653 / +0.278 / +0.148 ns
     - +0.653 / +0.278 / +0.148 ns
   * - Setup slack, shift, ss
     - +20.3 ns
     - +20.3 ns
   * - Worst path through a cell of the fix, setup at ss / hold at ff
     - 
     - +5.443 ns (to ``access_error``) / +0.279 ns (flag to ``register_select[8]/SCD``)
   * - ``clk`` insertion and skew at ss (clock report)
     - 3.273 / 0.322 ns
     - 3.273 / 0.322 ns
   * - ``axi_clk`` match, ss / ff
     - 0.172 / 0.160 ns
     - 0.172 / 0.160 ns
   * - Clock pin slew at tt
     - 127.9 ps
     - 127.9 ps
   * - IR drop, power
     - 0.372% (6.0 mV), 97.2 mW
     - 0.372% (6.0 mV), 97.2 mW
   * - Register count, scan flops
     - 10,278
     - 10,279
   * - Wire (met1 to met4), vias
     - 3,718,180 um
     - 3,720,785 um, 540,510 vias

The fix's new paths are short next to the period, so the design's worst slacks stay where the
ECO had them. The worst hold through a fix cell is the flag's scan output to the next flop of the
chain, which shares its clock leaf.

Masks that change: li1 (the enclosures under new pin vias), mcon, met1, via, met2, via2, met3,
via3 and met4. met5, via4 and every base layer are as made.

Left open
---------

- Once the fix has taken its spares, the unused ones leave 66 logic cells of the table port up to
  278.7 um from the nearest unused ``a21oi_2``, and a few up to 271 to 278 um from an unused
  ``mux2_2``, ``nand3_2`` or ``nor2_2``, over the 250 um reach. The spare report judges the reach
  over every placed spare, which is what the base layers hold, and gives the unused reach as
  figures. A second fix in the table port would take spares from groups farther away.
- Chain 0 is one flop longer, and its test patterns change with it. The shift run checks the new
  chain; no test pattern set is generated in this project.
- The bench cannot see the edge of a clear against a drop at the ports; the RTL assertion holds
  it in the RTL runs, and equivalence carries it to the netlist.
- Sign-off's DRC does not check density. Figures through the SRAMs rest on their typical-only
  views and are estimates.
