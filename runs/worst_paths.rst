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
   * - func, setup at SS (+23.3 ps)
     - ``req_valid[2]`` to ``g_lane[2].u_lane_in.a_request[73]``
     - The port budget and hold cells on the same path. The input comes 425 ps after the
       mean clock arrival (308 ps, at the reference register), and lane 2's request
       register is clocked 46 ps earlier, on the shallow lane tree. Seven cells of lane
       logic, with one buffer that drives 38 loads (65 ps), sit beside four hold cells
       (139 ps) that repair added for the port's minimum input delay of 0 on its short
       branches.
     - A minimum input delay from the chip, which takes the hold cells off; or hold
       cells placed on the short branches only.
   * - mbist, setup at SS (+24.5 ps)
     - the same path
     - As for func; the reference register of mbist's case analysis differs by 1 ps.
     - As for func.
   * - shift, setup at SS
     - the same path
     - The port budget. In shift every pin has half of the 10 ns period outside, and
       4.5 ns are left. Nothing binds in shift.
     - None needed.
   * - func and shift, hold at FF (+10.9 ps)
     - ``u_miss_unit.slot_payload[34]`` to ``u_miss_unit.order[10]`` (SI)
     - A scan step with no cell between the two flops. The SI pin keeps its hold check in
       every mode. The capture flop is clocked 29 ps later than the launch flop, through
       another leaf and flop-level gate of the miss unit's tree, and repair stops at its
       hold margin of 10 ps.
     - A larger hold margin in repair, or the scan order within the miss unit by clock
       as well as by leaf.
   * - mbist, hold at FF (+11.4 ps)
     - ``apb_pwdata[0]`` to ``u_apb_bridge.bus_wdata[0]``
     - The APB port budget, with a minimum input delay of 0 at the mean pclk arrival. A
       port buffer and one hold cell (16 ps) leave 11 ps.
     - A minimum input delay from the chip.

Nothing in the worst paths comes from the tracker merge, the return crossbar, a macro's
clock-to-output or a clock gate's enable. The tracker compare on the fill path was
moved a stage ahead of the write before the RTL freeze (``runs/tracker_depth.rst``), the
lane compares and their merge stay in one cycle as the specification requires, and the
macros are clocked ahead of their bank registers.

.. include:: worst_paths_excerpt.rst
