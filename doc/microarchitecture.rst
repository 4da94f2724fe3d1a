Sohag-ACU microarchitecture
===========================

The core checks up to four requests per cycle in a five-edge pipeline. Each lane
decodes its request at the port, wins its page bank and its QP bank together, reads
both ways of the page set and the QP entry, and decides the verdict in one cycle of
compares against the returned words and the transition tracker. Misses, fills,
purges, debug accesses and the memory test share the same bank request registers,
and they always go ahead of the lanes. This note records how the RTL does that and
what we had to decide where the Sohag-ACU interface leaves a choice.

Hit pipeline
------------

A request transferred at edge 0 whose banks are free moves one stage per edge.
Nothing after stage A can stall, because a verdict has no back-pressure.

.. list-table::
   :header-rows: 1

   * - Edge
     - Registered at the edge
     - Work in the cycle after it
   * - 0
     - Request with the length and reserved TD checks, in the skid or stage A register
     - Stage A: page crossing check, bank arbitration, index mux into the bank requests
   * - 1
     - Bank request registers (address, chip enables, write data) and the lane's stage B copy
     - Stage B: the registers drive the macros
   * - 2
     - Macros sample, and the lane's stage R copy
     - Stage R: macro read and return crossbar
   * - 3
     - Two way words and the QP word at the lane, and the lane's stage C copy
     - Stage C: tag, owner, state and parity compares, tracker compare and merge, rule order
   * - 4
     - Verdict, deny fields, miss request, parity event
     - Verdict valid on the port, and the miss unit takes one miss
   * - 5
     - Miss slot allocation, protection
     - DMA engine samples the verdict

The hit latency is therefore 5 cycles. A lane that loses arbitration keeps its
request in stage A, and the next transfer goes into the skid register, so
``req_ready`` falls one cycle later and stays a plain flop. Requests that need no bank
(rules 1 to 3) leave stage A without a grant and keep their place in the lane.

The page crossing check needs a 13-bit adder, which does not fit behind the request
input delay (``doc/plan.rst``, Budgets), so it is made in stage A. The arbiter sees
such a request as one that needs banks, and the lane then leaves stage A whether or
not it was granted, with its chip enables suppressed. A crossing request can therefore
cost another lane one cycle, but it is never held.

The logic is not reset while ``test_mode`` is high. The ``req_ready``, ``walk_req_valid``
and ``walk_fill_ready`` registers therefore fall at the first edge in test mode, and a
pending walker request is dropped. Verdicts still in the pipeline would leave for up
to six cycles, and scan shift moves data through the handshake flops, so all four
handshake outputs are also gated at the port by ``test_mode`` and by the core reset.
Leaving test mode is a core reset.

Module tree
-----------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock tree
   * - ``g_lane[i].u_lane_in``
     - ``acu_lane_in``
     - lane ``i``
   * - ``g_lane[i].u_lane_check``
     - ``acu_lane_check``
     - lane ``i``
   * - ``u_return_crossbar``
     - ``acu_return_crossbar`` (one register set per lane)
     - each lane
   * - ``u_bank_arbiter``
     - ``acu_bank_arbiter``
     - datapath
   * - ``g_bank[b].u_bank_request``
     - ``acu_bank_request`` with two ``acu_sram_256x64`` and one ``acu_sram_256x32``
     - datapath, address and write data behind the bank gate
   * - ``u_tracker``
     - ``acu_tracker``
     - datapath
   * - ``u_invalidation``
     - ``acu_invalidation``
     - datapath
   * - ``u_miss_unit``
     - ``acu_miss_unit``
     - datapath, behind the miss unit gate
   * - ``u_registers``
     - ``acu_registers`` with ``acu_violation_log``
     - registers, behind the control, counter and log gates
   * - ``u_mbist``
     - ``acu_mbist``
     - MBIST
   * - ``u_apb_bridge``
     - ``acu_apb_bridge``
     - ``pclk``
   * - ``u_clock_control``
     - ``acu_clock_control`` with seven ``acu_clock_gate``
     - free-running
   * - ``u_core_reset``, ``u_apb_reset``
     - ``acu_reset_sync``
     - free-running, ``pclk``

``TRACKER_DEPTH`` is a parameter of ``sohag_acu`` and reaches only ``acu_tracker``.

Clock trees
-----------

Every root gate is open whenever its tree has a register to write at the next edge.
All gates are open from one cycle before the core reset until it ends, and
``test_mode`` opens them through the test enable of the gate cell.

.. list-table::
   :header-rows: 1

   * - Tree
     - Enable sources
   * - lane ``i``
     - ``req_valid[i]`` from the port, any valid stage of the lane (skid to C), the lane's
       ``verdict_valid``, and a change of ``req_ready`` (reset, ``bist_hold``, ``test_mode``)
   * - datapath
     - any lane in stage A, any bank chip enable registered, any lane miss request, miss
       unit busy (slots, fill stages, freed-key holds, walker request, protection),
       invalidation busy or purge pending, parity purge pending, debug sequence,
       ``cmd_valid``, ``dbg_req``, ``bist_wake``
   * - registers
     - ``verdict_valid``, ``deny_valid``, ``parity_event``, ``walk_issued``, ``cmd_done``,
       ``cmd_refused``, ``cmd_valid``, ``mbist_start``, ``mbist_done``, ``dbg_done``,
       ``reg_wake``
   * - MBIST
     - ``bist_wake``, ``mbist_start``

Protection holds the datapath tree open for up to 1024 cycles, because its age counter
lives there.

Unit gates
~~~~~~~~~~

The datapath and register trees serve units that work only now and then, while a
stream of hits keeps both roots open in every cycle. Those units therefore have a
second gate of the same cell below their root gate. Each enable is built from
registers, and every source of it is also a source of the root enable above it.
``test_mode`` opens them as it opens the root gates. The bank gate has no reset term,
because the address and write data registers behind it have no reset.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers behind it
     - Enable sources
   * - ``g_bank[b].u_bank_request.u_gate``
     - address and write data of bank ``b``
     - a lane in stage A that reads page bank ``b`` or QP bank ``b``, maintenance that
       may take bank ``b`` (fill write or read, purge, parity purge, debug access),
       ``bist_drive``, a chip enable of bank ``b`` registered
   * - ``u_miss_unit.u_gate``
     - all of the miss unit
     - any lane miss request, miss unit busy (as for the datapath tree), core reset
       from its early cycle
   * - ``u_registers.u_control_gate``
     - bus handshake, control, command, debug and status registers, except
       ``PARITY_ERROR``
     - ``reg_wake``, ``cmd_valid``, ``cmd_done``, ``cmd_refused``, ``mbist_start``,
       ``mbist_done``, ``dbg_done``, core reset
   * - ``u_registers.g_counter_gate[k].u_gate``
     - one event counter (allow, deny, retry, walk, parity), and with ``PARITY_COUNT``
       the ``PARITY_ERROR`` flag
     - an event of that counter, a bus access in execution, core reset
   * - ``u_registers.u_log_gate``
     - violation log
     - any ``deny_valid``, a bus access in execution, core reset

The bank gate opens on a lane that asks for the bank in stage A, before arbitration,
because the grant itself comes too late for a gate enable. An address or write data
register may therefore load a value that no access uses, which is harmless because the
chip enable decides. The chip and write enable registers stay on the datapath tree,
since they must fall after every access. The bank gate also stays open while a chip
enable is registered, so the macros still get their sampling edge when clock tree
synthesis hangs them on the bank's tree.

The ``PARITY_ERROR`` flag of release 1.2 is a status flag, but it takes the clock of
``PARITY_COUNT``. The control gate does not open for a parity event, so with the bus idle
a flag behind it would miss the event that ``PARITY_COUNT`` counts, and ``apb_irq`` would
not rise. The counter's gate opens for a parity event, for a bus access in execution and
for reset, which covers every cycle in which the flag can change. ``PARITY_IRQ_EN`` stays
on the control clock with the rest of CTRL.

With one lane of hits, the clock runs in that lane's tree, in the datapath tree with
the bank gate of the one bank it reads, and in the register tree with the gate of
``ALLOW_COUNT``. The other lanes and banks, the miss unit, the control registers and
the log stay stopped. The tracker entries have only the flop-level gates of synthesis,
whose clock pins still toggle while the datapath tree runs.

Locks and stage C
-----------------

A ``CMD`` write reaches the engine as a one-cycle ``cmd_valid``. The engine latches the
key, and in the next cycle it compares the key with the tracker (already locked or
full gives ``cmd_refused``) and writes the entry at the following edge, which is edge
N. The tracker compares its entries with the stage C keys of all four lanes
combinationally, so every verdict registered after edge N sees the lock. The last
verdict decided without it is registered at edge N and leaves at N+1.

The invalidation protocol models allocate a miss at its verdict edge. Here a miss is
registered with the verdict and allocated one edge later, because the merge compares
do not fit behind the stage C compares. A miss decided without the lock is therefore
allocated at edge N+1 at the latest, and never later, since a miss that is not taken
in that cycle is dropped. The engine takes its snapshot of busy slots just after edge
N+1, as the models do, so that slot is still waited for. It then drops each slot from
the snapshot as soon as it is seen free, and acknowledges once the snapshot is empty
and its purge has been granted. The earliest acknowledge is at edge N+3.

Fill and purge ordering at the banks
------------------------------------

Each bank takes one maintenance access per cycle, in this order: fill write,
invalidation purge, fill read, parity purge, debug access. During the memory test and
the initialisation pass ``bist_drive`` overrides all of them and no lane is granted.

A fill goes through a fixed pipeline in the miss unit:

#. The fill is taken from the port and registered.
#. It is compared with the waiting slots, and the read of its set (both ways of the
   page bank, or the QP entry) is registered at the bank.
#. The macros answer.
#. The valid bits and tags of the set are registered.
#. The victim is chosen, the tracker is compared with the fill key, and the write is
   registered at the bank. The slot is freed at this edge and its key held for three
   cycles.

The write reaches the macro 5 cycles after the fill was taken. The models grant the
purge ahead of the whole fill path. Here the purge goes ahead of a fill read (a fill
does not start on a bank with a waiting purge), but a fill write cannot wait, because
the fill pipeline has no stall. The ordering still holds: a fill write compares the
tracker in the cycle it is registered, so one registered at or before edge N lands by
N+1, before any purge, and one registered after N is dropped. The purge itself is
granted at N+1 at the earliest.

Two fills could read one set before either writes it and then choose the same way. A
fill therefore starts only when no fill in flight uses the same set, and never on the
bank that the last stage writes in the same cycle. A fill that cannot start waits in
its slot and restarts from there, so ``walk_fill_ready`` never has to fall for it. Such
a fill can reach its macro later than 5 cycles after it was taken.

Decisions
---------

The interface leaves these points open. We chose:

* ``CTRL.ENABLE`` for rule 3 is sampled when the request leaves stage A. A request
  that has read its banks is checked by the later rules even if the bit falls.
* A QP parity error is odd parity of the QP word at the request's index, whatever its
  valid bit and tag. A page parity error counts only in a valid way whose tag matches.
* ``parity_event`` is raised when rule 5 or rule 8 decides the verdict because of a
  parity error or a double way match. Rules 1 to 4 hide it.
* After a parity error or double match the arbiter purges the entry (the QP entry, or
  the page ways that matched). It keeps one such purge at a time, taken in rotating
  lane order, and takes the next in the cycle in which the kept one is granted. A later
  retry that sees the error again asks again.
* Misses are merged by key for each lane first. The first lane with a new miss after
  the lane served last takes the free slot, so a merged miss never blocks another
  lane's new one. Protection has its own pointer and goes to the first lane with a miss
  retry after the lane that held it last.
* A fill that finds its slot already filled, or no waiting slot, is dropped.
* A debug access to macro numbers 12 to 15 and a command code other than 1 to 4 are
  refused by the register file with ``apb_pslverr`` and never reach the core.
* ``scan_out`` is driven low and ``scan_en`` and ``scan_in`` are not used before scan
  stitching.
