Sohag-ACU specification
=======================

Sohag-ACU is the DMA access checker of the NIC. It sits between the four DMA engines and
the host interface and gives every DMA request one verdict: allow, deny or retry. A
request is allowed when its queue pair (QP) is bound to the request's trust domain (TD)
and the page it touches is owned by that TD in a state that permits the access. It is
denied when either check fails or the request is malformed, and it is retried when the
answer is not known yet, because of a cache miss or because firmware has locked the page
or the QP.

The block is one flat level in ASAP7 at 1.06 GHz (943 ps), with about 50,000 placed
instances and twelve SRAM macros. We keep it flat because the return crossbar and the
tracker fan-out must stay inside one timing graph, and a block of this size is small
enough to close in one piece. The ports, the check rules, the register map and the reset
behaviour seen from outside are specified in ``doc/interface.rst``, which is the
contract for the testbench and the reference model. This note gives the design behind
it.

Units
-----

===================  ===============================  ==========================================
Unit                 Module                           Job
===================  ===============================  ==========================================
Lane input           ``acu_lane_in`` (x4)             skid register behind a registered
                                                      ``req_ready``, page and bank decode,
                                                      malformed request check
Bank arbiter         ``acu_bank_arbiter``             grants the eight banks each cycle,
                                                      maintenance first, then lanes in one
                                                      rotating order shared by all banks
Bank request         ``acu_bank_request`` (x4)        address, chip enable, write enable and
                                                      data registers beside each bank's macros
Return crossbar      ``acu_return_crossbar``          two 64-bit way words and one 32-bit QP
                                                      word to each lane, registered at the lane
Lane check           ``acu_lane_check`` (x4)          tag, owner, state and parity compares, QP
                                                      binding compare, tracker merge, verdict
Transition tracker   ``acu_tracker``                  ``TRACKER_DEPTH`` locked pages and 4 locked
                                                      QPs, compared with all four lanes and the
                                                      fill path every cycle
Invalidation engine  ``acu_invalidation``             lock, purge, drain, acknowledge, unlock
Miss unit            ``acu_miss_unit``                8 miss slots merged by key, walker
                                                      requests, fill match, victim choice, fill
                                                      write, replacement protection
Registers            ``acu_registers``,               control, status, counters and the
                     ``acu_violation_log``            16-entry violation log, in the core domain
APB bridge           ``acu_apb_bridge``               APB slave on ``pclk`` and a four-phase
                                                      handshake into the core domain
MBIST                ``acu_mbist``                    March C- controller and one comparator per
                                                      macro
Clock and reset      ``acu_clock_control``,           root clock gates and their enables,
                     ``acu_clock_gate``,              synchronisers
                     ``acu_sync``,
                     ``acu_reset_sync``
===================  ===============================  ==========================================

The SRAMs, the clock gates and the synchronisers are reached only through their wrappers
(``acu_sram_256x64``, ``acu_sram_256x32``, ``acu_clock_gate``, ``acu_sync`` and
``acu_reset_sync``).

Hit pipeline
------------

A request accepted at clock edge 0 whose banks are free takes four stages.

=====  ========  ===========================================================
Stage  Edges     Work
=====  ========  ===========================================================
A      0 to 1    bank arbitration, granted index registered at the bank
B      1 to 2    bank request registers drive the macros, which sample at edge 2
R      2 to 3    macro read (218 ps), return crossbar, words registered at the lane
C      3 to 4    every compare, tracker merge, verdict registered in the output flops
=====  ========  ===========================================================

The malformed and reserved-TD checks are decoded at the port and registered with the
request at edge 0. The DMA engine samples the verdict at edge 5, so a hit without a bank
conflict takes 5 cycles. The NIC's DMA pipeline allows 7. We keep the two spare cycles
for timing closure, for a register at the macro outputs or a split of the compares, but
the tracker merge is never split. A page locked in one cycle must block every lane in
the next, and stage C is the only place where a verdict is decided. The full_load run
reports the measured latency as ``FIGURE hit_latency_cycles``.

Stage C holds the longest logic. Each tracker page entry is compared over 40 bits with
the page of every lane in stage C, and each QP entry over 24 bits. The results are ORed
into the verdict in the same cycle. The fill key is compared with the tracker in the
same way before a fill write. At ``TRACKER_DEPTH`` = 32, the depth of the build, this is
160 page compares and 20 QP compares each cycle.

Throughput and arbitration
--------------------------

Each lane accepts one request per cycle while the four lanes use different banks, so the
block checks four requests per cycle. A lane needs its page bank (``page[1:0]``) and its
QP bank (``qpn[1:0]``) in the same cycle. It is granted only when both are free of
maintenance and of every lane ahead of it in the rotating order, which is shared by all
eight banks. Separate pointers per bank would let two lanes each hold a bank that the
other needs, and neither would ever proceed. A lane that is not granted holds its
request in stage A and drops ``req_ready``. Fill writes, purges and debug accesses take
a bank for one cycle and count as conflicts.

The full_load run offers four lanes of hits whose page banks and QP banks differ in
every cycle, on random indices, after a warm-up that fills the caches. It must report
``FIGURE checks_per_100_cycles`` of 400. In that run every one of the twelve macros
reads in every cycle, which makes it the peak load for power and IR drop.

Caches and macros
-----------------

==============  ==========================  ==========  ========================================
Cache           Macros                      Size (um)   Organisation
==============  ==========================  ==========  ========================================
QP binding      4 x ``fakeram7_256x32``     8.36 x 42   direct mapped, bank ``qpn[1:0]``,
                                                        index ``qpn[9:2]``
Page ownership  8 x ``fakeram_256x64``      16.72 x 42  two ways per bank, bank ``page[1:0]``,
                                                        index ``page[9:2]``
==============  ==========================  ==========  ========================================

The entry formats and the parity rule are in ``doc/interface.rst``. Consecutive pages
fall in different banks, so a streaming engine spreads its requests over all four. An
unbound QP is cached with TD 0xFFFF and an unowned page with state 0, so a repeated
request to either is denied without another walk. TD 0xFFFF is reserved for this
purpose, and a request that carries it is malformed.

The macros are single-port, with 218 ps from clock to output, 50 ps of setup and hold on
every input and all pins on the left edge on M4. Their read data is valid only in the
cycle after the read, since the model drives X when the chip enable is low, so the
return crossbar registers it in that cycle. Both kit models OR a write into the old
word. The testbench and sign-off therefore use corrected models of our own, listed as
macros in the sign-off configuration.

The Liberty of both macros is a single typical view. Sign-off derates it by 10%, and
every figure that rests on the macros (stage R timing, hold at the macro pins, macro
power and the IR figures) is an estimate.

Misses and fills
----------------

A miss gives a retry verdict and takes one of 8 miss slots, or merges into the slot that
already holds its key. A request that misses on both its QP and its page asks for the QP
first. The key of a slot freed by a fill is kept for three cycles (stages B to C) and a
miss on it is merged, because that read may have passed the set just before the fill
wrote it. A parity error, or two ways that match one page, is treated as a miss, counted
in ``PARITY_COUNT`` and purged. A fill that matches no busy slot is dropped.

Two requests whose entries share a set could evict each other for ever, for example QPs
0x001 and 0x401 on one direct-mapped index, or three pages in one two-way set. The miss
unit therefore protects the entries of one missed request at a time, chosen in rotating
lane order. Fills of other keys do not replace a protected entry. The end of protection
and the exact victim rules are specified in ``doc/interface.rst`` (Misses and fills).

Invalidation
------------

Before firmware changes a page's owner or a QP's binding, it locks the key with one APB
command. The invalidation engine writes a tracker entry at some edge N, purges the
matching set, and drains. A full tracker or a key that is already locked refuses the
command (``STATUS.CMD_REFUSED``). While the core initialises or runs MBIST, the ``CMD``
write itself is refused with ``apb_pslverr``.

The drain is a fixed wait for checks and a snapshot for misses:

* Every stage C compare after edge N sees the lock, so the last verdict decided
  without it is registered at edge N and leaves at edge N+1. We never wait for an
  empty pipeline, because under traffic it never empties.
* The engine records which miss slots are busy at edge N+1 and waits until each of
  them has been freed. A fill whose key is locked is dropped and frees its slot.

Only then is the lock acknowledged (``STATUS.CMD_DONE``), at the earliest edge given in
``doc/interface.rst`` (Invalidation). The models acknowledge at N+2. The RTL allocates a
miss one edge after its verdict, so its snapshot is taken one edge later
(``doc/microarchitecture.rst``).
Firmware updates its tables and unlocks. The snapshot closes the race in which the
walker reads the old table and the fill arrives after the unlock and installs a stale
owner. A miss decided just before the lock is allocated at edge N+1 at the latest, so
its slot is in the snapshot. Its walk reads the old table before firmware changes it,
and its fill is dropped. A miss decided after edge N takes no slot. A fill is compared
with the tracker one stage ahead of its write, with a lock written at that edge matched
too, so a fill that passed before the lock is either written ahead of the purge or
dropped. The purge writes both ways of the set invalid in one bank cycle without reading
them, so the other page of the set walks again once.

This protocol is a main job of the block, so it is model-checked in Murphi ahead of the
RTL of the tracker, miss unit and invalidation engine. The models use two lanes, one
bank, two keys in one set, two miss slots and one tracker entry, and run with ``make
model``. What they leave out, and the counterexamples that became bench tests, are
described in ``doc/invalidation_model.rst``.

Transition tracker size
-----------------------

``TRACKER_DEPTH`` is the number of pages that can be in transition at once and the main
area lever of the block. It may be 8 to 32. We planned 16, and the build uses 32, the
depth that brought the first placement nearest 50,000 instances
(``runs/tracker_depth.rst``). The QP side holds 4 entries at every depth. Each page entry
adds a 40-bit register and five 40-bit compares, about 200 compare bits, so the tracker
grows by an estimated 3,200 compare bits from 16 to 32 entries. ``TRACKER_STATUS``
reports the count in six bits, which covers 32.

Clocks and modes
----------------

========  ==========================================  ======================================
Clock     Period                                      Relation
========  ==========================================  ======================================
``clk``   943 ps (func, mbist), 10 ns (shift)         28 ps setup and 10 ps hold uncertainty
          870 ps (func, mbist) in the 1.15 GHz grade
``pclk``  10 ns                                       asynchronous to ``clk``
========  ==========================================  ======================================

A 1.15 GHz grade of the block runs ``clk`` at 870 ps in func and mbist. It is built from
the same RTL, floorplan, power grid and bump map, keeps the cycle behaviour and every port
budget of the 1.06 GHz grade in picoseconds, and has its own mode files and sign-off
configuration (``doc/constraints.rst``, Speed grades). A grade is routed only once its
placed timing at SS, with scan, clock gates, OCV and uncertainty in, is within 5% of its
period (43.5 ps at 870 ps).

======  ===========================  ==================================================
Mode    ``test_mode``, ``scan_en``   What is timed
======  ===========================  ==================================================
func    0, 0                         normal operation, with the BIST bank select low
shift   1, 1                         scan shift on both clocks at 100 MHz
mbist   0, 0                         the March run and the initialisation pass driving
                                     the banks at 943 ps
======  ===========================  ==================================================

The BIST bank select keeps every other source off the banks, so func and mbist together
time every path into them. The constraints of each mode and their exceptions are
described in ``doc/constraints.rst``. Every crossing between ``clk`` and ``pclk`` goes
through ``acu_sync`` or the four-phase handshake of the APB bridge.

Clock structure
---------------

The core clock enters on the west edge and is buffered to the centre of the block. A
cluster of root clock gates there (the kit's ICG cell behind ``acu_clock_gate``) drives
separate trees:

* one per lane, for its stage A to C registers and its verdict and ``req_ready`` flops
* one for the shared datapath, which holds the bank request registers, the macros,
  the tracker, the miss unit and the invalidation engine
* one for the registers and the violation log
* one for MBIST

Only the synchronisers, the reset synchroniser and the wake logic in
``acu_clock_control`` stay on the free-running branch. Synthesis adds flop-level gates
inside each tree. The ``pclk`` domain is small and has no root gate.

A gate's enable is the OR of every source that writes a register of its tree in the next
cycle. Missing one source means that a tree stays stopped while another tree expects it
to act, so every source below is woken from fully stopped clocks by the ``+test=wake``
run.

==========  ======================================================================
Gate        Enable sources
==========  ======================================================================
Lane ``i``  ``req_valid[i]`` straight from the port, its own busy stages, its
            verdict flop, a change of its ``req_ready`` (initialisation end, MBIST
            start)
Shared      lane requests in stage A and their misses, bank accesses in flight,
            busy miss slots and fills, invalidation, a synchronised APB request,
            debug access, MBIST
Registers   a synchronised APB request, every verdict (each one is counted),
            denies for the log, parity events, walker requests, and the end of a
            command, a debug access or MBIST
MBIST       MBIST start and the running controller
==========  ======================================================================

Every gate is also open from one cycle before reset until reset ends and, through its
test enable, while ``test_mode`` is high. ``walk_fill_ready`` is high only while a miss
slot is busy, and the shared clock runs then, so a fill never arrives into a stopped
tree.

The lane enables are the tight ones. ``req_valid`` is combinational from the port, so
that a request arriving at a stopped lane is still captured at the next edge. It arrives
425 ps after the edge, and the clock reaches a root gate about one tree delay (about 240
ps) before the lane registers, which leaves about 278 ps. The gate's setup, the OR of
the sources and 115 to 140 um of wire from the lane's pins take most of that, and we
estimate 65 to 100 ps of slack. The lane gates therefore stand at the north end of the
cluster, and the trees below them are held to about 230 ps. The flow reports the
gating-check slack of every root gate after each clock tree build, and ``make
root-gates`` reports it on the routed layout with the sign-off run's parasitics. The other
enables come from registers inside the block and have most of a cycle.

At 870 ps the lane enables lose 73 ps, because ``req_valid`` keeps its 425 ps. The
datapath enable, an OR of sources spread over the whole block, had the least slack at
943 ps (84 ps in sign-off run full5) and keeps about 11 ps before any repair. Its levers,
in the order we take them, are an earlier enable where the behaviour allows it, a gate
placed at the centroid of its sources with a short tree below it, and a datapath gate
split by region. ``runs/grade_1g15.rst`` gives the slack that each root gate reached.

Resets
------

Both resets are asserted asynchronously at the pin, synchronised, and applied
synchronously. Every root gate is open during reset, so every register sees a reset
edge. While a domain is in reset its ports accept nothing.

The core reset synchroniser has two outputs one edge apart. ``reset_n_early`` closes the
ports, so ``req_ready`` falls one cycle before the logic behind it enters reset and no
request is accepted by logic in reset.

The minimum assertion of each reset is given in ``doc/interface.rst`` (Resets). It is
long enough to clear the following.

===========  ===============================================
Reset        What the minimum assertion must clear
===========  ===============================================
``rst_n``    the synchroniser and the early port close,
             every core register through open gates, and the
             bridge's view of ``CORE_IN_RESET`` through its
             own synchroniser
``presetn``  the bridge and its synchronisers, and the core's
             view of the bridge request falling
===========  ===============================================

What a reset of one domain alone does at the ports and registers is specified in the
same section. The rules that this sets for the DMA engines, the walker and firmware are
collected in ``doc/integration.rst`` (Clocks and resets).

Initialisation and MBIST
------------------------

SRAM contents are random at power-up and could look valid. After every core reset, and
after every MBIST run, an initialisation pass writes zero to every word of all twelve
macros in parallel (256 cycles). ``req_ready`` stays low until it ends, and
``STATUS.INIT_DONE`` is then set. The same write port serves fills, purges,
initialisation, debug access to raw entries (needed to plant parity errors) and MBIST.

MBIST runs at speed, started and read over APB:

1. A write of ``MBIST_CTRL.START`` sets ``STATUS.MBIST_BUSY``, and ``req_ready`` then
   falls on every lane one edge later. The lane gates open for it.
2. The controller waits for ``pipeline_idle``, that is until every accepted request has
   its verdict, every purge is done and every miss slot is free. The walker must
   therefore answer outstanding misses.
3. March C- runs on all twelve macros in parallel, with all-zero and all-one words,
   about 2,560 cycles. A macro fails when any read differs.
4. ``MBIST_RESULT`` holds one fail bit per macro and ``MBIST_FAIL`` their OR. The
   initialisation pass follows, then ``MBIST_BUSY`` falls and ``MBIST_DONE`` is set.

Lanes stay not ready from the start until that pass ends, because March words can look
like valid entries. Tracker locks survive MBIST, cache contents do not. MBIST is shown
to work by simulation of the final netlist (``+test=mbist``).

Test mode and scan
------------------

Every flop is a scan flop except the synchroniser stages. The kit's scan flop (SDFH) has
an inverting QN output, so the chain polarity alternates and the shift simulation allows
for it. There are 16 chains: 15 balanced chains on ``clk`` (``scan_in[14:0]``) and one
on ``pclk`` (chain 15). Flops are swapped for scan flops at the floorplan stage, and the
chains are stitched by location after global placement, because the placer has no scan
commands. After the clock tree each chain is put in order of clock arrival, latest first,
so that shift paths need few hold cells. The head and the tail are both taken from the
chain's earliest leaf, because both ends are port registers and count in the port
register skew. Both clocks shift at 10 ns, and the scan ports have 5 ns each way in shift.

``test_mode`` high opens every clock gate through its test enable, hands reset control
to the pins, keeps every macro chip enable low, grants no bank and holds ``req_ready``
low. Both reset synchronisers are held in reset while it is high, so leaving test mode
is a core reset and an APB reset together, with its initialisation pass. No purge or
lock can be half done across it. The core also ignores requests from the bridge until it
has seen the bridge idle after its reset, because scan data left in the bridge's flops
could otherwise run as a register write. ``scan_en`` selects shift.

Floorplan
---------

At RTL freeze the outline is a rectangle of about 1.6:1 at 53% utilisation, counting
placed standard cells, taps and macros over the core. Our first estimate is about 6,500
um2 of cells (before synthesis) and 7,022 um2 of macros, which gives about 25,500 um2 of
core, near 202 x 126 um. The flow sizes the die from the measured area of each
synthesis, and the first one came within 2% of this estimate. The outline joins the
locked limits at freeze. The measured sizes and the placement details are in
``doc/floorplan.rst``.

Data flows from the north edge down to the macros and back, and the floorplan follows
it:

* The twelve macros stand in one row along the south edge, unrotated, in facing pairs
  that share one pin channel, with the western macro of each pair mirrored. QP banks 0
  and 1 pair at the west end, QP banks 2 and 3 at the east end, and the four page banks
  stand between them in bank order. The row is 167 um of macros, so in about 200 um the
  six channels and the gaps between pairs share about 33 um, and each channel is about
  5 um wide.
* The bank request registers and the return crossbar sit in a band just above the row.
  The lane checks and the tracker are in the middle.
* The lane input, ``req_ready`` and verdict registers are along the north edge, in lane
  order from west to east.
* The miss unit sits at the south-east. The APB bridge, registers, MBIST and test logic
  are at the east edge, and the root clock gates in the centre.

=====  ============================================================================
Edge   Pins
=====  ============================================================================
North  request lanes and verdicts, lane 0 at the west
South  table walker, east half of the edge, on M5 and M7 over the macro row
East   ``pclk``, ``presetn``, APB, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
West   ``clk``, ``rst_n``
=====  ============================================================================

Signals route on M1 to M7. M8 and M9 carry only the power mesh, which reaches the
macros' M4 supply pins through M5 and M6 straps that cross them.

Supply enters from bumps on a 50 um grid centred on the die, at (xc + 50i, yc + 50j)
where (xc, yc) is the die's centre. A bump is VDD where i + j is even and VSS where it
is odd, so each rail's nearest bumps are 71 um apart on the diagonal. A bump is taken as
a 15 um square pad that feeds the M9 straps under the part of it that lies on the die.
On the first estimate of the outline this is five columns by three rows, 7 VDD and 8
VSS. The power grid stage writes the feed points under these pads into the sign-off
configuration that both grades share (``signoff/sohag_acu_common.toml``).

Power
-----

The power targets are met at SS, 0.63 V and 100 C with OCV, on the final netlist with
extracted parasitics. The testbench's ``+test=full_load``, ``+test=one_lane`` and
``+test=idle`` runs give the activity, and their ratios are in the budgets below. No
SRAM chip enable may be asserted in any idle cycle, which the idle run checks. Static IR
drop is at most 3% per rail at 1.25 times peak load.

The idle target is the reason for the root gates. The NIC's budget assumes most queue
pairs are quiet, so the clock must stop near its root and not only at the flops. With
one lane active only that lane's tree, the shared tree and the addressed banks' macros
run.

Budgets
-------

=======================  ====================  ============================================
Item                     Figure                Derivation
=======================  ====================  ============================================
Input to first register  490 ps                943 - 425 - 28, lane input registers at the
                                               north edge
Last register to output  535 ps                943 - 380 - 28, verdict and ``req_ready``
                                               flops at the north edge
Walker, each way         445 ps                943 - 470 - 28, walker registers at the
                                               south-east
APB, each way            5 ns                  50% of the ``pclk`` period
Hold at the ports        0 ps outside          the minimum delay of every input and output,
                                               so the chip may change an input at the clock
                                               edge and needs no hold time from the block's
                                               outputs. The block holds its inputs with its
                                               own hold cells.
Return crossbar          675 ps for wire,      943 - 28 - 218 x 1.1, about 100 um of wire
                         4:1 selection and     (estimate, macro timing)
                         setup
Stage C                  915 ps less clock to  943 - 28, tracker compares and merge in one
                         output and setup      cycle
Hold into the macros     65 ps needed, about   50 x 1.1 + 10. The macros are clocked about
at FF                    30 ps from a flop     50 ps ahead of their bank request registers,
                                               since stage B has about 750 ps of setup
                                               slack, and hold buffers cover the rest,
                                               budgeted at up to 2,000 cells (estimate)
Lane gate enable slack   about 65 to 100 ps    see Clock structure (estimate until the
                                               first clock tree)
Static IR limit in       2.4% per rail, about  3% / 1.25, because static drop scales with
sign-off                 15 mV at 0.63 V       current, applied at the full_load power with
                                               3.0 mW per 256x64 macro and 1.8 mW per
                                               256x32 macro added
SLVT                     at most 25%, planned  SLVT leaks about 6.4 times LVT at SS and
                         under 10%             100 C, so a 25% share would add about
                                               0.8 mW of leakage
Standard-cell leakage    at most 1.0 mW        full-load dynamic power is estimated at 7 to
at SS, 100 C                                   9 mW, so idle at 15% allows about 1.1 mW
Idle standard-cell       at most 15% of        leakage plus the free-running branch, every
power                    full_load             root gate closed
One lane                 at most 40% of        one lane tree and the shared tree, with
                         full_load             three macros enabled per request
=======================  ====================  ============================================

In the first three rows the middle term is the budget outside the block, which is set as
the port's input or output delay. On APB each side gets the figure given.

The 1.15 GHz grade keeps the port budgets in picoseconds, so every figure above that is
derived from the period loses its 73 ps: 417 ps from input to first register, 462 ps
from last register to output, 372 ps each way on the walker port, 602 ps for the return
crossbar and 842 ps for stage C, less clock to output and setup. Hold into the macros
does not depend on the period and stays as above.

The peak load for IR is an estimated 40 mW (31.2 mW of macros and 7 to 9 mW of standard
cells), about 63 mA at 0.63 V, or about 9 mA for each of the 7 VDD bumps. Sign-off later
counted more than this at full load, with 67.6 mW in the macros alone (run rel11d-106,
and the total in ``doc/integration.rst``, Power), and the drop still met its limit
(``doc/floorplan.rst``, Static drop).

To hold leakage inside its budget, LVT is the base library, and the registers, the log,
MBIST and the APB logic use RVT. Leakage and the SLVT share are reported after every
repair step. A swap of cells with slack to RVT after routing was tried and not kept,
because it saved at most 5% of leakage for 28 ps of setup slack while leakage stood at
a third of its budget (``runs/leakage_recovery.rst``).

Every power figure above that is not a target is an estimate. The measured figures are
in the run records and in the table of results in the README.

Release 1.2
-----------

Release 1.2 adds one interrupt cause to both grades. ``STATUS.PARITY_ERROR`` (bit 10) is
set by every ``PARITY_COUNT`` event, ``CTRL.PARITY_IRQ_EN`` (bit 4) enables it, and the
pair joins the other causes of ``apb_irq`` with the same latency. The rules are given in
``doc/interface.rst`` (Registers). Nothing else at the ports or registers changes.

Both grades are signed off at release 1.1. A new synthesis and layout for about twenty
gates would replace both signed-off layouts and open timing closure again, so we make the
change as an ECO on each grade's routed database of release 1.1. The frozen RTL and
scripts stay as they are, so make still rebuilds that database, and the RTL and bench
changes are patches in ``eco/`` that make applies to a copy under ``build/eco/src``. The
base has no spare cells, so the ECO is an all-layer one. We estimate 22 cells from the
patched RTL: two scan flops, three gates for the load of bit 4, four for the flag's event,
set and clear, three for the interrupt term and ten for the two read bits with their
address decode. A new synthesis of the patched RTL is no guide here, since it rebuilds
the whole register unit (63 cells more than the base's synthesis at 943 ps, 63 fewer at
870 ps).

``flow/eco1.tcl`` opens the grade's routed database and places the new cells beside
their drivers in ``u_registers``:

* CTRL bit 4 and the flag are copies of the logic of CTRL bit 3 and of the ``CMD_DONE``
  flag, with their sources exchanged.
* Each new read data bit is added by exchanging the gate that drives its read data
  register's D pin for a gate of the same function with one more input, where such a gate
  exists, so those long read paths gain no logic stage.
* The two new flops join chains 3 and 6, two of the shortest core chains, so every core
  chain holds 654 or 655 flops.

Only the touched nets are routed, and setup and hold are repaired on the touched paths
only. The script then refills the rows and writes the database, netlist, SPEF and GDS.
Before it runs, make compares the grade's rebuilt base DEF with the SHA-256 recorded for
release 1.1 and stops on a difference.

Each ECO has its own sign-off configuration, with the grade's limits unchanged. Its frozen
table keeps the ports, pins, pin order, outline and placement of the grade's routed base.
Its targets allow no moved cell, remove only the exchanged read-path gates, and add at
most 44 cells, twice the estimate.

The two new registers are on different clocks. ``PARITY_IRQ_EN`` is on the control clock
with the rest of CTRL. The flag is on the gated clock of ``PARITY_COUNT``, which opens for
parity events, bus execution and reset, because the control clock is stopped when a
parity event arrives (``doc/microarchitecture.rst``, Unit gates).

Release 1.3
-----------

Release 1.3 repairs two faults of release 1.2 in both grades, as one ECO on each grade's
routed database of release 1.2.

* ``STATUS.MBIST_DONE`` is set at the edge at which ``MBIST_BUSY`` falls and
  ``INIT_DONE`` rises. The MBIST controller's done pulse comes in the last cycle of the
  initialisation pass, one cycle ahead of the edge at which busy falls, and the register
  file registers it into the flag as before. The W1C rule, the ``apb_irq`` latency,
  ``req_ready`` and the register refusals are unchanged.
* The paths of the BIST select register (``u_mbist.state[1]``) are timed and met in func
  and mbist at SS and FF. Its mode files leave the select free (``doc/constraints.rst``,
  Modes).

The RTL change is ``eco/eco2_rtl.patch`` and the bench change ``eco/eco2_tb.patch``,
applied after the patches of release 1.2 to a copy under ``build/eco2/src``.
``flow/eco2.tcl`` opens the routed database of release 1.2, after make has compared its
DEF with the SHA-256 recorded at that release:

* The done register's address decode is exchanged for one of address 0xFE, three gates on
  the address registers' inverted outputs.
* The select register's loads that miss setup once it is timed get a driver of their own
  beside the register, a buffer or an inverter by the parity of their path. The buffer
  tree on the select was built while case analysis held it, so its critical loads could
  sit behind a slow branch.
* Timing repair may then add buffers and resize cells within their footprint, so that no
  cell of release 1.2 moves, and it leaves the clock tree alone.

We estimate 5 new cells, three for the decode and one driver for each polarity of the
select's loads. No flop is added, so the scan chains stay as they are.
