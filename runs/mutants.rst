Mutant runs
===========

The sign-off mutant check draws 30 mutants over all modules and 20 in control logic,
the same in both grades, and its bars are 85% and 70%. Extra benches count in whole
runs, and only the locked bench counts at a release. A mutant that the check's own
proof leaves unsettled counts as a survivor.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Benches
     - All
     - Control
     - Survivors
   * - rel11-106
     - 5408b64
     - locked
     - 29 of 30
     - 20 of 20
     - one, not named in the run's record
   * - rel11b-106
     - 3f9d6c1
     - locked
     - 29 of 30
     - 20 of 20
     - 23
   * - rel11b-1g15
     - 3f9d6c1
     - locked
     - 28 of 30
     - 19 of 20
     - 23, and 4 and 104 unsettled
   * - partial, 1.06 GHz
     - 9d35e58
     - locked, QP bank
     - 30 of 30
     - 20 of 20
     - none
   * - partial, 1.15 GHz
     - 9d35e58
     - locked, QP bank
     - 30 of 30
     - 19 of 20
     - 104 unsettled
   * - head-106
     - c463491
     - locked, QP bank
     - 30 of 30
     - 19 of 20
     - 104 unsettled
   * - rel11c-106, rel11c-1g15
     - 511729c
     - locked, QP bank
     - 30 of 30
     - 20 of 20
     - none (locked bench alone 29 of 30, without 23)
   * - release runs, both grades
     - 511729c
     - locked
     - 29 of 30
     - 19 of 20
     - 23, and 104 unsettled
   * - rel11d-106, rel11d-1g15
     - 40dad95
     - locked, QP bank
     - 30 of 30
     - 20 of 20
     - none
   * - partial, 1.06 GHz
     - 83d6f80
     - locked, QP bank, reset
     - 30 of 30
     - 20 of 20
     - none (locked bench alone 96.7% and 100%)

   * - rel11e-106, rel11e-1g15
     - 83d6f80
     - locked, QP bank, reset
     - 30 of 30
     - 20 of 20
     - none (locked bench alone 96.7% and 100%)

   * - rel11f-106, rel11f-1g15
     - 8a5dd20
     - locked, QP bank, reset
     - 30 of 30
     - 20 of 20
     - none

   * - rel11g-106, rel11g-1g15
     - e603860
     - locked, QP bank, reset with held-core steps
     - 30 of 30
     - 20 of 20
     - none (locked bench alone 96.7% and 100%)

   * - rel11h-106
     - 39ed227
     - locked, QP bank, reset with held-core steps and the CORE_IN_RESET bound
     - 30 of 30
     - 20 of 20
     - none (locked bench alone 96.7% and 100%)

   * - rel11h-1g15
     - 39ed227
     - locked, QP bank, reset with held-core steps and the CORE_IN_RESET bound
     - 30 of 30
     - 19 of 20
     - 104 unsettled (locked bench alone 96.7% and 95%)

   * - rel11i-106, rel11i-1g15
     - bed2477
     - locked, QP bank, reset with held-core steps and the CORE_IN_RESET bound
     - 30 of 30
     - 19 of 20
     - 104 unsettled (locked bench alone 96.7% and 95%)

   * - rel12a-106-eco1-release, rel12a-1g15-eco1-release
     - 925fc20
     - ECO, release run
     - 28 of 30
     - 20 of 20
     - 23, and 5 unsettled

   * - rel12b-106-eco1
     - d3229ff
     - ECO with the QP bank 3 case, release run
     - 29 of 30
     - 20 of 20
     - 5 unsettled

   * - rel12b-1g15-eco1
     - d3229ff
     - ECO with the QP bank 3 case, release run
     - 29 of 30
     - 19 of 20
     - 5 and 104 unsettled

   * - rel13a-106-eco2
     - d5a7852
     - second ECO, record run
     - 30 of 30
     - 20 of 20
     - none

   * - rel13a-1g15-eco2
     - d5a7852
     - second ECO, record run
     - 29 of 30
     - 20 of 20
     - 5 unsettled

   * - rel13b-106-eco2, rel13b-1g15-eco2
     - 8dcfe5f
     - second ECO, release run
     - 29 of 30
     - 20 of 20
     - 5 unsettled

The ECO runs draw from the patched RTL and, at a release, count the ECO bench
(``eco/tb.patch``, and ``eco/eco2_tb.patch`` after it for the second ECO) alone. Mutant 5 of that draw sets lane 1's parity event to 0 in the
register clock enable, which ``make mutant-proofs`` proves changes no gate enable.

The partial runs are ``signoff run ... --only bench,coverage,mutants`` (with lock and
design for 83d6f80) on the working tree of that commit.

Checks sharpened by mutants
---------------------------

Three mutants survived the first runs of the invalidation and conflicts runs and the
resets run. Each got a sharper check, and the design was not changed for any of them.

* A QP purge in bank 1 that also purges the page set at its index. The stray page
  write uses the page bank's address and write data registers as they stand, because
  they load only when maintenance claims the page bank, and the mutant claims only the
  QP bank. With one page cached at that index, the registers still held that page's
  own fill, and the write put back what the set already held. The invalidation run now
  caches two pages in the set, the second one last. A replay of the second fill then
  clears the first page, which the debug read and the hit both catch. The invalidation
  run reads every purged word back over the debug port, since a purge writes the
  all-zero word.
* A QP parity purge that also holds lanes off the page bank of the same number. The
  conflicts run plants a parity error in every bank of both caches while lane 1
  streams hits on the other cache's bank of that number. Each verdict of lane 1 must
  come exactly 5 cycles after acceptance (assertion ``a_hit_latency``).
* A bridge abort that also fires in the release state. When the core reset arrives
  while the bridge waits for the acknowledge to fall, the mutant ends the next
  transfer one ``pclk`` cycle early with ``apb_pslverr``. The core reset sweep now
  reads ``BRIDGE_STATUS`` right after the write, and that read must end without
  ``apb_pslverr``.

Mutant 23
---------

Mutant 23 inverts bank 3's QP demand in the bank arbiter, so that bank 3's QP address
register loads when a lane wants another bank and not when a lane wants bank 3. Before
the log took access-control denies first, the conflicts run with seed 2 caught it
(rel11-106). With the log priority no run of the locked bench does, in either grade
(rel11b-106, rel11b-1g15). The QP bank bench catches it with every seed tried
(``runs/qp_bank_bench.rst``). The locked bench cannot change, but the ECO bench of
release 1.2 can, so d3229ff gives its conflicts run QP lookups in bank 3 from one lane
at a time. That case caught mutant 23 with seed 2 in both grades of rel12b, where the
ECO bench alone counts.

Mutants 4 and 104
-----------------

The check's own proof settled neither in rel11b-1g15, not 104 in head-106, the
partial run of the 1.15 GHz grade on 9d35e58, both release runs, rel11h-1g15 and both
grades of rel11i, and both in rel11b-106, rel11c and rel11d. ``make mutant-proofs`` proves that neither changes an
output (``doc/testbench.rst``, Mutants without an effect). Neither the QP bank bench
nor the reset bench catches them, since there is nothing to catch.
