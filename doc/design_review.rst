Design review
=============

The specification was reviewed before design work by working concrete cases through it,
and findings 15 to 19 came from a later reading of it. Findings 20 to 23 came from the
closure runs and the bench work that followed them. Findings 24 to 26 came from a review
of the plan for the 1.15 GHz grade, before its first run, finding 27 from that run,
finding 28 from the layout built with the fix for 27, and finding 29 from the reset
bench.
Each row gives the failing case, the fix (in the specification, ``doc/plan.rst`` and
``doc/interface.rst``, or for the later rows in the flow or the bench) and the test or run
that covers it.

Findings 30 to 33 came from a review of the plan for release 1.2, the ECO that adds the
parity interrupt cause to both grades. One reader worked cases through it, given the
requirements, the plan with its ECO section, the release 1.1 documents, RTL and bench,
and the sign-off command's help on frozen, equivalence and the lock.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The lock waited for an empty verdict stage. With four lanes streaming, or one
       engine retrying the locked page, stage C never empties and the lock is never
       acknowledged.
     - serious
     - The check drain is a fixed wait (the last verdict without the lock leaves at
       edge N+1). Only the miss slots busy at N+1 are waited for.
     - ``+test=invalidation`` (lock under four streaming lanes, locked page retried
       every cycle, acknowledge within the 400 cycles of ``doc/interface.rst`` with
       walks of 5 to 40 cycles), ``make model``
   * - 2
     - With a rotating pointer per bank, lanes 0 and 1 both need page bank 1 and QP
       bank 3. Each bank grants a different lane and neither ever proceeds.
     - serious
     - One rotating lane order for all eight banks. A lane is granted only when both
       its banks are free of maintenance and of lanes ahead of it.
     - ``+test=conflicts`` (every sharing combination, every held request granted
       within 4 cycles)
   * - 3
     - A QP entry could not say "unbound". The fill was either dropped, so the request
       walked and retried for ever, or stored with a TD that was then allowed.
     - serious
     - TD 0xFFFF means no TD. Unbound QPs are cached with it and a request carrying it
       is denied as malformed.
     - ``+test=conflicts`` (unbound QP denied and logged after one walk, TD 0xFFFF
       denied)
   * - 4
     - From stopped clocks a deny woke only its lane tree, so the log and counters
       missed it. MBIST or a debug access never clocked the macros, so every macro
       failed.
     - serious
     - Each root gate opens for every source that writes its tree in the next cycle.
     - ``+test=wake`` on the RTL and on the netlists
   * - 5
     - A core reset cleared a lock while firmware rewrote its table. A retry then
       walked, installed the old owner, and that owner was allowed after the unlock.
     - serious
     - Lanes answer retry until firmware sets ``CTRL.ENABLE``. ``RESET_FLAG`` and
       ``CORE_RESET_SEEN`` tell firmware to lock again. The walker shares ``rst_n``,
       and a fill that matches no busy slot is dropped.
     - ``+test=resets``, and the reset bench (core reset during a lock, relock, then
       correct verdicts)
   * - 6
     - ``test_mode`` rose with a purge write in the bank registers, so the write was
       lost but counted done. Its fall reset nothing, and shifted lane flops could
       emit a verdict.
     - serious
     - In test mode no bank is granted and ``req_ready`` is low. The reset
       synchronisers are held in reset, so leaving test mode is a reset with its
       initialisation pass.
     - ``+test=wake`` (test_mode pulse during an invalidation and during traffic)
   * - 7
     - MBIST ran with live lanes. An all-ones word passed parity and allowed TD 0xFFFF
       on a matching page.
     - minor
     - Lanes are not ready from MBIST start until the initialisation pass after it ends.
     - ``+test=mbist`` (traffic offered during the run)
   * - 8
     - A request of length 0 neither exceeded 4096 nor crossed a page, so it was
       checked and allowed.
     - minor
     - Length 0 is malformed.
     - ``+test=conflicts`` (lengths 0, 1, 4096 and 4097 at offsets 0 and 0xFFF)
   * - 9
     - A retry read the set one cycle before a fill wrote it, missed, and walked again.
       The second fill could land in the other way and leave the page in both.
     - minor
     - A freed slot's key is kept for three cycles and a miss on it merges. Two
       matching ways count as a miss and the set is purged.
     - ``+test=invalidation`` (retry accepted from 3 cycles before to 8 after the
       fill), ``make model``
   * - 10
     - At SS and 100 C a 25% SLVT share leaks about 1.4 mW against an estimated 7 to
       9 mW of full-load power, so idle comes to about 17%.
     - serious
     - Leakage budget of 1.0 mW, SLVT planned under 10%, RVT for the slow logic,
       leakage reported after every repair step.
     - Leakage and SLVT share in the run table, power ratios from the three runs on
       the final netlist
   * - 11
     - Hold at the macro pins at FF needs 65 ps and a flop gives about 30 ps, on 760
       pins. About 1,500 to 2,300 hold cells were not in the budget.
     - minor
     - Macros are clocked about 50 ps ahead of their bank request registers, and hold
       buffers are budgeted for the rest.
     - Clock tree run report of hold at the macro pins at FF, hold cells by class in
       ``make hold-report`` (``runs/hold_repair.rst``), hold cells of each routed run in
       the run table (``runs/runs.rst``)
   * - 12
     - A tracker entry holding either a page or a QP must compare 64 bits with each
       lane, not 41.
     - minor
     - Separate page entries (``TRACKER_DEPTH``) and 4 QP entries, compared over 40 and
       24 bits.
     - Entry widths in ``rtl/acu_tracker.sv``, cost per entry in
       ``runs/tracker_depth.rst``, cells by unit after synthesis in
       ``runs/unit_cells.rst``
   * - 13
     - Bump rows at y = 25, 75 and 125 on a 126 um die left the north 51 um without a
       pad.
     - minor
     - The bump grid is centred on the die, and a pad counts only where it lies on it.
     - Sign-off ir with the bump feed points that the power grid stage writes
       (``signoff/sohag_acu_common.toml``, shared by both grades), drop map of both
       rails in ``runs/ir_drop.rst``
   * - 14
     - The lane gate enable had about 65 to 100 ps of slack, not the 150 to 200 ps
       first assumed.
     - minor
     - Lane gates at the north end of the root cluster, trees below them held to
       about 230 ps.
     - Gating-check slack per root gate in the flow's report after every clock tree,
       ``make root-gates`` on the routed layout, and the least root-gate slack of each
       routed run in the run table (``runs/runs.rst``)
   * - 15
     - Two requests that share a set evict each other for ever (QPs 0x001 and 0x401
       retried every 100 cycles offset by 50, or three pages in one two-way set).
     - serious
     - One missed request at a time, in rotating lane order, has its entries protected
       from replacement until its next verdict that is not a retry, a lock of its
       keys, or 1024 cycles.
     - ``+test=livelock``
   * - 16
     - Leaving ``test_mode`` reset only the core, so scan data left in the APB bridge
       could run as a register write (enable the lanes, start MBIST, write raw
       entries).
     - serious
     - Both reset synchronisers are held in reset in test mode, and the core ignores
       bridge requests until it has seen the bridge idle after its reset.
     - ``+test=wake`` (test_mode pulses with scan data on the APB side)
   * - 17
     - A second core reset during recovery let firmware enable the lanes with its
       locks lost.
     - serious
     - Every core reset sets ``STATUS.RESET_FLAG``, and a write setting
       ``CTRL.ENABLE`` is refused while it is set.
     - ``+test=resets``
   * - 18
     - MBIST started without draining, so a fill could overwrite a March word, and a
       lane whose clock had stopped kept ``req_ready`` high.
     - serious
     - MBIST start drops ``req_ready`` on every lane at once with the lane gates open,
       and the first March write waits for ``pipeline_idle``.
     - ``+test=mbist`` (start under traffic and with a fill in flight)
   * - 19
     - A core reset in mid-traffic discarded accepted requests, and ``req_ready``
       could still be high one edge into reset.
     - serious
     - ``req_ready`` falls one cycle before the logic enters reset
       (``reset_n_early``). The DMA engines share ``rst_n`` or drop outstanding
       requests on it, as an integration rule.
     - ``+test=resets``, and the reset bench (``req_ready`` low from the second edge
       after ``rst_n`` falls, at each of about 650 core resets a seed)
   * - 20
     - Scan chains stitched by location before the clock tree stepped onto a later leaf
       clock (up to 52 ps) in 2,529 shift paths, which took 3,464 of 4,958 hold cells.
     - minor
     - After the tree, each chain is put in order of leaf clock arrival, latest first
       (``flow/scan_order.tcl``).
     - ``make hold-report``, ``runs/hold_repair.rst``, scan shift check
   * - 21
     - Every input has a minimum delay of 0 from the mean clock arrival, so each input
       bit needs about 33 ps of hold delay at FF (1,291 hold cells). Port registers may
       not move more than 5% of the period from the mean, so the tree cannot absorb it.
     - minor
     - None in the block. The zero hold budget stays, and the cells are counted in
       ``make hold-report``. A positive minimum input delay from the chip would remove
       them.
     - ``make hold-report``, sign-off slack and clocks checks
   * - 22
     - A stray page purge that rides on a QP purge writes the page bank's held address
       and data registers, which still held the last page fill, so the bench's single
       cached page was rewritten unchanged and the fault went unseen.
     - minor
     - The invalidation run fills both ways of the set, the second last, so a replayed
       fill clears the first page. The design is unchanged.
     - ``+test=invalidation``, mutant check
   * - 23
     - MBIST was shown only on good macros.
     - minor
     - The bench's SRAM models plant a stuck-at-0 or stuck-at-1 cell or an aliased word
       chosen at run time, one macro at a time.
     - ``+test=mbist +fault=stuck0,stuck1,alias`` on the RTL and both netlists
   * - 24
     - The chip keeps 425 ps on ``req_valid``. With the lane budgets given as shares of a
       shorter period the block is timed at less, and the lane root gates, which
       ``req_valid`` enables, pass in sign-off and miss in the chip.
     - serious
     - The grade keeps the port budgets of the 1.06 GHz grade in picoseconds, so the lane
       gate enables meet 870 ps with 425 ps taken outside.
     - Sign-off slack check of the 1.15 GHz grade on the lane gate enables and the
       ``req_*`` paths, gating slack per root gate in ``runs/grade_1g15.rst``
   * - 25
     - The spare hit-latency cycles (5 of 7 are used) cannot buy time. The bench checks
       the hit latency at exactly 5 cycles, and a register at the macro outputs would
       give 6, fail ``full_load`` and ``one_lane`` and take away the power workload.
     - serious
     - No pipeline change. The grade keeps the cycle behaviour of the 1.06 GHz grade.
     - The bench, unchanged, in the sign-off runs of both grades
   * - 26
     - The datapath gate enable had 84 ps of slack at 943 ps, so about 11 ps at 870 ps,
       and sizing or threshold swaps do little on a wire-bound OR tree.
     - serious
     - Named as the first hazard of the grade, with its own levers (an earlier enable,
       gate placement, a datapath gate split by region), to be taken in that order if
       the slack check fails.
     - Sign-off slack check of the 1.15 GHz grade, gating slack per root gate in
       ``runs/grade_1g15.rst``
   * - 27
     - At 870 ps the conflicts run expects the reserved-TD deny of lane 1 in the log,
       but it leaves in the same cycle as lane 3's malformed deny, and the log takes one
       deny a cycle in rotating order. Which lane wins follows the clock ratio.
     - minor
     - The log takes a deny with reason 1 to 6 ahead of a malformed request in the same
       cycle, for both grades. Two access-control denies in one cycle still drop one.
     - The conflicts run at 870 and 943 ps, ``make log-probe GRADE=1g15``,
       ``runs/log_priority.rst``
   * - 28
     - The scan input times each chain head's SI pin and the scan output each tail's Q in
       every mode, so both ends of every chain are port registers. The scan order after
       the tree put each head on its chain's latest leaf, up to 50 ps above the mean
       clock of the port registers (limit 5% of the period), and a change of placement
       alone took one over.
     - serious
     - Head and tail both from the chain's earliest leaf (``flow/scan_order.tcl``), the
       clocks of both in ``build/flow/reports/scan_order.txt``.
     - Sign-off port register skew of both grades, ``runs/log_priority.rst``
   * - 29
     - After an APB reset with ``rst_n`` still low, ``BRIDGE_STATUS`` read
       ``CORE_IN_RESET`` as 0, because the bridge's synchroniser starts again from 0.
       The specification said only that the bit is high while the core is in reset, so
       firmware could take the core as running.
     - minor
     - The specification gives the latency: up to five ``pclk`` cycles after
       ``presetn`` rises (``doc/interface.rst``, Registers). No design change.
     - The reset bench's held-core steps, which require the bit set in every read that
       starts five ``pclk`` cycles or more after ``presetn`` rises while ``rst_n`` is
       low, and check ``CORE_RESET_SEEN`` after a clear while the core is in reset
   * - 30
     - ``PARITY_ERROR`` was planned on the control clock, whose gate opens only for bus
       accesses, commands, MBIST and debug. After 200 idle cycles a planted page parity
       error is counted in ``PARITY_COUNT``, whose own gate opens on parity events, but
       the flag sees no edge and ``apb_irq`` never rises.
     - serious
     - The flag takes the gated clock of ``PARITY_COUNT``. ``CTRL.PARITY_IRQ_EN`` stays
       on the control clock.
     - ``+test=wake`` of the ECO bench (flag and interrupt from fully stopped register
       clocks), on the patched RTL and both ECO netlists
   * - 31
     - The registers run of the release bench writes 0xFFFF_FFFE to CTRL with
       ``RESET_FLAG`` set, which is not refused since bit 0 is 0, and expects 0x0E under
       a full mask. The ECO stores bit 4 and reads 0x1E, so the bench, the gate
       simulation and the mutant check fail in both grades.
     - serious
     - The bench patch in ``eco/`` changes that one expectation, and the ECO
       configurations run the patched copy. The locked release bench stays that of the
       base.
     - The bench, gate simulation and mutant checks of both ECO configurations
       (``+test=registers`` expects 0x1E)
   * - 32
     - Both new flops were planned in the chain that holds ``ctrl``, which gives it 656
       or 657 flops against 654 or 655 in the other core chains. The floorplan and scan
       check rejects a spread above 1.
     - minor
     - One new flop in each of two of the shorter chains (3 and 6 in both grades). The
       chain tables and ``doc/integration.rst`` are updated for both grades.
     - The scan shift check, which now also fails on core chains more than one flop
       apart, and its shift simulation on both ECO netlists
   * - 33
     - The make rules of the layout are not locked, so a change there could rebuild a
       different start database. The frozen check compares only with that start and
       would pass, although the RTL, constraints, synthesis and layout scripts are
       locked.
     - minor
     - Before the ECO runs, make compares each grade's rebuilt base DEF with the SHA-256
       recorded for release 1.1 and stops on a difference.
     - The ECO base check, shown failing once on a changed base (``make eco-base-probe``)
   * - 34
     - At the end of an MBIST run the controller clears ``busy_q`` and pulses ``done_q``
       at one edge E, and the register file sets ``MBIST_DONE`` from the pulse one edge
       later. A ``STATUS`` read whose access runs at E returns 0x1, neither
       ``MBIST_BUSY`` nor ``MBIST_DONE``, so firmware that polls busy and then tests done
       takes a finished run for one that never ran.
     - serious
     - The done pulse comes in the last cycle of the initialisation pass, so the flag is
       set at E with the other two bits (second ECO, ``eco/eco2_rtl.patch``).
     - ``+test=mbist`` of the release 1.3 bench, a ``STATUS`` read at each edge from E-4
       to E+2, which fails at E on release 1.2
   * - 35
     - The base's mode files hold ``u_mbist.state[1]/QN`` by case analysis, so no path
       launched by the BIST select is timed in func or mbist at any corner, and no
       check reports it. On release 1.2's layouts those paths miss setup by 175 ps
       (1.06 GHz) and 177 ps (1.15 GHz).
     - serious
     - Mode files of the second ECO leave the select free (``constraints/eco2``), and the
       ECO gives the late loads their own drivers and repairs the rest.
     - Both grades' sign-off of the second ECO, and ``make eco2-select-paths`` for the
       worst select path of each mode at SS and FF
