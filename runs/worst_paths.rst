Worst paths
===========

The worst setup path of each mode at SS and the worst hold path at FF, from the whole
sign-off run named in ``worst_paths_excerpt.rst`` (``make worst-paths``, which reads
``build/signoff/full/timing``). The excerpts are the sign-off timer's own reports.

.. list-table::
   :header-rows: 1

   * - Mode and check
     - Path
     - What limits it
     - Next for margin
   * - func, setup at SS
     - ``u_bank_arbiter.pointer[0]`` to ``u_bank_arbiter.scrub_index[0]``
     - The bank arbiter's parity purge. The rotating pointer picks which lane's parity
       error is kept, and the purge index is selected from that lane's key, with the
       load enable from the purge and fill claims, through 14 levels of logic. A hold
       cell (48 ps) sits at the register's D pin, where a short path meets the long
       one.
     - Move the hold cell from the shared D pin to the short branch. In the RTL, take
       the lane choice a cycle later, which the purge allows because a dropped parity
       error is seen again on the lane's next retry.
   * - mbist, setup at SS
     - the same path
     - The arbiter runs in MBIST as in functional mode, so the same path binds.
     - As for func.
   * - shift, setup at SS
     - ``apb_paddr[2]`` to ``u_apb_bridge.state[0]``
     - The port budget. In shift every pin has half of the 10 ns period outside, and
       4.5 ns are left. Nothing binds in shift.
     - None needed.
   * - func, shift and mbist, hold at FF
     - ``req_addr[152]`` to ``g_lane[2].u_lane_in.skid_request[48]``
     - The port budget. The input may change at the mean clock arrival (minimum input
       delay 0), while the lane 2 skid register is clocked 18 ps after the reference
       register through its root and leaf clock gates. One hold cell (23 ps) and the port
       buffer leave 12 ps (11.7 ps in mbist, whose case analysis gives another
       reference register).
     - A minimum input delay from the chip, or a hold margin of its own for the input
       ports in the repair.

Nothing in the worst paths comes from the tracker merge, the return crossbar, a macro's
clock-to-output or a clock gate's enable. The crossbar and the tracker compare were
registered before the RTL freeze, and the macros are clocked ahead of their bank
registers.

.. include:: worst_paths_excerpt.rst
