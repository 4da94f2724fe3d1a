Testbench
=========

The top-level testbench ``sohag_acu_tb`` drives Sohag-ACU at its ports and predicts
every verdict from the interface specification alone (Sohag-ACU interface, sections
Check rules, Misses and fills, Invalidation and Registers). It never looks inside
``dut`` and does not override a parameter. It plays the four DMA engines, the table
walker and the firmware on APB, and it runs in the simulator with ``--binary
--timing``. Each run is chosen by ``+test=NAME`` and ends with ``BENCH PASS``, or
with ``BENCH FAIL`` and the number of errors.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/acu_sram_activity_pkg.sv``
     - ``chip_enable_cycles``, a counter that the SRAM models add to on every
       rising ``clk`` edge with ``ce_in`` high, and the fault that the models plant
   * - ``tb/sohag_acu_tb.sv``
     - top module, port signals and the ``dut`` instance
   * - ``tb/acu_tb_env.svh``
     - clocks, lane drivers, walker model, scoreboard and assertions
   * - ``tb/acu_tb_apb.svh``
     - APB3 master, register map and firmware steps (lock, unlock, debug access, log)
   * - ``tb/acu_tb_tests.svh``
     - the twelve runs
   * - ``tb/acu_tb_faults.svh``
     - the MBIST fault cases of the mbist run

Clocks and sampling
-------------------

``clk`` takes its period from ``+period_ns`` (943 ps by default), split into a
high and a low phase rounded to 1 ps. ``pclk`` runs at 10 ns and starts at
2.317 ns plus 0.611 ns times the seed modulo 7, so its edges drift across the
``clk`` cycle and repeat only every 9.43 us.

Inputs change 100 ps after a ``clk`` edge and outputs are read 30 ps before the next
one, so the bench does not depend on how the simulator orders an edge against the
gated clocks inside the block. The APB master changes its outputs 1 ns after a
``pclk`` edge and reads ``apb_pready`` 0.5 ns before one. Random numbers come from
the bench's own generator, seeded by ``+seed``. Every bench variable is set at time
zero, so ``+verilator+rand+reset+2`` randomises only the design's start state.

Bench models
------------

* Lane drivers present a request, hold it unchanged while ``req_ready`` is low and
  leave random gaps. A retry is issued again after a random delay (or on a fixed
  period in the livelock run) with the same tag.
* The walker takes requests with a random ``walk_req_ready``, records the table entry
  when it takes a request, and answers with one fill after 5 to 40 cycles, in any
  order, holding ``walk_fill_valid`` until ``walk_fill_ready``. A key missing from its
  table is answered as an unbound QP (TD 0xFFFF) or an unowned page (owner 0, state 0).
  It drops everything on a core reset, because it shares ``rst_n``.
* The firmware model follows the four steps of the invalidation protocol. It marks a
  key uncertain from the ``CMD`` write until ``CMD_DONE`` is read, locked until the
  unlock is written, and uncertain again until the unlock's ``CMD_DONE`` has been read
  and 8 cycles have passed. Table entries change only while their key is locked.

Checks
------

The scoreboard judges every verdict when it is sampled.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - verdict
     - Rules 1 and 2 give exactly deny with cause 1. Otherwise, with the lanes not
       enabled or the key locked, only retry with cause 1 is legal. Otherwise the
       verdict is retry with cause 0 or the walker table's verdict (rules 6 to 12).
       Retry with cause 1 is also accepted while the enable or the lock is uncertain.
   * - progress
     - A request whose keys are free gets a verdict other than retry within 4,000
       cycles of its first issue, counted again from its last retry with cause 1.
   * - lane order
     - Each verdict carries the tag of the oldest accepted request of its lane
       (assertion ``a_lane_order``). A verdict with nothing outstanding is an error.
   * - hit latency
     - In runs and phases without bank conflicts, a verdict other than retry is
       sampled at most 7 edges after acceptance (assertion ``a_hit_bound``).
   * - exact latency
     - In the parity purge phase of the conflicts run, every verdict other than retry on
       the streaming lane is sampled exactly 5 edges after acceptance (assertion
       ``a_hit_latency``).
   * - arbitration
     - In phases without maintenance, ``req_ready`` returns within 4 cycles to a
       lane that holds a request (assertion ``a_progress``).
   * - reset
     - From 5 edges after ``rst_n`` falls or ``test_mode`` rises, ``req_ready``,
       ``verdict_valid``, ``walk_req_valid`` and ``walk_fill_ready`` are low, and
       ``req_ready`` stays low for the 256 cycles of the initialisation pass.
   * - walker port
     - ``walk_req_valid`` and ``walk_req_data`` hold until ``walk_req_ready``. Fill-only
       fields of a request are zero, and no request names a locked key.
   * - unknown values
     - ``verdict_valid`` is never unknown after the first reset (effective only in a
       four-state simulator).
   * - counters and log
     - After traffic stops, ``ALLOW_COUNT``, ``DENY_COUNT``, ``RETRY_COUNT`` and
       ``WALK_COUNT`` equal the bench's counts. Every log entry read matches a deny
       verdict in all fields, and entries read plus ``LOG_DROP_COUNT`` equal the denies.

Runs
----

All twelve runs take about 5 s together in the simulator, build not included.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Run
     - Drives
     - Checks and findings covered
   * - ``+test=full_load``
     - Reset, initialisation, ``ENABLE``, warm-up of 32 pages and 8 QPs per lane (lane
       ``i`` on page bank ``i`` and QP bank ``i``, random indices), then 2,000 cycles
       of back-to-back hits on all four lanes.
     - One acceptance per lane per cycle, hit latency exactly 5, no retry and no
       request held in the window, chip enables counted. Prints the power window and
       the figures below.
   * - ``+test=one_lane``
     - The same on lane 0 alone, the other lanes idle.
     - As full_load, with 100 checks per 100 cycles.
   * - ``+test=idle``
     - Reset, initialisation, ``ENABLE``, then 3,000 cycles with no request, no APB
       transfer and no walker traffic.
     - ``chip_enable_cycles`` does not move in the window and did count the
       initialisation pass.
   * - ``+test=random +seed=1``
     - 6,000 random requests over 14 QPs and 36 pages that share banks and sets,
       unbound QPs, unowned pages, all page states, malformed lengths and TD 0xFFFF,
       random gaps and walker timing. Firmware meanwhile locks random keys, changes
       their table entries and unlocks, reads counters and pops the log. Then parity
       errors planted by debug writes in a page way and a QP entry, and one page
       written into both ways.
     - Scoreboard on every verdict, counters while running (within 8) and exact at
       the end, log contents, drops. The planted entries must give retry with cause 0
       first, then the table's verdict, and ``PARITY_COUNT`` rises by at least 3. The
       healthy entry of the same request (the QP beside a bad page, the page beside a
       bad QP) must not walk.
   * - ``+test=refmodel``
     - Replays ``tests/cases/ref_*.hex``. Each lane keeps at most four vectors open, in
       file order, and reissues a retry after 1 to 30 cycles.
     - Every final verdict equals the expected file, and its log reason equals the
       reason that the bench derives from the rules. A missing file fails the run.
   * - ``+test=invalidation``
     - See the next section.
     - Findings 1 and 9, and every case of the models' list.
   * - ``+test=registers``
     - Reset values, read-back of every RW register (repeated, since reads drive
       random ``apb_pwdata``), writes to RO registers, reads of WO registers, ten
       unmapped addresses, refused commands, ``CMD_IRQ_EN``, twenty malformed denies
       one at a time, then four lanes denied together for four cycles, debug read and
       write in all twelve macros, every counter cleared by a write.
     - ``ENABLE`` refused while ``RESET_FLAG`` is set (finding 5), log order and fields,
       16 entries then drops and ``LOG_OVERFLOW``, one logged deny per cycle with each
       lane taking its turn, pop, ``apb_irq`` for the log and for ``CMD_DONE``,
       counters cleared by a write.
   * - ``+test=mbist +fault=stuck0,stuck1,alias``
     - MBIST started under traffic on all lanes with ``MBIST_IRQ_EN`` set and a page
       locked, MBIST with a miss outstanding whose fill arrives during the drain, and
       MBIST from idle clocks. Then 26 runs with one planted macro fault each (see
       MBIST fault cases) and a clean run after them.
     - No request accepted from the start until ``MBIST_BUSY`` falls (finding 7),
       ``CMD``, ``DEBUG_CTRL`` and ``MBIST_CTRL`` refused while busy, all macros pass,
       ``MBIST_DONE`` and ``apb_irq``, the lock survives, the request in flight
       completes. With a fault, ``MBIST_RESULT`` names the faulty macro alone.
   * - ``+test=resets``
     - From a random start state. Random traffic throughout, core reset alone, a
       second core reset during recovery, APB reset alone in a transfer, both resets
       together, an APB reset swept over a transfer in 64 steps of one ``clk`` cycle,
       and a core reset swept over a write, a ``BRIDGE_STATUS`` read and three reads in
       64 steps of two cycles.
       Every reset has the specification's minimum length (40 ns). Lanes keep their
       requests offered throughout.
     - The reset checks above, an access in the first cycle after each reset (the
       held requests and the next APB read), retry with cause 1 until ``ENABLE``,
       ``RESET_FLAG`` and ``CORE_RESET_SEEN`` set, ``ENABLE`` refused until
       ``RESET_FLAG`` is cleared, also after a second reset during recovery (findings
       5, 17, 19). Verdicts continue during an APB reset, a write cut by a reset
       either took effect or did not, and a read that ends without ``apb_pslverr``
       returns the register's value. The ``BRIDGE_STATUS`` read never ends with
       ``apb_pslverr``.
   * - ``+test=wake``
     - After 200 idle cycles each time: a hit on each lane, a deny, a parity error
       planted on each lane, a debug read, MBIST, a fill, a lock. Then ``test_mode``
       during an invalidation, during traffic, and six times with scan data on
       ``scan_in`` and on the APB inputs.
     - Each wake works (hit within 7 cycles, deny counted and logged, parity error
       counted, debug word read back, MBIST passes, a fill is seen by the next
       request, the lock is acknowledged), findings 4, 6 and 16. After ``test_mode`` no verdict until the
       initialisation pass ends, and every register is at its reset value.
   * - ``+test=conflicts +seed=2``
     - After a warm-up, each subset of two or more lanes shares a page bank, a QP bank
       or both, for 60 requests per lane. Then four lanes on one page and one QP,
       lengths 0, 1, 4096 and 4097 at offsets 0 and 0xFFF, TD 0xFFFF, an unbound QP
       and an unowned page. Then a parity error planted in each bank of each cache
       while lane 1 streams hits on the other cache's bank of the same number.
     - Arbitration assertion throughout the sharing phases (finding 2), malformed
       denies (finding 8), the unbound QP and the unowned page walk once and are
       denied and logged on every later request (finding 3). Exact hit latency on the
       streaming lane while the parity purge runs, and ``PARITY_COUNT`` up by at
       least 8.
   * - ``+test=livelock``
     - QPs 0x001 and 0x401 on lanes 0 and 1 with 20-cycle walks, each lane retrying
       every 100 cycles, lane 1 offset by 50. Then three pages in one set of page bank
       3 on lanes 0 to 2, offset by 33 cycles. Then five protection cases, in which
       lane 0 takes the protection with a miss and returns after 900 or 1,300 cycles
       while other lanes retry keys of the same set every 40 cycles. The protected page
       is placed in either way, with tags of zeros, ones and random bits.
     - Both livelock cases end in verdicts other than retry within 3,000 and 4,000
       cycles (finding 15). Returning after 900 cycles, lane 0 must hit at once, and a
       rival QP on the same entry must not finish before it. Returning after 1,300
       cycles, the rival QP must finish between 1,000 and 1,324 cycles after the
       protection began.

Invalidation run
----------------

The lock edge N cannot be seen at the ports. We place traffic against the start of the
``CMD`` transfer, offset by the earliest acceptance that got retry with cause 1 while
all four lanes sent the page in every cycle (17 cycles on the current RTL). The pclk
phase moves from one transfer to the next, so each sweep also spreads over the
crossing.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - What it does
   * - Lock under streaming traffic (finding 1)
     - Three lanes stream hits and lane 0 sends the page to be locked in every cycle.
       The acknowledge must be read within 400 cycles of the end of the ``CMD`` write.
       The page is given to another TD and unlocked, and lane 0 must then be denied.
   * - Allows in flight (counterexample 5)
     - Six rounds of four lanes sending one cached page in every cycle. After a lane's
       first retry with cause 1 it must see no allow for the page until the unlock.
   * - Fill against a lock
     - A page miss and a QP miss whose fills the walker holds when the lock is written,
       once with random keys and once with keys of mostly ones.
       A second ``CMD`` write while busy is refused, ``CMD_BUSY`` stays set while the
       fill is held, and after the table change and unlock the request is denied, so
       the stale fill was dropped.
   * - Miss just before the lock (counterexamples 1 and 2)
     - Acceptance swept from 10 cycles before to 3 after the calibrated lock offset,
       with 40-cycle walks. ``CMD_DONE`` must not be read while a walk for the page
       has no fill. After the owner change and unlock, the first request is retry with
       cause 0 and walks once, and the old owner is denied.
   * - Fill just before the lock (counterexample 3)
     - Fill swept from 8 cycles before to 2 after the lock offset. Retry with cause 1
       between ``CMD_DONE`` and the unlock, then one walk (``WALK_COUNT`` plus one), the
       old owner denied and the new one allowed.
   * - Other page filled during the drain
     - The other page of the set has a walk held until 30 cycles after the lock.
       ``CMD_DONE`` must not be read before that fill is taken, and must read set from
       5 cycles after it. The other page is then allowed without a second walk.
   * - Purge clears the set
     - Both pages of a set cached, one locked. The other misses once, walks once and is
       allowed while the lock is held.
   * - Purge in every bank
     - A cached page and a cached QP in each bank are locked, given to another TD and
       unlocked. The first access after each unlock must miss, then be denied. A QP,
       and two pages filling both ways of the set, cached at the same bank and index
       as the locked key must still be there (debug read) and hit.
   * - Read racing a fill (finding 9, counterexample 4)
     - Lane 1 accepted from 3 cycles before to 8 after the fill edge. One walk per
       page, ``PARITY_COUNT`` unchanged, a later request allowed, and the page never in
       both ways (debug read of both ways).
   * - Tracker full
     - As many page locks as the build's ``TRACKER_DEPTH`` (32), a duplicate refused,
       one more refused with no retry with cause 1 for its page, the locked pages
       still locked, then that lock acknowledged after one unlock. Four QP locks and a
       refused fifth, ``TRACKER_STATUS`` at each end.

MBIST fault cases
-----------------

The SRAM models can plant one fault in one macro, chosen at run time. The settings
are held in ``acu_sram_activity_pkg``, and without a fault plusarg the models behave
exactly as before. Each model takes its macro number from its own instance path at
time zero (``bank[b]``, and ``way0`` or ``way1`` for a page macro), which holds in the
RTL and in the flattened netlist alike. The fault cases fail unless the twelve models have
taken the twelve numbers once each.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Plusarg
     - Effect
   * - ``+fault=stuck0,stuck1,alias``
     - the kinds to plant, in this order: a cell stuck at 0, a cell stuck at 1, and
       an address that reaches another word instead of its own
   * - ``+fault_macro=N``
     - only macro N. With a single kind this also plants the fault from time zero in
       any run, so ``+test=mbist +fault=stuck1 +fault_macro=4`` must fail.
   * - ``+fault_word=W``, ``+fault_bit=B``, ``+fault_alias=A``
     - the faulty cell, and the address that reaches word W, for every case

Without these three, macro N (place k among the macros of its size, width w) gets a
stuck-at-0 cell at word 85N mod 256 and bit 11k mod w, and a stuck-at-1 cell at word
255 minus that and bit w-1 minus that. The positions include words 0 and 255, bit 0
and the top bit. The address faults are placed in macro 5 (address 59 reaches word
134) and in macro 10 (address 195 reaches word 14), so the alias lies below its word
in one and above it in the other. The bench keeps every key that it sends off these
words.

Each case runs as follows:

* The fault is planted. A stuck-at-1 cell is shown on the debug port by writing 0 to
  its word and reading it back, and an alias by writing at the alias address and
  reading the pattern at the word.
* ``CTRL.MBIST_IRQ_EN`` is set in every other case. MBIST is started, and a request
  is then offered on every lane and held.
* No request may be accepted until ``MBIST_BUSY`` reads 0. ``MBIST_FAIL``,
  ``MBIST_DONE`` and ``INIT_DONE`` must then be set, ``MBIST_RESULT`` must equal
  exactly the faulty macro's bit, and ``apb_irq`` must follow ``MBIST_IRQ_EN``.
  After ``MBIST_DONE`` is cleared, ``MBIST_FAIL`` stays set and ``apb_irq`` is low.
* The held requests, whose entries were cached before the run, must first get retry
  with cause 0 and then be allowed. A page locked before the first case must get
  retry with cause 1, and ``TRACKER_STATUS`` must still show its lock.

After the last case a run without a fault must pass with ``MBIST_RESULT`` at zero, and
the page is unlocked and allowed. March C- as the block runs it is therefore shown to
find a stuck-at-0 and a stuck-at-1 cell in each of the twelve macros, and an address
that reaches another word in a 256x64 and a 256x32 macro, with the alias above and
below its word. These faults are not planted, so the bench shows nothing about them:

* transition, coupling, stuck-open and retention faults;
* an address that reaches no word or several words, and faults in two macros at once;
* faults in the MBIST compare logic or in the wiring between the macros and the core.

A key whose entry lies in the faulty word is never sent after a failed run, because
the specification does not state the verdict for it.

QP bank bench
-------------

The locked bench no longer reaches a QP lookup in bank 3 that depends on the bank's QP
address register loading for that lane, so a second bench of the same top covers it
(``tests/extra/sohag_acu_qp_bank_tb.sv``, entry ``[[extra_bench]]`` in
``signoff/sohag_acu_common.toml``, seeds 1 and 2, at the grade's clock). It drives the
ports only and keeps the locked bench's clock and sampling scheme.

* Eight QPs lie in QP bank 3 at random indices, half of them with one tag, and one QP
  in each of banks 0 to 2. Each QP has its own TD and page, and the pages cover all
  four page banks.
* Each pair first goes alone through a miss retry and a walk for its QP key, a miss
  retry and a walk for its page key, and an allow exactly 5 cycles after acceptance.
* Then one lane at a time sends bursts, back to back or with gaps, over random pairs.
  Every verdict must be an allow exactly 5 cycles after acceptance, or a permission
  deny for the one request in six that carries another pair's TD. A walker request in
  this phase is an error.
* Tags return in order on each lane, no request waits more than 4 cycles for
  ``req_ready``, and the ALLOW, DENY, RETRY and WALK counters must match the bench's
  own counts at the end.

A run takes about 2,500 cycles. ``make extra-bench`` (with ``GRADE=1g15`` for 870 ps)
runs it outside the sign-off, and ``EXTRA_RTL_FILES`` points it at a changed copy of the
RTL. ``make extra-bench-mutant`` runs it on a copy with mutant 23 (bank 3's QP demand
inverted) and fails unless every seed fails. With seeds 1 to 40 every seed failed on
the copy at both clocks (``runs/qp_bank_bench.rst``), with errors such as::

    ERROR at 606.519 ns, cycle 643: lane 1 request 3 tag 0x10 ... qpn 0xadfec3 (QP bank 3 index 176) len 702 read: got deny/permission, expected retry/miss

The same seeds pass on the RTL at 943 and 870 ps. It does not catch mutants 4 and 104.

Reset bench
-----------

The locked bench's resets run alone or together from random traffic, but it never
resets the core while a page is in transition, and it sweeps a core reset over a
register transfer in steps of two core cycles. A third bench of the same top covers
both (``tests/extra/sohag_acu_reset_tb.sv``, entry ``[[extra_bench]]`` in
``signoff/sohag_acu_common.toml``, seeds 1 and 2, at the grade's clock). Every reset has
the minimum length of ``doc/interface.rst``, and the walker and the APB master share
the reset of their side.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - What it checks
   * - Core reset in a transition (finding 5)
     - Page P, owned by TD A, is cached and allowed, then locked under traffic on all
       four lanes. The core reset comes during the lock's drain, after the
       acknowledge, and after the walker's table already names TD B. No fill asked
       for before the reset is delivered after it. The first verdict on each lane is
       retry with cause 1 until ``ENABLE``, ``CORE_IN_RESET`` and ``CORE_RESET_SEEN``
       and ``RESET_FLAG`` read as specified, ``ENABLE`` is refused until the flag is
       cleared, and firmware then locks P again (acknowledged within 400 cycles),
       finishes the change, unlocks and enables. TD A is then denied and TD B allowed,
       an allow for TD A on P after the reset is an error for the rest of the run, and
       the counters equal the bench's counts since the reset.
   * - Core reset swept over a transfer
     - ``rst_n`` alone, stepped one core cycle at a time from about 55 cycles before a
       ``CMD_KEY_LO`` write and a read to about 100 after them (150 to 163 steps), with
       lane traffic. A cut write took effect or did not, a read without
       ``apb_pslverr`` returns the old value or 0, a transfer that ended before the
       reset ends normally, one started in reset ends with ``apb_pslverr`` and no
       effect, one started in the first cycle after it either completes or is refused.
       ``BRIDGE_STATUS`` never returns ``apb_pslverr``. At every reset ``req_ready`` is
       low from the second edge and the other outputs from the third, and all stay low
       for the initialisation pass.
   * - Both resets swept over a transfer
     - The same sweeps with ``presetn`` as well, each step from a random state of
       registers, locks and traffic. CTRL, ``CMD_KEY_HI``, ``DEBUG_WDATA_LO`` and
       ``TRACKER_STATUS`` read 0 afterwards and ``apb_irq`` is low. Once a
       ``BRIDGE_STATUS`` read since ``presetn`` and since the last clear of
       ``CORE_RESET_SEEN`` has shown ``CORE_IN_RESET`` = 1, every later read must show
       ``CORE_RESET_SEEN`` = 1. The read that shows the level may still show the flag
       clear, because the flag is a register set by that level. The bench applies this
       rule to every ``BRIDGE_STATUS`` read of the run.
   * - Core held past an APB reset
     - Both resets fall together with traffic running, ``presetn`` ends at its minimum
       length and ``rst_n`` is held 0 to 200 core cycles longer, in steps of 5 (41
       steps). After the first read that shows ``CORE_IN_RESET`` = 1, firmware clears
       ``CORE_RESET_SEEN`` once, and the rule above then requires the flag set again if a
       later read still shows the level. A read whose setup phase starts five ``pclk``
       periods or more after ``presetn`` rose, with ``rst_n`` still low when its data is
       taken, must show ``CORE_IN_RESET`` = 1. The run fails if no step reads the level
       after the clear, or if no read falls under that bound.

A seed runs about 770,000 cycles, 647 core and 343 APB resets (900,000 cycles, 696 and
367 resets at 870 ps), in about 15 s. ``make extra-bench-reset`` runs it outside the
sign-off. Two targets run it on a changed copy of the RTL and fail unless every seed
fails:

* ``make extra-bench-reset-mutant`` uses a register file whose core reset leaves
  ``CTRL.ENABLE`` set. Both seeds fail on it, at cycles 1,755 and 1,756. The first
  error of seed 1 is::

      ERROR at 1655.135 ns, cycle 1755: lane 1 ... write: first verdict after the core reset is retry/miss, expected retry/locked

* ``make extra-bench-reset-seen-mutant`` uses a bridge that sets ``CORE_RESET_SEEN``
  only at the rising edge of the core-in-reset level. Both seeds fail on it in the
  held-core steps with this message alone, at 943 ps and at 870 ps. The first error of
  seed 1 at 943 ps is::

      ERROR at 712172.428 ns, cycle 755220: BRIDGE_STATUS reads 0x00000000, CORE_RESET_SEEN clear although an earlier read since its last clear showed CORE_IN_RESET

The summary line of each sweep counts the steps in which a read showed
``CORE_IN_RESET`` = 1, so the rule on ``CORE_RESET_SEEN`` had a later read to check. Over
both seeds the counts are:

.. list-table::
   :header-rows: 1

   * - Sweep
     - 943 ps
     - 870 ps
   * - Core reset over a write or a read
     - 101 to 103 of 150 or 151
     - 110 to 112 of 163
   * - Both resets over a write or a read
     - 0
     - 0
   * - Core held past an APB reset
     - 30 or 31 of 41, 15 read it again after the clear, 46 reads under the bound
     - 30 of 41, 14 read it again after the clear, 38 or 41 reads under the bound

When both resets end together, no read in those sweeps shows the level, because the core
leaves reset before the APB side does. The rule has nothing to check there, and the
bench does not check the value that ``CORE_RESET_SEEN`` then holds, because the
specification does not order the two releases. The held-core steps cover the rule after
both resets instead. The interface lets ``CORE_IN_RESET`` read 0 for up to five ``pclk``
cycles after ``presetn`` rises, even while ``rst_n`` is still low, and the bench asks
nothing of reads in that window. We measure the bound to the start of the setup phase
because the bridge may latch the data at the first edge of the access phase, so a
design that meets the bound cannot fail it. The bridge also follows the core a few
``pclk`` cycles late, which we take as three ``pclk`` cycles and three core cycles, and
the core must have been in reset that long before the read. In the held steps this
always holds, because ``rst_n`` falls with ``presetn``.

A read started in the first cycle after ``presetn`` waits until the bridge leaves its
own reset, and its setup phase is too early for the bound. Every other step (holds of
5, 15 and so on) therefore makes its first read at the first ``pclk`` edge five cycles
after ``presetn`` rose, the earliest read that the bound covers, and the other steps
keep the read in the first cycle. The bench reads ``BRIDGE_STATUS`` again four ``pclk``
cycles after the first loop ends, because a core register access right after a read
that showed 0 can still be refused.

We checked that the bound acts on two copies of the RTL made once, outside the make
targets. A bridge with a third synchroniser stage for the core's reset failed both
seeds at 943 ps with two and three errors, only in steps whose first read starts just
past the bound. An APB reset synchroniser with three more release stages failed both
seeds with twelve errors each. Every error was the bound's own message, and no other
check failed. The first error of seed 1 on the bridge copy is::

    ERROR at 708962.428 ns, cycle 751816: BRIDGE_STATUS reads 0x00000000 in a read started 5.1 pclk cycles after presetn rose, CORE_IN_RESET clear with rst_n still low

Release 1.2 bench
-----------------

Release 1.2 adds the parity interrupt as an ECO: ``CTRL.PARITY_IRQ_EN`` (bit 4),
``STATUS.PARITY_ERROR`` (bit 10) and the cause ``PARITY_IRQ_EN and PARITY_ERROR`` of
``apb_irq``. The flag is set in every cycle in which ``PARITY_COUNT`` has an event. Its bench
is this bench with ``eco/tb.patch`` applied, which ``make eco-src`` does on the copy in
``build/eco/src``. It keeps the twelve runs and their plusargs. One expectation changes,
because ``CTRL`` now reads back 0x1E after the registers run writes 0xFFFF_FFFE. The other
cases are added to five runs:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - Added cases
   * - ``random``
     - After the random traffic the flag must be set exactly when ``PARITY_COUNT`` is not
       zero. It is cleared before each planted case (page parity error, page in both ways,
       QP parity error) and must read set after each.
   * - ``registers``
     - A refused write of 0x1F leaves ``CTRL`` at 0, and a refused write of 0x01 leaves it
       at 0x1E. A planted QP parity error sets the flag with ``apb_irq`` low, and
       ``apb_irq`` rises when ``PARITY_IRQ_EN`` is set. A write that clears
       ``PARITY_COUNT`` and a write of every other ``STATUS`` bit leave the flag set, and
       its own W1C clears the flag and the interrupt. A write of ``PARITY_COUNT`` then
       leaves the flag clear. Two planted QP parity errors reached by lanes 1 and 2 in
       one cycle must raise ``PARITY_COUNT`` by exactly 2 and set the flag, and
       ``apb_irq`` must rise at the third ``pclk`` edge after the core cycle that
       follows them, not before. Then a parity event is swept over a clearing write, as
       described below.
   * - ``wake``
     - Before each of the four parity errors from stopped clocks the flag is cleared, with
       ``PARITY_IRQ_EN`` set for lanes 1 and 3. No APB access comes between the parity retry
       and the check of ``apb_irq``, which must equal ``PARITY_IRQ_EN`` three ``pclk`` edges
       after the core cycle that follows the retry. The flag must then read set. Both bits
       are still set when the first ``test_mode`` pulse comes, and afterwards ``CTRL`` reads
       0, the flag reads 0 and ``apb_irq`` is low.
   * - ``resets``
     - Before the first core reset, a QP parity error under traffic sets the flag with
       ``PARITY_IRQ_EN`` set, and ``apb_irq`` must be high. After every core reset the flag
       reads 0, ``apb_irq`` is low and a refused write of 0x11 leaves ``CTRL`` at 0.
   * - ``conflicts``
     - QP lookups in QP bank 3 from one lane at a time, described below.

The core cycle in which a register write takes effect cannot be seen at the ports, so the
registers run marks it with a second W1C flag. It fills the log with malformed denies, so
that every further deny sets ``LOG_OVERFLOW``. Each trial then plants a QP parity error,
writes 1 to ``PARITY_ERROR`` and ``LOG_OVERFLOW`` in one write, and times a malformed request
on lane 1 and the parity request on lane 0 so that their verdicts are sampled at
consecutive edges. The two flags read afterwards place the write:

.. list-table::
   :header-rows: 1

   * - ``LOG_OVERFLOW``
     - ``PARITY_ERROR``
     - Write
     - Outcome
   * - 0
     - 0
     - after both events
     - 0
   * - 0
     - 1
     - at the edge of the parity event
     - 1
   * - 1
     - 1
     - at or before the edge of the deny
     - 2
   * - 1
     - 0
     - none, the write cleared the later event and kept the earlier one
     - error

The bench predicts the write's edge from the ``pclk`` edge at which the bridge raises its
request (two synchroniser edges, then the execute cycle), and it waits eight ``pclk``
cycles before the write so that the bridge is idle. Five trials place the parity event
from two cycles before that edge to two after. Both verdicts must come at their planned
edges, the outcomes must not fall from one trial to the next, the first must be 0, the
last 2, and exactly one must be 1. The outcomes are 0 0 1 2 2 on the patched RTL at 943
and 870 ps, and for seeds 1 to 14 at 870, 900, 943 and 1,000 ps.

For the interrupt's latency, the two parity requests are placed so that the core edge
after the flag is set falls 3 to 7 ns after a ``pclk`` edge. ``apb_irq`` must be low
0.5 ns before the third ``pclk`` edge after that core edge and high 1 ns after it, so the
check holds from both sides without a race between the clocks. A copy of the patched RTL
without the bridge's output register, whose ``apb_irq`` rises one ``pclk`` edge early,
failed the registers run at 943 and 870 ps with ``apb_irq high before the third pclk edge
after the core cycle that follows PARITY_ERROR``.

The conflicts run ends with QP lookups in QP bank 3 from one lane at a time, which the
locked bench no longer reaches (mutant 23 in ``runs/qp_bank_bench.rst``). Five QPs lie in
that bank at random indices other than 0, each with its own TD and page, and each pair
first goes alone through its QP and page walks. The four lanes then take turns sending
16 bursts of 1 to 6 requests back to back. Every lookup names another QP than the one
before it, so bank 3's QP address register must load for the lane that is active. Every
verdict must be an allow exactly 5 cycles after acceptance, except the first request of
bursts 5 and 10, which carries another pair's TD and must be denied by its QP binding.
The case takes about 700 cycles with its warm-up. On a copy with mutant 23 the conflicts
run failed with 16 errors, the first of them::

    ERROR at 10154.624 ns, cycle 10769: QP bank 3 lookup with lane 0 alone: request 6437 lane 0 tag 0x60 addr 0xc98ca132693c0 td 0x0061 qpn 0x5fdcbf len 5  read ended retry/miss, expected allow

The patched bench still leaves these cases out. The case of an event and a clearing
write in one cycle finds the write's cycle through ``LOG_OVERFLOW``, so it rests on that
flag's own priority being right. No run reaches the flag while ``PARITY_COUNT`` is
saturated, and the reset bench, which is not patched, does not read the new bits in its
sweeps.

We ran the patched bench on three changed copies of the patched register file, made once
outside the make targets, and on the RTL of release 1.1:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - RTL
     - Runs that fail
   * - clearing write wins over the event
     - registers, with outcomes 0 0 0 2 2
   * - flag on the control clock
     - random, registers, wake and resets
   * - flag not reset
     - wake and resets
   * - release 1.1
     - random, registers, wake and resets

Release 1.3 bench
-----------------

Release 1.3 makes ``MBIST_DONE`` set at the edge at which ``MBIST_BUSY`` falls and
``INIT_DONE`` rises. Its bench is the release 1.2 bench with ``eco/eco2_tb.patch`` applied
after it, which ``make eco2-src`` does on the copy in ``build/eco2/src``. It keeps the
twelve runs and their plusargs, and the mbist run ends with the case below.

After its first three MBIST runs the mbist run starts eight more, each waiting on one
walk that the walker holds. E is the core edge at which the initialisation pass after
the March test ends. In seven of these runs ``STATUS`` is read once, with the read's core
access placed at one edge from E-4 to E+2. Reads before E must return ``MBIST_BUSY``
alone (0x2 in bits 2:0) and reads from E on ``INIT_DONE`` with ``MBIST_DONE`` (0x5). Any
other word, or a legal word on the wrong side of E, fails with the offset of the read.
``MBIST_DONE`` is then cleared and ``STATUS`` must read 0x1.

The bench does not look inside the block, so both edges are counted at the ports. E lies
two edges before the held request is accepted again, because ``req_ready`` is a flop
behind ``bist_hold``. A read's core access runs at the third ``clk`` edge after the
``pclk`` edge at which the idle bridge samples its setup phase. The first run has no read
and measures the edges from the fill to that acceptance (E is 2,821 edges after the fill).
Each later run picks a setup edge at least 100 ps from any ``clk`` edge and releases the
fill so that E falls the wanted number of edges before the access. A run fails if the
fill is not taken at its planned edge or the access does not land on its edge, so the
reads are shown to land on every edge from E-4 to E+2. The case adds 26,217 cycles to
the mbist run.

On the RTL of release 1.2 the mbist run fails at 943 and 870 ps with::

    ERROR at 30163.928 ns, cycle 31987: end of MBIST, read at E+0: STATUS 0x00000001 shows neither MBIST_BUSY alone nor INIT_DONE with MBIST_DONE

A copy of the patched RTL whose done pulse comes one edge too early, made once outside
the make targets, fails it at E-1 with ``STATUS 0x00000006``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Meaning
   * - ``checks_per_100_cycles``
     - full_load, one_lane
     - verdicts other than retry for requests accepted in the window, per 100 cycles
   * - ``hit_latency_cycles``
     - full_load, one_lane
     - longest acceptance-to-sample latency in the window
   * - ``load_start_ns``, ``load_end_ns``
     - full_load, one_lane
     - the 2,000-cycle window, for power
   * - ``sram_enables_per_100_cycles``
     - full_load, one_lane
     - chip-enable cycles of all twelve macros per 100 cycles in the window
   * - ``idle_start_ns``, ``idle_end_ns``, ``idle_chip_enable_cycles``
     - idle
     - the idle window and the chip-enable cycles counted in it

On the current RTL the bench measures 400 checks per 100 cycles, a hit latency of 5
and 1,200 chip enables per 100 cycles under full load, 100 and 300 on one lane, and
no chip enable in the idle window. In runs rel11c-106 and rel11c-1g15 the twelve runs
together reach 99.2% of the RTL's lines and 98.7% of its branches.

Known misses
------------

No check fails on the current RTL at 943 ps or at 870 ps, the clock of the 1.15 GHz
grade. Two weak points of the bench's log checks remain:

* In the malformed-length phase of the conflicts run, nine malformed requests and one
  with TD 0xFFFF go over the four lanes at once, and the run later expects every deny
  with reason 1, 2 or 4 in the log. Whether the reserved-TD deny meets another lane's
  deny in one cycle depends on the bank arbiter's pointer, which follows how many core
  cycles the APB accesses before it took. At 870 ps it meets lane 3's malformed deny,
  which the log now takes second (``runs/log_priority.rst``). Two access-control denies
  in one cycle would still drop one, and the run would then fail at that clock ratio.
* No run sends an access-control deny and a malformed request in the same cycle at
  943 ps, so the log's preference between them is exercised only at 870 ps.

What the bench does not reach:

* The simulator is two-state, so the unknown-value check on ``verdict_valid`` only
  acts in a four-state simulation.
* Counter saturation at 0xFFFF_FFFF is not reached.
* The log reason of a deny is seen only for denies that reach the log. The other
  denies are checked for code and cause only.
* The lock edge is inferred from the first retry with cause 1, so the sweeps cover
  the named events only as far as that calibration and the ``pclk`` phase allow.
* The locked bench's reset checks start 5 edges after the reset pin falls. The reset
  bench checks the edges that ``doc/interface.rst`` now gives.
* The idle, one_lane and full_load runs need the macro models to count chip enables.
  If the counter does not move they fail rather than pass on nothing.
* The mutant check draws 30 mutants over all modules and, separately, 20 in control
  logic, the same in both grades. Mutant 23 survives the locked bench alone and is
  caught by the QP bank bench, which counts in whole runs but not at a release. The
  patched bench of release 1.2 catches it in its conflicts run. The
  check's own proof settles mutants 4 and 104 as equivalent in some runs and not in
  others on the same RTL, and an unsettled one counts as a survivor. The counts of each
  run and the checks that mutants made sharper are in ``runs/mutants.rst``.

Mutants without an effect
-------------------------

Mutant 104 inverts ``held_kind`` in the miss unit where ``if (fill_take)`` chooses
between a new fill's kind and the held one. Read as the held value inverted, it
makes the register flip at each edge of the unit clock that takes no fill. No output
sees it: every use of ``held_kind`` (the match against the waiting slots, the start
of the fill engine and the bank claims) is qualified by ``held_valid``, which is set
only at an edge that takes a fill, and at that edge both designs load the fill's
kind. ``make mutant-proofs`` proves this. It makes two copies of the miss unit from
the RTL, one with this change, and writes the unit's root clock gate in both as a
clock enable on ``clk`` (``formal/mutants/gate_to_enable.py``: a register behind the
gate loads at an edge exactly when the gate's enable or test enable was high before
it), so that one clock steps the proof. The miter compares every output and every
register but ``held_kind`` in every cycle from a start of zeros, with all inputs
free, and k-induction of depth 3 proves it in under a minute. Undefined values
(out-of-range selects) read as 0 in both copies. A control copy that inverts the
kind a fill loads fails the same miter at step 2, and the target fails unless it
does. The proof covers the miss unit alone, which holds every use of the register,
and rests on that rewrite of its clock gate. Before it, a PDR model checker given a
miter of the outputs alone, with the gate modelled as a cell and then as an enable,
did not settle in 30 minutes either time.

Mutant 4 drops lane 1's parity event from the register clock enable. It
changes nothing at the ports, because a lane registers its parity event and its
verdict at the same edge, and the verdict opens the gate in every cycle that the
parity event does. ``make mutant-proofs`` proves this. It compares the clock control
with a copy made from the RTL with the mutation, both fed by the four lane checks
with free inputs and free lane clocks, and every gate enable must be equal in every
cycle from a start of zeros. A cover shows that the parity event is reached.
