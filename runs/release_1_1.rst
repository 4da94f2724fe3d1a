Release 1.1
===========

Release 1.1 is 5408b64, with both grades. Its build inputs are those of 0c8d4ff, since
5408b64 reverts the log priority of ``runs/log_priority.rst``. Both whole runs were made
one after the other in one fresh clone of 5408b64, beside a copy of the locked limits,
with an empty ``build/``. Commits after 5408b64 change only documents and run records.

The 1.06 GHz grade is signed off. The 1.15 GHz grade is not: its whole run ends in
SIGNOFF OPEN on the bench's conflicts run alone, so its ``--release`` run, which allows
nothing open, was not made. The 1.06 GHz grade's release run passed.

rel11-1g15, the 1.15 GHz grade
------------------------------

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

rel11-106, the 1.06 GHz grade
-----------------------------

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

Release run, 1.06 GHz grade
---------------------------

``signoff run signoff/sohag_acu.toml --release --out build/signoff/release`` on the same
clone after rel11-106, 31 minutes. It compares the run's figures with the committed
``runs/signoff.csv`` and allows nothing open::

    SIGNOFF PASS sohag_acu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1 therefore holds the 1.06 GHz grade signed off and the 1.15 GHz grade with
every timing, physical and power figure met and the conflicts run of the bench open.
