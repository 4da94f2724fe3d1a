Closure sign-off
================

Two whole runs of ``make signoff SIGNOFF_FLAGS=--record``, each from an empty ``build/``,
and the release run that followed the second.

full4, 2e98736
--------------

The first whole run after the crossing fix, on the frozen RTL with the outline and the
idle chip-enable goal in the locked limits::

    SIGNOFF PASS sohag_acu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    CHECK power_ratios PASS idle=3.0%,one_lane=33.0% idle<=15%,one_lane<=40%

Crossings passed (9 of 9), which the third sign-off run had failed. Setup was +34.6 ps
at SS in func and hold +9.7 ps at FF in mbist. The testbench files changed in the
working tree while this run went on, so its bench, gate-level and mutant results are not
a record of 2e98736. It decided the work that followed, not the sign-off. Its layout held
4,958 hold cells, 9.2% of its logic cells, which ``runs/hold_repair.rst`` breaks down.

What changed before the next run
--------------------------------

* Scan chains are put in order of clock arrival after the tree (b9a9f24), which took the
  hold cells from 4,958 to 2,143 and setup from +34.6 to +50.4 ps.
* The mbist run plants 26 macro faults, one at a time (c7fa833).
* Bench checks kill three surviving mutants, and a proof shows the fourth changes nothing
  at the ports (a7c41b2).
* ``make handoff`` writes one self-contained SDC per mode and a manifest, and
  ``make signoff`` now also runs the hold cell report and reads the views back
  (78792d4). The first attempt at this run stopped in ``make handoff``, because the fast
  session wrote two derate lines in another order than the slow one, and 4ea41fe joins
  the two files as sets of lines.

full5, 4ea41fe
--------------

From a fresh clone of 4ea41fe, beside a copy of the locked limits, with an empty
``build/``. The flow rebuilt a layout equal to that of b9a9f24 (the same netlist
checksum)::

    PASS  crossings    9 of 9 items passed, 107 s
    PASS  slack        60 of 60 items passed, 328 s
    PASS  gatesim      24 of 24 items passed, 845 s
    PASS  mutants      2 of 2 items passed, 883 s
    PASS  ir           2 of 2 items passed, 1091 s
    PASS  clocks       24 of 24 items passed, 2023 s
    SIGNOFF PASS sohag_acu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    CHECK power_ratios PASS idle=3.1%,one_lane=33.2% idle<=15%,one_lane<=40%
    CHECK slvt_share PASS 2.33% <=25%
    CHECK utilisation PASS 53.91% 53+-2.5%
    CHECK idle_chip_enables PASS 0_cycles 0_cycles
    CHECK scan_shift PASS 0_broken_of_16 0_broken_chains
    CHECK xcheck PASS 0_unknown_of_2892 0_unknown
    top hold at FF               pass  worst 45.1 ps over 14 block pins
    build/handoff/manifest.json: 12 files, commit 4ea41fe44a87 with local changes, sign-off: PASS

The local change is ``runs/signoff.csv``, which ``--record`` writes. ``runs/signoff.csv``
is committed from this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - full4 (2e98736)
     - full5 (4ea41fe)
   * - Setup, worst mode at SS
     - +34.6 ps
     - +50.4 ps
   * - Hold, worst mode at FF
     - +9.7 ps
     - +11.7 ps
   * - Placed cells, logic area
     - 53,793, 8,442 um2
     - 51,341, 8,232 um2
   * - Hold cells
     - 4,958
     - 2,143
   * - Wire length
     - 555.4 mm
     - 567.6 mm
   * - Static IR drop
     - 1.52%
     - 1.52%
   * - Mutants, all modules and control
     - 29 of 30, 19 of 20 (bench in change)
     - 29 of 30, 20 of 20
   * - Idle and one-lane power ratios
     - 3.0%, 33.0%
     - 3.1%, 33.2%

The scan order adds 12 mm of wire, spread over the layers (M4 +11 mm and M6 +12 mm, M3
-15 mm), with no router violation and no overflow. Clock skew (58 ps) and the spread of
the port registers' clocks (39 ps) did not move. The sign-off excerpts of the worst paths are in ``runs/worst_paths.rst``.

Release run
-----------

``signoff run signoff/sohag_acu.toml --release --out build/signoff/release`` in the same
clone, after full5. It ran every check again under the release bars, with nothing in
``signoff/pending``, and compared the figures with ``runs/signoff.csv`` as full5 recorded
it::

    PASS  gatesim      24 of 24 items passed, 836 s
    PASS  mutants      2 of 2 items passed, 905 s
    PASS  clocks       24 of 24 items passed, 1934 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS sohag_acu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

This is release 1.0, on 4ea41fe. The commits after it change only documents and run
records.
