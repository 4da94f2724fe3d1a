Release 1.1
===========

Release 1.1 is 3f9d6c1, with both grades signed off. It takes the violation log priority
and the scan chain heads of ``runs/log_priority.rst``. Both whole runs and both release
runs were made one after the other in one fresh clone of 3f9d6c1, beside a copy of the
locked limits, with an empty ``build/``. Commits after 3f9d6c1 change documents and run
records, and 9d35e58 adds the QP bank bench, which the sign-off runs beside the locked
bench for the coverage and mutant checks (not at a release). Later commits add the
mutant proofs, ``make signoff-all``, the leakage budget in the own power check and the
reset bench. No RTL or constraint has changed since. cfb2e7c moved the layout scripts'
shared procs and library lists into ``flow/common.tcl`` and changed no layout (rel11g).

The same sequence was made again on 511729c, which has the QP bank bench: runs
rel11c-1g15, rel11c-106 and both release runs, in one fresh clone with an empty
``build/``. Both grades' routed DEFs are byte for byte those of rel11b, and every
recorded figure is equal. The sections below give rel11i, rel11h, rel11g, rel11f, rel11e
and rel11d first, then rel11c and rel11b.

rel11i on bed2477, with the GDS read-back
-----------------------------------------

bed2477 adds to 39ed227 the hand-off GDS read-back and the small top's timing at TT in
``make handoff-check`` (``runs/handoff_views.rst``), and changes no RTL, constraint or
layout script. Its ``make signoff-all`` in a fresh clone with an empty ``build/`` took
2 hours 12 minutes (7,915 s), exit status 0, with CI beside it for its first 17 minutes.
Both grades' routed DEFs have the SHA-256 of rel11h. The hand-off files are byte for byte
those of rel11h but the manifest and the GDS, whose records differ only in the dates of the
library and its structures. Both grades gave SIGNOFF PASS with 29 checks passed and the
record check passed against ``runs/signoff.csv``. The own checks, the hold cell counts
(3,243 and 2,711), the root gate slacks, the hand-off read-back with the GDS and the TT top
(``PASS`` in all six summaries) and the mutant proofs passed with the figures of rel11h::

    PASS  mutants      2 of 2 items passed, 1101 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS sohag_acu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    CHECK power_ratios PASS idle=3.3%,one_lane=33.1%,leakage=0.43mW idle<=15%,one_lane<=40%,leakage<=1mW
    PASS  mutants      2 of 2 items passed, 1039 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS sohag_acu_1g15: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    CHECK power_ratios PASS idle=3.1%,one_lane=33.3%,leakage=0.43mW idle<=15%,one_lane<=40%,leakage<=1mW

The mutant check caught 30 of 30 and 19 of 20 in control in both grades: its proof left
mutant 104 unsettled in both, and set mutant 4 aside in the 1.06 GHz grade.
``make mutant-proofs`` in the same run proved again that 104 changes no output. The small
top read the 1.15 GHz views with setup 235.6 ps at SS and 307.0 ps at TT and hold 72.2 ps at
TT and 50.6 ps at FF. CI on 252aec2, whose files differ from bed2477 only in run records,
passed in 1,042 s beside the sign-off run.

rel11h on 39ed227, with sorted hand-off derates and the CORE_IN_RESET bound
---------------------------------------------------------------------------

39ed227 adds to e603860 the sorted order of the macro derates in the hand-off SDCs
(f72597c) and the reset bench's check of the ``CORE_IN_RESET`` bound (e873612), and
changes no RTL, constraint or layout script. Its ``make signoff-all`` in a fresh clone with
an empty ``build/`` took 1 hour 44 minutes (6,243 s), exit status 0. CI ran beside it for
its first 12 minutes, and the GDS read-back and its probe (``runs/handoff_views.rst``)
beside its second half. Both grades gave SIGNOFF PASS with 29 checks passed and the record
check passed against ``runs/signoff.csv``; the own checks, hold cell and root gate
reports, the hand-off read-back and the mutant proofs passed with the figures of rel11g::

    PASS  mutants      2 of 2 items passed, 782 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS sohag_acu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    CHECK power_ratios PASS idle=3.3%,one_lane=33.1%,leakage=0.43mW idle<=15%,one_lane<=40%,leakage<=1mW
    PASS  mutants      2 of 2 items passed, 991 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS sohag_acu_1g15: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    CHECK power_ratios PASS idle=3.1%,one_lane=33.3%,leakage=0.43mW idle<=15%,one_lane<=40%,leakage<=1mW
    SBY 14:39:40 [build/held_kind_prove] DONE (PASS, rc=0)

The mutant check caught 30 of 30 and 20 of 20 in the 1.06 GHz grade. In the 1.15 GHz grade
it caught 30 of 30 and 19 of 20 in control: its proof left mutant 104 unsettled, which
counts as a survivor (95%, against 70%), as in earlier runs listed in
``runs/mutants.rst``; ``make mutant-proofs`` in the same run proved it changes no output
of the miss unit. The earlier layouts were no longer on disk, so the routed DEFs were not
compared byte for byte with rel11g's; every figure of the record, the own checks, the hold
cell counts (3,243 and 2,711) and the root gate slacks equals rel11g's. Their SHA-256, for
later runs::

    build/flow/6_final.def        cd20e2ed5691abf3ff1f8e21723e3ff15fa2d5f8dafb2c8b4391496d1a85ae67
    build/1g15/flow/6_final.def   f1276a54d1e50b320133e39c42121b7f7db8d479d6687d749d4ff1f5647bc25b

CI on 39ed227, from a fresh clone with an empty home folder, passed in 745 s.

rel11g on e603860, with the shared flow procs and the held-core reset steps
----------------------------------------------------------------------------

e603860 has the layout scripts' shared procs in ``flow/common.tcl`` (cfb2e7c) and the
reset bench's check of ``CORE_RESET_SEEN`` with its 41 held-core steps (e603860), which
the sign-off runs through ``[[extra_bench]]``. Its ``make signoff-all`` in a fresh clone
with an empty ``build/`` took 1 hour 49 minutes, exit status 0, while CI ran beside it.
Both grades' routed DEFs, placed DEFs, hold cell reports and root gate reports are byte
for byte those of rel11f. Both grades gave SIGNOFF PASS with 29 checks passed and the
record check passed against ``runs/signoff.csv``. The own checks, the hand-off read-back
and the mutant proofs passed with the figures of rel11f::

    PASS  mutants      2 of 2 items passed, 974 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS sohag_acu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    CHECK power_ratios PASS idle=3.3%,one_lane=33.1%,leakage=0.43mW idle<=15%,one_lane<=40%,leakage<=1mW
    PASS  mutants      2 of 2 items passed, 872 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS sohag_acu_1g15: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    CHECK power_ratios PASS idle=3.1%,one_lane=33.3%,leakage=0.43mW idle<=15%,one_lane<=40%,leakage<=1mW
    [build/held_kind_prove] DONE (PASS, rc=0)

The mutant check caught 30 of 30 and 20 of 20 in both grades (96.7% and 100% by the locked
bench alone). The hand-off SDC files of both grades differ from rel11f's only in the order
of two pairs of ``set_timing_derate`` lines for the macros, and sorted they are equal.
The script does not fix that order: the same ``flow/write_sdc.tcl`` wrote the lines in
rel11f's order in a trial run of the 1.06 GHz grade in another folder. CI on e603860,
from a fresh clone with an empty home folder, passed in 915 s beside the sign-off run.

rel11f on 8a5dd20, after the comment changes
--------------------------------------------

8a5dd20 cuts file headers and comments in the scan order script, the Makefile and some
scripts, and changes no command. Its ``make signoff-all`` in a fresh clone with an empty
``build/`` took 1 hour 32 minutes, exit status 0. The scan order stage ran again, and
both routed DEFs are byte for byte those of rel11e. Both grades gave SIGNOFF PASS with 29
checks passed and the record check passed against ``runs/signoff.csv``. The own checks,
the hand-off read-back and the mutant proofs passed with the figures of rel11e::

    PASS  mutants      2 of 2 items passed, 784 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS sohag_acu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    CHECK power_ratios PASS idle=3.3%,one_lane=33.1%,leakage=0.43mW idle<=15%,one_lane<=40%,leakage<=1mW
    PASS  mutants      2 of 2 items passed, 792 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS sohag_acu_1g15: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    CHECK power_ratios PASS idle=3.1%,one_lane=33.3%,leakage=0.43mW idle<=15%,one_lane<=40%,leakage<=1mW
    [build/held_kind_prove] DONE (PASS, rc=0)

The mutant check caught 30 of 30 and 20 of 20 in both grades. CI on the same commit, from
a fresh clone with an empty home folder, passed in 713 s.

rel11e on 83d6f80, with the reset bench
---------------------------------------

``make signoff-all`` in a fresh clone of 83d6f80 with an empty ``build/``, 1 hour 36
minutes, exit status 0. The commits from 40dad95 to 83d6f80 add the reset bench as a
third extra bench of the sign-off, and the unit cell count, the IR map and the flow check
probes, which the whole run does not read. No RTL, constraint or layout script changed after 40dad95, and both routed DEFs
are byte for byte those of rel11d. The record check compared both grades' figures with
the committed ``runs/signoff.csv`` and passed.

rel11e-106::

    PASS  bench        16 of 16 items passed, 467 s
    PASS  coverage     3 of 3 items passed, 389 s
    PASS  mutants      2 of 2 items passed, 879 s
    PASS  clocks       24 of 24 items passed, 1660 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS sohag_acu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    CHECK power_ratios PASS idle=3.3%,one_lane=33.1%,leakage=0.43mW idle<=15%,one_lane<=40%,leakage<=1mW
    CHECK slvt_share PASS 3.59% <=25%
    CHECK utilisation PASS 54.23% 53+-2.5%
    CHECK idle_chip_enables PASS 0_cycles 0_cycles
    CHECK scan_shift PASS 0_broken_of_16 0_broken_chains
    CHECK xcheck PASS 0_unknown_of_2892 0_unknown
    build/handoff/manifest.json: 12 files, commit 83d6f8063f1d, sign-off: PASS

rel11e-1g15::

    PASS  bench        16 of 16 items passed, 476 s
    PASS  coverage     3 of 3 items passed, 543 s
    PASS  mutants      2 of 2 items passed, 757 s
    PASS  clocks       24 of 24 items passed, 2006 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS sohag_acu_1g15: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    CHECK power_ratios PASS idle=3.1%,one_lane=33.3%,leakage=0.43mW idle<=15%,one_lane<=40%,leakage<=1mW
    CHECK slvt_share PASS 3.07% <=25%
    CHECK utilisation PASS 54.32% 53+-2.5%
    CHECK idle_chip_enables PASS 0_cycles 0_cycles
    CHECK scan_shift PASS 0_broken_of_16 0_broken_chains
    CHECK xcheck PASS 0_unknown_of_2892 0_unknown
    tolerance 1.0 ps: PASS
    build/1g15/handoff/manifest.json: 12 files, commit 83d6f8063f1d, sign-off: PASS

Mutant proofs::

    [build/parity_enable_cover] DONE (PASS, rc=0)
    [build/parity_enable_prove] DONE (PASS, rc=0)
    [build/held_kind_prove] DONE (PASS, rc=0)

The mutant check caught 30 of 30 and 20 of 20 in both grades, with 2 and 1 proved
equivalent, and the locked bench alone 96.7% and 100%. Coverage stays at 99.2% of
lines and 98.7% of branches. The root-gate slacks (62.8 and 61.8 ps least) and the hold
cells (3,243 and 2,711) equal those of rel11d, and ``make ir-map`` on the run's reports
gives the committed pictures byte for byte. No release run was made on 83d6f80, because
no design file changed after 511729c.

rel11d on 40dad95, one command for both grades
----------------------------------------------

``make signoff-all`` in a fresh clone of 40dad95 with an empty ``build/``, 1 hour 43
minutes (46 minutes for the 1.06 GHz grade, 57 for the 1.15 GHz grade, then the mutant
proofs), exit status 0. It ran without ``--record``, so the record check compared both
grades' figures with the committed ``runs/signoff.csv``, and passed. Both routed DEFs
are byte for byte those of rel11c, and the own power check now also judges the
standard-cell leakage against its 1.0 mW budget.

rel11d-106::

    PASS  bench        16 of 16 items passed, 358 s
    PASS  coverage     3 of 3 items passed, 387 s
    PASS  mutants      2 of 2 items passed, 859 s
    PASS  clocks       24 of 24 items passed, 1769 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS sohag_acu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    CHECK power_ratios PASS idle=3.3%,one_lane=33.1%,leakage=0.43mW idle<=15%,one_lane<=40%,leakage<=1mW
    CHECK slvt_share PASS 3.59% <=25%
    CHECK utilisation PASS 54.23% 53+-2.5%
    CHECK idle_chip_enables PASS 0_cycles 0_cycles
    CHECK scan_shift PASS 0_broken_of_16 0_broken_chains
    CHECK xcheck PASS 0_unknown_of_2892 0_unknown
    tolerance 1.0 ps: PASS
    build/handoff/manifest.json: 12 files, commit 40dad95d7df3, sign-off: PASS

rel11d-1g15::

    PASS  bench        16 of 16 items passed, 383 s
    PASS  coverage     3 of 3 items passed, 556 s
    PASS  mutants      2 of 2 items passed, 851 s
    PASS  clocks       24 of 24 items passed, 2163 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS sohag_acu_1g15: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    CHECK power_ratios PASS idle=3.1%,one_lane=33.3%,leakage=0.43mW idle<=15%,one_lane<=40%,leakage<=1mW
    CHECK slvt_share PASS 3.07% <=25%
    CHECK utilisation PASS 54.32% 53+-2.5%
    CHECK idle_chip_enables PASS 0_cycles 0_cycles
    CHECK scan_shift PASS 0_broken_of_16 0_broken_chains
    CHECK xcheck PASS 0_unknown_of_2892 0_unknown
    tolerance 1.0 ps: PASS
    build/1g15/handoff/manifest.json: 12 files, commit 40dad95d7df3, sign-off: PASS

Mutant proofs::

    [build/parity_enable_prove] DONE (PASS, rc=0)
    [build/held_kind_prove] DONE (PASS, rc=0)

The mutant check caught 30 of 30 and 20 of 20 in both grades. Its own proof settled
mutants 4 and 27 (all) and 104 (control) as equivalent in both grades this time. The leakage figure is the largest of the
three bench runs (0.4317 mW on one lane at 943 ps, 0.4350 mW on one lane at 870 ps).
No release run was made on 40dad95, because no design file changed after 511729c.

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

Figures of rel11c from the reports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read from the clone's ``build/`` and ``build/1g15/`` after the runs above. Sign-off's
report (``signoff/full/report.json``), equal in both grades but for the DRC count::

    rtl lines     99.165 % (at least 90), 1069 of 1078 covered
    rtl branches  98.715 % (at least 90), 461 of 467 covered
    rtl registers 9912 of 9917 registers' next states proved equal to the RTL
    rtl random    0 differences from the RTL in 64 random runs of 20000 cycles
    note          not a full proof: 5 of 30674 compare points rest on 20000 random cycles
                  (u_registers.bus_rdata[0], u_registers.bus_rdata[1], u_registers.bus_rdata[2] and 2 more)
    drc note      the deck ran on 62 of the die's 308 windows
    drc note      78805 markers lie in 19 rules that stock blocks break too (1.15 GHz: 79787 in 20)
    mutants all   30 of 30 caught (2 others proved equivalent), 96.7% by the locked bench alone
    mutants ctrl  20 of 20 caught (1 others proved equivalent, 2 set aside), 100% by the locked bench alone

``make root-gates``, mode func at SS with the sign-off parasitics (ps)::

    1.06 GHz   root gate                      clock   enable  required   slack
               g_lane_gate[0]                 100.4    882.1     945.0    62.8
               u_datapath_gate                 70.9    839.1     939.7   100.7
    1.15 GHz   g_lane_gate[2]                 136.8    850.7     912.5    61.8
               u_datapath_gate                 68.9    804.4     872.3    67.9

``make hold-report``::

    class           1.06 GHz cells   1.15 GHz cells
    scan_shift             727              662
    macro_input            408              533
    input_port            1948             1405
    output_port              5                6
    between_gates          129               68
    same_gate               26               37
    total                 3243             2711

The own power check (``checks/power_ratios.txt``) gives the standard-cell leakage at SS
in each bench run, 0.4157 to 0.4317 mW at 943 ps and 0.4220 to 0.4350 mW at 870 ps. The
flow's final report gives 0.341 and 0.346 mW (the run table's column), because it takes
the library's default state probabilities instead of the runs' activity.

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
---------------------------------------------------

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
