Floorplan, pins and power grid
==============================

Sohag-ACU is one flat block. Requests enter at the north edge, flow south to the twelve
SRAM macros in a row along the south edge, and their verdicts return north. The floorplan
follows that data flow. All sizes below are in micrometres and come from the flow's own
reports (``build/flow/reports/floorplan.txt``) for the netlist of the current synthesis.

Outline
-------

The die was sized from the measured area of the netlist, so that standard cells, taps
and macros fill 53% of the core, with the die at 1.6:1. Flops are counted at the size of
the scan flop that replaces them in the next stage. At RTL freeze (c5e089d) the core was
fixed at the size this gave, and ``FLOOR_CORE_WIDTH`` and ``FLOOR_CORE_HEIGHT`` in
``flow/config.mk`` now hold it, so the bump feed points stay where they are.

.. list-table::
   :header-rows: 1

   * - Item
     - Value at freeze
   * - Standard cells (flops at scan size)
     - 7,315 um2
   * - Taps
     - 56 um2
   * - Macros (8 x 702.2 + 4 x 351.1)
     - 7,022 um2
   * - Core
     - 209.736 x 129.600 um
   * - Die
     - 214.056 x 133.920 um (1.598:1)
   * - Utilisation of the floorplan
     - 52.95%

The core margin is 2.16 on every side. It is eight rows (8 x 0.27) and forty sites
(40 x 0.054), and it is also a multiple of the M4 track pitch (0.048), so a macro placed on
the core's south edge has its M4 pins on tracks. The core width is rounded to whole sites and
its height to whole rows, which is why the aspect ratio is 1.598 and not exactly 1.6.

Macro row
---------

The twelve macros stand on the south core edge, unrotated, in six facing pairs. In each
pair the west macro is mirrored about the y axis (DEF orientation FN) so that its pins,
which are on the left edge of the LEF view, face the pins of the east macro across one
shared pin channel. From west to east the pairs are:

#. QP banks 0 and 1 (``fakeram7_256x32``)
#. page bank 0, ways 0 and 1 (``fakeram_256x64``)
#. page bank 1, ways 0 and 1
#. page bank 2, ways 0 and 1
#. page bank 3, ways 0 and 1
#. QP banks 2 and 3

The flow finds the macros by master name and groups the two ways of a page bank by their
common parent instance, so the order does not depend on how synthesis numbers them.

The row width is derived as follows:

* The macros take 8 x 16.72 + 4 x 8.36 = 167.2, or 167.4 once each start is put on the
  site grid.
* Pairs stand back to back with a 1.08 gap (20 sites). The macros have no pins on those
  sides, so the gap only keeps their obstructions apart.
* The rest of the core width goes to the six pin channels: (201.474 - 167.4 - 5 x 1.08) / 6,
  rounded down to whole sites, gives 4.752 (4.762 from one macro edge to the other). The
  rounding remainder goes to the middle gap, so the row ends flush with both core edges.

Macros flush with the core edges leave no short rows beside them. A channel between two
64-bit macros carries 2 x 139 pins. It has about 99 M5 tracks, 132 M3 tracks and 74 M7
tracks, less the power straps, so the channels are the first place to look at when
global routing is run.

Keep-outs and taps
------------------

Every channel and back-to-back gap is a hard placement blockage over the full macro height,
and a band of 2.16 (eight rows) above the macro row keeps cells off the macros' top edge.
Rows are cut in the same places, so no cell can be legalised into a keep-out.

Taps (``TAPCELL_ASAP7_75t_L``, also used as end caps) are placed at a distance of 25 in a
checkerboard, against the 30 um rule of the kit. The rows above the keep-out band run the
full core width, and no row segment is left beside a macro, so no short row lacks a tap.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Span
     - Layer
     - Pitch
   * - north
     - per lane: ``req_valid``, ``req_ready``, ``req_addr``, ``req_td_id``, ``req_qpn``,
       ``req_length``, ``req_write``, ``req_tag``, ``verdict_valid``, ``verdict_data``
       (128 pins)
     - one quarter of the core width per lane, lane 0 at the west end
     - M5
     - 0.39
   * - south
     - ``walk_*`` (132 pins)
     - east half of the core width, over the macro row
     - M5 and M7, alternating
     - 0.76
   * - east
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` (34 pins), then ``pclk``,
       ``presetn``, ``apb_*`` (84 pins) above them
     - from the top of the keep-out band (46.32) to the top of the core
     - M4
     - 0.68
   * - west
     - ``clk``, ``rst_n``
     - middle of the logic area
     - M4
     -

Within a lane the pins follow the order above and rise by bit, with each bus flattened
by lane as ``doc/interface.rst`` (Ports) describes. The walker pins sit above the
east macros and run north over them on M5 and M7, which the macros leave free. The east
pins stay above the macro row because the macros block M4.

Power grid
----------

The grid runs from the cell rails on M1 and M2 up to a mesh on M8 and M9, which takes the
bumps. Over each macro, M5 and M7 have denser straps of their own.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch of a VDD and VSS pair
     - Role
   * - M1, M2
     - horizontal
     - 0.018
     - row pitch
     - cell rails
   * - M5
     - vertical
     - 0.12
     - 5.4
     - rails to M6, outside the macros
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - crosses the macros too
   * - M7
     - vertical
     - 0.544
     - 12.5
     - between M6 and M8, outside the macros
   * - M5 over a macro
     - vertical
     - 0.12
     - 2.16
     - onto the macro's M4 supply bars
   * - M7 over a macro
     - vertical
     - 0.288
     - 2.16
     - above each M5 strap of the macro, between M6 and M8
   * - M8
     - horizontal
     - 0.44
     - 1.0
     - power only
   * - M9
     - vertical
     - 0.44
     - 1.0
     - power only, fed by the bumps

The macros draw most of the current, about four fifths of the sign-off power at full
load once the specification's power for each active macro is added (``doc/plan.rst``,
Budgets, and ``doc/integration.rst``, Power). Their supplies are M4 bars across their
full width, VDD and VSS in turn every 0.384. With the core straps alone, the worst
256x32 macro had a single VDD strap on M5 above it, and the nearest VDD strap on M7
stood 4.5 away, so its whole current ran along M6 and into that one M5 strap. The macro
grid therefore replaces the core straps on M5 and M7 over each macro by its own at a
pair pitch of 2.16, with every M7 strap above an M5 strap. A 256x64 macro has 7 M5
straps of VDD and 8 of VSS (a 256x32 macro 3 and 4), each with a via onto every bar of
its rail, and the current rises to M8 through via stacks wherever the M6 straps cross.

Vias between M6 and M7 use a cut pitch of 0.34 by 0.08, in both grids, and those between
M8 and M9 a cut pitch of 0.114, because the default arrays break the V6 and V8 spacing
rules of the kit's deck. M8 and M9 have no resistance in the platform, so the flow gives
them 8.4e-3 and 8.9e-3 with ``set_layer_rc``.

Bumps and feed points
---------------------

The bump grid, its rails and the pads are set in ``doc/plan.rst`` (Floorplan). Each bump
column alternates rails, so the straps under a column must hold both rails. Some macros
lie 45 to 50 from the nearest bump of a rail, so most of the drop is spent spreading the
current through M8 and M9.

The M8 and M9 pitch is derived from that:

* The pair pitch P must divide the bump pitch, so that every column and row sees the same
  straps: P = 50 / n.
* The technology LEF wants 0.5 of spacing beside a strap 0.5 or wider (1.0 beside one of
  1.0 or wider), but only 0.04 beside a narrower one. Narrow straps therefore fill the
  layer best. At a width of 0.44 and a spacing of 0.06, each rail has 44% of the layer,
  against 26% for straps of 1.6 at P = 6.25, and 33% for the widest M8 that the kit
  allows (2.0 at a spacing of 1.0).
* M9 reads 0.4 ohm a square in sign-off, so the mesh has 0.91 ohm a square for each rail
  in each direction, against 1.57 with straps of 1.6.
* We take n = 50 (P = 1.0), with each pair centred on the bump column (VDD at xc - 0.25,
  VSS at xc + 0.25, repeated every 1.0). A whole pad covers 15 straps of each rail.

M8 uses the same pitch centred on the bump rows. Both layers run out to the die edge, so
that pads hanging over the edge still reach straps of both rails.

On the present die (214.056 x 133.920) 15 bumps reach the die (five columns, three rows),
7 on VDD and 8 on VSS. The flow writes their feed points to
``build/flow/power_sources.toml`` as ``sources.VDD`` and ``sources.VSS`` lists of
(layer, x, y), for the ``[power]`` table of the sign-off configuration, which must be
copied again whenever the die or the grid changes. A pad feeds each M9 strap of its rail
whose centre lies under it, at points no more than 5 apart along the strap (4 points on a
whole pad). Each point is moved onto the nearest M8 strap of the same rail, because the
solver holds a source only where it covers a node of the grid, and M9 has nodes only
where it crosses M8. That gives 408 feed points on VDD and 456 on VSS. The grid has no
block pins, so the feed points are its only sources.

Static drop
-----------

Sign-off's static drop at full-load power, with the bumps as ideal supplies, is given
below for run rel11d-106 (``runs/ir_drop.rst``). The macro power rests on the macros'
Liberty and the added figures, so these are estimates.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Where
   * - VDD
     - 1.52% (9.6 mV)
     - 256x32 macro of QP bank 0, at the west end of the row
   * - VSS
     - 1.20% (7.5 mV)
     - page bank 0, way 1, under the VDD bump at x = 57

The worst points are the macros farthest from a bump of their rail. At the VDD one, M8 and
M9 take 6.6 mV and the macro's stack from M7 down to its supply bars 2.9 mV. With the
core straps alone and straps of 1.6 on M8 and M9 (run full1), the worst drop was 3.32% on
VDD and 2.52% on VSS. Of the 20.9 mV at the worst VDD macro, M6 alone took 5.6 mV and M8
and M9 8.8 mV.

Scan
----

Every flop becomes an ``SDFH`` scan flop of the same drive and threshold voltage, except
the stages of ``acu_sync`` and ``acu_reset_sync``, which are found by instance name
(``*u_sync_*.*``, ``u_core_reset.*``, ``u_apb_reset.*``). The swap keeps each flop's name
and ties scan enable and scan data low until global placement.

After global placement the scan flops are taken band by band (10.8 high) from the south,
west to east and back, and cut into 15 chains of equal length on ``clk``. The flops on
``pclk`` form chain 15. Scan enable reaches the flops through one buffer per chain and one
buffer per 24 neighbouring flops. Synchronisers hold no scan flop, so no chain can end on
a synchroniser's first stage.

Once the clock tree is built, each chain is stitched again in a new order
(``flow/scan_order.tcl``). The chain keeps its flops and its ports, but takes them leaf
net by leaf net, the leaf with the latest clock first, and by nearest neighbour within a
leaf. A shift step then never lands on a later clock than the one it leaves, which by
location alone it did at up to 52 ps of skew, and each such step needed hold cells in
shift. The new order costs about 22 mm of scan wire over the 15 core chains.

Both ends of a chain are port registers, since the scan input times the head's SI pin
and the scan output times the tail's Q in every mode, so both count in the port register
skew (5% of the period). Both are taken from the chain's earliest leaf, which lies
nearest the lane trees that hold most port registers: the tail ends the order there, and
the head is the flop of that leaf nearest the chain's old head (of the next earliest
leaf where the earliest has one flop). The step from the head onto the latest leaf is
then the one step onto a later clock in each chain. Before this, the head stood on the
latest leaf, up to 50 ps above the mean clock of the port registers
(``runs/log_priority.rst``). The report ``build/flow/reports/scan_order.txt`` gives
each chain's wire and worst step before and after and the clock of its head and tail.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Scan flops
     - 9,902
   * - Synchroniser flops left out
     - 14
   * - Chains 0 to 14 (``clk``)
     - 654 or 655 flops each
   * - Chain 15 (``pclk``)
     - 82 flops

Flow
----

``make floorplan`` builds the floorplan, the scan swap and the power grid, ``make place``
runs on through global placement, scan stitching, electrical repair and detailed
placement, and ``make ci-flow`` stops after global placement and runs
``scripts/check_floorplan.py`` on its DEF. Every stage writes a database and a DEF under
``build/flow``. Global placement and placement also write netlists (``2_1_gpl.v``,
``3_place.v``) for the equivalence check, and ``make place-image`` draws
``build/flow/place.png`` from the placed DEF.

The flow stops with an error on any of these:

* a constraint whose objects match nothing
* an unconstrained endpoint, after scan stitching and after placement
* a macro that is not fixed, turned, outside the core, off the site grid or overlapping
  another macro
* a supply pin off VDD or VSS, or a supply net with disconnected shapes
* a flop outside the synchronisers that has no scan twin

``scripts/check_floorplan.py`` holds the placed DEF to the targets of this note:
utilisation within 2.5 points of 53%, no cell centre in a keep-out, each port group on its
edge and the lanes in order, macro orientation and pairing, 16 chains traced through the
netlist with the core chains within one flop of each other, and signal layers up to M7.
It does not check the clock of each chain, which the stitching step checks.

Results at placement
--------------------

From ``make place`` at SS (0.63 V, 100 C) with the functional constraints, ideal clocks
and placement parasitics, in runs rel11d-106 and rel11d-1g15 on 40dad95
(``build/flow/reports/place_summary.txt``). The macro figures rest on their single typical
view and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.06 GHz
     - 1.15 GHz
   * - Worst setup slack
     - -32.7 ps
     - +26.6 ps
   * - Total negative slack
     - -98.7 ps
     - 0
   * - Utilisation
     - 54.23%
     - 54.32%
   * - Instances (with taps and macros)
     - 49,789
     - 49,953
   * - SLVT share of cells
     - 7.77%
     - 8.71%
   * - Standard-cell leakage
     - 0.351 mW
     - 0.372 mW
   * - Macro leakage
     - 1.55 mW
     - 1.55 mW

Synthesis maps each grade for its own clock, so the 1.06 GHz netlist starts slower. Its
seven failing endpoints at placement are tracker compares into the lane checks, which
the repair after the clock tree closes. The SLVT share falls in the repairs after the
clock tree and at global route (``build/flow/reports/cts_repair.txt`` and
``global_route.txt``). The README gives both grades' setup slack and SLVT share at
sign-off.

No clock tree has been built, so hold and the latency of the root clock gates are not
judged here.
