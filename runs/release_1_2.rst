Release 1.2
===========

Release 1.2 is the ECO of ``runs/eco1.rst`` on the routed databases of release 1.1, in both
grades. It was judged in one fresh clone of 925fc20, beside a copy of the locked limits,
with an empty ``build/``: ``make signoff-all ECO_SIGNOFF_FLAGS=--record`` (run rel12a),
then a ``--release`` run of each ECO configuration on the same build. The commits up to
b94d736 change documents and run records only, and add the recorded figures of the two
ECO configurations to ``runs/signoff.csv``. d3229ff then adds cases to the ECO bench, and
both ECO configurations passed their ``--release`` runs again in a fresh clone of it
(run rel12b, below).

rel12a on 925fc20
-----------------

``make signoff-all`` rebuilt both bases from the committed files, then ran each grade's
ECO on its base. It took 3 hours 40 minutes (13,190 s) and ended with exit status 0, with
CI beside it for 18 minutes (1,107 s, passed, on 818cc76, which adds documents and a
run record to 925fc20). The ``--release`` runs took 2,118 s and 2,061 s, the first beside the
1.15 GHz base's run. Both rebuilt base DEFs have the SHA-256 recorded at release 1.1, so the
base check let both ECOs start::

    cd20e2ed5691abf3ff1f8e21723e3ff15fa2d5f8dafb2c8b4391496d1a85ae67  build/flow/6_final.def
    f1276a54d1e50b320133e39c42121b7f7db8d479d6687d749d4ff1f5647bc25b  build/1g15/flow/6_final.def

The ECO sign-off runs had ``--record``, since the ECO configurations had no recorded
figures yet. The record check of such a run is not applicable; it wrote the figures into
the clone's ``runs/signoff.csv``, which the ``--release`` runs then checked.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Verdict
     - Setup, hold (ps)
     - Instances
     - Mutants (all, control)
     - Coverage (lines, branches)
   * - rel12a-106
     - ``sohag_acu``
     - SIGNOFF PASS, 29 passed
     - +23.3, +10.9
     - 53,806
     - 30 of 30, 20 of 20
     - 99.2%, 98.7%
   * - rel12a-106-eco1
     - ``sohag_acu_eco1`` (``--record``)
     - SIGNOFF PASS, 29 passed, record not applicable
     - +23.3, +10.9
     - 53,827
     - 30 of 30, 20 of 20
     - 99.2%, 98.7%
   * - rel12a-1g15
     - ``sohag_acu_1g15``
     - SIGNOFF PASS, 29 passed
     - +23.6, +10.2
     - 54,344
     - 30 of 30, 20 of 20
     - 99.2%, 98.7%
   * - rel12a-1g15-eco1
     - ``sohag_acu_1g15_eco1`` (``--record``)
     - SIGNOFF PASS, 29 passed, record not applicable
     - +22.2, +7.5
     - 54,371
     - 29 of 30, 20 of 20
     - 99.2%, 98.7%
   * - rel12a-106-eco1-release
     - ``sohag_acu_eco1`` (``--release``)
     - SIGNOFF PASS, 30 passed
     - +23.3, +10.9
     - 53,827
     - 28 of 30, 20 of 20 (own bench alone)
     - 99.2%, 98.7%
   * - rel12a-1g15-eco1-release
     - ``sohag_acu_1g15_eco1`` (``--release``)
     - SIGNOFF PASS, 30 passed
     - +22.2, +7.5
     - 54,371
     - 28 of 30, 20 of 20 (own bench alone)
     - 99.2%, 98.7%

The 1.06 GHz ECO's sign-off lines::

    PASS  frozen       6 of 6 items passed, 268 s
            note: placement: frozen.except allows 1 changes
    PASS  goals        8 of 8 items passed, 0 s
            note: nets_rerouted = 66, with no bound
    SIGNOFF PASS sohag_acu_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    CHECK power_ratios PASS idle=3.3%,one_lane=33.1%,leakage=0.43mW idle<=15%,one_lane<=40%,leakage<=1mW
    CHECK slvt_share PASS 3.59% <=25%
    CHECK utilisation PASS 54.23% 53+-2.5%
    CHECK idle_chip_enables PASS 0_cycles 0_cycles
    CHECK scan_shift PASS 0_broken_of_16 0_broken_chains
    CHECK xcheck PASS 0_unknown_of_2892 0_unknown

Its hold cell report equals the base's (3,243 cells, 6.0%), its root gates keep 62.8 ps
or more at SS, and the hand-off read-back of its views and GDS passed. The release run
counts the ECO bench alone, without the QP bank and reset benches, and two mutants
survive it: mutant 23 of the bank arbiter, which the QP bank bench catches
(``runs/qp_bank_bench.rst``), and lane 1's parity event stuck at 0 in the register clock
enable, which ``make mutant-proofs`` proves changes no gate enable (``doc/testbench.rst``,
mutant 4 of the release 1.1 draw). 28 of 30 is 93.3%, against 85%.

The 1.15 GHz ECO's sign-off lines::

    PASS  frozen       6 of 6 items passed
            note: placement: frozen.except allows 2 changes
    SIGNOFF PASS sohag_acu_1g15_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    CHECK power_ratios PASS idle=3.1%,one_lane=33.3%,leakage=0.44mW idle<=15%,one_lane<=40%,leakage<=1mW
    CHECK slvt_share PASS 3.07% <=25%
    CHECK utilisation PASS 54.32% 53+-2.5%
    CHECK idle_chip_enables PASS 0_cycles 0_cycles
    CHECK scan_shift PASS 0_broken_of_16 0_broken_chains
    CHECK xcheck PASS 0_unknown_of_2892 0_unknown

Its worst hold path is the base's, from ``scan_in[15]`` to the head of the ``pclk`` chain,
with 2.7 ps less slack. The path's own delays and its capture clock are unchanged. The
input delay counts from the register whose ``pclk`` arrival lies nearest the mean, and
that register is another one in the ECO layout, 2.7 ps earlier at FF::

    base  0.0644 ^ u_apb_bridge.prdata_q[2]$_DFF_P_/CLK ... 0.0102   slack (MET)
    ECO   0.0617 ^ u_apb_bridge.bus_wdata[0]$_DFFE_PP_/CLK ... 0.0075   slack (MET)

The cause is one rerouted net of the ECO (``runs/eco1.rst``, Hold at 1.15 GHz).

The worst setup path is the base's (``walk_fill_data[63]``), 1.4 ps worse in mbist. The ECO's repair round added three
hold buffers, so the hold report counts 2,714 cells against the base's 2,711, and the
root gates keep 61.6 ps or more at SS. The whole run's mutant check left the lane 1 parity
event mutant unsettled (29 of 30), as its release run on the 1.06 GHz grade did.

Both ``--release`` runs passed the record check against the figures that the whole run
recorded (23 figures each), and both left the same two mutants as the release run of the
1.06 GHz grade above::

    SIGNOFF PASS sohag_acu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS sohag_acu_1g15_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO layouts of the clone are byte for byte those of the development build, so the
region pictures in ``runs/`` show the released layouts.

rel12b on d3229ff
-----------------

At a release the ECO bench alone binds, and in rel12a mutant 23 of the bank arbiter
survived it. d3229ff adds QP lookups in QP bank 3 from one lane at a time to the
conflicts run of ``eco/tb.patch``, and two parity events in one cycle with both bounds
of the interrupt's latency to its registers run (``doc/testbench.rst``, Release 1.2
bench). No other file that a configuration reads changed since 925fc20, so the bases
were not judged again. In a fresh clone of d3229ff, beside a copy of the locked limits
and with an empty ``build/``, we ran::

    make eco-signoff GRADE= ECO_SIGNOFF_FLAGS=--release
    make eco-signoff GRADE=1g15 ECO_SIGNOFF_FLAGS=--release

Each rebuilt its base to the DEF of release 1.1, which the base check confirmed, laid out
the ECO, and ran the whole ``--release`` sign-off, the own checks, the hold cell and root
gate reports and the hand-off read-back. They took 3,478 s and 3,946 s and ended
with exit status 0. CI (``.ci/run`` with an empty ``HOME``) passed on d3229ff in another
fresh clone in 1,355 s, beside the first of them. Both ECO DEFs are byte for byte those of rel12a, and the record check
found the figures of rel12a::

    SIGNOFF PASS sohag_acu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS sohag_acu_1g15_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Run
     - Mutants, all
     - Mutants, control
     - Mutant 23
     - Survivors
   * - rel12a-106-eco1-release
     - 28 of 30 (93.3%)
     - 20 of 20
     - survived
     - 23, and 5 (lane 1's parity event in the register clock enable)
   * - rel12b-106-eco1
     - 29 of 30 (96.7%)
     - 20 of 20
     - caught by ``test=conflicts,seed=2``
     - 5
   * - rel12b-1g15-eco1
     - 29 of 30 (96.7%)
     - 19 of 20 (95%)
     - caught by ``test=conflicts,seed=2``
     - 5, and 104 in control (the miss unit's held fill kind)

Mutant 5 changes no gate enable and mutant 104 no output of the miss unit, which ``make
mutant-proofs`` proves (``doc/testbench.rst``). The check's own proof settled 104 in the
1.06 GHz run and not in the 1.15 GHz run, on the same RTL, as in earlier runs. Bench,
gate-level runs and coverage are as in rel12a (16 of 16, 24 of 24, 99.2% of lines and
98.7% of branches), and every own check gave the figures of rel12a.
