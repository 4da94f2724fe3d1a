Worst paths, 1.15 GHz grade
===========================

The worst setup path of each mode at SS and the worst hold path at FF of the 1.15 GHz
grade, from the whole sign-off run named in ``worst_paths_excerpt_1g15.rst``
(``make worst-paths GRADE=1g15``, which reads ``build/1g15/signoff/full/timing``).

.. list-table::
   :header-rows: 1

   * - Mode and check
     - Path
     - What limits it
     - Next for margin
   * - func, setup at SS (+24.4 ps)
     - ``walk_fill_data[63]`` to ``u_miss_unit.held_key[7]``
     - The walker port budget (470 ps after the mean clock arrival) and an early capture
       clock. The held key register is clocked at 276 ps, 31 ps before the mean arrival
       (307 ps at the reference register), behind the datapath gate, the miss unit's
       gate and a flop-level gate.
       The fill data bit drives 26 loads through one inverter and one buffer (84 ps),
       then an AO32 and one hold cell (64 ps) at the D pin.
     - A minimum input delay from the chip, which takes the hold cell off; or the fill
       data registered once before its fan-out.
   * - mbist, setup at SS (+23.6 ps)
     - the same path
     - As for func; mbist's reference register differs by 1 ps.
     - As for func.
   * - shift, setup at SS (+4.47 ns)
     - ``apb_paddr[2]`` to ``u_apb_bridge.request_q``
     - The port budget, half of the 10 ns shift period outside. Nothing binds in shift.
     - None needed.
   * - func, shift and mbist, hold at FF (+10.2 ps)
     - ``scan_in[15]`` to ``u_apb_bridge.bus_addr[10]`` (SI)
     - The port budget. Chain 15 runs on ``pclk`` and its input may change at the mean
       clock arrival (minimum input delay 0). The head of the chain is clocked through a
       flop-level gate 8 ps after the reference register, and one hold cell (19 ps)
       with the port buffer leaves 10.2 ps.
     - A minimum input delay from the chip, or a hold margin of its own for the input
       ports in the repair.

As at 943 ps, nothing in the worst paths comes from the tracker merge, the return
crossbar, a macro's clock-to-output or a root clock gate's enable (``runs/grade_1g15.rst``
gives the root gates).

.. include:: worst_paths_excerpt_1g15.rst
