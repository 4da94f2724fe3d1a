Flow checks on bad inputs
=========================

The layout flow stops on its own checks: constraints that match nothing, unconstrained
endpoints before and after the tree, illegal macros, unconnected supply pins, flops
without a scan twin, and the hand-off views' read-back. ``make flow-check-probes``
(``tests/probes/flow_checks.mk``) runs each check twice, on the databases of the last
flow run in ``build/flow`` (``build/1g15/flow`` with ``GRADE=1g15``) and on a copy with one fault put in, and fails unless the
check passes on the first and stops with its message on the second. It reads a
routed layout, so it runs outside CI.

Run on ac86880, after the flow scripts moved their shared procs into ``flow/common.tcl``,
for each grade with the databases in ``build/`` whose DEFs are byte for byte those of
runs rel11f-106 and rel11f-1g15 (``make -j2 flow-check-probes``, then the same with
``GRADE=1g15``; 145 s for both on 4 threads a run, beside a whole sign-off run). The same
ten probes had also failed as expected on e74c2a0, before that change. Both grades gave
the same ten lines::

    setup.tcl: failed on an SDC naming the missing port apb_pstrb as expected
    setup_scenes.tcl: failed on a memory test mode SDC naming the missing port apb_pstrb as expected
    check_timing.tcl: failed on an SDC without the request lane input delays as expected
    cts.tcl: failed on an SDC naming a missing gate once the tree is built as expected
    check_macros.tcl: failed on 3_place.odb with one macro turned to R180 as expected
    check_supply.tcl: failed on 2_1_gpl.odb with one VDD pin off its net as expected
    check_supply.tcl: failed on 2_1_gpl.odb with one VDD strap on M7 without vias as expected
    scan_swap.tcl: failed on 1_floorplan.odb with one negative-edge flop as expected
    check_endpoints.tcl: failed on an SDC without the verdict output delays as expected
    read_views.py: failed on an SS Liberty view without pin apb_irq as expected

The first run, on 14afbf6 for the 1.06 GHz grade, had the seven probes without the
``setup_scenes.tcl``, ``cts.tcl`` and grid probes, and all seven failed as expected.

.. list-table::
   :header-rows: 1

   * - Check
     - Fault
     - Stop message
   * - ``flow/setup.tcl``
     - ``set_input_delay`` on ``apb_pstrb*``, a port the block does not have
     - ``1 constraint messages about objects that match nothing``
   * - ``flow/setup_scenes.tcl``
     - the same line in the memory test mode's SDC only, at the clock tree repair's start
     - ``constraints of mode mbist match nothing in ...sohag_acu_mbist.sdc``
   * - ``flow/cts.tcl``
     - a line read only once the tree is built, naming the clock pin of a gate that does
       not exist
     - ``constraints match nothing after the clock tree``
   * - ``flow/check_timing.tcl``
     - the input delays of the request lanes removed, at global placement
     - ``464 endpoints are unconstrained``
   * - ``flow/check_endpoints.tcl``
     - the output delays of the verdicts removed, after the tree
     - ``48 endpoints are unconstrained: {verdict_data[0]} ...``
   * - ``flow/check_macros.tcl``
     - the first page macro turned to R180 on its own corner
     - ``illegal macros: ... u_page_way0.u_macro is turned to R180``
   * - ``flow/check_supply.tcl``
     - the VDD pin of a scan enable buffer disconnected, with the stored connection
       rules cleared
     - ``1 supply pins are unconnected: scan_en_buffer_0/VDD``
   * - ``flow/check_supply.tcl``, grid half
     - the vias between the westmost VDD strap on M7 and the straps on M6 and M8 removed
       (104 cuts)
     - the router's ``Check connectivity failed on VDD``, after
       ``Unconnected shape on net VDD`` at the strap
   * - ``flow/scan_swap.tcl``
     - one flop swapped to the negative-edge ``DFFLQNx1``
     - ``1 flops have no scan twin``
   * - ``tests/handoff/read_views.py``
     - pin ``apb_irq`` cut from the SS Liberty view
     - ``liberty ss pins FAIL``

What the probes leave out:

* A supply pin that is only disconnected is not a fault for the supply check, because
  it applies the stored connection rules first and so reconnects the pin. The probe
  clears the rules as well.
* The grid half of the supply check stops the flow by the router's own error, not by a
  ``FLOW FAILED`` line of the project's. It was made to fail only in the form that runs
  before detailed placement, which leaves the cells' rails out; the form after the tree,
  with the cells on their rails, was not probed.
* The unmatched-constraint probes each put in one kind of line (an input delay, a
  propagated clock); other commands that name missing objects were not tried.
