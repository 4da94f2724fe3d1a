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
   * - func, setup at SS (+42.0 ps)
     - ``u_bank_arbiter.debug_read`` to ``g_lane[3].u_lane_in.a_request[96]``
     - The stage A load of lane 3. The bank grant (here from the arbiter's debug-read flag) decides
       whether stage A moves on, and the load that follows selects the skid register
       or the port for all 116 bits of stage A. The select (``_1523_``, then two
       inverters) drives 38 loads. Two hold cells (72 ps) sit at the D pin, where a
       short path meets the long one.
     - Move the hold cells from the shared D pin to the short branch, or duplicate the
       select for each part of the register.
   * - mbist, setup at SS (+53.4 ps)
     - ``g_lane[3].u_lane_in.a_request[94]`` to ``g_lane[3].u_lane_in.a_request[96]``
     - The same select and the same two hold cells, reached from stage A's own length
       field, which decides whether the request needs a bank. In mbist the arbiter
       grants no lane, so the path from the grant drops out.
     - As for func.
   * - shift, setup at SS (+4.53 ns)
     - ``apb_paddr[2]`` to ``u_apb_bridge.state[0]``
     - The port budget, half of the 10 ns shift period outside. Nothing binds in shift.
     - None needed.
   * - func, shift and mbist, hold at FF (+10.4 ps)
     - ``scan_in[15]`` to ``u_apb_bridge.bus_addr[7]`` (SI)
     - The port budget. Chain 15 runs on ``pclk`` and its input may change at the mean
       clock arrival (minimum input delay 0). The first flop of the chain is clocked
       through a flop-level gate 10 ps after the reference register, and one hold cell
       (19 ps) with the port buffer leaves 10.4 ps.
     - A minimum input delay from the chip, or a hold margin of its own for the input
       ports in the repair.

As at 943 ps, nothing in the worst paths comes from the tracker merge, the return
crossbar, a macro's clock-to-output or a root clock gate's enable (``runs/grade_1g15.rst``
gives the root gates).

.. include:: worst_paths_excerpt_1g15.rst
