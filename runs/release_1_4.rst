Release 1.4 (runs 37 and 38)
============================

Run 37: ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit 5199cce, placed as a
sibling folder of the project's checkout so that ``lock`` compared the locked limits. Make rebuilt
synthesis of revision 01 and the frozen layout, and sign-off passed it:

::

   SIGNOFF PASS mre_top: 30 passed; not applicable: frozen, rebuilt, levels, faults

The run then stopped at the ECO's four-state reset run. The testbench now includes the list of
clock gates that a generator writes from each netlist, and the ECO's and the fix's own reset
targets still called it without that list:

::

   scripts/reset_x_tb.sv:57: error: cannot find include file reset_gates.svh
   make: *** [eco/eco.mk:149: eco-reset-sim] Error 1

The checkout had not shown it, because its ECO and fix reset runs were older than the change.
Commit c2d0f7e writes the list for both. In the checkout, every project target that ``make
signoff`` runs besides the sign-offs themselves then passed (the ECO's and the fix's reset runs
with 90 gates each, none of them in front of a macro).

Run 38: the same command in a clean clone of c2d0f7e, started at once. Make rebuilt synthesis of
revision 01, of revision 02 and of the grade, equivalence, the four layouts with their GDS and
hand-off views and the project's scripts, and ran the sign-offs in order:

::

   SIGNOFF PASS mre_top: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mre_top_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS mre_top_fix: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Configuration
     - Final DEF, sha256
   * - ``mre_top``
     - 0379ba9e..., as release 1.2
   * - ``mre_top_eco``
     - 6530b7ba..., as release 1.2
   * - ``mre_top_fix``
     - 60461491..., as release 1.2
   * - ``mre_top_fast``
     - 1fc93290..., as run 36 in the checkout

The grade's tree stage kept the fanout bound of 8 as in run 36 (latest register 2.976 ns at the
tree stage). The grade's own sign-off, the last of the four, was still running when this record
was written, 108 minutes into the run.
