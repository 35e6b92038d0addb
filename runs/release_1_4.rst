Release 1.4 (runs 37 to 39)
===========================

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
That process ended with the session, before the grade's sign-off finished.

Run 39: release 1.4's grade signed off with ``--release``
---------------------------------------------------------

The lock then also held the 2:1 derivative's limits, and ``signoff lock`` fails in every
configuration until the project holds an equal copy. Commit 01be96b adds only that copy to
release 1.4's content, so that the released configurations are checked against the lock of the
time of the run; a released commit is checked against the lock of its own time, and c2d0f7e's
lock check passed in run 38. ``make signoff SIGNOFF_FLAGS=--release`` then ran in a clean clone of
01be96b beside the checkout, from 22:26 to 00:50 (144 minutes), and rebuilt every synthesis,
layout and view from the committed files:

::

   SIGNOFF PASS mre_top: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mre_top_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS mre_top_fix: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS mre_top_fast: 31 passed; not applicable: rebuilt, levels, faults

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

Each sign-off's ``lock`` passed, and ``record`` compared its figures with ``signoff.csv``. The
grade's figures equal run 36's: 86.813 mW at ss, setup +0.709 ns at ss, hold +0.157 ns at ff, IR
0.303%, clock skew 0.495 ns, port skew 0.287 ns, clock pin slew 125.1 ps. Its tree stage kept
the fanout bound of 8 (latest register 2.976 ns at the tree stage), and its power breakdown and
selftest ran after the sign-off as ``make signoff`` does. Release 1.4's grade is thereby signed
off with ``--release``, by run 39 at commit 01be96b.

