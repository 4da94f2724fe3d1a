Release 1.1
===========

Release 1.1 is 3f9d6c1, with both grades signed off. It takes the violation log priority
and the scan chain heads of ``runs/log_priority.rst``. Both whole runs and both release
runs were made one after the other in one fresh clone of 3f9d6c1, beside a copy of the
locked limits, with an empty ``build/``. Commits after 3f9d6c1 change documents and run
records, and 9d35e58 adds the QP bank bench, which the sign-off runs beside the locked
bench for the coverage and mutant checks (not at a release). No design, constraint or
flow file has changed since.

The same sequence was made again on 511729c, which has the QP bank bench: runs
rel11c-1g15, rel11c-106 and both release runs, in one fresh clone with an empty
``build/``. Both grades' routed DEFs are byte for byte those of rel11b, and every
recorded figure is equal. The sections below give rel11c first, then rel11b.

rel11c on 511729c, with the QP bank bench
-----------------------------------------

``make signoff GRADE=1g15 SIGNOFF_FLAGS=--record`` (64 minutes), then ``make signoff
SIGNOFF_FLAGS=--record`` (50 minutes), then the two ``--release`` runs (33 and
41 minutes), in that order. ``--record`` left ``runs/signoff.csv`` as
committed, so both hand-off manifests name 511729c without local changes.

rel11c-1g15::

    PASS  slack        60 of 60 items passed, 395 s
    PASS  bench        16 of 16 items passed, 443 s
    PASS  coverage     3 of 3 items passed, 506 s
    PASS  gatesim      24 of 24 items passed, 814 s
    PASS  mutants      2 of 2 items passed, 885 s
    PASS  clocks       24 of 24 items passed, 2524 s
    SIGNOFF PASS sohag_acu_1g15: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    CHECK power_ratios PASS idle=3.1%,one_lane=33.3% idle<=15%,one_lane<=40%
    CHECK slvt_share PASS 3.07% <=25%
    CHECK utilisation PASS 54.32% 53+-2.5%
    CHECK idle_chip_enables PASS 0_cycles 0_cycles
    CHECK scan_shift PASS 0_broken_of_16 0_broken_chains
    CHECK xcheck PASS 0_unknown_of_2892 0_unknown
    tolerance 1.0 ps: PASS
    build/1g15/handoff/manifest.json: 12 files, commit 511729c9d6f5, sign-off: PASS

rel11c-106::

    PASS  bench        16 of 16 items passed, 327 s
    PASS  slack        60 of 60 items passed, 344 s
    PASS  coverage     3 of 3 items passed, 521 s
    PASS  gatesim      24 of 24 items passed, 767 s
    PASS  mutants      2 of 2 items passed, 900 s
    PASS  clocks       24 of 24 items passed, 1822 s
    SIGNOFF PASS sohag_acu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    CHECK power_ratios PASS idle=3.3%,one_lane=33.1% idle<=15%,one_lane<=40%
    CHECK slvt_share PASS 3.59% <=25%
    CHECK utilisation PASS 54.23% 53+-2.5%
    CHECK idle_chip_enables PASS 0_cycles 0_cycles
    CHECK scan_shift PASS 0_broken_of_16 0_broken_chains
    CHECK xcheck PASS 0_unknown_of_2892 0_unknown
    tolerance 1.0 ps: PASS
    build/handoff/manifest.json: 12 files, commit 511729c9d6f5, sign-off: PASS

Release runs::

    1.06 GHz grade, signoff run signoff/sohag_acu.toml --release, 33 minutes
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS sohag_acu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    1.15 GHz grade, signoff run signoff/sohag_acu_1g15.toml --release, 41 minutes
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS sohag_acu_1g15: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

In both whole runs the mutant check caught 30 of 30 mutants and 20 of 20 in control,
with mutant 23 caught by the QP bank bench and mutants 4 and 104 proved equivalent by
the check. The locked bench alone catches 29 of 30 (96.7%) and 100% in control, the
figures that bind at a release. In both release runs, which count the locked bench
only, the check left mutant 104 unsettled again and lists mutants 23 and 104 as
survivors: 29 of 30 and 19 of 20, above the bars of 85% and 70%.

rel11b-106, the 1.06 GHz grade
------------------------------

``make signoff SIGNOFF_FLAGS=--record``, 50 minutes::

    PASS  bench        16 of 16 items passed, 551 s
    PASS  coverage     3 of 3 items passed, 503 s
    PASS  slack        60 of 60 items passed, 355 s
    PASS  gatesim      24 of 24 items passed, 789 s
    PASS  mutants      2 of 2 items passed, 909 s
    PASS  clocks       24 of 24 items passed, 1856 s
    SIGNOFF PASS sohag_acu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    CHECK power_ratios PASS idle=3.3%,one_lane=33.1% idle<=15%,one_lane<=40%
    CHECK slvt_share PASS 3.59% <=25%
    CHECK utilisation PASS 54.23% 53+-2.5%
    CHECK idle_chip_enables PASS 0_cycles 0_cycles
    CHECK scan_shift PASS 0_broken_of_16 0_broken_chains
    CHECK xcheck PASS 0_unknown_of_2892 0_unknown
    tolerance 1.0 ps: PASS
    build/handoff/manifest.json: 12 files, commit 3f9d6c1e0326 with local changes, sign-off: PASS

The local change is ``runs/signoff.csv``, which ``--record`` writes. The grade's rows
changed from release 1.0's, mostly the setup slack:

.. list-table::
   :header-rows: 1

   * - 1.06 GHz grade
     - full5 and rel11-106 (4ea41fe, 5408b64)
     - rel11b-106 (3f9d6c1)
   * - Setup, SS (func)
     - +50.4 ps
     - +23.3 ps
   * - Hold, FF
     - +11.7 ps
     - +10.9 ps
   * - Port register skew, SS
     - 38.4 ps
     - 18.5 ps
   * - Placed cells
     - 51,341
     - 53,806
   * - Hold cells
     - 2,143
     - 3,243
   * - SLVT share
     - 2.33%
     - 3.59%
   * - IR drop
     - 1.52%
     - 1.52%
   * - Idle and one-lane power
     - 3.1% and 33.2%
     - 3.3% and 33.1%
   * - Mutants (all, control)
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The mutant that survives is no longer the same one. Mutant 23 is now the survivor, and
the QP bank bench added after the release catches it (``doc/testbench.rst``).

rel11b-1g15, the 1.15 GHz grade
-------------------------------

``make signoff GRADE=1g15 SIGNOFF_FLAGS=--record``, 64 minutes, with the grade's layout
built beside the 1.06 GHz sign-off run::

    PASS  bench        16 of 16 items passed, 315 s
    PASS  coverage     3 of 3 items passed, 451 s
    PASS  slack        60 of 60 items passed, 413 s
    PASS  gatesim      24 of 24 items passed, 876 s
    PASS  mutants      2 of 2 items passed, 957 s
    PASS  clocks       24 of 24 items passed, 2838 s
    SIGNOFF PASS sohag_acu_1g15: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    CHECK power_ratios PASS idle=3.1%,one_lane=33.3% idle<=15%,one_lane<=40%
    CHECK slvt_share PASS 3.07% <=25%
    CHECK utilisation PASS 54.32% 53+-2.5%
    CHECK idle_chip_enables PASS 0_cycles 0_cycles
    CHECK scan_shift PASS 0_broken_of_16 0_broken_chains
    CHECK xcheck PASS 0_unknown_of_2892 0_unknown
    tolerance 1.0 ps: PASS
    build/1g15/handoff/manifest.json: 12 files, commit 3f9d6c1e0326 with local changes, sign-off: PASS

.. list-table::
   :header-rows: 1

   * - 1.15 GHz grade
     - 1g15-1 and rel11-1g15 (12be552, 5408b64)
     - rel11b-1g15 (3f9d6c1)
   * - Verdict
     - SIGNOFF OPEN (conflicts run)
     - SIGNOFF PASS
   * - Setup, SS
     - +42.0 ps (func), +53.4 ps (mbist)
     - +24.4 ps (func), +23.6 ps (mbist)
   * - Hold, FF
     - +10.4 ps
     - +10.2 ps
   * - Port register skew, SS
     - 38.8 ps
     - 17.6 ps
   * - Placed cells
     - 53,966
     - 54,344
   * - Hold cells
     - 3,380
     - 2,711
   * - SLVT share
     - 10.87%
     - 3.07%
   * - IR drop
     - 1.64%
     - 1.64%
   * - Idle and one-lane power
     - 4.6% and 34.3%
     - 3.1% and 33.3%
   * - Mutants (all, control)
     - not judged
     - 28 of 30, 19 of 20

In this run the mutant check settled neither mutant 4 nor mutant 104 as equivalent,
though the 1.06 GHz run proved both. Both count as survivors here, beside mutant 23,
which survives in both grades. Both figures stay above the bars (85% and 70%).

Release runs
------------

``signoff run signoff/NAME.toml --release --out build/signoff/release`` (and
``build/1g15/signoff/release``) on the same clone after both whole runs. Each compares the run's figures with the
recorded ``runs/signoff.csv`` and allows nothing open::

    1.06 GHz grade, signoff run signoff/sohag_acu.toml --release, 33 minutes
    SIGNOFF PASS sohag_acu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    1.15 GHz grade, signoff run signoff/sohag_acu_1g15.toml --release, 42 minutes
    SIGNOFF PASS sohag_acu_1g15: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

head-106, the 1.06 GHz grade with the QP bank bench
--------------------------------------------------

``make signoff`` (without ``--record``) in a fresh clone of c463491 with an empty
``build/``, 53 minutes. The layout and every timing and power figure equal rel11b-106,
and the record check compares them with the committed ``runs/signoff.csv``::

    PASS  bench        16 of 16 items passed, 452 s
    PASS  coverage     3 of 3 items passed, 469 s
    PASS  mutants      2 of 2 items passed, 913 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS sohag_acu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    CHECK power_ratios PASS idle=3.3%,one_lane=33.1% idle<=15%,one_lane<=40%
    CHECK slvt_share PASS 3.59% <=25%

The mutant check caught 30 of 30, mutant 23 among them, and 19 of 20 in control. Its
proof left mutant 104 unsettled in this run, where it proved it equivalent in
rel11b-106 on the same RTL.

Earlier release runs on 5408b64
-------------------------------

Release 1.1 was first recorded on 5408b64, before the log priority went back in. The
1.06 GHz grade passed there too, and the 1.15 GHz grade ended in SIGNOFF OPEN on the
bench's conflicts run, so its release run was not made. Those runs follow.

rel11-1g15, the 1.15 GHz grade (5408b64)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff GRADE=1g15 SIGNOFF_FLAGS=--record``, 39 minutes, with every figure equal
to run 1g15-1 (``runs/grade_1g15.rst``)::

    SIGNOFF OPEN sohag_acu_1g15 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
    CHECK power_ratios PASS idle=4.6%,one_lane=34.3% idle<=15%,one_lane<=40%
    CHECK slvt_share PASS 10.87% <=25%
    CHECK utilisation PASS 54.23% 53+-2.5%
    CHECK idle_chip_enables PASS 0_cycles 0_cycles
    CHECK scan_shift PASS 0_broken_of_16 0_broken_chains
    CHECK xcheck PASS 0_unknown_of_2892 0_unknown
    tolerance 1.0 ps: PASS
    build/1g15/handoff/manifest.json: 12 files, commit 5408b646f92e with local changes, sign-off: OPEN

The local change is ``runs/signoff.csv``, which ``--record`` writes.

rel11-106, the 1.06 GHz grade (5408b64)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record``, 45 minutes. Every figure equals run full5 of
release 1.0 (setup +50.4 ps at SS, hold +11.7 ps at FF, 51,341 placed cells, IR 1.52%),
and the grade's rows of ``runs/signoff.csv`` came out unchanged::

    PASS  bench        16 of 16 items passed, 213 s
    PASS  coverage     3 of 3 items passed, 253 s
    PASS  slack        60 of 60 items passed, 317 s
    PASS  gatesim      24 of 24 items passed, 720 s
    PASS  mutants      2 of 2 items passed, 816 s
    PASS  clocks       24 of 24 items passed, 1717 s
    SIGNOFF PASS sohag_acu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    CHECK power_ratios PASS idle=3.1%,one_lane=33.2% idle<=15%,one_lane<=40%
    CHECK slvt_share PASS 2.33% <=25%
    CHECK utilisation PASS 53.91% 53+-2.5%
    CHECK idle_chip_enables PASS 0_cycles 0_cycles
    CHECK scan_shift PASS 0_broken_of_16 0_broken_chains
    CHECK xcheck PASS 0_unknown_of_2892 0_unknown
    tolerance 1.0 ps: PASS
    build/handoff/manifest.json: 12 files, commit 5408b646f92e with local changes, sign-off: PASS

Release run, 1.06 GHz grade (5408b64)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/sohag_acu.toml --release --out build/signoff/release`` on the same
clone after rel11-106, 31 minutes. It compares the run's figures with the committed
``runs/signoff.csv`` and allows nothing open::

    SIGNOFF PASS sohag_acu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
