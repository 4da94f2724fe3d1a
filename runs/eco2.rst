ECO 2, MBIST status and the BIST select paths (release 1.3)
============================================================

Release 1.3 repairs two faults of release 1.2 in both grades, as one ECO on each grade's
routed database of release 1.2 (``doc/plan.rst``, Release 1.3). ``make eco2-layout``
checks the rebuilt DEF of release 1.2 against its SHA-256 and then runs ``flow/eco2.tcl``
on it.

The faults
----------

STATUS showed neither ``MBIST_BUSY`` nor ``MBIST_DONE`` for one core cycle at the end of
every MBIST run. The controller cleared ``busy_q`` and pulsed ``done_q`` at the same edge,
and the register file set its flag from that pulse one edge later, while ``STATUS`` bit 1
read ``mbist_busy`` directly. The new case of the mbist run places a ``STATUS`` read at
each core edge from E-4 to E+2 and fails on release 1.2::

    ERROR at 30163.928 ns, cycle 31987: end of MBIST, read at E+0: STATUS 0x00000001 shows neither MBIST_BUSY alone nor INIT_DONE with MBIST_DONE

The fix moves the pulse to the last cycle of the initialisation pass (address 0xFE), so the
flag is set at the edge at which busy falls and ``init_done`` rises. The command path has
the same shape but no gap, because ``cmd_outstanding`` holds ``CMD_BUSY`` until the edge at
which ``CMD_DONE`` is set.

The base mode files hold ``u_mbist.state[1]*/QN`` by case analysis, 1 in func and 0 in
mbist. The timer starts no path at a constant pin, so every path launched by the BIST
select was untimed in both modes at every corner, and neither sign-off nor
``check_setup`` reports it, since a constant D input is not an unconstrained endpoint.
The ECO's mode files (``constraints/eco2``) leave the select free, and mbist reads func.
Release 1.2's layouts timed with them:

.. list-table::
   :header-rows: 1

   * - Grade
     - Setup WNS
     - Setup TNS
     - Endpoints that miss
     - Hold WNS (FF)
   * - 1.06 GHz
     - -174.8 ps
     - -87,752.6 ps
     - 1,223
     - +11.6 ps
   * - 1.15 GHz
     - -177.4 ps
     - -112,640.3 ps
     - 1,641
     - +11.1 ps

These are the flow's figures (its own extraction, func at SS). Every miss is a path from the
select. Hold was met, with +47.0 ps on the select's own paths at 943 ps.

Diagnosis
---------

The select's buffer tree was built while case analysis held it, so its branches were sized
for slew and load alone. In the 1.06 GHz grade the register (an SDFHx1) drives nine loads
with a 194 ps slew, one of them a BUFx2 placed 32 um away at the centre of its 22 loads.
The worst path runs back from that buffer to an AND2 beside the register (``_11104_``),
which feeds the lane grant logic and, 17 gates later, the chip enable of page bank 3::

    302.42  u_mbist.state[1]$_DFFE_PP_/CLK
    447.69  u_mbist.state[1]$_DFFE_PP_/QN    fanout 9, 15.1 fF, slew 193.6
    624.73  rebuffer8/Y (BUFx2)               fanout 22, 31.8 fF, slew 247.7
    722.18  _11104_/Y (AND2x2)
   1385.04  g_bank[3].u_bank_request.page_ce[0]$_SDFF_PP0_/D
   1210.25  data required time               slack -174.79

In the 1.15 GHz grade the critical loads hang off a BUFx2 and an INVx4 with 26 loads (the
bank request selects), and the OR with ``test_mode`` that gates the lane grants follows.
Two loads in each grade miss: ``_11104_/A`` and ``_11090_/E`` at 1.06 GHz, ``_12748_/A``
and ``_14005_/A`` at 1.15 GHz. Before the layout we tried the stock setup repair on
release 1.2's database: it sized 30 cells to +11.0 ps at 1.06 GHz but stopped at -46.9 ps
at 1.15 GHz without adding a buffer, because the late loads share their nets with many
early ones.

The fix
-------

``flow/eco2.tcl`` gives every load of the select that misses setup a driver of its own
beside the register, a buffer where the path to it has an even number of inverters and an
inverter where it has an odd number. Repair then adds buffers and resizes cells within
their footprint, with no cell moved and the clock tree left alone. The done register's
decode of address 0xFF is exchanged for 0xFE (NOR4 and NOR3 of the address registers' QN
pins and an AND3 with address[0]'s QN). The flow's steps:

.. list-table::
   :header-rows: 1

   * - Grade
     - Step
     - Setup (ps)
     - Hold (ps)
     - Cells
   * - 1.06 GHz
     - release 1.2
     - -174.8
     - +11.6
     - 53,827
   * - 1.06 GHz
     - drivers and decode, routed
     - -42.7
     - +11.6
     - 53,831
   * - 1.06 GHz
     - repair, round 1
     - +17.2
     - +11.6
     - 53,831
   * - 1.15 GHz
     - release 1.2
     - -177.4
     - +11.1
     - 54,371
   * - 1.15 GHz
     - drivers and decode, routed
     - -3.9
     - +11.1
     - 54,375
   * - 1.15 GHz
     - repair, round 2
     - +10.9
     - +11.1
     - 54,375

Each grade adds 4 cells (the decode's three gates and one driver). Repair resized 4 cells
at 1.06 GHz (two AND3 and an AO221 of the bank requests to LVT, and an inverter of the
select's tree to a smaller one, with the new driver taken to a BUFx2) and 2 at 1.15 GHz
(two inverters of the select's tree), and added none. 30 and 18 nets were routed again.
The first sign-off attempt stopped in synthesis of the patched RTL, because the synthesis
tool reads an SDC only from its own folder and the ECO's mode files source the shared ones
one folder up. The ECO's synthesis now reads the base's mode file, whose case analysis
matches no pin before the flops are mapped.

Sign-off (rel13a)
-----------------

In a fresh clone of d5a7852, beside a copy of the locked limits and with an empty
``build/``, we ran::

    make eco2-signoff GRADE= ECO2_SIGNOFF_FLAGS=--record
    make eco2-signoff GRADE=1g15 ECO2_SIGNOFF_FLAGS=--record

Each rebuilt its base to the DEF of release 1.1 and its first ECO to the DEF of release 1.2,
which the base checks confirmed, laid out the second ECO (byte for byte the layout of the
working tree) and ran the whole sign-off and the own checks::

    SIGNOFF PASS sohag_acu_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sohag_acu_1g15_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both make commands still ended with exit status 2, because the SDC read-back of ``make
handoff-check`` compared the exported SDCs with the base's mode files, which hold the select
by case analysis::

    mode   check         worst source  worst gen.  TNS source  TNS gen. ports max port diff  result
    func   setup at SS          20.20       17.91        0.00      0.00   764         9.388  FAIL
        port clk: source 27.297 ps, generated 17.910 ps
    mbist  setup at SS          27.04       17.91        0.00      0.00   764           inf  FAIL

9010af9 makes the check read the mode files that the layout was timed with. In the same
clone, pulled to 8dcfe5f, ``make eco2-run ECO2_TARGET=handoff-check`` then passed in both
grades. The LEF, Liberty and GDS read-backs had passed in the first attempt.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.06 GHz
     - 1.15 GHz
   * - Setup (func and mbist at SS)
     - +23.4 ps (+23.3 at release 1.2)
     - +20.7 ps (+22.2)
   * - Hold (every mode at FF)
     - +10.9 ps (+10.9)
     - +7.5 ps (+7.5)
   * - Paths from the BIST select: setup at SS, hold at FF
     - +25.3 ps, +45.0 ps, 2,187 paths in each mode
     - +20.7 ps, +55.1 ps, 2,187 paths in each mode
   * - Worst select path
     - ``g_lane[0].u_lane_in.a_request[1]`` (setup), ``u_mbist.element[1]/SI`` (hold)
     - ``g_lane_gate[3]`` root clock gate enable (setup), ``u_mbist.done_q/SI`` (hold)
   * - Least root-gate enable slack
     - 62.8 ps, lane 0 gate from ``req_valid[0]``; datapath gate 65.6 ps from the select (99.6)
     - 20.7 ps, lane 3 gate from the select (61.6, lane 2 gate)
   * - Cells added, resized, moved, removed
     - 4, 4, 0, 0
     - 4, 2, 0, 0
   * - Nets rerouted (sign-off's count)
     - 89
     - 118
   * - Placed instances
     - 53,831
     - 54,375
   * - Hold cells
     - 3,243
     - 2,714
   * - IR drop
     - 1.52%
     - 1.64%
   * - Idle, one lane (of full load)
     - 3.3%, 33.1%
     - 3.1%, 33.3%
   * - Mutants, with the release 1.3 bench
     - 30 of 30, 20 of 20
     - 29 of 30, 20 of 20 (mutant 5 unsettled)

The select paths are read by ``make eco2-select-paths`` in OpenROAD from the final DEF with
the sign-off run's SPEF of each corner. Once timed, the select sets the enable slack of most
root clock gates: at 1.15 GHz the worst setup path of the block is the select's path to the
lane 3 gate, 20.7 ps, and the datapath gate's enable lost 34 ps at 1.06 GHz. The select's
hold paths are short but start late enough (+45.0 and +55.1 ps).

Mutant 5 (lane 1's parity event stuck at 0 in the register clock enable) was left unsettled
by the check's proof at 1.15 GHz, as in the releases before; ``make mutant-proofs`` proves
that it changes no gate enable. Nothing that the base or the first ECO reads changed, so
they were not judged again. The hand-off SDC check was seen to fail once on the wrong
source files (above) before it passed on the right ones.

Release runs (rel13b)
---------------------

In another fresh clone, of 8dcfe5f (which holds the hand-off check's fix and the figures
that rel13a recorded), we ran::

    make eco2-signoff GRADE= ECO2_SIGNOFF_FLAGS=--release
    make eco2-signoff GRADE=1g15 ECO2_SIGNOFF_FLAGS=--release

Both ended with exit status 0, on ECO layouts byte for byte those of rel13a, with every own
check, the hold cell, root gate and select path reports and the whole hand-off read-back
passing::

    SIGNOFF PASS sohag_acu_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS sohag_acu_1g15_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures are those of rel13a, which the record check confirmed. With the release 1.3
bench alone the mutant check gave 29 of 30 and 20 of 20 in both grades: mutant 5 was
unsettled by the check's proof this time at 1.06 GHz too.
