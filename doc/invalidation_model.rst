Invalidation protocol models
============================

The invalidation engine locks a page, purges its set, drains and acknowledges, while
lanes keep checking and the walker keeps answering misses. Two Murphi models check this
protocol at the smallest size where requests collide: two lanes, one page bank, two
pages in one set of the two-way cache, two miss slots and one tracker entry. Both run
under ``make model``, which builds them with rumur and fails unless each run ends with
``No error found``.

Message model
-------------

``formal/murphi/acu_messages.m`` has six agents that talk only through queues:

* firmware, which per page sends a lock command, waits for the acknowledge, rewrites
  the table entry and sends the unlock,
* the invalidation engine, which writes the tracker, takes the slot snapshot, queues
  the purge and acknowledges,
* the lanes, whose check reads the cache and the tracker in one step and queues an
  allow or a retry on the lane's verdict queue, and a miss on the miss queue,
* the miss unit, which merges or allocates slots,
* the walker, which reads the table at a time of its choosing and answers later with a
  fill that carries what it read,
* the bank, which applies fill writes and purges in arrival order.

A message that the receiving state does not expect stops the run with an error, for
example a second acknowledge, an unlock of a page that is not locked, or a fill that
matches no busy slot. Firmware may try to lock both pages at once, and the second lock
is then refused because the tracker is full.

Two pieces of the pipeline take the form of messages here. The fixed wait for checks
is a marker that the engine puts on each lane's verdict queue when it locks, and it may
not acknowledge until both markers have come out. The key hold for a freed slot is a
write-done message that the bank puts on the miss queue behind any miss decided before
the write, and the slot stays busy until the miss unit takes it.

Pipeline model
--------------

``formal/murphi/acu_pipeline.m`` advances one clock edge per rule. The inputs of an
edge are a request or none on each lane, one walker action (read the table for a slot,
or present a fill), and the next firmware step. The state holds every register on the
path:

.. list-table::
   :header-rows: 1

   * - Stage or table
     - Contents
   * - A
     - one request per lane, held while not granted
   * - B
     - the bank request register: a lane read, a fill read, a fill write or a purge
   * - R
     - the macro's read data, both ways
   * - C
     - the read registered at the lane, compared with the tracker and both ways
   * - verdict
     - one output register, sampled by the DMA engine at the next edge
   * - cache
     - both ways of the set (valid, page, age of the value)
   * - miss slots
     - two, with the walker's request state per slot
   * - key holds
     - one per slot, counting the cycles since the slot was freed
   * - fill path
     - one fill: taken, reading the set, data returned, asking for its write
   * - tracker and engine
     - one entry, purge pending, snapshot, drain counter

The bank arbiter grants the purge first, then the fill path, then the lanes in
rotating order. A lock written at edge N is seen by the stage C compare in every cycle
after N. These are the only stalls and bypasses in the model.

Properties
----------

Every copy of a table value carries one extra bit that firmware's table write sets on
all copies of that page. A set bit means the value is older than the table.

.. list-table::
   :header-rows: 1

   * - Property
     - Message model
     - Pipeline model
   * - ownership
     - no allow reaches a lane with an old value
     - same, and no allow is sampled after edge N+1 for a locked page
   * - ownership after the acknowledge
     - the acknowledged page is not cached and has no slot, fill or write in flight
     - same
   * - data
     - every valid way holds a value read after the page's last table write
     - same
   * - duplicates
     - no page in both ways
     - same, checked on the array and at every stage C compare
   * - order
     - each lane takes its verdicts in request order
     - same, with tags counted from the lane's oldest request in flight
   * - deadlock
     - rumur's deadlock check, and from every state a state with no lock waiting
       is reachable
     - rumur's deadlock check, and at most 5 drain cycles in which the walker owes no
       snapshot slot a fill
   * - redundant walks
     -
     - a read that passed the set just before its page's fill write never walks again

The drain bound is tight: with a limit of 4 the model fails. The worst case is a
snapshot slot for the other page of the set whose fill arrives during the drain and
takes the fill read, the return and the fill write, on top of the purge cycle. Lanes
never appear in that count, so the acknowledge comes under any traffic, including a
lane that retries the locked page every cycle.

Results
-------

Measured with ``make model`` on 4 threads, over several runs:

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
     - Result
   * - ``acu_messages``
     - 513,330
     - 2,811,651
     - 7 to 8 s
     - No error found
   * - ``acu_pipeline``
     - 1,728,396
     - 20,861,612
     - 34 to 39 s
     - No error found

To show that the check fails on a bad model, we removed the drop of a fill whose page
is locked, once in each model. The message model failed ``acknowledged key is not
cached`` and the pipeline model failed ``acknowledged key has no walk or fill``.
``make model`` reported FAIL and exited non-zero both times. Both files were then
restored and passed again.

Decisions
---------

These points were open when the models were written. Each is in the pipeline model,
and in the message model where it has a counterpart there, and each passes.

* A purge writes both ways of the set invalid in one bank cycle, without reading them
  first. The other page of the set is lost and walks again, which costs one miss. A
  purge of matching ways only would need a read ahead of the write, and a fill could
  land between the two.
* The purge is granted ahead of the fill path. A fill compares the tracker when it is
  taken and again in every cycle in which it asks for its write, and a locked page
  drops it. A fill that passed the compare before the lock is therefore either written
  before the purge or dropped (counterexample 3).
* A fill whose page is locked is dropped and frees its slot, so the drain can end.
* A fill that matches no busy slot is dropped. Neither model can produce one while
  the walker answers each request once and shares the core reset, and both treat it as
  an error to show that.
* The snapshot holds the slots that are busy just after edge N+1. That includes a
  slot allocated at edge N by a miss decided without the lock (counterexample 2).
* The message model's miss unit compares the tracker when it allocates. The pipeline
  model allocates the slot at the verdict edge from the same stage C compare, so no
  miss can wait between the compare and the allocation (counterexample 1). The RTL
  makes no compare at allocation. It allocates one edge after the verdict, and its
  snapshot is taken one edge later to hold that slot (``doc/microarchitecture.rst``).
* A fill reads its set and writes the way that already holds its page, else an invalid
  way. With this rule the page never lands in both ways, even with a hold of one cycle.
* A slot is freed when its fill write is granted, and its key is held from that edge.
  The hold must cover two stage C cycles (counterexample 4). We keep three, as planned,
  which leaves one cycle for the RTL to free the slot a cycle earlier.
* The acknowledge is given at the earliest at edge N+2, after the purge is written and
  every snapshot slot is free. The last verdict decided without the lock is sampled at
  N+1, so the check drain needs no extra wait (counterexample 5).

Counterexamples
---------------

Each of these was found by the model, or by the model with one decision reversed. In
the traces P is the locked page and N the edge at which the tracker is written.

1. Miss allocated after the snapshot (message model, as first written). Before the fix
   the miss unit allocated without looking at the tracker.

   .. list-table::
      :header-rows: 1

      * - Step
        - Event
      * - 1
        - lane 0 checks P, misses, gets retry, and a miss for P is queued
      * - 2
        - firmware locks P, and the engine writes the tracker, finds no busy slot and
          queues the purge
      * - 3
        - the miss unit takes the miss for P and allocates slot 0
      * - 4
        - the walker reads P's old table entry
      * - 5
        - the purge is written and the engine acknowledges
      * - 6
        - firmware rewrites P's entry and unlocks
      * - 7
        - the walker's fill arrives with the old owner, P is not locked, and it is
          written

   The run stops at step 5 on ``acknowledged key has no walk or fill``. With that
   invariant taken out it goes on to step 7 and fails ``cache holds only current
   values``. Fix: the message model's miss unit compares the tracker at allocation and
   drops a miss on a locked page. The RTL instead drops a miss that is not allocated in
   the cycle after its verdict, so no miss can wait past the snapshot.

2. Snapshot taken at the lock edge (pipeline model with the snapshot moved to edge N).

   .. list-table::
      :header-rows: 1

      * - Edge
        - Event
      * - N-3
        - lane 0's read of P enters the bank register
      * - N-1
        - the read reaches stage C and misses (P not yet locked)
      * - N
        - P is written into the tracker, and the miss allocates slot 0 and asks the
          walker. The snapshot, taken from the slots busy before this edge, is empty.
      * - N+1
        - purge granted
      * - N+2
        - purge written, nothing waited for, acknowledge with the walk for P still open

   From there the walker can read the old entry and answer after the unlock, as in
   counterexample 1. Fix: take the snapshot one edge later, at N+1.

3. Fill write after the purge (pipeline model with the fill comparing the tracker only
   when taken). The message model fails the same way when the purge overtakes a queued
   fill write.

   .. list-table::
      :header-rows: 1

      * - Edge
        - Event
      * - N-2
        - fill for P taken while P is not locked
      * - N-1
        - fill read of the set granted
      * - N
        - P written into the tracker, and the fill's set data returns
      * - N+1
        - purge granted ahead of the fill, and the snapshot waits on P's slot
      * - N+2
        - purge written, fill write granted and its slot freed, acknowledge given
      * - N+3
        - fill write lands, and P is cached after the acknowledge

   Fix: compare again in every cycle in which the fill asks for its write. At N+1 the
   fill sees P locked, is dropped, and the acknowledge still comes at N+2.

4. Second walk after a fill (pipeline model with a hold of one cycle). W is the edge at
   which P's fill write is granted.

   .. list-table::
      :header-rows: 1

      * - Edge
        - Event
      * - W-1
        - lane 1's read of P enters the bank register
      * - W
        - fill write of P granted, slot freed and key held, while lane 1's read samples
          the set without P
      * - W+1
        - the write lands and the hold ends
      * - W+2
        - lane 1's stage C misses P, finds no busy or held slot, and walks again

   The second fill finds P already in a way and rewrites it, so no duplicate follows,
   but the walk is wasted and counted. Fix: a hold of at least two cycles.

5. Allow in flight at the acknowledge (message model without the marker). P is cached.
   Lane 0's check of P queues an allow. Firmware locks P, the purge is written, and the
   engine acknowledges. Firmware rewrites P's entry, and only then does lane 0 take the
   allow, which carries the old owner. Fix: the marker, which in the RTL is the fixed
   wait until edge N+1.

Left out
--------

* The QP cache and QP locks. They use the same engine, tracker compare and fill rules
  on a direct-mapped set.
* Deny verdicts. Every hit is an allow, the worst case for ownership. Page states,
  parity errors and the double-way fallback are also out, and the model shows that a
  double-way match does not occur.
* Replacement protection. With two pages it only limits the choice of victim.
* Resets, ``test_mode``, MBIST, the initialisation pass, debug access and
  ``CTRL.ENABLE``.
* The walker request handshake. A walk is requested when the slot is allocated.
* The APB crossing. The lock appears at some edge and firmware acts in any later cycle.
* In the pipeline model, the fill path takes one fill at a time and firmware runs one
  transition at a time, so no lock is refused there. Two fills of one set in flight at
  once could only evict each other.
* The lane arbitration across page and QP banks, since there is one bank.

Bench cases from the models
---------------------------

These belong to ``+test=invalidation``. N cannot be seen at the ports, so each case
sweeps the offset of its traffic against the ``CMD`` write, one run per core cycle,
over a window wide enough that the first retry with cause 1 moves across the named
event. Q is a page in P's set (same ``page[1:0]`` and ``page[9:2]``, another tag). Each
TD used has a QP bound to it. The walker model samples its table when it takes a
request and answers after a delay that the case sets.

* **Miss just before the lock** (counterexamples 1 and 2). P is owned by TD A and not
  cached. Lane 0 sends P for TD A, swept so that its miss falls just before, at and
  just after N. The walker holds P's fill for 40 cycles. Firmware locks P, waits for
  ``CMD_DONE``, gives P to TD B and unlocks. Expected: whenever a walk for P left
  before the first cause 1 retry, ``CMD_DONE`` is not set before that fill is taken.
  After the unlock the first request to P is retry with cause 0 and issues a new walk.
  TD A is then denied (log reason 5), and TD A is never allowed after the unlock.
* **Fill just before the lock** (counterexample 3). P is not cached and lane 0 has
  missed it. The walker returns P's fill for TD A, swept from 8 cycles before N to 2
  after. Firmware locks P, waits for ``CMD_DONE``, gives P to TD B and unlocks.
  Expected: retry with cause 1 for P between ``CMD_DONE`` and the unlock. After the
  unlock the first request to P misses and walks (``WALK_COUNT`` goes up by one), then
  TD A is denied and TD B allowed.
* **Allows in flight at the lock** (counterexample 5, design review finding 1). P is
  cached for TD A, and all four lanes send P for TD A in every cycle. Firmware locks P.
  Expected: on each lane no allow for P follows its first cause 1 retry until the
  unlock, and ``CMD_DONE`` is set although the traffic never stops.
* **Other page filled during the drain** (drain bound). Q is not cached and lane 1
  has missed it. Firmware locks P while the walker holds Q's fill for 30 cycles.
  Expected: ``CMD_DONE`` is not set before Q's fill is taken, and is set within 5 core
  cycles of it plus the APB crossing. Q's fill is written, and Q is then allowed
  without another walk.
* **Purge clears the set** (purge decision). P and Q are both cached. Firmware locks
  P. Expected: the next request to Q misses once and walks (``WALK_COUNT`` goes up by
  one), and Q is allowed after its fill while P is still locked.
* **Read racing a fill** (counterexample 4, design review finding 9). P is not cached
  and lane 0 has missed it. Lane 1 sends P with its accept edge swept from 3 cycles
  before to 8 cycles after the fill is taken. Expected: exactly one walk for P
  (``WALK_COUNT`` goes up by one), lane 1 gets retry with cause 0 or allow,
  ``PARITY_COUNT`` stays 0, and a later request to P is allowed.
* **Tracker full** (message model refusal). Firmware locks ``TRACKER_DEPTH`` pages,
  then one more. Expected: ``CMD_REFUSED`` for the last one, requests to that page get
  no retry with cause 1, and the locked pages stay locked. After one unlock the
  same lock command is acknowledged.
