Release 1.6 (runs 50 to 54)
===========================

Release 1.6 mends the AXI slave's read order: a write offered together with a read is taken first
also while a reset holds the readies low, as the interface specification states. The locked
bench's ``reset_write_read`` (twice in the ``core_reset`` run and twice in the ``axi_reset``
run) failed at release 1.5's RTL in both runs, with "read address accepted ahead of a write
offered no later", and passes on the mended RTL of revision 01, revision 02, the grade and the
derivative. The five layouts take the mend on their routed databases (plan, section AXI read
order mend).

Run 50: ``--release`` at f7bff58, the frozen design laid out anew
-----------------------------------------------------------------

The first form of the mend armed the read only while ``s_axi_awready`` and ``s_axi_wready`` were
high, one line of the idle state. With the RTL changed, the frozen flow synthesised and laid the
design out anew, and the project's clock report failed it at ss three minutes into the run:

::

   clk insertion, latest sink                                          3.608 ns  limit  3.50  FAIL
     latest u_queues.g_queue[27].g_entry[0].u_entry.data[40]$_DFF_P_/CLK
   clk skew over registers and SRAM clock pins                         0.508 ns  limit  0.70  pass

Release 1.5's tree on the same flow gave 3.163 ns. The new synthesis (37,013 cells, one
``a222oi_1`` among 136 banned instances, against none before) gave another placement and
another tree. Rather than tune the tree for five new layouts, whose recorded figures would all
have moved, we keep the released layouts and make the mend on each routed database. The RTL took
the form of a read offer that replaces the read valid in both of its uses, which a stage can make
on the netlist and equivalence can prove (commit 5230c1c).

Run 51: checkout at 8077964, the mend stage
-------------------------------------------

Each flow now synthesises its sources with ``eco/axi_mend.patch`` reversed. The frozen design's
flow, with the mend stage left out, gave release 1.2's final DEF again (sha256 0379ba9e...), so the
layout up to the mend is the released one. With the stage, all five layouts were built and the
project's checks passed: the clock reports at ss and ff (unchanged from release 1.5), the ECO
report, the fix report, the floorplan checks and the scan and reset runs of the grade and the
derivative. The equivalence script proved each final netlist equal to its mended RTL, and it
failed the frozen design's placed netlist, from before the mend, against the mended RTL (not
equivalent), as it must. Run on its own output, the mend stage stops with "the layout already
carries the read-order mend" and leaves the database as it was.

Run 52: ``--release`` at 8077964
--------------------------------

``mre_top`` passed 29 checks and failed one:

::

   FAIL  electrical   18 of 19 items passed, 614 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axi_arvalid

On the frozen design ``s_axi_arvalid`` fed the first delay cell of its hold chain and an antenna
diode, not a lone buffer, so the stage took the port net itself as the read valid and put the
``and2_2`` straight on the port, and moved the diode with the loads. The stage now goes past any
buffer or delay cell that is the port's only load, leaves diodes where they are, and takes the
readies ahead of their ports' delay cells alike (commit b9022a7). The run stopped there.

Run 53: ``--release`` at b9022a7
--------------------------------

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit b9022a7, placed beside the
checkout so that ``lock`` compared the locked limits, from 22:08 to 01:33 (205 minutes, with checkout runs beside it for
its first hour), from an empty build folder:

::

   SIGNOFF PASS mre_top: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mre_top_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS mre_top_fix: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS mre_top_fast: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS mre_top_wide: 30 passed; not applicable: frozen, rebuilt, levels, faults

``record`` passed in each, so every main figure lies within 2% of ``signoff.csv``. The gate-level
runs of ``gatesim`` hold the bench's ``core_reset`` and ``axi_reset`` runs, so the locked test
passed on each final netlist as well. The figures that moved beyond the last digit shown in the
README, against the runs that the README cites:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Figure
     - Before
     - Run 53
   * - ``mre_top``
     - reference synthesis (mended RTL)
     - 37,261 cells
     - 37,270 cells
   * - ``mre_top_eco``
     - setup at ss / tt
     - +1.363 / +3.098 ns
     - +1.361 / +3.097 ns
   * - ``mre_top_eco``
     - standard cells, spares apart
     - 64,894
     - 64,896 (131 changed, 0.20%)
   * - ``mre_top_fix``
     - setup at ss / tt
     - +1.363 / +3.098 ns
     - +1.361 / +3.097 ns
   * - ``mre_top_fix``
     - nets changed by the fix (fix report)
     - 55
     - 50, with the same 19 spares used
   * - ``mre_top_fix``
     - reference synthesis (patched, mended RTL)
     - 37,404 cells
     - 36,825 cells (1.5% fewer, within the record)
   * - ``mre_top_fast``
     - reference synthesis, placed cells, cell area
     - 37,355, 71,214, 671,189 um2
     - 37,587, 71,216, 671,204 um2
   * - ``mre_top_fast``
     - spare reach (spare report)
     - 226.7 um
     - 235.1 um (``load_slew27685`` from ``spare_g38_u07``)
   * - ``mre_top_wide``
     - reference synthesis, placed cells, cell area
     - 36,734, 69,021, 678,043 um2
     - 36,773, 69,023, 678,058 um2

The final DEFs are run 54's (eb430e55..., 7d31ccfe..., 91a7651b..., 9f560d38..., 1d6412dc...).

Everything else the README gives for the five layouts came out the same: setup and hold at every
corner in both modes, the clock reports (``mre_top`` 3.163 ns insertion, the ECO and the fix 3.273
ns, the grade 3.361 ns), clock pin slew, IR drop, power (96.643, 97.228, 97.233, 86.812 and 69.715 mW),
the ECO report and the spare reports of the frozen design and the ECO. The grade's power breakdown
is run 36's (clock 13.521, sequential 14.788, combinational 5.553, macros 52.950 mW), and
the derivative's run 45's (clock 10.789, sequential 11.876, combinational 4.658 mW). The grade's
spare reach grew by 8.4 um with no cell moved by the mend stage; its cause was not looked into.

Run 54: checkout at b9022a7
---------------------------

The five layouts were built again in the checkout, and ``signoff run --only`` with checks that the
mend could break (electrical, structure, equivalence, frozen, crossings, antennas) passed for
``mre_top_eco``, ``mre_top_fast`` and ``mre_top_wide``. For ``mre_top_fix`` equivalence first
failed on four registers of the slave (``u_axi.arready``, ``awready``, ``wready`` and
``state[0]``), because the checkout's reference netlist of the fix was still synthesised from run
50's one-line form, which by our reading differs from the netlist only in states that the slave cannot reach. With
that reference synthesised again from the current RTL, equivalence passed. The final DEFs:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Final DEF, sha256
   * - ``mre_top``
     - eb430e552dea9ae1...
   * - ``mre_top_eco``
     - 7d31ccfe0d958eed...
   * - ``mre_top_fix``
     - 91a7651b0dfaf170...
   * - ``mre_top_fast``
     - 9f560d3885d6c25a...
   * - ``mre_top_wide``
     - 1d6412dc0b8de83c...
