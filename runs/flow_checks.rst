Flow checks on bad inputs
=========================

The layout flow stops on its own checks: constraints that match nothing, unconstrained
endpoints before and after the tree, illegal macros, unconnected supply pins, flops
without a scan twin, and the hand-off views' read-back. ``make flow-check-probes``
(``tests/probes/flow_checks.mk``) runs each check twice, on the databases of the last
flow run in ``build/flow`` and on a copy with one fault put in, and fails unless the
check passes on the first and stops with its own message on the second. It reads a
routed layout, so it runs outside CI.

Run on 14afbf6 with the databases of the 1.06 GHz layout, 60 s on 4 threads::

    setup.tcl: failed on an SDC naming the missing port apb_pstrb as expected
    check_timing.tcl: failed on an SDC without the request lane input delays as expected
    check_endpoints.tcl: failed on an SDC without the verdict output delays as expected
    check_macros.tcl: failed on 3_place.odb with one macro turned to R180 as expected
    check_supply.tcl: failed on 2_1_gpl.odb with one VDD pin off its net as expected
    scan_swap.tcl: failed on 1_floorplan.odb with one negative-edge flop as expected
    read_views.py: failed on an SS Liberty view without pin apb_irq as expected

.. list-table::
   :header-rows: 1

   * - Check
     - Fault
     - Stop message
   * - ``flow/setup.tcl``
     - ``set_input_delay`` on ``apb_pstrb*``, a port the block does not have
     - ``1 constraint messages about objects that match nothing``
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
   * - ``flow/scan_swap.tcl``
     - one flop swapped to the negative-edge ``DFFLQNx1``
     - ``1 flops have no scan twin``
   * - ``tests/handoff/read_views.py``
     - pin ``apb_irq`` cut from the SS Liberty view
     - ``liberty ss pins FAIL``

What the probes leave out:

* A supply pin that is only disconnected is not a fault for the supply check, because
  it applies the stored connection rules first and so reconnects the pin. The probe
  clears the rules as well. The grid half of the check (disconnected shapes) was not
  made to fail.
* The same stop for unmatched constraints is repeated in ``flow/cts.tcl`` and
  ``flow/setup_scenes.tcl``. Only the copy in ``flow/setup.tcl`` was made to fail.
* The probe was run for the 1.06 GHz grade only.
