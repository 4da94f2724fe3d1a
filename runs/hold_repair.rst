Hold repair
===========

The routed layout of the whole run on 2e98736 held 4,958 hold cells, 9.2% of its logic
cells, for a hold uncertainty of 10 ps and a repair margin of 15 ps. We broke them down
with ``make hold-report`` (``flow/hold_report.tcl``), which follows every hold cell's chain
to the timing path through its last pin and sorts it by that path's endpoint and
startpoint. The classes are taken in this order: output port, macro input, scan input
(``SI``), input port, then launch and capture under different root clock gates, else the
same gate.

Causes
------

To see why, we read the fast-corner hold paths of the database after the tree and before
any repair (``4_1_cts``), with placement parasitics, for every endpoint under the 15 ps
margin. Of 3,584 such endpoints, 2,529 were scan inputs, 959 input ports and 81 macro
inputs. Only 13 ran between registers of the same function clock.

* Scan shift. Chains were stitched by location after global placement, before the tree
  existed. A shift step then often went from one leaf net to another whose clock arrived
  later, by up to 52 ps, while a scan flop's own path from ``QN`` to the next ``SI`` is
  only its clock-to-output. Of the scan endpoints under the margin, 1,256 ran between
  branches of different root clock gates and 1,180 between different leaf gates under
  one root gate. Only 86 had launch and capture under the same leaf gate.
* Input ports. Every input has a minimum input delay of 0 from the mean clock arrival,
  so the outside is allowed to change an input at the clock edge. At FF the early
  reference arrives at 166 ps with the 5% early derate, and a lane register's late clock
  at 191 ps. With 10 ps of uncertainty and 8 ps of hold time, the port buffer's 10 ps is
  short by about 33 ps, and it takes two to three hold cells for each input bit. The
  lane registers already sit within 12 ps of the mean, and sign-off allows a port
  register no more than 5% of the period from it, so the tree cannot move them far
  enough to help.
* Macro inputs. The macros need 50 ps of hold, derated by 10%, plus the uncertainty. The
  tree clocks each macro ahead of its bank request registers (40 to 78 ps at SS) and
  hold cells cover the rest.

Fix
---

``flow/scan_order.tcl`` now stitches each chain again once the tree is built. A chain
keeps its flops, its scan input and its output buffer, and takes the flops leaf net by
leaf net, latest clock first, nearest neighbour within a leaf. After the tree, the worst
step onto a later clock in a core chain fell from between 15 and 52 ps to at most 4.1 ps, at a cost of
23 mm of scan wire (32.0 to 55.3 mm over all 16 chains, ``scan_order.txt``). Before
repair, scan endpoints under the margin fell from 2,529 to 290.

.. list-table:: Same netlist, flow figures at routing (extracted, all scenes)
   :header-rows: 1

   * - Class
     - Cells before
     - Cells after
   * - Scan shift
     - 3,464
     - 449
   * - Input ports
     - 1,216
     - 1,291
   * - Macro inputs
     - 181
     - 248
   * - Output ports
     - 20
     - 44
   * - Between root gates
     - 69
     - 99
   * - Same root gate
     - 8
     - 12
   * - Total
     - 4,958 (9.2%)
     - 2,143 (4.2%)
   * - Hold cell area
     - 405.9 um2
     - 178.7 um2
   * - Logic area
     - 8,442.3 um2
     - 8,231.9 um2
   * - Leakage at SS, all cells
     - 0.292 mW
     - 0.307 mW
   * - Worst setup, hold at routing
     - +20.0, +10.3 ps
     - +38.9, +13.6 ps

Leakage rose by 15 uW although 2,815 cells went, because setup repair after the tree
chose differently (SLVT share 1.71% before, 2.33% after). The hold cells themselves leak
5.8 and 2.7 uW at SS.

Tried and not kept
------------------

* Delay cells (``HB1xp67`` to ``HB4xp67``, freed from the weak-cell ``dont_use`` pattern
  for repair only). Hold repair then placed 1,120 cells instead of 1,620, and 1,806 in
  the routed layout instead of 2,143, but setup at routing fell from +38.9 to +23.4 ps
  and leakage rose to 0.322 mW, so the buffers stay.
* A macro clock lead of 70 ps in place of 50. Hold repair placed 1,242 cells, but hold at
  routing fell to +7.3 ps, under the ECO's 10 ps margin, and the ECO round added 779
  more, 2,528 in all.

What was not done
-----------------

The input-port class stays, since it follows from the interface's zero hold budget. The
figures above are the flow's own, with its extraction. The sign-off figures of the
layout with the new order are in ``runs/closure_signoff.rst``.
