RTL freeze
==========

The RTL was frozen at c5e089d. After it, an RTL change needs a reason from a report, a
review or a failing test. One followed: in run full2 the gate-level wake run still saw
junk verdicts in the first cycle after test mode, because the reset that follows test
mode clears the handshake flops only at its first edge. The handshake outputs are now
also closed while the core is in reset (the commit after 9213edc), which the RTL bench
passes. The last changes before freeze came from reports and tests:
the registered fill-path tracker compare (placement timing at a tracker depth of 32),
the unit clock gates (one-lane power), and the handshake outputs closed in test mode
(gate-level wake run of full1).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Commit
     - c5e089d (TRACKER_DEPTH 32)
   * - Standard-cell area at floorplan, flops at scan size
     - 7,315 um2, with 56 um2 of taps and 7,022 um2 of macros
   * - Core
     - 209.736 x 129.600 um, 52.95% utilisation at floorplan
   * - Die
     - 214.056 x 133.920 um (1.598:1), centre (107.028, 66.960)
   * - Bumps on the die
     - 50 um grid centred on the die: columns at x = 7.028, 57.028, 107.028,
       157.028, 207.028 and rows at y = 16.960, 66.960, 116.960; VDD where
       i + j is even (i and j counted from the centre), VSS where odd
   * - Feed points
     - 408 on VDD and 456 on VSS, on the M9 straps under the part of each 15 um pad
       that lies on the die, then in ``signoff/sohag_acu.toml`` [power] and since the
       second grade in ``signoff/sohag_acu_common.toml``

The outline is held by ``FLOOR_CORE_WIDTH`` and ``FLOOR_CORE_HEIGHT`` in
``flow/config.mk``. Coverage (lines 99.2%, branches 98.7%) and mutants run in CI from
here on.
