Sangro-MRE design review
========================

The plan was reviewed before design work by engineers who had no part in it, working concrete
cases through it, and it was then fixed as listed below. Rows R2-1 to R2-4 come from a second
review of the fixed plan, rows R3-1 to R3-7 from a reading of the design as signed off at RTL
freeze, before the kit-update ECO, rows R4-1 to R4-4 from a reading of release 1.0 as a
hand-off, rows R5-1 to R5-7 from a reading of the plan of the metal-only fix (release 1.2)
against the requirements, the interface specification and the sign-off's frozen and equivalence
rules, rows R6-1 to R6-8 from a reading of the plan of the 102.4 MHz speed grade (release
1.3), rows R7-1 to R7-4 from a reading of the plan of the grade's power recovery (release
1.4) against the SRAM wrappers, the units that drive them, the clock gate and the macros'
Liberty and Verilog model, and rows W-1 to W-6 from one reading of the plan's section on the
2:1 derivative (release 1.5) against the requirements, the rest of the plan, the locked limits and
the released floorplan, power-grid and scan-stitch scripts, settings, constraints, sign-off
configurations, floorplan check and ECO report.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 20 6

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
     - Status
   * - DR-1
     - A one-member group on an idle queue. The refill word arrives a cycle after the grant
       needs it, so a lone queue sends one copy per four cycles (20.5 M copies/s).
     - serious
     - Refill read one cycle ahead of use, straight into the head entry. The leaving word counts
       as free, and the grant looks ahead to a word written this cycle.
     - ``mre_tb +test=workload``, single-member groups on one queue
     - passes, 3.000 cycles per copy (run 8)
   * - DR-2
     - A queue holds a0 and a1 with a2 in the ring. a2 is read, the ring shows empty and b0 is
       bypassed at the edge a2 returns, so b0 leaves as copy A's third beat.
     - serious
     - Bypass only with an empty ring, no refill in flight and an unreserved free entry. A ring
       word is not read at the edge that writes it.
     - ``mre_tb +test=credits``, starved queue released while its next copies arrive; unit bench of ``mre_queues`` (28 release cases)
     - passes (run 8)
   * - DR-3
     - The grant register, the bus copy register and a second HCS cycle were missing from the
       latency table. With them the first beat moves to cycle 14 with no margin.
     - serious
     - Descriptor word first on the header bus, look-ahead grant, every register stage named.
       First beat in cycle 11, three cycles in reserve.
     - ``mre_tb +test=latency``, ``FIGURE first_copy_cycles`` at most 14
     - passes, 11 cycles (run 8)
   * - DR-4
     - Software rewrites group 17 while packets for it arrive. Port 0 writes and port 1 reads
       word 17 at one edge and the read is undefined. A 64-bit entry can be read half new.
     - serious
     - The unit that owns the table holds an AXI write for one cycle while its port-1 read
       register loads, and both halves are written in one cycle. Each SRAM wrapper asserts
       against the collision.
     - ``mre_tb +test=tables`` and the random runs, with the SRAM wrapper assertions active
     - passes (run 8)
   * - DR-5
     - An AXI write is handed to the core and ``rst_n`` falls. The request is cleared,
       ``bvalid`` never rises and the CPU hangs.
     - serious
     - The core reset is seen in the AXI domain through a timed register, which holds the
       AXI ready outputs low. An access pending at the core gets SLVERR.
     - ``mre_tb +test=core_reset``, ``rst_n`` in every phase of an AXI write and read, then an access in the first cycle after; unit bench of the AXI side at 34 offsets
     - passes (run 8)
   * - DR-6
     - ``axi_rst_n`` clears the AXI address registers partway through a ``clk`` cycle. The core
       samples a half-cleared address and writes a live list entry.
     - serious
     - Every functional register is cleared synchronously by its own domain's synchronized reset
       (extended by R2-3).
     - ``mre_tb +test=axi_reset``, ``axi_rst_n`` in every phase of a pending table write, then a read-back
     - passes (run 8)
   * - DR-7
     - The first credits arrive while the core is still in reset and are lost, so that queue
       never sends. Mid-traffic, credits held by the engine are lost or doubled.
     - serious
     - ``sch_link_up`` output, set the cycle after the core leaves reset. Credits count only
       while it is high, and the scheduler follows the link-up rule of R2-2.
     - ``mre_tb +test=core_reset``, ``rst_n`` alone mid-traffic with the scheduler model on the link-up rule, then traffic to every queue
     - passes (run 8)
   * - DR-8
     - The divider delays ``axi_clk`` 0.17 to 0.57 ns behind ``clk``. Timed with aligned clocks,
       ``clk`` to ``axi_clk`` hold fails in silicon by about 0.12 ns.
     - serious
     - Source latency of 0 to 0.8 ns on ``axi_clk``, crossings closed across it in both
       directions, levels held until acknowledged.
     - Sign-off timing in ``func`` at ss, tt and ff
     - passes, hold +0.162 ns at ff (run 8)
   * - DR-9
     - The north row and the queue pair needed 2,779 um of a 2,680 um core, and the head-buffer
       channel was 0.10 mm2 for 0.18 mm2 of cells.
     - serious
     - Group table at the west end of the spine, queue column at the east edge with a channel of
       about 0.40 mm2, macros placed by a script that checks the gaps.
     - Floorplan check script in CI; global route
     - floorplan check passes; 40 global route edges over the adjusted capacity, none over the real one (run 7)
   * - DR-10
     - A clock tap at the centroid reaches the ingress and AXI sinks near the pin last, through
       about 5.5 mm of wire, for 3.3 to 3.8 ns of insertion.
     - serious
     - Trunk along the spine with three or four taps and subtrees of at most 1 mm, delay added
       near the pin, 0.3 ns kept for the ECO.
     - Clock report script at ss and ff after routing
     - insertion 3.16 ns passes, but by the tree builder's own tree, not the planned trunk (run 7); open
   * - DR-11
     - ``cls_`` registers arriving 0.57 ns after the mean pass the 0.7 ns skew limit but fail the
       sign-off port-register window.
     - serious
     - Port registers within 0.3 ns of their clock's mean at every corner.
     - Sign-off clock check, clock report script at ss and ff
     - passes, port registers within 0.205 ns of the mean (runs 7, 8)
   * - DR-12
     - The half-cycle read budget of 4.6 ns left out setup, skew and OCV.
     - minor
     - Budget of about 4.2 ns, SRAM-to-capture skew at most 0.3 ns, refill fan-out through about
       three buffer levels.
     - Sign-off timing at ss after placement and routing
     - passes, setup +1.344 ns (estimate, typical SRAM views) (run 8)
   * - DR-13
     - A one-cycle ``clk`` pulse to the AXI domain can end before the next ``axi_clk`` edge.
     - minor
     - Levels held until acknowledged.
     - ``mre_tb`` AXI accesses in every run, ``+test=axi_reset``
     - passes (run 8)
   * - DR-14
     - Queue 40 at 32 queues truncates into queue 8's ring.
     - minor
     - Such members dropped and counted, such credits ignored and counted.
     - ``mre_tb +test=drops``
     - passes (run 8)
   * - DR-15
     - ``a222oi`` has no other drive strength, so the ECO cannot resize it.
     - minor
     - Rebuilt as ``a22o`` driving ``a21oi``, logic left out of the frozen table, banned count
       reported from the first synthesis.
     - ECO run report of banned instances and changed share
     - banned count reported from the first synthesis, 135 at 45 queues; since R4-2 logic is
       kept in the frozen table, as the netlist holds no ``a222oi_1``
   * - DR-16
     - About 193 wires in a 50 um south edge channel.
     - minor
     - AXI pins west of T0, edge channels of 60 um and 80 um on the south.
     - Global route
     - AXI pins west of T0; global route edges over the adjusted capacity lie west of Q1, not on the south edge (run 7)
   * - DR-17
     - Four header-bus copies cannot all drive the one write port of the queue memory.
     - minor
     - A separate copy drives the write data.
     - Sign-off timing at ss
     - separate write-data copy in ``mre_queues``; timing passes (run 8)
   * - DR-18
     - Taps, about 0.05 mm2, were left out of the utilization area.
     - minor
     - Measured area includes taps.
     - Floorplan check script in CI
     - passes, taps 57,224 um2 counted (run 4)
   * - DR-19
     - A DSID in two queues can leave out of number order.
     - minor
     - Numbers consecutive per DSID in arrival order, increasing within a queue, order across
       queues free.
     - Sequence check in every ``mre_tb`` run
     - passes (run 8)
   * - R2-1
     - Two queues need the refill port in one cycle. If the granted queue loses, a queue is left
       with an empty head buffer and ring words and is never granted again. If it always wins,
       another queue's second word comes a cycle late mid-copy.
     - serious
     - Refill as a held request, a head entry reserved for every read. A queue passed over in the
       previous cycle goes first, then the queue whose next beat issues, then the others in turn.
     - Unit bench of ``mre_queues`` (269 collisions, longest wait one cycle); the random ``mre_tb`` runs
     - passes; the fix serves a passed-over queue first, see the specification
   * - R2-2
     - After a core reset the scheduler returns its full depth while it still holds whole copies,
       so it over-grants and the engine keeps the excess credits.
     - serious
     - On link-up the scheduler returns one credit per free place, a dropped partial copy's
       place counting as free, and credits for held copies as they drain.
     - Murphi model of the credit link (the old rule fails); bench scheduler model holding copies across ``rst_n`` with the credit bound checked
     - passes (``make model``, run 8)
   * - R2-3
     - With asynchronous assertion the address registers clear before the write enable, writing
       address 0. The AXI master can sample a ready from a block already in reset.
     - serious
     - Both resets synchronized for assertion and release in each domain, every functional
       register cleared synchronously, so static timing covers assertion.
     - No asynchronous clear in the RTL; sign-off crossing check on the reset synchronizers; ``mre_tb +test=core_reset`` and ``+test=axi_reset``
     - passes (run 8)
   * - R2-4
     - A high-half write to entry 5 after a full write of entry 9 stores 9's low half. A core
       reset between the halves makes the high-half write store zero with OKAY.
     - serious
     - The held low half carries a valid bit, the table and the index, cleared by either reset
       and after use. A high-half write that does not match answers SLVERR and writes neither
       word.
     - ``mre_tb +test=tables`` (64-bit entry cases), ``+test=core_reset`` and ``+test=axi_reset`` (each reset between the halves); unit bench of the AXI side
     - passes (run 8)
   * - R3-1
     - The die that the LEF gives the chip is 2750.80 um by 2069.92 um (1.3289:1). Only the core
       is 4:3, because the die margins were rounded to the site width on one axis and the row
       height on the other.
     - moderate
     - The die is the smallest 4:3 rectangle on whole micrometres that keeps 10 um around the
       core, 2760.00 um by 2070.00 um (5,713,200 um2), with the same core centred on the site and
       row grids. Pins, clock pin offsets, met5 strap ends and the sign-off feed points follow by
       script. The floorplan check holds the die's ratio to a database unit.
     - floorplan check (CI), whose selftest fails on the old die; sign-off goal ``die_area_um2``
     - passes (run 14)
   * - R3-2
     - ``func`` holds ``scan_en`` at 0 and ``shift`` at 1 by case analysis, so its fall through
       the enable tree before the capture edge is timed in no mode.
     - moderate
     - In ``shift`` the tester drives ``scan_en`` with the tester's input delay (a fifth of the
       50 ns period) on both clocks, like the scan inputs. ``test_mode`` stays at 1.
     - sign-off ``slack`` in ``shift``; path excerpt in the runs folder
     - passes, +31.8 ns to the latest enable pin at ss (run 14)
   * - R3-3
     - Every SRAM read path rests on a typical-only view with a 10% derate, and the margin at the
       slow corner was not stated.
     - moderate
     - The plan gives each read port's slack at ss and the clock-to-output that the macro could
       have before the path fails (estimates).
     - ``make sram-margin``
     - tightest is the queue memory's refill read, +1.562 ns, 2.055 ns allowed against 0.493 ns
       (run 14)
   * - R3-4
     - The run record put 70.6 mW of 96.1 mW on the SRAMs at 4.8 mW each, but eight macros at
       4.8 mW make 38.4 mW.
     - minor
     - Corrected from the power report (see the runs folder): the SRAM figure given there was
       not the macros' power alone.
     - sign-off ``power``
     - corrected (run 14)
   * - R3-5
     - 47 RTL assertions fire at the first clock edge in four-state and random-start RTL runs,
       because ``disable iff (rst)`` does not hold while the synchronized reset is still
       unknown.
     - minor
     - The assertions are disabled while ``rst !== 1'b0``. The synthesized netlist is
       byte-identical to the frozen one. The four-state and random-start RTL runs join the reset
       checks of ``make signoff``.
     - ``make rtl-reset-sim``, whose selftest fails 47 assertions on the old condition
     - passes (run 14)
   * - R3-6
     - The placed picture shows the queue logic in the spine west of the queue memories and the
       planned head-buffer channel between Q0 and Q1 nearly empty.
     - minor
     - No change, since timing is met: the refill reads have +1.562 ns at ss. The plan describes
       the floorplan as built and where global routing runs short.
     - plan, floorplan as built
     - described (run 14)
   * - R3-7
     - Three mutants survived the bench at RTL freeze: bit 4 of a queue's ring counter held at 0,
       bit 15 of the refill arbiter's priority span held at 0, and the sequence increment flag
       without its reset.
     - minor
     - The arbiter bit changes which waiting refill is served first, which a port can show: the
       credits run now starves pairs of queues and checks that each waiting copy leaves as three
       beats on consecutive edges. The other two cannot be seen at any port. A queue holds at
       most 13 words, since a copy is admitted only while its queue counts at most 10, so the
       5-bit ring counter never reaches 16. The increment flag without its reset differs only
       for a reset of a single clock edge; the specification demands at least four cycles, and
       the second reset edge clears the flag and everything it feeds.
     - ``mre_tb +test=credits``; sign-off ``mutants``
     - arbiter mutant caught, 29 of 30 and 19 of 20 (run 14); two left, no port shows them
   * - R4-1
     - The layout has no spare cells, so any fix found after tape-out needs new base layers.
     - serious
     - 109 groups of 16 spares (flops, muxes, xor and xnor, nand, nor, and-or-invert, inverters,
       a buffer), each row with its own tie cell, placed after timing repair by density and a
       250 um reach, kept with dont-touch, none of a banned master. The ECO leaves them as placed.
     - ``make spare-report`` and its selftest on the final layout, ``make eco-spare-report``, the
       ECO report's spare section; both sign-offs with ``--release``
     - passes, largest distance 228.4 um (run 19, run 20)
   * - R4-2
     - The ECO's sign-off keeps ports, pins, pin order and outline but not logic, so it cannot show
       that the ECO changed only sizes and buffers.
     - minor
     - ``logic`` is kept. A later netlist that needs the ``a222oi_1`` rebuild lists its cells under
       ``except`` with the reason.
     - sign-off ``frozen`` of ``mre_top_eco``
     - passes on release 1.0's ECO (5 of 5) and in runs 19 and 20
   * - R4-3
     - The ``a222oi_1`` rebuild of the ECO's swap stage has never run.
     - minor
     - The rebuild is one procedure, used by the swap stage and by a test that rebuilds three
       ``a222oi_1`` of a small case and proves the result equivalent to the case. The selftest
       rebuilds with an ``a21o`` in place of the ``a21oi`` and must be shown a difference.
     - ``make eco-rebuild-test eco-rebuild-selftest`` (CI)
     - passes, equivalent at 4 outputs; the wrong rebuild differs at 3
   * - R4-4
     - The release record names its clone by a folder of the build machine.
     - minor
     - Run records name a clone by its commit and by where it stood beside the checkout.
     - ``runs/release.rst``
     - fixed
   * - R5-1
     - A clear-on-read ``DROP_SEEN`` is lost to any other reader: a driver that polls ``STATUS``
       for idle or link-up clears it, and the drop monitor's next poll reads 0.
     - serious
     - Write one to clear, and reads have no side effect. A write to ``STATUS`` answers OKAY in
       revision 02.
     - drops run: each drop kind sets the flag, a write of bit 2 clears it, writes with bit 2
       clear, partial strobes and reads of ``STATUS`` and other registers leave it set, a drop
       swept across the clear's edge, and the assertion that a counted drop leaves the flag
       set; mutants of the patch (CI)
     - passes, 44 of 44 mutants caught (runs 21 to 23)
   * - R5-2
     - With clear-on-read, an AXI-side reset during a ``STATUS`` read clears the flag in the core
       and discards the response.
     - serious
     - Write one to clear, and the interface specification tells software to clear and read the
       counters again after an AXI-side reset.
     - axi_reset run: AXI-side resets at 14 offsets into a clear, the software sequence after
       each, and the flag kept by an AXI-side reset alone
     - passes (runs 21 to 23)
   * - R5-3
     - The flag register was left out of the scan chains, so the block would no longer have full
       scan.
     - serious
     - The spare flop is stitched on metal into chain 0 between ``register_select[3]`` and
       ``register_select[8]``, with ``SCE`` from their ``scan_en`` net and their never-gated clock
       leaf.
     - ``make fix-scan-sim`` on the fix's netlist with the chain list that the fix stage writes
     - passes, 8 chains, chain 0 of 1,456 flops, 1,520 shift cycles (runs 22, 23)
   * - R5-4
     - Spares carry dont-touch on the ECO database, so the database refuses to rewire them, and
       clearing the setting everywhere fails the spare report.
     - serious
     - The fix stage lifts dont-touch only from the spares it uses, the tie nets they leave and
       the nets it joins, and sets it again before saving.
     - the fix stage, ``make fix-spare-report``
     - passes, 19 spares used, dont-touch on every spare, tie and tie net (runs 22, 23)
   * - R5-5
     - Resynthesis "with scan insertion" cannot serve as the equivalence reference, because scan
       is stitched at layout.
     - minor
     - The reference is the patched RTL synthesised without scan, and scan is listed as inserted
       at layout, as for the ECO.
     - sign-off ``equiv`` and ``rtl`` of ``mre_top_fix``
     - passes (runs 21 to 23)
   * - R5-6
     - Tap points: the clear belongs at the core's execute edge, not the AXI-side capture; the
       read term must join ahead of the register-or-table selection, not at the read data
       register that carries the half-cycle table reads; the nearest table-port register's clear
       also carries the AXI-side reset.
     - minor
     - The clear taps the execute decode, the read term joins the register terms of bit 2 ahead
       of their ``o21ai`` against the table word, and the core reset is taken by name after the
       synchronizer's test mux.
     - sign-off ``slack`` of ``mre_top_fix`` at ss, tt and ff, and the axi_reset run
     - passes, setup +1.363 ns at ss, the fix's own cells at +5.443 ns or more (runs 21 to 23)
   * - R5-7
     - The bench has its twelve runs, so new runs cannot be added for the fix.
     - minor
     - The new cases go into the existing drops, core_reset and axi_reset runs, and the bench
       change is part of ``eco/fix.patch``.
     - ``make fix-bench`` (CI)
     - passes, 12 runs
   * - R6-1
     - The kit update's seven banned cells are excluded only in the ECO's settings. The grade,
       built by the frozen flow on the updated kit, takes ``dlygate4sd1`` in hold repair and
       passes sign-off, which does not check bans.
     - serious
     - The grade's synthesis takes the banned list, and ``fast/settings.tcl`` adds it to the
       flow's dont-use list, which placement repair, the tree, hold repair and routed repair
       read. Fill and spares use fixed lists that hold no banned master.
     - ``make fast-eco-report`` on the grade's final DEF (fails on the frozen DEF), the spare
       report's banned count
     - passes, 0 banned cells, 0 banned spares (runs 26 to 29)
   * - R6-2
     - Speed edits in ``rtl/`` stop the locked revision 02 patch from applying, so neither the fix
       nor the grade builds.
     - serious
     - ``rtl/`` and ``tb/`` are untouched. The grade needed no RTL change for speed, so its RTL is
       the revision 02 patch applied to a copy in its build folder.
     - release run: final DEFs of the three released configurations
     - passes, 0379ba9e, 6530b7ba and 60461491 as in release 1.2, in the checkout after the flow
       changes of d9269e8 and in run 29
   * - R6-3
     - The floorplan sizes the core from the netlist at 45%, so a few hundred more cells give a
       larger die, while a fixed core can trip the floorplan check.
     - serious
     - The floorplan takes die, core and pins from the ECO's final DEF. The grade's netlist adds
       3,456 um2 of cells, for 45.02% at the floorplan.
     - floorplan check, sign-off ``frozen`` (outline, ports, pins, pin order) and the die-area
       goal
     - passes (runs 26, 27)
   * - R6-4
     - A stage added in the queue ring pointers or the refill makes a lone queue's third beat
       late, and the rate falls.
     - serious
     - No stage was added: the grade's RTL is revision 02, and the loops close at +0.62 ns after
       routing.
     - locked bench, workload and credits runs, at 9.766 ns
     - passes, 3.0 cycles per copy, first copy within 14 cycles (run 27)
   * - R6-5
     - The port registers' window of 3% of the period is 0.29 ns at 9.766 ns, under the project's
       0.3 ns.
     - minor
     - The grade's settings hold the clock report to 0.29 ns.
     - ``make`` clock report on the grade
     - passes, 0.054 ns at ss (run 26)
   * - R6-6
     - Scan ports in shift mode are the tester's and must not scale.
     - minor
     - Only functional budgets scale by 0.8; the shift SDC and the sign-off's shift budgets are the
       released ones.
     - sign-off ``slack`` of the shift mode
     - passes (run 27)
   * - R6-7
     - The refill read's allowance for SRAM clock-to-output falls from about 2.06 ns to about
       0.8 ns.
     - minor
     - The read-margin table at 9.766 ns in the plan, stated as an estimate.
     - ``make sram-margin`` on the grade
     - 1.295 ns allowed on the refill, estimate (run 26)
   * - R6-8
     - The bench's run list is in ``design.json``, which was not locked.
     - minor
     - ``design.json`` is locked with ``tb/`` and the revision 02 patch.
     - sign-off ``lock``
     - passes (run 27)
   * - R7-1
     - The four-state reset run judges only the block's control outputs. A port enable without
       reset would keep its gate's latch and the macro clock unknown for good while every control
       output is known.
     - minor
     - The run also checks every clock gate's enable and every gated macro clock pin known from
       the second edge under reset, and must fail on a register in front of a gate enable made
       unknown.
     - ``make fast-reset-sim`` and ``fast-reset-sim-selftest`` on the grade's final netlist
     - passes, 106 gates and 16 gated pins; the selftest fails naming the gate (run 36)
   * - R7-2
     - A gate condition registered earlier and held in reset would close a gate on an access in
       the first cycle after reset, and the read would be lost.
     - minor
     - Each gate takes its port's own registered enable. A test takes a descriptor and table
       accesses at the first edges that each reset allows and checks the copies and read words.
     - ``make power-reset-access`` and its selftest, which holds a group table gate closed until
       its port's first access and must fail; in CI
     - passes on the gated RTL and on revision 02, 274 checks; the selftest fails 30 and 15 checks
   * - R7-3
     - Behind a closed gate the macro keeps its last word, where its model made it unknown after
       each idle edge, so logic or a mutant that takes a read word a cycle late can pass.
     - minor
     - A checker bound to each SRAM wrapper makes the read data unknown after each edge at which
       the gate was closed, and the bench's twelve runs pass with it. Mutant figures before and
       after the gating are recorded.
     - ``make power-late-read`` and its selftest in CI; sign-off ``mutants`` on the grade
     - passes; a group table read taken a cycle late fails 8 of 12 runs with the checker and none
       without it; sign-off mutants 96.7% and 95% before, 96.7% and 90% after (run 36); the one new control survivor, the walker's admitted queue loaded in every cycle, fails 12 of 12 runs with the checker (``make power-late-read-admit``, in CI)
   * - R7-4
     - The saving estimate had no bound. A gate open at extra idle edges would lose about 5 mW of
       the 23 mW that exact gating saves.
     - minor
     - Each gate takes its port's own enable (R7-2), and the record derives the expected saving
       from each port's measured idle share.
     - ``make power-breakdown`` on the grade's sign-off, against release 1.3's
     - expected 35.2 mW from the idle shares, 35.26 mW measured on the macros (run 36)
   * - W-1
     - The released floorplan script sizes the core at 45% and grows the die around it, which at
       2:1 with release 1.4's cells gives about 3386 um by 1693 um (5.73 mm2), over the locked
       die-area band; and the largest core inside a 3380 um by 1690 um die with a 10 um margin
       is 2.015 wide to high, outside the floorplan check's 0.01.
     - serious
     - The die is fixed first at 3380 um by 1690 um (``die_size``), and the floorplan stage sets
       the core inside it from the measured area, with at least the released margins and its
       ratio within 0.01 of 2 (``core_aspect_tolerance``, ``core_min_margin``).
     - sign-off's die-area and aspect goals on ``mre_top_wide``; ``make wide-check-floorplan``
     - closed: die 3380.00 x 1690.00 um (5,712,200 um2, ratio 2.0000), core 3350.18 x 1667.36 um
       (2.0093), 45.01% at the floorplan; goals and check pass (runs 43 and 45)
   * - W-2
     - The floorplan check holds a 4:3 aspect and the old pin edges after it reads the settings,
       so about 88 ports would be reported misplaced, and the ECO report's new-layout call
       compares the die with the ECO's, so ``make signoff`` would stop on "die area differs".
     - serious
     - The check takes its ratio and pin rules from settings variables whose defaults are the
       4:3 slot's (``check_aspect``, ``check_pin_rules``); the ECO report's comparison is an
       option (``--compare banned``); the derivative's settings and targets give 2:1, its pin
       edges and spans, and a banned-cells-only comparison. The released calls are unchanged.
     - ``make wide-check-floorplan-selftest`` and ``wide-eco-report-selftest`` on the
       derivative's layout, against the 4:3 targets
     - closed: the floorplan check passes on the derivative's placed layout and the ECO report on its
       final layout; against the 4:3 targets the check fails the die ratio and 201 pins (every
       host-bus pin lies beyond the 4:3 AXI span as well), and the report fails on "die area
       differs" (run 43)
   * - W-3
     - Once the derivative's limits are in the lock, ``signoff lock`` fails in every
       configuration until the project holds an equal copy, and commits before that copy fail
       their lock check against the current lock.
     - minor
     - The copy landed first, on its own (commit 01be96b); the release notes say that a released
       commit is checked against the lock of its own time.
     - sign-off ``lock`` in every configuration, and CI
     - closed: ``lock`` passes in the four released configurations at 01be96b (run 39) and in the
       derivative (run 45), and in all five configurations in runs 48 and 49 at 61c7f1d; CI passed at
       9ce071c (988 s)
   * - W-4
     - The plan called the east cluster farther from the south-middle clock pin than the
       ingress; by its own arrangement the head buffers are 0.9 to 1.6 mm east and the ingress
       1.3 to 1.7 mm west, so delay added on that premise would go the wrong way.
     - minor
     - The plan's section gives both distances, names neither end the far one and leaves
       balancing to the tree builder, as for the grade; the derivative keeps the tree try whose
       registers spread least.
     - ``make wide-clock-report`` at ss and ff on the extracted layout
     - closed: passes at ss and ff: insertion 2.802 / 1.035 ns, skew 0.412 / 0.142 ns, port registers
       0.161 / 0.061 ns, SRAM pins within 0.121 / 0.062 ns, ``axi_clk`` 0.114 / 0.184 ns (run 43);
       the first tree, kept by its latest register, failed (run 40)
   * - W-5
     - The region between the queue memories (about 740 um by 670 um) holds the head buffers
       but not the arbiter, output mux, credit counters and skid buffer, which would spill into
       the gap planned for the clock entry and the AXI logic.
     - minor
     - The queue logic is planned to extend west under S, and the AXI logic and table port sit
       west of the clock pins, whose gap the templates' place under the lists leaves open.
     - the placed picture and the worst paths at placement
     - closed: the head-buffer region as built is 683 um by 687 um; the queue logic placed from about
       1560 um to 2640 um under S and L1, over the clock entry, the AXI logic and table port in the south row's gap; worst placed path the
       queues' ring count loop, +0.229 ns with ideal clocks (run 43)
   * - W-6
     - The released scan stitching ends every chain at the west edge, where the 4:3 die's scan
       pins were; with the derivative's scan pins on the south edge the 16 scan nets would run 2
       to 3.4 mm.
     - minor
     - The derivative orders its chains radially from the scan pins' centre, out through one
       half of a sector and back through the other, so both ends lie near the pins.
     - shift-mode timing in sign-off and ``make wide-scan-sim`` on the final netlist
     - closed: chains end 125 to 856 um from their pins; shift setup +20.586 ns at ss, hold
       +0.160 ns at ff (run 45); scan shift passes through all eight chains (run 43)
