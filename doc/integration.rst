Sangro-MRE integration notes
============================

These notes are for the chip integrator who places ``mre_top`` in the node chip. The ports,
register map and behaviour are given in the Sangro-MRE interface specification, and the
floorplan and clocking in the Sangro-MRE specification.

Clocks
------

* ``clk`` (81.92 MHz) enters at the west edge near the southwest corner, next to the node's
  clock generator. The block's own tree is budgeted for at most 3.5 ns of insertion and 0.7 ns
  of skew, so that it balances with the neighbouring blocks.
* ``axi_clk`` (40.96 MHz) must come from the same generator, divided so that its rising edges
  fall on every other ``clk`` rising edge. The block's constraints allow ``axi_clk`` to arrive
  0 to 0.8 ns after ``clk`` at the pins (``set_clock_latency -source -min 0 -max 0.8``). Data
  crosses between the two clocks without synchronizers and is timed across that whole window,
  so the chip's clock generator must keep the divider's delay inside it at every corner.
* In scan shift both clocks run at 20 MHz.

Resets
------

* ``rst_n`` and ``axi_rst_n`` may assert and release at any time. Each is synchronized inside
  the block for assertion as well as release, so a reset must be held low for at least four
  cycles of its own clock with that clock running.
* Either reset may be applied alone. ``rst_n`` alone keeps the table contents, so software
  only rewrites ``CTRL`` and waits for ``sch_link_up`` after it.

Scheduler link
--------------

The scheduler must follow the link-up rule of the interface specification: on each rising
edge of ``sch_link_up`` it discards any partial copy and returns one credit per free copy place
of each queue, then returns further credits as its held copies drain. Returning its full depth
on every rising edge would overflow its queues after a core reset.

Physical
--------

* Pins of the 4:3 layouts: classifier on the north edge, scheduler on the east edge, AXI4-Lite
  on the south edge west of the template memories, clocks at the southwest corner, test ports on
  the west edge. The 2:1 derivative's pins are given in its own section.
* Signals use met1 to met4 only. met5 carries the block's power straps, and the supply pins
  are the met5 strap ends on the west and east edges, where the parent grid connects.
* The static IR-drop limit of 3% per rail applies to the block alone. In a hierarchy the
  parent's drop adds to it, so the chip budget must be shared out between the levels.

Hand-off views
--------------

Three layouts at 81.92 MHz are handed over here, and the 102.4 MHz speed grade's views and
the 2:1 derivative's are listed in their own sections below. The frozen design is for the kit as installed. The ECO design is
for the kit update, which bans seven drive-1 and delay cells and raises met1 to met3 capacitance
by 12%. The fix is revision 02 of the ECO design, changed on metal alone (see Revision 02). Use
the frozen design's views with the original kit, and the ECO design's or the fix's with the
updated kit. ``make signoff`` builds all three sets:

.. list-table::
   :header-rows: 1

   * - View
     - Frozen design (original kit)
     - ECO design (kit update)
     - Fix, revision 02 (kit update)
   * - GDS
     - ``build/pnr/mre_top.gds``
     - ``build/eco/pnr/mre_top.gds``
     - ``build/fix/pnr/mre_top.gds``
   * - DEF
     - ``build/pnr/11_final.def``
     - ``build/eco/pnr/eco_final.def``
     - ``build/fix/pnr/fix_final.def``
   * - Abstract LEF (2,760 um by 2,070 um, 286 pins)
     - ``build/pnr/views/mre_top.lef``
     - ``build/eco/pnr/views/mre_top.lef``
     - ``build/fix/pnr/views/mre_top.lef``
   * - Liberty at ss_100C_1v60 and ff_n40C_1v95
     - ``build/pnr/views/mre_top_<corner>.lib``
     - ``build/eco/pnr/views/mre_top_<corner>.lib``
     - ``build/fix/pnr/views/mre_top_<corner>.lib``
   * - Netlist
     - ``build/pnr/11_final.v``
     - ``build/eco/pnr/eco_final.v``
     - ``build/fix/pnr/fix_final.v``
   * - SPEF at ss and ff
     - ``build/pnr/mre_top_<corner>.spef``
     - ``build/eco/pnr/mre_top_<corner>.spef``
     - ``build/fix/pnr/mre_top_<corner>.spef``
   * - SDC
     - ``build/pnr/mre_top.sdc``
     - ``build/eco/pnr/mre_top.sdc``
     - ``build/fix/pnr/mre_top.sdc``

Each Liberty view was written with its corner alone loaded and from constraints without the
driving cells of the slow library. The timing views of the SRAMs are typical only, so every
path through them is an estimate. The ECO design holds none of the banned masters:
``sky130_fd_sc_hd__a2111oi_1``, ``o2111ai_1``, ``a222oi_1``, ``a32oi_1``, ``o32ai_1``,
``dlygate4sd1_1`` and ``dlymetal6s2s_1``. The ECO keeps the outline, the pins and their order,
and the SRAM placement of the frozen design, so one floorplan slot serves both.

Every layout of release 1.6, the speed grade's and the derivative's below included, carries the
AXI read order mend: a write offered together with a read is taken first also while a reset holds
the readies low. Each layout holds two cells more than release 1.5's, beside the AXI pins, with
the wires around them routed again (and the fix's own nets, made anew on the mended ECO), so its
views replace release 1.5's. ``ID`` stays 0x4D524501 for revision
01 and 0x4D524502 for revision 02, so software cannot tell a mended part from the register.

Both layouts carry 109 groups of spare cells for a later metal-only fix: 1,744 spares and 327
tie cells, named ``spare_g<group>_u<cell>`` and ``spare_g<group>_tie<row>``, with their inputs
tied low through the tie cells and their outputs open. They have no function, so they appear in
the netlists without driving anything. A chip-level flow must keep them as placed (they carry
dont-touch in the block's database but not in its DEF) and must not count them as unused logic
to remove.

Revision 02
-----------

The fix is the ECO design with two register changes made on metal alone from the spare cells.
Software tells the revisions apart by the low byte of ``ID``:

.. list-table::
   :header-rows: 1

   * - Seen by software
     - Revision 01 (frozen and ECO designs)
     - Revision 02 (fix)
   * - ``ID``
     - 0x4D524501
     - 0x4D524502
   * - ``STATUS`` bit 2
     - reads 0
     - ``DROP_SEEN``: set when a drop counter advances, cleared by writing 1, by the core reset
   * - Write to ``STATUS`` with all strobes
     - SLVERR, nothing written
     - OKAY, bit 2 clears the flag, other bits ignored

Drivers for revision 02 clear ``DROP_SEEN`` first and then read the drop counters, and do so again
after an AXI-side reset, as the interface specification sets out. Polls of ``STATUS`` for link-up
or idle leave the flag alone.

Physically the fix is the ECO design with 19 spare cells reconnected. Ports, pins and their
order, the outline, every cell and its place, fill and taps are those of the ECO design, so the
abstract LEF, the floorplan slot and the base layers are shared. The masks that change are li1
(only the enclosures under new pin vias), mcon, met1, via, met2, via2, met3, via3 and met4. met5
and via4 do not change. Chain 0 of the scan chains grows by one flop (the drop flag), so the
test patterns of that chain change with it. The spare cells that the fix uses drive loads and
are part of the function; the other 1,725 stay as spares.

Port budgets
------------

Budgets count from the mean arrival of the port's clock at the block's registers. Inputs are
driven by a ``sky130_fd_sc_hd__buf_4`` and outputs see 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max (ns)
     - Output delay, max (ns)
   * - ``cls_*``
     - ``clk``
     - 5.5
     - 6.1 (``cls_ready``)
   * - ``sch_*``
     - ``clk``
     - 5.0
     - 6.1
   * - ``s_axi_*``
     - ``axi_clk``
     - 10.0
     - 10.0
   * - ``scan_in*``, ``scan_out*`` in functional mode
     - ``clk`` (``axi_clk`` for chain 7)
     - 5.0
     - 6.1
   * - every port in shift mode, ``scan_en`` included
     - both, at 20 MHz
     - 10.0
     - 10.0

Every minimum delay is 0. The pins lie on the die edges on met2 (south and north) and met3
(west and east), the same in both layouts:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - North
     - ``cls_valid``, ``cls_ready``, ``cls_data[63:0]``, within 450 um of the west corner
   * - East
     - ``sch_valid``, ``sch_ready``, ``sch_data[63:0]``, ``sch_queue[5:0]``, ``sch_beat[1:0]``,
       ``sch_credit_valid``, ``sch_credit_queue[5:0]``, ``sch_link_up``, between the two queue
       memories
   * - South
     - ``axi_clk`` 30 um from the west corner, ``s_axi_*`` and ``axi_rst_n`` within 800 um
   * - West
     - ``clk`` 30 um from the south corner, ``rst_n``, ``test_mode``, ``scan_en``,
       ``scan_in[7:0]``, ``scan_out[7:0]``

The abstract LEF gives each pin's exact place.

Clock insertion to balance against
----------------------------------

The parent tree should deliver ``clk`` to the block's pin so that the block's registers line up
with the neighbouring blocks. The block's own insertion from its ``clk`` pin, by the project's
clock report on the extracted layouts (runs 14 and 16 of the runs table):

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Frozen, ss
     - Frozen, ff
     - ECO, ss
     - ECO, ff
   * - ``clk`` mean at the registers
     - 2.862
     - 1.079
     - 2.950
     - 1.109
   * - ``clk`` latest sink
     - 3.181
     - 1.227
     - 3.291
     - 1.266
   * - ``axi_clk`` mean at the registers, middle of its source window
     - 2.719
     - 1.247
     - 2.772
     - 1.269

Speed grade 102.4 MHz
---------------------

``mre_top_fast`` is the faster part: revision 02 at 102.4 MHz on the updated kit, laid out anew
in the same die, core and pins as the ECO design, so it takes the same floorplan slot and the
pin tables above hold. Software sees revision 02 (``ID`` 0x4D524502). Its macros stand where
they stand in the other layouts, but every cell, the clock tree and the wiring are its own, so
its views replace the others' entirely. It holds none of the banned masters.

.. list-table::
   :header-rows: 1

   * - View
     - Speed grade (kit update)
   * - GDS
     - ``build/fast/pnr/mre_top.gds``
   * - DEF
     - ``build/fast/pnr/11_final.def``
   * - Abstract LEF (2,760 um by 2,070 um, 286 pins)
     - ``build/fast/pnr/views/mre_top.lef``
   * - Liberty at ss_100C_1v60 and ff_n40C_1v95
     - ``build/fast/pnr/views/mre_top_<corner>.lib``
   * - Netlist
     - ``build/fast/pnr/11_final.v``
   * - SPEF at ss and ff
     - ``build/fast/pnr/mre_top_<corner>.spef``
   * - SDC
     - ``build/fast/pnr/mre_top.sdc``

``clk`` is 9.765625 ns and ``axi_clk`` 19.53125 ns, divided by two from it with the same 0 to
0.8 ns source window. The neighbours keep their share of the shorter cycle, so every functional
budget is 0.8 of the table above: 4.4 ns on the classifier inputs, 4.0 ns on the scheduler
inputs, 4.88 ns on the scheduler outputs and ``cls_ready``, 8.0 ns on AXI4-Lite in and out, 4.0 ns
and 4.88 ns on the scan ports in functional mode. Shift mode keeps the tester's 10 ns.

The grade's own insertion, by the project's clock report on its extracted layout of release 1.4
(run 36):

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - ss
     - ff
   * - ``clk`` mean at the registers
     - 2.992
     - 1.110
   * - ``clk`` latest sink
     - 3.361
     - 1.233
   * - ``axi_clk`` mean at the registers, middle of its source window
     - 2.888
     - 1.291

SRAM current scales with the clock, to 3.75 mA (6.0 mW) per macro at 1.60 V. The supply pins
are those described below, and the grade's static IR drop is given in the README.

Since release 1.4 every SRAM clock pin of the grade is gated by its port's access, and the grade
draws 86.8 mW at ss on the sustained workload (sign-off's figure, with 6.0 mW per macro; release
1.3 drew 121.1 mW). For the chip's power budget, 53.0 mW of that is the macros and 13.5 mW the
clock tree. The macros' share rests on their typical, select-blind views and is an estimate, and
a lighter workload draws less, since an idle port's clock does not toggle. A macro's read data
outputs hold the last word read while its port is idle, instead of going unknown after each edge
as the macro model shows them; the block uses a read word only in the cycle after its read, so
nothing at the block's ports changes. In scan shift every gate is open. The grade's views above
are those of release 1.4, with the same pins.

Derivative in a 2:1 outline
---------------------------

``mre_top_wide`` is the part for the wide slot: revision 02 with every SRAM port clock gated, as
the speed grade of release 1.4, at the mission's clocks on the updated kit, in a die of 3380 um by
1690 um. Software sees revision 02 (``ID`` 0x4D524502); the outline is a part number, not a
register revision. Its die, pins, macros, cells, clock tree and wiring are all its own, so its
views replace the others' entirely. It holds none of the banned masters.

.. list-table::
   :header-rows: 1

   * - View
     - Derivative (kit update)
   * - GDS
     - ``build/wide/pnr/mre_top.gds``
   * - DEF
     - ``build/wide/pnr/11_final.def``
   * - Abstract LEF (3,380 um by 1,690 um, 286 pins)
     - ``build/wide/pnr/views/mre_top.lef``
   * - Liberty at ss_100C_1v60 and ff_n40C_1v95
     - ``build/wide/pnr/views/mre_top_<corner>.lib``
   * - Netlist
     - ``build/wide/pnr/11_final.v``
   * - SPEF at ss and ff
     - ``build/wide/pnr/mre_top_<corner>.spef``
   * - SDC
     - ``build/wide/pnr/mre_top.sdc``

Pins. The classifier (``cls_*``) is on the west edge and the scheduler (``sch_*``, copies and
credits) on the east edge, each in the middle third of its edge. On the south edge, the host bus
(``s_axi_*``) lies from 1421 um to 1659 um, west of the clock entry; ``rst_n``, ``clk``,
``axi_clk`` and ``axi_rst_n`` stand together at 1679 um to 1701 um, the middle of the edge; the
test ports (``test_mode``, ``scan_en``, ``scan_in*``, ``scan_out*``) lie from 1722 um to 1808 um,
east of it. Each interface keeps the order of its pins round the die that the 4:3 layouts have,
clockwise. Signals use met3 on the west and east edges and met2 on the south edge. Every pin's
place is in the derivative's pin map (``doc/wide_pins.rst``, written from the final DEF by
``make wide-pin-map``).

Clocks and budgets are those of the mission, as for the ECO design: ``clk`` 12.207 ns,
``axi_clk`` 24.414 ns divided by two from it with the 0 to 0.8 ns source window, and the port
budgets of the table above (5.5 ns on the classifier inputs, 5.0 ns on the scheduler inputs,
6.1 ns on the scheduler outputs and ``cls_ready``, 10 ns on AXI4-Lite in and out, 5.0 ns and
6.1 ns on the scan ports in functional mode, 10 ns in shift mode).

The clock enters at the middle of the south edge. The derivative's own insertion, by the
project's clock report on its extracted layout (run 43, signed off in run 45):

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - ss
     - ff
   * - ``clk`` mean at the registers
     - 2.428
     - 0.907
   * - ``clk`` latest sink
     - 2.802
     - 1.035
   * - ``axi_clk`` mean at the registers, middle of its source window
     - 2.314
     - 1.091

Supply. The pins are the ends of the met5 straps on the west and east edges, 1.6 um wide at a
27.2 um pitch, 122 ends for each net, 1.7 mm from the die's middle; the block's IR drop was
computed with every strap end fed as an ideal source. SRAM current is taken at 3 mA (4.8 mW) per
macro.

Power. The derivative draws 69.7 mW at ss on the sustained workload (sign-off's figure, run 45, with
4.8 mW per macro): macros 42.4 mW (38.4 mW of them the limits' adder), clock 10.8 mW, sequential
11.9 mW, combinational 4.7 mW, leakage 0.6 mW. The macros' share rests on their typical,
select-blind views and is an estimate, and a lighter workload draws less, since an idle port's
clock does not toggle. As for the grade, a macro's read data hold the last word read while its
port is idle; the block uses a read word only in the cycle after its read. In scan shift every
gate is open.

Supply
------

The supply nets are ``VPWR`` and ``VGND``. Their pins are the ends of the met5 straps on the west
and east die edges, 1.6 um wide at a 27.2 um pitch, 150 ends for each net. The block's IR drop
was computed with every strap end fed as an ideal source, so the parent grid must reach each of
them. The SRAMs' ``vccd1`` and ``vssd1`` are joined to these nets inside the block.
