1.15 GHz grade
==============

The grade is the release 1.0 RTL, floorplan, power grid and bump map, timed at 870 ps in
func and mbist with the port budgets of the 1.06 GHz grade in picoseconds. It is built by
``make ... GRADE=1g15`` into ``build/1g15``. Synthesis reads the grade's mode files, so
the netlist is mapped for 870 ps, and the layout flow is the one of the 1.06 GHz grade
with no setting changed.

1g15-1, 12be552
---------------

The first whole ``make signoff GRADE=1g15``, from an empty ``build/1g15``. The layout came
out equal to an earlier trial of the same commit (the same DEF checksum), so the flow
repeats exactly. The files that the build reads are the same in f15fe2a.

Timing met at every stage, so we judged it at placement and global route and routed
without a change:

.. list-table::
   :header-rows: 1

   * - Stage (flow's own figures, SS)
     - 1.06 GHz, full5
     - 1.15 GHz, 1g15-1
   * - Synthesis, cells
     - 42,826
     - 43,381
   * - Placement, WNS with ideal clocks
     - +25.0 ps
     - +18.2 ps
   * - Clock tree and repair, WNS
     - +45.6 ps
     - +2.5 ps
   * - Global route and repair, WNS
     - +26.4 ps, overflow 0
     - +12.9 ps, overflow 0
   * - Final, WNS and hold
     - +38.9 ps, +13.6 ps
     - +22.0 ps, +12.1 ps
   * - SLVT share after global route
     - 2.33%
     - 10.87%
   * - Logic cells, final
     - 51,341
     - 53,966

Placed timing was within 5% of 870 ps (43.5 ps) on the positive side before routing,
which is our gate for routing a grade (``doc/plan.rst``). The sign-off run then gave::

    PASS  slack        60 of 60 items passed, 340 s
    PASS  clocks       24 of 24 items passed, 1546 s
    PASS  ir           2 of 2 items passed, 724 s
    FAIL  bench        15 of 16 items passed, 416 s
            fail run/test=conflicts,seed=2: BENCH FAIL: 1 errors in conflicts, after: ERROR at
            15874.539 ns, cycle 18247: deny with reason 1 on lane 1 tag 0x18 was not logged
    FAIL  gatesim      22 of 24 items passed, 659 s
    ERROR coverage     1 of 2 items passed, 391 s
    ERROR mutants      0 of 1 items passed, 650 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL sohag_acu_1g15 (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, record
    CHECK power_ratios PASS idle=4.6%,one_lane=34.3% idle<=15%,one_lane<=40%
    CHECK slvt_share PASS 10.87% <=25%
    CHECK utilisation PASS 54.23% 53+-2.5%
    CHECK idle_chip_enables PASS 0_cycles 0_cycles
    CHECK scan_shift PASS 0_broken_of_16 0_broken_chains
    CHECK xcheck PASS 0_unknown_of_2892 0_unknown

Setup was +42.0 ps in func and +53.4 ps in mbist at SS, and hold +10.4 ps at FF in every
mode. Port skew was 39.0 ps against the 43.5 ps that 5% of the period allows.

Where the 73 ps went
~~~~~~~~~~~~~~~~~~~~

The 1.06 GHz netlist was mapped for 943 ps, so most of its paths had slack that 870 ps
takes away. Mapped for 870 ps, the netlist is 555 cells larger, and the repair after the
tree and after global route swaps the cells of the long cones to SLVT (2.33% to 10.87% of
the cells). Standard-cell leakage at SS with the bench runs' activity rose from 0.39 to
0.71 mW, under the 1.0 mW that the plan allows. The flow's report, which takes the
library's default state probabilities, gives 0.307 and 0.535 mW (the run table's figures). The worst path is still a lane's stage A load enable fed by the bank
arbiter (``u_bank_arbiter.debug_read`` to ``g_lane[3].u_lane_in.a_request[96]``), with
two hold cells (72 ps) at the shared D pin, as in the 1.06 GHz grade at that time.
``runs/worst_paths_1g15.rst`` now holds the paths of the released layout.

Root gates
~~~~~~~~~~

The plan named the root clock-gate enables as the first hazard of the grade. With the
parasitics of each grade's sign-off run (``make root-gates``, func at SS, in ps):

.. list-table::
   :header-rows: 1

   * - Root gate
     - Slack at 943 (full5)
     - Slack at 870 (1g15-1)
     - Enable from
   * - lane 0
     - 112.7
     - 76.7
     - ``req_valid[0]``
   * - lane 1
     - 126.0
     - 99.7
     - ``req_valid[1]``
   * - lane 2
     - 124.0
     - 98.8
     - ``req_valid[2]``
   * - lane 3
     - 109.9
     - 102.9
     - ``req_valid[3]``
   * - datapath
     - 84.4
     - 103.7
     - a miss slot's busy flag
   * - registers
     - 163.3
     - 102.3
     - a lane's parity event
   * - MBIST
     - 461.7
     - 403.4
     - the BIST state

The lanes lost 7 to 36 ps, not the 73 ps that the period lost, because repair upsized
and swapped the OR and the wire buffers from ``req_valid`` to the gate. The datapath
enable arrived 98 ps earlier (763 against 861 ps) once its OR tree was mapped and repaired
for 870 ps, so that gate gained 19 ps. None of the levers held in reserve (an earlier
enable, a gate at the centroid of its sources, a split datapath gate) was needed, and the
RTL is unchanged. Lane 0 has the least slack because its gate is clocked about 20 ps
earlier than the other lane gates, below a deeper tree.

The conflicts run
~~~~~~~~~~~~~~~~~

The failing run is the same in the RTL, on both netlists and in all three gate-level
starts, so it is a matter of behaviour, not of the layout. ``make log-probe GRADE=1g15``
runs it with a monitor on the violation log::

    LOG 9250.040 ns deny lanes 0011 reasons xX0 tags xxxx165e logged yes lane 0 entries 0 drops 0
    LOG 9250.910 ns deny lanes 0110 reasons X00 tags xx57175e logged yes lane 1 entries 1 drops 1
    LOG 9251.780 ns deny lanes 1010 reasons 008 tags 5757185e logged yes lane 3 entries 2 drops 2
    ...
    ERROR at 15874.539 ns, cycle 18247: deny with reason 1 on lane 1 tag 0x18 was not logged

The run sends nine malformed requests and one with the reserved TD over the four lanes at
once. Lane 1's reserved-TD deny (tag 0x18) leaves in the same cycle as lane 3's deny for a
4097-byte request. The log takes one deny a cycle in rotating lane order and counts the
other in ``LOG_DROP_COUNT``, as ``doc/interface.rst`` specifies and as the bench's own
``registers`` run checks (twelve drops from sixteen simultaneous denies). The run's later
check expects every reserved-TD deny in the log, and fails. At 943 ps lane 3's first
request of the group, a lookup on the shared bank, is granted a cycle later by the bank
arbiter's rotating pointer, whose state at that point depends on how many core cycles the
APB accesses before it took. Lane 3's deny then leaves a cycle after lane 1's and both are
logged.

The outcome follows the clock ratio, not the grade. With the bench's own build, the run
passes at 0.943, 0.88, 0.85 and 0.80 ns and fails at 0.90, 0.87 and 0.86 ns. The design
behaves as specified, the bench is locked, and the run is listed in ``tb/pending`` for
the grade, with the gate-level items and the coverage and mutant checks that need every
run to pass. The RTL and bench are those of the 1.06 GHz grade, where coverage (99.2% of
lines, 98.7% of branches) and mutants (29 of 30, 20 of 20) are judged. The grade has no
mutant or coverage figure of its own.

Hold cells
~~~~~~~~~~

``make hold-report`` counts 3,380 hold cells (6.3% of the logic cells) against 2,143 in
the 1.06 GHz grade. Most of the growth is in front of the macros (999 cells against 248)
and at input ports (1,606 against 1,291). At 870 ps the tree builder gave the page macros
of bank 1 a clock lead of 29 ps ahead of their request registers, against 46 ps at 943 ps,
and the hold repair makes up the rest with buffers. The macros' hold figures rest on their
typical-only view. This was not worked on, because hold met with +10.4 ps and the cells
cost 0.0045 mW of leakage.

Not run
~~~~~~~

The mutant and coverage checks ran for the grade but could not judge, as above. The
hand-off read-back (``make handoff-check GRADE=1g15``) passed on this layout.

rel11-1g15, 5408b64
-------------------

The grade's run for release 1.1: ``make signoff GRADE=1g15 SIGNOFF_FLAGS=--record`` in a
fresh clone of 5408b64 with an empty ``build/``, 39 minutes. 5408b64 reverts the log
priority of ``runs/log_priority.rst``, so its build inputs are those of 12be552 and
0c8d4ff. Every figure equals run 1g15-1 (setup +42.0 ps func and +53.4 ps mbist at SS,
hold +10.4 ps at FF, 53,966 placed cells, IR 1.64%), and the sign-off rows of
``runs/signoff.csv`` for the grade come from this run::

    PASS  slack        60 of 60 items passed, 264 s
    PASS  clocks       24 of 24 items passed, 1434 s
    OPEN  bench        15 of 16 items passed, 381 s
    OPEN  gatesim      22 of 24 items passed, 593 s
    OPEN  coverage     1 of 2 items passed, 348 s
    OPEN  mutants      0 of 1 items passed, 571 s
    SIGNOFF OPEN sohag_acu_1g15 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
    CHECK power_ratios PASS idle=4.6%,one_lane=34.3% idle<=15%,one_lane<=40%
    CHECK slvt_share PASS 10.87% <=25%
    CHECK utilisation PASS 54.23% 53+-2.5%
    CHECK idle_chip_enables PASS 0_cycles 0_cycles
    CHECK scan_shift PASS 0_broken_of_16 0_broken_chains
    CHECK xcheck PASS 0_unknown_of_2892 0_unknown
    tolerance 1.0 ps: PASS

Every open item is the conflicts run, as listed in ``tb/pending``. The hand-off
read-back passed. The grade's ``--release`` run was not made, because a release run
allows nothing open and the grade has the open items above.

rel11b-1g15, 3f9d6c1
--------------------

The log now takes access-control denies ahead of malformed requests, and the scan chain
heads stand on each chain's earliest leaf (``runs/log_priority.rst``). The grade's run
for release 1.1, ``make signoff GRADE=1g15 SIGNOFF_FLAGS=--record`` in a fresh clone of
3f9d6c1, passed with every item, the conflicts run among them, and the grade's rows in
``tb/pending`` are gone::

    PASS  bench        16 of 16 items passed, 315 s
    PASS  clocks       24 of 24 items passed, 2838 s
    SIGNOFF PASS sohag_acu_1g15: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup fell to +24.4 ps (func) and +23.6 ps (mbist) at SS, on a path from
``walk_fill_data[63]`` into the miss unit (``runs/worst_paths_1g15.rst``). Hold is
+10.2 ps at FF, with 2,711 hold cells. The root gates keep 61.8 ps or more of enable
slack at SS (lane 2's gate, from ``req_valid[2]``), and the datapath gate 67.9 ps.
The figures before and after are in ``runs/release_1_1.rst``.
