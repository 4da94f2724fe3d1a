Registers, APB bridge and MBIST
===============================

The APB port lives in the ``pclk`` domain and the register file in the core domain.
``acu_apb_bridge`` takes each APB transfer and passes core register accesses to
``acu_registers`` over a four-phase request and acknowledge handshake. The bridge
answers ``BRIDGE_STATUS`` itself. ``acu_mbist`` runs the initialisation pass and the
March C- test on all twelve macros. This note records the behaviour that
``doc/interface.rst`` leaves open.

APB bridge handshake
--------------------

The bridge decodes a transfer in its setup phase. ``BRIDGE_STATUS`` is answered at
once, so that transfer has no wait state when the bridge is idle. For a core register
the bridge loads ``bus_write``, ``bus_addr`` and ``bus_wdata`` and raises ``bus_req``.
The core side synchronises ``bus_req``, runs the access and raises ``bus_ack`` with
``bus_rdata`` and ``bus_err`` already stable. The bridge synchronises ``bus_ack``,
copies read data and error into its own response registers, ends the APB transfer and
drops ``bus_req``. The core then drops ``bus_ack``, and the bridge starts no new
request until it has seen ``bus_ack`` low.

.. list-table::
   :header-rows: 1

   * - Signal
     - Source
     - Crossing
   * - ``bus_req``
     - bridge register
     - two-stage synchroniser in ``acu_registers`` on the free core clock
   * - ``bus_write``, ``bus_addr``, ``bus_wdata``
     - bridge registers, stable while ``bus_req`` is high
     - copied by the core when its synchronised request is seen
   * - ``bus_ack``
     - core register
     - two-stage synchroniser in the bridge
   * - ``bus_rdata``, ``bus_err``
     - core registers, stable while ``bus_ack`` is high
     - copied by the bridge when its synchronised acknowledge is seen
   * - ``core_in_reset``, ``core_irq``
     - core registers
     - two-stage synchroniser in the bridge

At nominal clocks a core register transfer has 3 wait states when the bridge is idle,
5 when it follows another core transfer at once and 4 after one idle ``pclk`` cycle,
because the bridge first waits to see the previous acknowledge fall. The core side
takes two core cycles for an access (execute, then acknowledge) after its synchroniser,
plus the time to ``dbg_done`` for a debug access.

The bus data registers on both sides are loaded only at the start of an access and
have no reset. A reset of either domain therefore never changes data that the other
domain may be sampling.

``bus_req`` is held low while ``test_mode`` is high, so that the core synchroniser
captures a known value during scan.

Register-side rules
-------------------

The register rules, including the outcome of a write and an event that meet in one
cycle, are given in ``doc/interface.rst`` (Registers). ``core_irq`` follows its cause
by one core cycle, and the bridge passes it to ``apb_irq`` three ``pclk`` edges later.

Release 1.2 adds a fourth cause, ``STATUS.PARITY_ERROR`` (bit 10) enabled by
``CTRL.PARITY_IRQ_EN`` (bit 4), with the same latency.

MBIST and initialisation
------------------------

After a core reset the initialisation pass starts at the first edge after
``reset_n`` rises and writes address 0 to 255 of all twelve macros, one address per
cycle. ``init_done`` rises after 256 cycles. ``bist_hold`` is high from reset until
then.

A start pulse sets ``mbist_busy`` and ``bist_hold`` and clears ``init_done`` and
``MBIST_RESULT`` at the next edge. The controller then waits for ``pipeline_idle``.
This input must stay low while any lane could still accept a request, including in the
cycle in which ``req_ready`` falls. The March C- elements follow, one operation per
cycle on every macro at once:

.. list-table::
   :header-rows: 1

   * - Element
     - Order
     - Operations
     - Cycles
   * - 0
     - up
     - w0
     - 256
   * - 1
     - up
     - r0, w1
     - 512
   * - 2
     - up
     - r1, w0
     - 512
   * - 3
     - down
     - r0, w1
     - 512
   * - 4
     - down
     - r1, w0
     - 512
   * - 5
     - up
     - r0
     - 256

The March test takes 2,560 cycles and the initialisation pass follows it at once with
256 more. ``mbist_busy`` falls and ``init_done`` rises 2,816 cycles after the edge that
first samples ``pipeline_idle`` high, which is about 2.7 us at 943 ps. ``mbist_done``
pulses in the cycle before, the last of the initialisation pass, so that the register
file sets ``STATUS.MBIST_DONE`` at the edge at which the other two change and a
``STATUS`` read always sees ``MBIST_BUSY`` or ``MBIST_DONE``.

Read data of an access driven in cycle t is compared in cycle t+2, after the bank
request registers and the macro. Each byte is compared against the expected word and
registered, and a macro's fail flag is set one cycle later. The last read lands in the
result during the initialisation pass, long before ``mbist_busy`` falls. A macro fails
when any bit of any read differs from the expected all-zero or all-one word.

``bist_wake`` is high from reset or start until the initialisation pass ends, and also
in the cycle of the start pulse, so that the stopped MBIST tree can take the start. In
test mode ``bist_ce`` is held low.

Register clock
--------------

Every register of ``acu_registers`` and ``acu_violation_log`` changes only at an
edge of the gated register clock. ``reg_wake`` is high while an access is in
progress, while the synchronised request and ``bus_ack`` differ, and after a reset
until the request has been seen low. It also covers the cycle after every pulse that
the block sends (``cmd_valid``, ``mbist_start``), because that pulse must be cleared.
Only the request synchroniser and the ``core_irq`` register run on the free clock.
``core_irq`` is registered there because its causes can change at the last edge before
the gate closes.

``CTRL.PARITY_IRQ_EN`` is clocked with the rest of CTRL. The ``PARITY_ERROR`` flag is
not, since ``reg_wake`` and the command and MBIST events do not cover a parity event. It
is clocked with ``PARITY_COUNT`` behind that counter's gate
(``doc/microarchitecture.rst``, Unit gates).

Resets
------

Both reset synchronisers clear a two-stage chain asynchronously at the pin and release
it on the clock. ``reset_n_early`` is the chain output and ``reset_n`` is the same
signal one edge later, so a port can close one cycle before its logic is reset. While
``test_mode`` is high both outputs follow the pin and the chain is held in reset,
so ``reset_n`` stays low for three edges after ``test_mode`` falls.

.. list-table::
   :header-rows: 1

   * - Event
     - APB side
     - Core side
   * - Core reset alone, no transfer
     - ``CORE_IN_RESET`` high and ``CORE_RESET_SEEN`` set. Core transfers that start
       while the bridge sees the core in reset end at once with ``apb_pslverr``.
       ``BRIDGE_STATUS`` stays accessible.
     - Register file cleared, ``RESET_FLAG`` set, initialisation pass runs.
   * - Core reset during a core transfer
     - The transfer ends normally if the acknowledge was seen first, else with
       ``apb_pslverr`` once the core reset is seen. The bridge then drops its request.
     - The access is lost or wiped by the reset. After the reset the register file
       ignores the request until it has seen it low, so an access is never run twice
       or after the reset.
   * - APB reset alone
     - The bridge returns to idle, ``apb_irq`` is low, and the master's transfer is
       abandoned. After the reset the bridge starts no request until it has seen
       ``bus_ack`` low, which also proves that its synchronisers hold core values.
     - A write whose request was already seen is run once and completes its
       handshake against the dropped request. A request never seen has no effect. The
       lanes, counters and locks are untouched.
   * - Leaving test mode
     - APB reset
     - Core reset. Scan data in the bridge that shows as a request after the core
       reset is ignored, because the register file has not yet seen the request low.

The synchronisers of ``bus_req`` and ``bus_ack`` reset to 1, so the first low each
shows after its reset is a value from the other domain. ``core_in_reset`` must be high
at least while the core ``reset_n`` is low, and must come from a core register or the
core reset synchroniser so that it has no glitch.

Verification
------------

The top-level testbench covers these blocks at the ports. Its mbist run plants a
stuck-at-0 and a stuck-at-1 cell in each of the twelve macros and an address fault in
one macro of each size, on the RTL and on both netlists (``doc/testbench.rst``, MBIST
fault cases).
