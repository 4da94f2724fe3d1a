Sohag-ACU interface
===================

Sohag-ACU sits between the NIC's four DMA engines and the host interface. Each DMA
request names a trust domain (TD), a host byte address and a queue pair (QP), and
gets exactly one verdict: allow, deny or retry. This note gives what is seen at the
ports and registers, and is the reference for the testbench and the reference model.

Ports
-----

Lane buses are flattened. Lane ``i`` of a bus of width ``W`` per lane occupies bits
``[W*i+W-1 : W*i]`` (for example ``req_addr[52*i+51:52*i]``).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 943 ps (870 ps in the 1.15 GHz grade)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``req_valid``
     - in
     - 4
     - clk
     - request valid, one bit per lane
   * - ``req_ready``
     - out
     - 4
     - clk
     - lane accepts a request; driven by a register
   * - ``req_addr``
     - in
     - 4 x 52
     - clk
     - host byte address
   * - ``req_td_id``
     - in
     - 4 x 16
     - clk
     - trust domain of the requester
   * - ``req_qpn``
     - in
     - 4 x 24
     - clk
     - queue pair number
   * - ``req_length``
     - in
     - 4 x 13
     - clk
     - length in bytes
   * - ``req_write``
     - in
     - 4
     - clk
     - 1 for a DMA write to host memory
   * - ``req_tag``
     - in
     - 4 x 8
     - clk
     - returned in the verdict
   * - ``verdict_valid``
     - out
     - 4
     - clk
     - verdict valid; no back-pressure
   * - ``verdict_data``
     - out
     - 4 x 11
     - clk
     - ``{cause, code[1:0], tag[7:0]}``
   * - ``walk_req_valid``
     - out
     - 1
     - clk
     - miss request to the table walker
   * - ``walk_req_ready``
     - in
     - 1
     - clk
     - walker takes the request
   * - ``walk_req_data``
     - out
     - 64
     - clk
     - kind and key
   * - ``walk_fill_valid``
     - in
     - 1
     - clk
     - fill from the walker
   * - ``walk_fill_ready``
     - out
     - 1
     - clk
     - fill accepted
   * - ``walk_fill_data``
     - in
     - 64
     - clk
     - kind, key and table entry
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB control (AMBA APB3 protocol)
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - transfer ends
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - transfer refused, valid with ``apb_pready``
   * - ``apb_irq``
     - out
     - 1
     - pclk
     - interrupt, level, driven by a pclk register
   * - ``test_mode``
     - in
     - 1
     - static
     - scan test mode
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - clk, pclk
     - scan chains 0 to 14 on ``clk``, chain 15 on ``pclk``

In functional use ``test_mode`` and ``scan_en`` are held low and ``scan_in`` is
ignored. ``scan_out`` is driven low in the RTL and connected by scan stitching.

Request lanes
-------------

A request is transferred at a rising ``clk`` edge where ``req_valid[i]`` and
``req_ready[i]`` are both high. The requester must hold the request stable while
``req_valid`` is high and ``req_ready`` is low. ``req_ready`` is the output of a
register, so it never depends combinationally on ``req_valid``.

Every accepted request gets exactly one verdict on its own lane. Verdicts of one lane
leave in request order. Across lanes the order is free. ``verdict_valid`` is high for
exactly one cycle for each verdict, and the DMA engine samples it at the next edge.

Verdict encoding
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - code[1:0]
     - verdict
     - cause = 0
     - cause = 1
   * - 0
     - allow
     - always
     - never
   * - 1
     - deny
     - permission (QP binding, page owner or page state)
     - malformed request
   * - 2
     - retry
     - cache miss (walk started, merged or slots full)
     - page or QP locked, or lanes not enabled
   * - 3
     - never used
     -
     -

Check rules
~~~~~~~~~~~

The page is ``page = addr[51:12]``. The first rule that applies, in this order, gives
the verdict:

1. Malformed length (``length == 0``, ``length > 4096``, or ``addr[11:0] + length > 4096``):
   deny, cause 1, log reason 0.
2. Reserved TD (``td_id == 0xFFFF``): deny, cause 1, log reason 1.
3. Lanes not enabled (``CTRL.ENABLE`` is 0): retry, cause 1.
4. The page or the QP is locked in the transition tracker: retry, cause 1.
5. The QP entry is missing (no valid entry with the QP's tag, or a parity error): retry,
   cause 0. A walk for the QP is requested as described under `Misses and fills`_.
6. The QP is unbound (cached TD is 0xFFFF): deny, cause 0, log reason 2.
7. The QP is bound to another TD: deny, cause 0, log reason 3.
8. The page entry is missing (no valid way with the page's tag, odd parity in such a
   way, or two such ways): retry, cause 0. A walk for the page is requested.
9. The page is unowned (state 0): deny, cause 0, log reason 4.
10. The page is owned by another TD: deny, cause 0, log reason 5.
11. The page state forbids the access (state 3, or state 1 with ``write``): deny, cause 0,
    log reason 6.
12. Otherwise: allow.

Rules 1 and 2 need no cache data. A malformed request still passes through the lane's
pipeline, so its verdict keeps its place in the lane's order.

Page states: 0 unowned, 1 read-only, 2 read-write, 3 blocked.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

A request accepted at edge 0 whose banks are free has its verdict registered at edge
4, so ``verdict_valid`` is high between edges 4 and 5 and the DMA engine samples it at
edge 5. The hit latency is therefore 5 cycles, against a bound of 7.

Each lane accepts one request per cycle while the four lanes address different banks.
A request needs its page bank (``page[1:0]``) and its QP bank (``qpn[1:0]``) in the
same cycle. Banks are granted in one rotating lane order shared by all eight banks,
after maintenance (fills, purges, parity purges, initialisation, MBIST and debug
access). A lane whose banks are not both free holds its request, and its ``req_ready``
falls. Malformed requests and requests answered by rule 3 need no bank and are never
held for one.

A fill holds its bank in the cycle after it is taken, in every cycle in which it waits
as the fill chosen to start next (see `Misses and fills`_), and in the cycle in which
its write is registered or dropped. A purge, parity purge or debug access holds its
bank from its request until it takes it. Every held request is granted within 4 cycles
when no maintenance holds its banks, and each cycle in which maintenance holds one of
them can add 4.

Caches
------

Each cache entry carries even parity: the XOR of every bit of a stored word is 0.

Page entry (64 bits, in ``fakeram_256x64``; two ways per bank, bank ``page[1:0]``,
index ``page[9:2]``, tag ``page[39:10]``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - valid
   * - 62:33
     - tag
   * - 32:17
     - owner TD
   * - 16:15
     - state
   * - 14:1
     - zero
   * - 0
     - parity

QP entry (32 bits, in ``fakeram7_256x32``, direct mapped, bank ``qpn[1:0]``, index
``qpn[9:2]``, tag ``qpn[23:10]``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - valid
   * - 30:17
     - tag
   * - 16:1
     - bound TD (0xFFFF for an unbound QP)
   * - 0
     - parity

Macro numbering (used by MBIST and debug access): macros 0 to 7 are page bank
``b`` way ``w`` as ``2*b + w``; macros 8 to 11 are QP banks 0 to 3.

Misses and fills
----------------

Walker request and fill words share one key layout:

.. list-table::
   :header-rows: 1

   * - Bits
     - Page (kind 0)
     - QP (kind 1)
   * - 63
     - 0
     - 1
   * - 62:23
     - page[39:0]
     - 62:39 qpn[23:0], 38:23 bound TD (fill only)
   * - 22:7
     - owner TD (fill only)
     - zero
   * - 6:5
     - state (fill only)
     - zero
   * - 4:0
     - zero
     - zero

In a walker request every field marked "fill only" is zero. The walker answers every
request with one fill, in any order, and answers an unbound QP (TD 0xFFFF) or an
unowned page (state 0) like any other.

The miss unit has 8 slots. Each cycle it takes at most one new miss, from the lanes in
rotating order. A lane's request misses on its QP first: a request whose QP and page
both miss asks for the QP only, and its page on a later retry. A miss whose key equals
a busy slot's key is merged and issues no request. A miss on the key of a slot freed in
the last 3 cycles is also merged, because its read may have passed the set just before
that fill was written. A miss is dropped, with the retry still given, when all slots are
busy or when another lane won the cycle. A miss decided after the edge at which its key
is locked takes no slot and issues no request. A miss decided without the lock (the last
such verdict leaves at edge N+1, see `Invalidation`_) still takes its slot and walks.
The engine waits for that slot, and a fill taken once the key is locked is dropped.
``walk_req_valid`` stays high until ``walk_req_ready``; requests leave in slot
allocation order.

``walk_fill_ready`` is high while at least one slot is busy and the core is out of
reset. A fill is taken at an edge where ``walk_fill_valid`` and ``walk_fill_ready`` are
high, and then:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Fill
     - Outcome
   * - matches no busy slot
     - dropped
   * - its key is locked
     - dropped, and its slot is freed
   * - any other
     - written to the cache, and its slot is freed

A page fill replaces the way that already holds its page, else an invalid way (way 0
when both are), else the way not protected (see below), else the way named by the
bank's replacement bit, which then toggles. A page is never left in both ways. A QP
fill replaces the entry at its index unless that entry holds the protected request's
QP and the fill is for another QP. Such a fill is dropped and its slot freed.

A fill taken at edge t registers the read of its set at the bank at edge t+1 and its
write at edge t+4. The write reaches the macro at edge t+5, and every stage C compare
from edge t+6 on sees the entry. The slot is freed at the edge at which the write is
registered. A fill dropped for a lock or a protected entry still reads its set, and its
slot is freed at the edge at which its write would have been registered.

The read of a fill is not registered:

* while another fill of its set is in flight, from that fill's read to its write,
* at an edge at which another fill of its bank registers or drops its write, or
* while an invalidation purge of its bank is pending.

Such a fill waits in its slot. Waiting fills start again one at a time, in a free
order. The one chosen starts in the first cycle in which it can and no newly taken
fill starts, and its read and write are later by the time it waited. Fills of one set
are therefore written in the order in which they read it, which can differ from the
order in which they were taken.

Replacement protection
~~~~~~~~~~~~~~~~~~~~~~

Two requests whose entries share a set could evict each other for ever. To avoid
that, the miss unit protects one missed request at a time, taken in rotating lane
order: the first lane in that order whose request got a miss retry while no protection
is held. While protected, the request's QP entry and page entry (the entry and the way
that hold its QP and its page) are not replaced by fills of other keys.

Protection begins at the edge at which the DMA engine samples the miss retry that takes
it. It ends at the edge at which that lane's next verdict that is not a retry is
sampled, at the edge N at which its page or QP is locked (see `Invalidation`_), or
1024 cycles after it began. A miss retry registered before the edge at which
protection ends does not take it. Because any non-retry verdict of the lane ends it,
progress is promised only to an engine that issues the refused request again before
other requests on that lane.

Invalidation
------------

Firmware changes a page's owner or a QP's binding in four steps:

1. Write the key to ``CMD_KEY_LO`` and ``CMD_KEY_HI``, then write ``CMD`` with
   ``LOCK_PAGE`` or ``LOCK_QP``.
2. Poll ``STATUS.CMD_BUSY`` until 0 (or take the interrupt). ``STATUS.CMD_DONE`` set
   means the lock is acknowledged. ``STATUS.CMD_REFUSED`` set means it was refused
   (tracker full, or key already locked). Both bits stay set until firmware writes 1
   to clear them, so firmware clears them before each command.
3. Update the walker's tables.
4. Write ``CMD`` with ``UNLOCK_PAGE`` or ``UNLOCK_QP`` and the same key.

Between the acknowledge and the unlock, every request to the key is answered retry
with cause 1, no cache entry for the key exists, and no fill installs one. After the
unlock the first access misses and walks, so it sees the updated table.

The lock is written into the tracker at some edge N after the ``CMD`` write. Every
verdict decided after edge N sees it, and the last verdict decided without it leaves at
edge N+1. The engine then purges the set (both ways of the page bank at the page's
index, or the QP entry at its index) by writing the all-zero word, as the
initialisation pass does, and waits until every miss slot that was busy at
edge N+1 has been freed. Only then does it set ``CMD_DONE``. A lock is acknowledged
under any traffic, provided the walker answers every request, and the lanes cannot
hold it back. With walks of up to 40 cycles, ``CMD_DONE`` must be set within 400 core
cycles of the end of the ``CMD`` write, whatever the lanes send.

The acknowledge comes at edge N+3 at the earliest. Unlock removes the tracker entry
and sets ``CMD_DONE`` at once. Unlocking a key that is
not locked has no effect but to set ``CMD_DONE``.

The tracker holds ``TRACKER_DEPTH`` locked pages (32 in this build) and 4 locked QPs.

Registers
---------

All registers are 32 bits, in the core domain unless noted. Reads of unlisted addresses
and writes to them end with ``apb_pslverr``. Writes to read-only registers are ignored
without an error. Bits not listed read 0.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5AC0_0001
   * - 0x004
     - CTRL
     - RW
     - 0 ENABLE, 1 LOG_IRQ_EN, 2 CMD_IRQ_EN, 3 MBIST_IRQ_EN, 4 PARITY_IRQ_EN
   * - 0x008
     - STATUS
     - RO, W1C
     - 0 INIT_DONE, 1 MBIST_BUSY, 2 MBIST_DONE (W1C), 3 MBIST_FAIL, 4 CMD_BUSY,
       5 CMD_DONE (W1C), 6 CMD_REFUSED (W1C), 7 RESET_FLAG (W1C), 8 LOG_NOT_EMPTY,
       9 LOG_OVERFLOW (W1C), 10 PARITY_ERROR (W1C)
   * - 0x010
     - CMD
     - WO
     - 2:0 op: 1 LOCK_PAGE, 2 LOCK_QP, 3 UNLOCK_PAGE, 4 UNLOCK_QP
   * - 0x014
     - CMD_KEY_LO
     - RW
     - page[31:0], or qpn[23:0]
   * - 0x018
     - CMD_KEY_HI
     - RW
     - 7:0 page[39:32]
   * - 0x01C
     - TRACKER_STATUS
     - RO
     - 5:0 locked pages, 10:8 locked QPs
   * - 0x020
     - MBIST_CTRL
     - WO
     - 0 START
   * - 0x024
     - MBIST_RESULT
     - RO
     - 11:0 fail flag per macro
   * - 0x030
     - ALLOW_COUNT
     - RO, write clears
     - allow verdicts, all lanes
   * - 0x034
     - DENY_COUNT
     - RO, write clears
     - deny verdicts
   * - 0x038
     - RETRY_COUNT
     - RO, write clears
     - retry verdicts
   * - 0x03C
     - WALK_COUNT
     - RO, write clears
     - walker requests taken by the walker
   * - 0x040
     - PARITY_COUNT
     - RO, write clears
     - verdicts decided by rule 5 or 8 because of a parity error (any QP word at the
       index with odd parity, or a valid page way with the page's tag and odd parity) or
       a double way match; the entry is then purged
   * - 0x044
     - LOG_STATUS
     - RO
     - 4:0 entries held (0 to 16)
   * - 0x048 to 0x058
     - LOG_WORD0 to LOG_WORD4
     - RO
     - oldest log entry, see below
   * - 0x05C
     - LOG_POP
     - WO
     - any write removes the oldest entry
   * - 0x060
     - LOG_DROP_COUNT
     - RO, write clears
     - denies not logged
   * - 0x070
     - DEBUG_CTRL
     - WO
     - 3:0 macro, 11:4 index, 16 WRITE; the access runs on the write
   * - 0x074
     - DEBUG_WDATA_LO
     - RW
     - word[31:0]
   * - 0x078
     - DEBUG_WDATA_HI
     - RW
     - word[63:32] (page macros)
   * - 0x07C
     - DEBUG_RDATA_LO
     - RO
     - word[31:0] of the last debug read
   * - 0x080
     - DEBUG_RDATA_HI
     - RO
     - word[63:32] of the last debug read
   * - 0xFF0
     - BRIDGE_STATUS
     - RO, W1C, pclk domain
     - 0 CORE_RESET_SEEN (W1C), 1 CORE_IN_RESET

``CTRL.PARITY_IRQ_EN`` and ``STATUS.PARITY_ERROR`` come with release 1.2. In release
1.1 both bits read 0.

Counters saturate at 0xFFFF_FFFF. Each counts every event of a cycle, up to four.

Register rules:

* ``CTRL.ENABLE`` and every core register reset to 0, ``STATUS.RESET_FLAG`` to 1.
* A write that would set ``CTRL.ENABLE`` while ``STATUS.RESET_FLAG`` is 1 is refused:
  ``apb_pslverr`` and no bit of CTRL changes. Firmware clears ``RESET_FLAG``, locks
  again every page and QP still in transition, then enables the lanes.
* A write to ``CMD`` while ``CMD_BUSY`` is 1 ends with ``apb_pslverr`` and no effect. A
  ``CMD`` op outside 1 to 4, or a ``DEBUG_CTRL`` macro number of 12 to 15, ends with
  ``apb_pslverr`` and no effect.
* Writes to ``CMD``, ``MBIST_CTRL`` and ``DEBUG_CTRL`` while ``STATUS.INIT_DONE`` is 0 or
  ``STATUS.MBIST_BUSY`` is 1 end with ``apb_pslverr`` and no effect.
* A debug access takes its bank for one cycle like any maintenance access. Its APB
  transfer ends after the access, so ``DEBUG_RDATA`` is valid for the next read. A debug
  write stores the word as given, with no parity computed, so that parity errors can
  be planted.
* ``apb_irq`` is high while ``(LOG_IRQ_EN and LOG_NOT_EMPTY) or (CMD_IRQ_EN and
  CMD_DONE) or (MBIST_IRQ_EN and MBIST_DONE) or (PARITY_IRQ_EN and PARITY_ERROR)``. It
  follows its cause by one core cycle and then three ``pclk`` edges.
* Reads of the write-only registers (``CMD``, ``MBIST_CTRL``, ``LOG_POP``,
  ``DEBUG_CTRL``) return 0 without an error.
* A ``CMD`` write refused by the register rules (``INIT_DONE`` low, ``MBIST_BUSY`` or
  ``CMD_BUSY`` high) does not set ``CMD_REFUSED``. Only a refusal by the invalidation
  engine (tracker full, key already locked) sets it.
* ``STATUS.CMD_BUSY`` is set by an accepted ``CMD`` write and stays set until the engine
  reports done or refused, so a poll can never see 0 before the engine has started.
* For ``LOCK_QP`` and ``UNLOCK_QP`` the key passed to the engine is ``CMD_KEY_LO[23:0]``
  with all higher bits zero.
* ``CMD_DONE`` and ``CMD_REFUSED`` are not cleared by a new command. Firmware should
  clear both before it writes ``CMD``.
* A ``MBIST_CTRL`` write with ``START`` at 0 has no effect and no error, unless it is
  refused by the rule on ``INIT_DONE`` and ``MBIST_BUSY``.
* A debug write leaves ``DEBUG_RDATA`` unchanged. For a QP macro ``DEBUG_RDATA_HI``
  reads the upper half that the core returns, which is zero.
* When a status event and a write that clears its flag meet in one cycle, the flag stays
  set.
* A write that clears a counter keeps the events of its own cycle, so the counter then
  holds 0 to 4. No event is lost across a clear.
* ``STATUS.PARITY_ERROR`` is set in every cycle in which ``PARITY_COUNT`` has an event,
  also while that counter is saturated. A write that clears ``PARITY_COUNT`` leaves the
  flag as it is.
* ``MBIST_RESULT`` is cleared when a run starts, so ``MBIST_FAIL`` shows the run in
  progress.
* ``BRIDGE_STATUS.CORE_RESET_SEEN`` resets to 0 with ``presetn``. A write with bit 0
  set clears it, and it is set again in every cycle in which the bridge sees the core
  in reset.
* ``BRIDGE_STATUS.CORE_IN_RESET`` shows the core's reset as the bridge sees it, through
  a two-stage synchroniser on ``pclk``, so it follows the core a few ``pclk`` cycles
  late. An APB reset clears that synchroniser, and after ``presetn`` rises it reads 0
  for up to five ``pclk`` cycles (the APB reset synchroniser and then the bridge's own)
  even while ``rst_n`` is still low. Firmware that needs the core's state after an APB
  reset reads it again after that time.

Violation log
~~~~~~~~~~~~~

Every deny verdict is offered to a 16-entry log. At most one deny is logged each cycle.
A deny with log reason 1 to 6 is taken ahead of a malformed request (log reason 0) in
the same cycle, and among the lanes left the lanes take turns in rotating order. A
malformed request repeats with its faulty requester, while the other reasons are the
access-control events that firmware audits. A deny that is not logged (another lane won
the cycle, or the log is full) counts in ``LOG_DROP_COUNT``, and a full log also sets
``LOG_OVERFLOW``. Two access-control denies in one cycle still drop one of them.

* Among the denies of the class taken, the lane logged is the first at or after the
  rotation pointer, and the pointer then moves to the lane after it. The pointer does
  not move in a cycle in which nothing is logged.
* A full log drops every deny of a cycle, even when ``LOG_POP`` frees an entry in that
  same cycle.
* ``LOG_WORD0`` to ``LOG_WORD4`` read 0 while the log is empty.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
   * - LOG_WORD0
     - 7:0 tag, 9:8 lane, 10 write, 18:16 reason
   * - LOG_WORD1
     - 15:0 TD, 28:16 length
   * - LOG_WORD2
     - 23:0 QPN
   * - LOG_WORD3
     - addr[31:0]
   * - LOG_WORD4
     - 19:0 addr[51:32]

MBIST and initialisation
------------------------

After every core reset, and after every MBIST run, an initialisation pass writes
every word of all twelve macros to zero (256 cycles). ``req_ready`` is low until it
ends, and ``STATUS.INIT_DONE`` is set when it ends.

Writing ``MBIST_CTRL.START`` sets ``MBIST_BUSY`` at the edge after the one at which the
write takes effect, and ``req_ready`` falls on every lane at the edge after that. A miss
registered from the edge at which ``MBIST_BUSY`` is set takes no slot and issues no walk,
and its retry is still given. The controller waits until every accepted request has its
verdict, every purge is done and every miss slot is freed (so the walker must answer
outstanding misses), then runs March C- on all twelve macros in parallel::

    up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

with all-zero and all-one words. A macro fails when any read differs. The result
goes to ``MBIST_RESULT``, ``MBIST_FAIL`` is the OR of its bits, and the initialisation
pass follows. ``MBIST_BUSY`` falls, and ``MBIST_DONE`` and ``INIT_DONE`` are set, at the
edge at which that pass ends, so a ``STATUS`` read sees ``MBIST_BUSY`` or ``MBIST_DONE``
from the start of a run until firmware clears ``MBIST_DONE``. Tracker locks survive
MBIST; cache contents do not.

Resets
------

Both resets are asserted asynchronously at the pin and applied synchronously inside.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum assertion
     - Clocks that must run
   * - ``rst_n``
     - 16 ``clk`` cycles and 4 ``pclk`` cycles (40 ns at nominal clocks)
     - both
   * - ``presetn``
     - 4 ``pclk`` cycles and 4 ``clk`` cycles
     - both

Core reset (``rst_n`` alone):

* ``req_ready`` falls in the cycle before the core logic enters reset, so no request is
  accepted by logic that is in reset. It is low from the second ``clk`` edge after
  ``rst_n`` falls, as are ``verdict_valid``, ``walk_req_valid`` and ``walk_fill_ready``.
  A request accepted at the first edge is lost, as are accepted requests whose verdict
  has not left. The DMA engines must share ``rst_n`` or drop their outstanding requests
  on it.
* The walker must share ``rst_n``. While the core is in reset ``walk_req_valid`` and
  ``walk_fill_ready`` are low.
* Tracker, miss slots, counters, log, CTRL and the status flags are cleared and
  ``STATUS.RESET_FLAG`` is set. The replacement bits select way 0, and the miss,
  protection and log rotation pointers start at lane 0. The initialisation pass
  follows. Lanes then accept requests and answer retry with cause 1 until firmware
  sets ``CTRL.ENABLE``.
* On the APB side ``BRIDGE_STATUS.CORE_RESET_SEEN`` is set and ``CORE_IN_RESET`` is high
  while the core is in reset. A transfer to a core register that is in progress when the
  core reset begins ends either normally or with ``apb_pslverr``. A transfer to a core
  register that starts while the core is in reset ends with ``apb_pslverr`` and no
  effect. ``BRIDGE_STATUS`` stays accessible.

APB reset (``presetn`` alone):

* The APB side returns to idle and ``apb_irq`` is low. A core register write in
  progress may take effect or not. The core is otherwise unaffected, and lanes go on.

While ``test_mode`` is high, ``verdict_valid``, ``req_ready``, ``walk_req_valid`` and
``walk_fill_ready`` are forced low at once, also during scan shift. No bank is
granted, every macro chip enable is low, and both reset synchronisers are held in
reset. Leaving test mode is therefore a
core reset and an APB reset together. The core ignores a request from the APB side
until that side has been seen idle after its reset, so scan data in the APB flops never
runs as a register access.

Integration rules
-----------------

The rules that the block needs the DMA engines, the table walker and firmware to keep
are listed, with their reasons, in ``doc/integration.rst`` (Clocks and resets).
