Release 1.5 (runs 46 to 49)
===========================

Release 1.5 adds the 2:1 derivative, ``mre_top_wide``, as a fifth configuration; the four
released configurations are unchanged. Each run below is ``make signoff``, which rebuilds every
synthesis, layout and hand-off view from the committed files and runs the five sign-offs in
order (``mre_top``, ``mre_top_eco``, ``mre_top_fix``, ``mre_top_fast``, ``mre_top_wide``), with
the project's own scripts (clock report, scan and reset runs, spare report, floorplan check, ECO
report, power breakdown) between them.

Run 46: ``--release`` at 40b858c, cut off
-----------------------------------------

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit 40b858c beside the checkout,
from 00:07. By 02:08 it had given SIGNOFF PASS for ``mre_top``, ``mre_top_eco`` and
``mre_top_fix`` and was in the grade's sign-off; the machine was then shut down, which ended the
run, and its log and build folder were lost with it. Nothing of it is counted below.

Run 47: ``--record`` in the checkout, stopped
---------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` in the checkout at 447eeb1, stopped by hand after
``mre_top``'s sign-off (SIGNOFF PASS, its recorded figures unchanged) to leave the machine to run
46.

Run 48: ``--release`` at 61c7f1d
--------------------------------

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit 61c7f1d, placed beside the
checkout so that ``lock`` compared the locked limits, from 02:37 to 05:38 (181 minutes, with
run 49 beside it). 61c7f1d differs from 40b858c in records, documents and comments only. Make
started from an empty build folder:

::

   SIGNOFF PASS mre_top: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mre_top_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS mre_top_fix: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS mre_top_fast: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS mre_top_wide: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Configuration
     - Final DEF, sha256
   * - ``mre_top``
     - 0379ba9ee12abc73..., as release 1.2
   * - ``mre_top_eco``
     - 6530b7ba99ca88a4..., as release 1.2
   * - ``mre_top_fix``
     - 60461491636ad816..., as release 1.2
   * - ``mre_top_fast``
     - 1fc9329055c12d65..., as run 36 and release 1.4 (run 39)
   * - ``mre_top_wide``
     - 049882bc2fbe7dc2..., as run 43 in the checkout

Each sign-off's ``lock`` passed against the lock of the time of the run, which holds the
derivative's limits, and ``record`` compared the figures of each configuration with
``signoff.csv``: the derivative's with those that run 45 wrote.
The derivative's sign-off printed the figures that run 45 recorded:

::

   figures: bench_cycles_per_copy=3 bench_first_copy_cycles=11 synth_cells=36734
   die_area_um2=5.7122e+06 core_area_um2=5.586e+06 cell_area_um2=6.7804e+05 power_mw=69.715
   period_ns=12.207 setup_slack_ns=1.6896 hold_slack_ns=0.1595 copies_per_us=27.307 die_aspect=2

(one line in the log, folded here, with the wire length and endpoint counts left out). The other
four printed their recorded figures: ``mre_top`` 96.643 mW and setup +1.519 ns, the ECO and the
fix setup +1.363 ns, the grade 86.813 mW and setup +0.709 ns. The project's scripts that ``make
signoff`` runs between the sign-offs passed, each selftest failing its bad input as it must; the
derivative's power breakdown gave the classes of run 45 (clock 10.789, sequential 11.876,
combinational 4.658, macros 42.392, leakage 0.563 mW) and its instances summed to the sign-off's
total less the limits' macro adder (31.315 mW).

Run 49: ``--record`` in the checkout at 61c7f1d
-----------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` in the checkout, started at 02:43 from an empty build
folder at a lower scheduling priority beside run 48, with the same thread count:

::

   SIGNOFF PASS mre_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mre_top_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS mre_top_fix: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS mre_top_fast: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS mre_top_wide: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It ended at 05:44 (181 minutes). With ``--record`` the ``record`` check writes rather than
compares; the figures it wrote left ``signoff.csv`` unchanged, and the five final DEFs in the
checkout have the hashes of run 48.

Release 1.5 is commit 61c7f1d.
