Own checks
==========

Sign-off measures most targets of Sohag-ACU, but not all of them. The power ratios, the SLVT share, the
utilisation of the final layout, the SRAM chip enables in idle cycles, the scan chains and the state of the
control outputs after reset are measured by short scripts of our own in ``checks/``. They run on the final
netlist and DEF beside the sign-off command in ``make signoff``, and each can be run alone while we work.

Running them
------------

``make own-checks`` runs every check and prints one line for each. Each check also has its own target.
Results go to ``build/checks/NAME.txt``, which holds the details and ends with the result line::

    CHECK slvt_share PASS 2.58% <=25%

The line gives the name, PASS or FAIL, the measured figure and the limit, and may end with a remark in
parentheses. A check exits non-zero on FAIL. A check that cannot measure (a missing file, a simulation that does
not finish, a report line that is not understood) prints FAIL with ``none`` as its figure and the reason.

By default the checks read the latest stage of the layout flow that wrote both a netlist and a DEF, so today
``build/flow/3_place.{v,def}`` and after routing ``build/flow/6_final.{v,def}``. Make variables override this:

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``CHECK_STAGE``
     - latest stage with ``.v`` and ``.def`` in ``build/flow``
   * - ``CHECK_NETLIST``, ``CHECK_DEF``
     - that stage's netlist and DEF
   * - ``CHECK_SPEF``
     - empty, so that the power check takes the first of ``build/flow/STAGE.spef`` and the SS parasitics of
       the latest sign-off run (``build/signoff/RUN/parasitics/SS.spef``) that belongs to the DEF
   * - ``CHECK_DIR``
     - ``build/checks``
   * - ``CHECK_CPUS``
     - ``0-3``; every simulation and power run is pinned to these CPUs

Simulations use the simulator named in ``tools/checks.mk``, in four states, with the kit's cell models and no
cell delays. The kit ships models of its RVT cells only, so the LVT and SLVT models are renamed copies made in
``build/checks/cells``. The SRAM macros use the corrected models that sign-off names (``tb/macros``).

Checks
------

.. list-table::
   :header-rows: 1

   * - Target
     - Reads
     - Limit
   * - ``power-ratios``
     - netlist, DEF, SS parasitics, the bench's idle, one_lane and full_load runs
     - idle at most 15% and one lane at most 40% of full_load, standard cells only, and
       standard-cell leakage at most 1.0 mW at SS in every run
   * - ``slvt-share``
     - DEF
     - SLVT at most 25% of instances
   * - ``utilisation``
     - DEF, ``flow/config.mk``, cell and macro LEF
     - ``FLOOR_UTILISATION`` within ``CHECK_UTILISATION_TOLERANCE`` (53% and 2.5 points)
   * - ``idle-chip-enables``
     - netlist, the bench's idle run, the macro models
     - no SRAM chip enable in any idle cycle
   * - ``scan-shift``
     - netlist, the flow's chain report
     - every bit of the stream leaves every chain, with its polarity
   * - ``xcheck``
     - netlist
     - no control output unknown after reset

Power ratios
~~~~~~~~~~~~

The testbench runs ``+test=idle``, ``+test=one_lane`` and ``+test=full_load`` on the netlist, with ``clk`` at
the grade's period from its SDC (943 or 870 ps), and dumps its waveforms. Each run prints its measured window: ``idle_start_ns`` and
``idle_end_ns`` for idle, ``load_start_ns`` and ``load_end_ns`` for the two load runs. We cut each waveform to
its window and keep only the design's ports and the pins of its cells, then OpenROAD reads the DEF, the SS
Liberty of every threshold (0.63 V, 100 C), the functional SDC and the parasitics, takes the activity with
``read_vcd`` and runs ``report_power``. Standard-cell power is the sum of the sequential, combinational and
clock groups. The macro group is reported and left out.

The check fails when a ratio is over its limit or the largest standard-cell leakage of
the three runs is over 1.0 mW (``CHECK_LEAKAGE_MAX_MW``), and also when:

* a run of the bench fails, because a failing run does not give the intended activity
* fewer than 90% of the pins take their activity from the waveform, which happens when the netlist and the DEF
  come from different runs of the flow
* no extracted parasitics belong to the DEF. The ratios are then computed on placement estimates and marked as
  an estimate, and never pass.

What it does not cover: glitches (the simulation has no cell delays), the macros' own power (typical-only
Liberty, so an estimate in any case), and activity at other corners. Leakage depends on the state of each cell,
so it is reported per run.

SLVT share
~~~~~~~~~~

Instances whose master ends in ``_ASAP7_75t_SL``, over every component of the DEF. Fill, decap and tap cells
are left out, and the twelve macros are counted as instances. It does not look at where the SLVT cells are or
what they leak. Their leakage is in the power check.

Utilisation
~~~~~~~~~~~

Placed standard cells, taps and macros over the core, which is the die less ``FLOOR_CORE_MARGIN`` on each side,
as in the floorplan check at placement. Fill and decap cells are left out. The target is the floorplan's 53%
with the tolerance of the floorplan check, for the design as placed at RTL freeze, so the check reads the
placed stage (``3_place.def``). Growth from clock tree, hold and repair buffers after placement is recorded in
the run table. The check says nothing about routability.

Idle chip enables
~~~~~~~~~~~~~~~~~

The idle run of the bench on the netlist counts, through ``acu_sram_activity_pkg``, every clock edge at which
an SRAM model sees its chip enable high, and prints ``FIGURE idle_chip_enable_cycles`` over 3,000 idle cycles
after the initialisation pass. The check first makes sure that every macro model used in the run adds to that
counter, then requires BENCH PASS and a count of 0. Cycles before the end of initialisation and other quiet
periods (between MBIST runs, after an APB reset) are not covered.

Scan shift
~~~~~~~~~~

The chains are traced in the netlist from each ``scan_in`` through the scan inputs of the SDFH flops, and
through buffers and inverters, to its ``scan_out``. The trace fails on a chain that breaks, forks or loops, and on
a scan flop that is in no chain. Its lengths are compared with ``build/flow/reports/scan_chains.txt`` when that
report exists, and a difference is noted. ``checks/scan_shift_tb.sv`` then holds ``test_mode`` and ``scan_en``
high and shifts a random stream of twice the longest chain plus 64 bits through all 16 chains at once, with
``clk`` and ``pclk`` at 10 ns. Every SDFH inverts through its QN output, so a chain's output is the stream delayed
by its length and inverted when it holds an odd number of flops and inverters. Every bit that leaves a chain
must match, and the 15 core chains must hold the same number of flops to within one, so that shift takes no
longer than the longest chain needs.

The ECO of release 1.2 runs the same check on its own netlist, with its own chain report
(``build/eco/flow/reports/scan_chains.txt``), through ``make eco-signoff``.

This covers the shift path, the test enables of the clock gates and the scan enable tree. Capture, timing at
the shift clock and the transition into and out of test mode are not covered.

X check
~~~~~~~

``checks/xcheck_tb.sv`` starts the netlist with every register unknown and checks that the control outputs are
unknown before the first clock edge, which shows that the run starts from X. It holds ``rst_n`` and ``presetn``
low for 45 ns, longer than the minimum lengths of ``doc/interface.rst`` (Resets), with every other input at 0.
From the release for 400 ``clk`` cycles, which covers the initialisation pass, it samples ``req_ready``,
``verdict_valid``, ``walk_req_valid`` and ``walk_fill_ready`` at every falling ``clk`` edge and ``apb_pready``,
``apb_pslverr`` and ``apb_irq`` at every falling ``pclk`` edge. It then reads ``STATUS`` over APB and requires
a known answer. Any unknown sample fails.

Data outputs other than ``apb_prdata`` are not checked, nor are resets of one domain alone or traffic.

Clock slew
~~~~~~~~~~

None of the SDC files in ``constraints/`` sets ``set_max_transition -clock_path``, so there is no own limit on
clock slew to measure. Sign-off holds clock pins to the Liberty limits. If a clock-path limit is added to the SDC,
a check that reads the slew at every pin of the clock tree at each corner and mode must be added here.

Tests
-----

``tests/test_own_checks.py`` shows every check failing on a bad input that it builds itself: an SLVT-heavy
DEF, an overfull core, a chip enable in the idle window, a macro model that does not count, a bench run that
fails, an idle power of 20% of full load, a waveform that matches too few pins, missing parasitics, a broken
scan chain, a scan flop that never shifts, core chains two flops apart and an output register without reset. The scan and X cases simulate
small netlists of their own and need the simulator.
