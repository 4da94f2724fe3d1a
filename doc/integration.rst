Integration notes
=================

Sohag-ACU is one hard block with one instance in the NIC, placed between the four DMA
engines and the host interface. These notes give what the chip team needs to place,
connect, time and power it. The behaviour at the ports and the registers is specified in
``doc/interface.rst``, and the design behind it in ``doc/plan.rst``.

Ports and budgets
-----------------

The ports are grouped below by edge and clock. The budget of each group, which is the
part of the cycle that the logic outside the block may use, is derived in
``doc/plan.rst`` (Budgets) together with what it leaves inside the block and the hold
budget of every port. The shift budget of the scan ports is in the same document (Test
mode and scan). Lane buses are flattened as ``doc/interface.rst`` (Ports) describes.
The README gives the number of hold cells that the block spends on its inputs. Delays
count from the mean clock arrival at the block's registers (``doc/constraints.rst``,
Port budgets), so a top timed from the block's Liberty view must be held to these
budgets rather than to the view's own arcs.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Clock
   * - North
     - ``req_valid[3:0]``, ``req_addr[207:0]``, ``req_td_id[63:0]``, ``req_qpn[95:0]``,
       ``req_length[51:0]``, ``req_write[3:0]``, ``req_tag[31:0]``
     - ``clk``
   * - North
     - ``req_ready[3:0]``, ``verdict_valid[3:0]``, ``verdict_data[43:0]``
     - ``clk``
   * - South
     - ``walk_req_valid``, ``walk_req_ready``, ``walk_req_data[63:0]``,
       ``walk_fill_valid``, ``walk_fill_ready``, ``walk_fill_data[63:0]``
     - ``clk``
   * - East
     - ``pclk``, ``presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``,
       ``apb_pslverr``, ``apb_irq``
     - ``pclk``
   * - East
     - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk``, ``pclk`` in shift
   * - West
     - ``clk``, ``rst_n``
     -

``req_ready`` is driven by a register and never depends on ``req_valid`` in the same
cycle. ``req_valid`` also feeds its lane's root clock gate, and it starts the block's worst
setup path in both grades, so its input delay must not grow. Verdicts have no
back-pressure, and the DMA engine must take a verdict in the cycle it is valid.

Pins
----

The pins were fixed at RTL freeze. The tables below are generated from the final layout
by ``make integration-tables``, which reads its DEF and netlist and stops with an error
if a port has no pin. A position is the pin centre in micrometres from the south-west
corner of the block, along x on the north and south edges and along y on the east and
west edges. A bus runs from its lowest bit to its highest, and its pitch is the mean
step. Pins sit on routing tracks, so a single step can differ from the mean by up to
0.06 um. The exact pin shapes are in the abstract LEF.

North edge, one quarter of the width per lane with lane 0 at the west end:

.. include:: integration_tables.rst
   :start-after: .. START pins north
   :end-before: .. END pins north

South edge, on the east half because the table walker is across the die. The pins
alternate between M5 and M7, which run north over the macros:

.. include:: integration_tables.rst
   :start-after: .. START pins south
   :end-before: .. END pins south

East edge, above the macro row because the macros block M4:

.. include:: integration_tables.rst
   :start-after: .. START pins east
   :end-before: .. END pins east

West edge:

.. include:: integration_tables.rst
   :start-after: .. START pins west
   :end-before: .. END pins west

Clocks and resets
-----------------

========  ===============================  ==========================================
Clock     Period                           Relation
========  ===============================  ==========================================
``clk``   943 ps, 10 ns in scan shift      enters on the west edge, gated inside
``pclk``  10 ns                            asynchronous to ``clk``
========  ===============================  ==========================================

Both resets are active low, asserted asynchronously at the pin and released through a
synchroniser inside, so the chip may drive them from any domain. ``rst_n`` resets the
core and ``presetn`` the APB side. The minimum length of each reset, and the clocks that
must run during it, are given in ``doc/interface.rst`` (Resets).

The block relies on these rules at the chip level:

* The four DMA engines and the table walker share the core reset ``rst_n``. A core reset
  loses every request whose verdict has not left, and a fill requested before the reset
  must never arrive after it. A DMA engine that cannot share it must drop its
  outstanding requests whenever ``rst_n`` is asserted.
* The walker answers every request with exactly one fill. A lock is acknowledged and
  MBIST starts only after every busy miss slot has its fill.
* Firmware locks again every page and QP still in transition when it sees
  ``STATUS.RESET_FLAG`` or ``BRIDGE_STATUS.CORE_RESET_SEEN`` set, because a core reset
  clears the tracker. The lanes answer retry until firmware then sets ``CTRL.ENABLE``.
* A DMA engine that gets a retry for a missed request issues that request again before
  other requests on the same lane, because replacement protection promises progress only
  to such an engine (``doc/interface.rst``, Replacement protection).

Test
----

===========  =============  ===========  ==============================
Mode         ``test_mode``  ``scan_en``  Clocks
===========  =============  ===========  ==============================
Functional   0              0            ``clk`` 943 ps, ``pclk`` 10 ns
Scan shift   1              1            both at 10 ns
===========  =============  ===========  ==============================

In functional use ``test_mode`` and ``scan_en`` must be held low, and ``scan_in`` is
ignored. There are 16 chains, from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 14 are
on ``clk`` and chain 15 on ``pclk``. The chains are stitched after placement, so their
lengths below come from the final netlist, traced from each ``scan_in`` pin to its
``scan_out`` pin. The scan flop has an inverting output, so a chain with an odd number
of flops and inverters returns its data inverted. In release 1.2 the ECO adds one flop to
each of chains 3 and 6 in both grades, so those two chains now hold 655 flops and return
their data inverted at ``scan_out``.

.. include:: integration_tables.rst
   :start-after: .. START chains
   :end-before: .. END chains

Leaving test mode resets both domains and starts the initialisation pass, during which
``req_ready`` stays low (``doc/interface.rst``, MBIST and initialisation). MBIST is not a
pin mode. It is started and read over APB.

Supply and bumps
----------------

The block has one supply, VDD at 0.7 V nominal and 0.63 V at the slow corner, with VSS.
It is fed from above only and has no supply pins on its edges. Supply enters from the
bump grid of ``doc/plan.rst`` (Floorplan), whose bump at (i, j) is centred at
(107.028 + 50i, 66.960 + 50j). The 15 bumps that reach the die are listed below in block
coordinates, with the number of feed points that the power grid stage gives each of
them. The pads of the west and east columns hang 0.472 um over the die edge. The chip
bump array must land on these centres, otherwise the grid and its IR-drop result no
longer hold.

.. include:: integration_tables.rst
   :start-after: .. START bumps
   :end-before: .. END bumps

The pads land on the top of the grid:

* M9 runs vertically and M8 horizontally, both with the strap width and pair pitch of
  ``doc/floorplan.rst`` (Power grid).
* On M9 each pair is centred on a bump column, with VDD 0.25 um west of it. On M8 each
  pair is centred on a bump row, with VDD 0.25 um south of it.
* Both layers carry power only and run out to the die edge, so the abstract LEF shows
  them as VDD and VSS pin shapes across the whole block.

The block's static IR-drop limit, and the figure that sign-off checks for it at full-load
power with the bumps as ideal supplies, are derived in ``doc/plan.rst`` (Budgets). It is
the block's share of the drop. The drop in the bumps and above them adds to it and must
fit in the share of the chip.

Power
-----

Power is taken at SS (0.63 V, 100 C) from the testbench runs ``idle``, ``one_lane`` and
``full_load`` on the final netlist with the sign-off run's extracted parasitics, each at
its grade's clock (``make own-checks``, runs rel11c-106 and rel11c-1g15 on 511729c). The
ratio is the standard-cell power of a run over that of ``full_load``. The limits on the
ratios, on macro chip enables in idle cycles and on standard-cell leakage are those of
``doc/plan.rst`` (Power and Budgets). The power of each run, its ratio and the macro
estimate are in the power table of the README, and the check's result lines are in
``runs/release_1_1.rst``. Leakage is 0.42 to 0.43 mW of the standard-cell power in every
run at 943 ps, and 0.42 to 0.44 mW at 870 ps.

The macro column of that table takes the specification's power for each active macro
(``doc/plan.rst``, Budgets) at the grade's clock, and the chip-enable rate that the bench
measures: all twelve in every cycle under full load, the two page macros of one bank and
one QP macro with one lane, and none when idle. The macros' own Liberty view gives
35.8 mW (38.6 mW at 870 ps) in both loaded runs and 1.5 mW idle whatever their activity,
so it is left out of the table. The sign-off command's power figure under full load
(84.4 mW, and 91.6 mW at 870 ps) adds both.

Estimates
---------

The SRAM macros come with a typical view only, and their power with an abstract model.
These figures rest on them and are estimates:

* macro power in every run, taken from the specification's power for each active
  macro, and the macro and total columns of the README's power table
* the static IR drop, which is computed from that power
* timing through the macros at every corner, in sign-off and in the Liberty views,
  where the single typical view takes the derate of ``doc/constraints.rst`` (Clocks and
  margins)
* macro leakage

Hand-off views
--------------

``make handoff`` builds every view from the checkout into ``build/handoff``. None of
them is committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``sohag_acu.gds``
     - the routed block
   * - LEF
     - ``sohag_acu.lef``
     - abstract with pins, obstructions and the supply straps
   * - Liberty
     - ``sohag_acu_ss.lib``, ``sohag_acu_tt.lib``, ``sohag_acu_ff.lib``
     - timing model of the block at SS, TT and FF
   * - Netlist
     - ``sohag_acu.v``
     - final Verilog netlist with scan stitched, without taps and fill
   * - SPEF
     - ``sohag_acu_ss.spef``, ``sohag_acu_tt.spef``, ``sohag_acu_ff.spef``
     - extracted parasitics of the final layout, one file per corner
   * - SDC
     - one file each for ``func``, ``shift`` and ``mbist``
     - the constraints of one mode with every value written out, sourcing no other file
   * - Manifest
     - one file
     - the commit the views were built from, the checksum of each file and the sign-off
       run they belong to

The Liberty views are written from the functional constraints. Pin positions, bumps and
chain lengths in these notes come from the same layout, and ``make integration-tables``
writes them again after the final run.

Both grades are signed off at release 1.1 (the README names the commit and the runs). The
views handed off are the ones that ``make signoff`` builds from that commit, and
``make handoff-check`` reads them back as described in ``runs/handoff_views.rst``.

The product is release 1.3, the second ECO of each grade (``doc/plan.rst``, Releases 1.2
and 1.3), built by make on that grade's routed database of release 1.2, which is itself an
ECO on release 1.1. ``make eco2-signoff`` builds its views into ``build/eco2/handoff``,
and with ``GRADE=1g15`` into ``build/1g15/eco2/handoff``, with the same file names as
above (``make eco-signoff`` does the same for release 1.2 in ``build/eco``). Both ECOs
keep the ports, pins, outline and placement of release 1.1, so the pin and bump tables
above still hold. The SDCs of release 1.3 leave the BIST select free in func and mbist
(``doc/constraints.rst``, Modes), so both modes have the same constraints.

1.15 GHz grade
--------------

A 1.15 GHz grade of the block runs ``clk`` at 870 ps. It has the same ports, pins, bumps,
outline, macro row and chain lengths, and the same port budgets in picoseconds, so it
drops into the same place. The logic inside a budget shrinks by the 73 ps that the period
loses, as ``doc/plan.rst`` (Budgets) derives. The reset and crossing bounds follow the
period (``doc/constraints.rst``, Speed grades).

``make handoff GRADE=1g15`` builds the grade's views into ``build/1g15/handoff``, with the
same file names as above. Its layout differs from the 1.06 GHz one cell by cell, because
synthesis maps for 870 ps, so the two grades' netlists, SPEF and Liberty views are not
interchangeable. The grade's power, on its routed netlist at 870 ps with the same bench
runs, is in the README's power table. The grade is signed off beside the 1.06 GHz grade,
and ``runs/grade_1g15.rst`` records how it closed.

The grade's chains, traced from its own final netlist in the same way:

.. include:: integration_tables_1g15.rst
   :start-after: .. START chains
   :end-before: .. END chains
