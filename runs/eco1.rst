ECO 1, the parity interrupt (release 1.2)
=========================================

Release 1.2 adds ``CTRL.PARITY_IRQ_EN`` (bit 4), ``STATUS.PARITY_ERROR`` (bit 10) and
their cause of ``apb_irq`` to both grades as an ECO on the routed databases of release
1.1 (``doc/plan.rst``, Release 1.2). ``make eco-layout`` checks the rebuilt base DEF
against the SHA-256 recorded at release 1.1 and then runs ``flow/eco1.tcl`` on the
grade's ``6_final.odb``. The base has no spare cells, so this is an all-layer ECO: new
cells go into the rows and every layer may carry new wires.

Estimate
--------

We estimated the cells from the patched RTL, term by term, before the first run. The
ECO targets of both configurations allow twice this, 44 cells.

.. list-table::
   :header-rows: 1

   * - Term
     - Cells
   * - Two scan flops (``ctrl[4]``, ``parity_error``)
     - 2
   * - Load of bit 4, as bit 3 (data gate, value inverter, AND-OR)
     - 3
   * - Flag: OR of the four lane events, set and clear as ``CMD_DONE``
     - 4
   * - Interrupt term and its OR into the interrupt register
     - 3
   * - Read bits 4 and 10 with the CTRL and STATUS address decode
     - 10
   * - Total
     - 22

A synthesis of the patched RTL is no guide: it rebuilds the register unit, which came out
63 cells larger than the base's at 943 ps and 63 smaller at 870 ps.

First runs and their faults
---------------------------

The script went through these runs on the release databases, all judged by the flow's
own extraction at SS and, from eco1-e on, by the equivalence check against the patched
RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - Grade
     - Cells added
     - WNS after (ps)
     - Hold after (ps)
     - What went wrong
   * - eco1-a
     - 1.06 GHz
     - 31
     - -9.5
     - +11.6
     - a copy of all of CTRL bit 3's enable; new load on the lane 1 event register's
       output; an AND-OR behind the read data paths
   * - eco1-b
     - 1.06 GHz
     - 21
     - +10.7
     - +11.6
     - one repair round resized the AND-OR on ``bus_rdata[4]``
   * - eco1-c
     - 1.15 GHz
     - 28
     - -63.7
     - -4.7
     - read path stage as above, far from its register; hold repair found no room
   * - eco1-d
     - both
     - 22, 28
     - +26.6, +15.4
     - +11.6, +11.1
     - the 1.15 GHz copy of bit 3 kept bit 3's write data (``apb_prdata[4]`` differs)
   * - eco1-e
     - both
     - 22, 29
     - +26.6, +15.4
     - +11.6, +11.1
     - sign-off's extraction: 5 nets with partial parasitics on the pins of ``ctrl[4]``
   * - eco1-f
     - both
     - 22, 29
     - +26.6, +15.4
     - +11.6, +11.1
     - none; the layout that the sign-off runs judge

eco1-a copied every gate between CTRL bit 3's sources and its D pin. The write enable
of CTRL depends on write data bit 3 through the refusal of a debug access to macros 12
to 15, so the copy took the whole enable (13 gates). The lanes' event registers fed the
new AND directly, which put a long wire on the lane 1 event and cost the parity counter
9.5 ps::

    u_registers.parity_count[18]$_DFFE_PP_/D   1153.55   1163.01   -9.46 (VIOLATED)
    u_registers.bus_rdata[4]$_DFFE_PP_/D        1148.31   1155.34   -7.03 (VIOLATED)

From eco1-b on, each lane's event is taken from the branch of its buffer tree that starts
nearest the flag, and the copy is walked beside a sibling register (bit 2 beside bit 3,
``CMD_REFUSED`` beside ``CMD_DONE``): a net that both read at the same pin is shared.
The read bits first used an AND-OR behind the old D pin driver. On the 1.15 GHz read path
of ``bus_rdata[4]`` that stage, started halfway to its other inputs, cost 64 ps. From
eco1-d the gate that drives each read data register's D pin is exchanged for the gate of
the same function with one more input (AO32 to AO322, INV to NAND2), which adds no stage:
one base cell removed in the 1.06 GHz grade and two in the 1.15 GHz grade, where
``bus_rdata[10]`` is driven by an OA21 in the one and an inverter in the other
(``bus_rdata[10]`` keeps an AO31 behind its OA21 in the 1.06 GHz grade, with 15 ps to
spare). Gates that drive a base register's D pin start at that register.

The hold repair of eco1-c found the rows full of fill (``RSZ-9913``). A repair round now
takes the fill out around the new cells first. eco1-d's first sibling rule held every
net that a sibling register reads as shared, and in the 1.15 GHz netlist the inverter of
write data bit 3 feeds both the data input of bit 3 and the debug refusal in the common
enable, so the copy of bit 3 kept bit 3's data. The equivalence check showed it::

    Found difference for PO: apb_prdata[4] (index 0)
    Verdict: NOT-EQUIVALENT (exit 1)

The rule now compares the two registers' gates pin by pin, so only a net that both read
at the same pin is shared. Both ECO netlists are then proved equal to the patched RTL with
``scan_en`` and ``test_mode`` at 0 (``make eqcheck`` on ``build/eco/flow/6_final.v`` and
``build/1g15/eco/flow/6_final.v``).

The scan chains were first joined after the flop nearest each new flop, which moved that
flop's scan output. In the 1.15 GHz grade a chain runs through inverters that also drive
functional logic, so the new flop now goes in ahead of the nearest flop and only that
flop's scan input moves.

Sign-off's parasitics check of eco1-e found::

    fail SS: 5 of 55097 loaded nets have no or partial parasitics (unrouted or open?):
    clknet_leaf_25_u_registers__2262_, eco1_net_1, eco1_net_4, scan_en_chain_3_group_26, u_registers._0077_

Every one of them reaches a pin of the new ``ctrl[4]`` register, whose name was written
without the escapes of the base's names, so its bracket read as a bus index. The name now
keeps the escapes, and the check passes in both grades.

The ECO of each grade
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.06 GHz
     - 1.15 GHz
   * - Cells added (flow report, sign-off ``cells_added``)
     - 22
     - 29
   * - Of these, hold buffers from the repair round
     - 0
     - 3
   * - Base cells removed (exchanged read-path gates)
     - 1 (``remap12153``, AO32x1)
     - 2 (``u_registers._6788_``, AO32x1, and ``u_registers._7097_``, INVx1)
   * - Base cells moved or resized
     - 0
     - 0
   * - Nets whose wires the script removed, and nets rerouted by sign-off's count
     - 63, 66
     - 69, 109
   * - Repair rounds
     - 0
     - 1
   * - Router violations
     - 0
     - 0
   * - WNS at SS, base and ECO (flow's extraction)
     - +26.6, +26.6 ps
     - +15.4, +15.4 ps
   * - Hold at FF, base and ECO (flow's extraction)
     - +11.6, +11.6 ps
     - +11.1, +11.1 ps
   * - Chains joined
     - ``ctrl[4]`` in chain 6, ``parity_error`` in chain 3
     - ``ctrl[4]`` in chain 6, ``parity_error`` in chain 3
   * - Run time of ``flow/eco1.tcl``
     - 94 s
     - 104 s

Sign-off counts more rerouted nets than the script removed, because the detailed router
also moves the wires of neighbouring nets that the new wires disturb. The flow takes the
fill out around every new cell and fills the rows again after
legalisation (341 and 2,724 fill cells taken out, most of them in the 1.15 GHz repair
round), and the frozen check does not count fill. ``make eco-base-probe`` moves one cell
of a copy of the base DEF by one site, and the base check stops on it::

    ECO STOP: build/eco/probe/6_final.def has SHA-256 6e071e030fd0a1b45af1df1538bdd030a9325bd389b9c1002386f6d349fc70f4,
    the base check stopped on the moved base, as it must

The region of the new cells, highlighted with their nets, is in ``runs/eco1_region.png``
and ``runs/eco1_region_1g15.png`` (``make eco-image``).

Sign-off before and after
-------------------------

Both ECO configurations gave SIGNOFF PASS in the whole run rel12a on 925fc20
(``runs/release_1_2.rst``). Against their bases in the same run:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.06 GHz base
     - 1.06 GHz ECO
     - 1.15 GHz base
     - 1.15 GHz ECO
   * - Setup at SS, func and mbist (ps)
     - +23.3, +24.5
     - +23.3, +24.9
     - +24.4, +23.6
     - +24.3, +22.2
   * - Hold at FF (ps)
     - +10.9
     - +10.9
     - +10.2
     - +7.5
   * - Placed instances
     - 53,806
     - 53,827
     - 54,344
     - 54,371
   * - Hold cells
     - 3,243
     - 3,243
     - 2,711
     - 2,714
   * - Least root gate slack at SS (ps)
     - 62.8
     - 62.8
     - 61.8
     - 61.6
   * - Static IR drop
     - 1.52%
     - 1.52%
     - 1.64%
     - 1.64%
   * - Idle and one-lane power ratios
     - 3.3%, 33.1%
     - 3.3%, 33.1%
     - 3.1%, 33.3%
     - 3.1%, 33.3%
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
     - 
     - 22, 1, 0, 0
     - 
     - 29, 2, 0, 0
   * - ``nets_rerouted``
     - 
     - 66
     - 
     - 109

Hold at 1.15 GHz
----------------

The 1.15 GHz hold figure moved because the port budgets of the APB inputs count from
another reference register in the ECO layout. The worst hold path (``scan_in[15]`` to
``u_apb_bridge.bus_addr[10]``) and its capture clock are those of the base. We read the
``pclk`` latency of all 91 ``pclk`` registers from the FF parasitics of rel12a-1g15 and
rel12a-1g15-eco1 with OpenSTA, as the constraints measure it (midway between early and
late arrival), and compared the leaf nets' extracted capacitance:

.. list-table::
   :header-rows: 1

   * - Figure at FF
     - Base
     - ECO
   * - Mean ``pclk`` latency of the registers
     - 68.216 ps
     - 68.228 ps
   * - ``clknet_leaf_3_pclk`` capacitance
     - 3.90 fF
     - 4.31 fF
   * - Its coupling to ``u_registers._2281_``
     - 0.00 fF
     - 0.72 fF
   * - ``u_apb_bridge.prdata_q[2]`` against the mean
     - +0.79 ps, nearest
     - +1.13 ps
   * - ``u_apb_bridge.bus_wdata[0]`` against the mean
     - -1.05 ps
     - -1.06 ps, nearest

``u_registers._2281_`` is one of the ECO's rerouted nets, and its new wire runs beside
the ``pclk`` leaf that clocks ``prdata_q[2]``, ``prdata_q[22]``, ``prdata_q[23]`` and the
first stage of the core-to-APB synchroniser. Those four registers arrive 0.29 to 0.36 ps
later, so ``prdata_q[2]`` is no longer the register nearest the mean, and the reference
moves to ``bus_wdata[0]``, whose early arrival at FF is 2.7 ps earlier (61.7 against
64.4 ps). Every APB input then has 2.7 ps less hold slack, and no other net of the
``pclk`` tree changed. The nearest register is a discrete choice, so a shift of a few
tenths of a picosecond can move every APB budget by the spread of arrivals around the
mean. The 7.5 ps left at FF is within the limit, so we kept the ECO as routed.
