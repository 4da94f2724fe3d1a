Timing constraints
==================

Sohag-ACU is timed in three modes. Each mode has its own SDC file, which sets the few values that differ
and sources the common parts. Times are in ps and loads in fF, the units of the ASAP7 libraries. The same
files are read by the layout flow and by sign-off. Synthesis reads the base's func file (see Modes), whose
case analysis on the BIST select matches no pin before the flops are mapped, so it times the same paths.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``constraints/eco2/sohag_acu_eco2_func.sdc``
     - functional mode
   * - ``constraints/eco2/sohag_acu_eco2_mbist.sdc``
     - memory BIST and initialisation at speed, which reads the func file
   * - ``constraints/eco2/sohag_acu_eco2_shift.sdc``
     - scan shift, which reads ``constraints/sohag_acu_shift.sdc``
   * - ``constraints/sohag_acu_clocks.sdc``
     - clocks, uncertainty, derates
   * - ``constraints/sohag_acu_ports.sdc``
     - drivers, loads and port delays by interface, reset bounds
   * - ``constraints/sohag_acu_crossings.sdc``
     - bounds between ``clk`` and ``pclk``

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk`` period
     - ``test_mode``
     - ``scan_en``
     - BIST bank select
     - Port budgets
   * - func
     - 943
     - 0
     - 0
     - free
     - system
   * - mbist
     - 943
     - 0
     - 0
     - free
     - system
   * - shift
     - 10000
     - 1
     - 1
     - free
     - tester, 5000

Memory BIST runs in mission mode at the core period, so the mbist mode has the constraints of func and
every path is timed in both. The BIST bank select is bit 1 of the BIST state register
(``u_mbist.state[1]``), which is high during the March run and during the initialisation pass. It switches
at full clock rate at every MBIST start and at the end of every initialisation pass, and through
``bist_drive``, ``bist_hold`` and ``bist_wake`` it reaches the bank request registers of all twelve macros,
the lane grants and ``req_ready``, the miss slot allocation, ``init_done`` and the enables of the datapath
and MBIST root clock gates. It is therefore left free. A constant on it would start none of its paths, and
no check reports such a path as missing, because a register whose D input is reached only by constants is
not an unconstrained endpoint.

The sign-off mode files stand in ``constraints/eco2``, since the routed layout is an ECO on the base. The
mode files beside this document are the base's and stay as they are, so that the base layout rebuilds.
They hold the select low in func and high in mbist by case analysis on its QN pin, which leaves every path
from the register untimed, so no sign-off reads them.

Clocks and margins
------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``clk``
     - 943 (func, mbist), 10000 (shift)
     - 1.06 GHz core clock, 100 MHz scan shift
   * - ``pclk``
     - 10000
     - 100 MHz APB clock, asynchronous to ``clk``

* The setup and hold uncertainty is the specification's for the core clock (``doc/plan.rst``, Clocks and
  modes). We apply the same figures to ``pclk``, where they cost nothing at 10 ns and keep a hold margin on
  the APB flops.
* Cell and net delays are derated by 5% early and late. The twelve SRAM macros have only a typical view,
  so their cell delays take the wider derate of ``doc/plan.rst`` (Caches and macros) instead (not in
  addition). Every figure that rests on the macro timing is therefore an estimate.
* Clocks stay ideal until the layout flow sets ``::clock_tree_built`` to 1 and reads the mode file again
  after clock tree synthesis. The file then propagates both clocks.

Port budgets
------------

Every port delay counts from the mean clock arrival at the registers (``at_mean_arrival``, from the
sign-off package's ``sdc.tcl``). Before the tree this is the ideal clock edge, and after it a reference
pin near the mean, so a budget means the same time at the port in both states. Every ``-min`` is the hold
budget of ``doc/plan.rst`` (Budgets).

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input
     - Output
   * - request lanes
     - ``req_valid``, ``req_addr``, ``req_td_id``, ``req_qpn``, ``req_length``, ``req_write``, ``req_tag``,
       ``req_ready``
     - ``clk``
     - ``lane_input``
     - ``lane_output``
   * - verdicts
     - ``verdict_valid``, ``verdict_data``
     - ``clk``
     -
     - ``lane_output``
   * - table walker
     - ``walk_*``
     - ``clk``
     - ``walk_delay``
     - ``walk_delay``
   * - APB
     - ``apb_*``
     - ``pclk``
     - ``apb_delay``
     - ``apb_delay``
   * - scan chains 0 to 14
     - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - ``core_scan_delay``
     - ``core_scan_delay``
   * - scan chain 15
     - ``scan_in[15]``, ``scan_out[15]``
     - ``pclk``
     - ``apb_delay``
     - ``apb_delay``

Outside shift ``lane_input``, ``lane_output``, ``walk_delay`` and ``apb_delay`` hold the port budgets of
``doc/plan.rst`` (Budgets), where what each leaves inside the block is derived. ``core_scan_delay`` is half of
the core period in every mode (471.5 in func and mbist).

In shift the tester drives and strobes every pin at half of the 10 ns period, so all ports on ``clk`` take
5000 there in place of the system budgets. Outside shift the scan ports keep delays because the first flop
of each chain takes ``scan_in`` on its scan input, whose setup arc in the Liberty has no condition. Without
a delay that input would leave the flop unconstrained, and with half a period it keeps its hold check.

Every input, the clocks included, is driven by a ``BUFx4_ASAP7_75t_L``. It stands for the output buffer of
the neighbouring block and has half of the largest drive allowed. Every output carries 4 fF, which is a
neighbour's input pin of about 0.5 fF and 20 um of wire at the platform's 0.17 fF/um.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
   * - case analysis 0 on ``test_mode`` and ``scan_en``
     - func, mbist
     - the system ties both low
   * - case analysis 1 on ``test_mode`` and ``scan_en``
     - shift
     - the tester holds both high while the chains shift
   * - ``set_max_delay`` of one core period with ``-ignore_clock_latency`` from ``rst_n`` and ``presetn``
     - all
     - both resets are asynchronous at the pins and get no input delay. The bound covers their paths into the
       reset synchronisers and, in test mode, around them.
   * - ``set_false_path -hold`` from ``rst_n`` and ``presetn``
     - all
     - an asynchronous assertion has no clock edge to hold against
   * - ``set_max_delay`` of one core period with ``-ignore_clock_latency`` from ``clk`` to ``pclk`` and back
     - all
     - a word that crosses is read only after its request or acknowledge has passed a two-stage synchroniser,
       which takes at least two cycles of the reading clock. One core period settles every bit well before
       that and keeps the crossing wires short.
   * - ``set_false_path -hold`` from ``clk`` to ``pclk`` and back
     - all
     - the clocks are unrelated, so no hold relation exists between them

The core period is 943 ps in func and mbist and 10 ns in shift, and the bounds follow it. There are no clock
groups and no full false paths, so every crossing and every asynchronous input keeps a bound.

Speed grades
------------

The block is built in two grades from the same RTL, floorplan and constraints. The 1.15 GHz grade has mode
files of its own, which set the core period to 870 ps and then read the files above.

.. list-table::
   :header-rows: 1

   * - Grade
     - Mode files
     - ``clk`` in func and mbist
     - Build
   * - 1.06 GHz
     - ``constraints/eco2/sohag_acu_eco2_{func,mbist,shift}.sdc``
     - 943
     - ``make ...``, in ``build/``
   * - 1.15 GHz
     - ``constraints/eco2/sohag_acu_1g15_eco2_{func,mbist,shift}.sdc``
     - 870
     - ``make ... GRADE=1g15``, in ``build/1g15/``

Every port budget, the uncertainty and the shift and APB periods are the same in both grades, in
picoseconds, so the block drops into the same place in the chip. What the budgets leave inside the block at
870 ps is derived in ``doc/plan.rst`` (Budgets). The reset bounds and the crossing bounds follow the core
period, and the scan ports on ``clk`` get 435 ps outside shift.

