Static IR drop
==============

Run full1 failed the drop limit of 2.4% per rail (3% at 1.25 times the full_load
power, with 3.0 mW per 256x64 macro and 1.8 mW per 256x32 macro added)::

    fail drop/VDD: 3.3243 % (at most 2.4), 20.9 mV at g_bank[3].u_bank_request.u_qp.u_macro (207.598, 23.328)
    fail drop/VSS: 2.5237 % (at most 2.4), 15.9 mV at g_bank[0].u_bank_request.u_page_way1.u_macro (57.284, 22.944)

We rebuilt the resistor network from the sign-off run's VDD segment file and split the
worst drop by layer. The QP macro at the east end had one VDD strap on M5 above it, and
the nearest VDD strap on M7 was 4.5 um away, so its 7.7 mA ran along M6 into that one
strap (M6 5.6 mV, M5 1.9 mV, vias 3.6 mV). The top mesh, 1.6 um straps at a 6.25 um pair
pitch, gave each rail 1.57 ohm a square and took 8.8 mV more. On VSS the mesh was most
of the drop. M4 and the M8 to M9 vias were ruled out (0.5 mV).

Fix (7255d8b, 9213edc):

* a macro grid with M5 and M7 straps of its own over every macro at a 2.16 um pair
  pitch, each M7 strap over an M5 strap, with M6 to M7 and M7 to M8 vias, so the macro
  current drops through short stacks;
* M8 and M9 straps of 0.44 um at 1 um pairs. Straps under 0.5 um need only 0.04 um of
  spacing, against 0.5 um beside wider ones, so many narrow straps carry more metal.
  Each rail now has 0.91 ohm a square, and a 15 um pad covers 15 straps of its rail;
* feed points moved onto the nearest M8 strap of their rail, since the solver holds a
  source only at a node of the grid.

.. list-table::
   :header-rows: 1

   * - Build
     - VDD drop
     - VSS drop
     - Overflow (first / final)
     - Router violations
     - Setup / hold (flow, ps)
   * - full1 (b759ef9)
     - 3.32%, 20.9 mV
     - 2.52%, 15.9 mV
     - 1195 / 0
     - 0
     - +13.6 / +10.9
   * - trial build (7255d8b grid)
     - 1.52%, 9.56 mV
     - 1.20%, 7.54 mV
     - 1536 / 0
     - 0
     - +22.8 / +14.8

The trial build ran power, ir, grid, routing, drc, lvs, macros and placement of the
sign-off command, all passing. Its DRC deck ran on two draws of 62 of 308 windows. The
new via stacks under the narrow M8 straps add about 20,700 markers in rules that stock
blocks also break and the command does not judge. The drop rests on the macros'
typical-only Liberty and the added macro powers, so it is an estimate. The whole run on
the frozen design is in the run table.

Drop map of the signed-off layouts
----------------------------------

``make ir-map`` draws the drop at every supply pin of the last whole sign-off run
(``scripts/ir_map.py`` reads the command's ``ir/VDD.voltage.csv`` and ``VSS.voltage.csv``),
VDD on the left and VSS on the right, on one colour scale from white (0 mV) to dark red
(the worst pin of either rail). Blue marks the bump feed points on M9. Each macro has a
single supply point in the command's model and is drawn as a 5 um square at it. The
pictures below are from runs rel11d-106 and rel11d-1g15 on 40dad95.

.. image:: ir_map.png

.. list-table::
   :header-rows: 1

   * - Grade
     - VDD worst
     - VSS worst
     - Where
   * - 1.06 GHz
     - 9.56 mV (1.52%)
     - 7.53 mV (1.20%)
     - QP macro of bank 0 (6.3, 23.3), page macro of bank 0 way 1 (57.3, 22.9)
   * - 1.15 GHz
     - 10.36 mV (1.64%)
     - 8.17 mV (1.30%)
     - the same macros

The macros along the south edge draw most of the current. On the bump row over them the
VDD feed points stand at x = 57 and 157 um, so the VDD macros furthest from them, at the
west and east ends, drop most. The VSS feed points of that row stand at x = 7, 107 and
207 um, and the worst VSS macro lies midway between the first two. The logic drops least
under each feed point and most along the north edge, where the lane logic sits between
the top bump row (y = 117 um) and the die edge. Both rails stay well inside the 2.4%
limit, which answers the review's case of the north strip without pads (finding 13 in
``doc/design_review.rst``).
