QP bank bench and mutant proofs
===============================

Mutant 23 inverts bank 3's QP demand in the bank arbiter, so that bank 3's QP address
register loads when a lane wants another bank and not when a lane wants bank 3. The
locked bench stopped catching it when the violation log took access-control denies
first (``runs/log_priority.rst``). The QP bank bench (``tests/extra``) was added for it,
and the sign-off runs it beside the locked bench for the coverage and mutant checks at
each grade's clock, with seeds 1 and 2. The bench is described in ``doc/testbench.rst``.

Seed sweeps
-----------

The RTL and a copy with mutant 23 were each run with seeds 1 to 40 at both clocks on
40dad95 (the RTL is that of 3f9d6c1)::

    make extra-bench [GRADE=1g15] EXTRA_BENCH_SEEDS="$(seq -s ' ' 1 40)"
    make extra-bench-mutant [GRADE=1g15] EXTRA_BENCH_SEEDS="$(seq -s ' ' 1 40)"

``extra-bench-mutant`` makes the copy from the RTL and fails unless the bench fails on
every seed. Run with a copy that leaves the expression unchanged, it failed with
``seed 1: mutant 23 passed the bench``, as it must.

.. list-table::
   :header-rows: 1

   * - Design
     - 943 ps
     - 870 ps
   * - RTL
     - 40 of 40 seeds pass
     - 40 of 40 seeds pass
   * - Mutant 23
     - 40 of 40 seeds fail
     - 40 of 40 seeds fail

On the mutant the first error comes when a lane's lookup in QP bank 3 is answered
from the wrong entry, for example with seed 1 at 943 ps::

    ERROR at 606.519 ns, cycle 643: lane 1 request 3 tag 0x10 addr 0xd8315ad3b9840 td 0x0201 qpn 0xadfec3 (QP bank 3 index 176) len 702 read: got deny/permission, expected retry/miss

Mutant check with the bench
---------------------------

``signoff run signoff/NAME.toml --only bench,coverage,mutants`` on 9d35e58, the commit
that added the bench, in the working checkout:

.. list-table::
   :header-rows: 1

   * - Check
     - 1.06 GHz grade
     - 1.15 GHz grade
   * - Bench
     - 16 of 16 items pass
     - 16 of 16 items pass
   * - Coverage
     - 99.2% of lines, 98.7% of branches
     - 99.2% of lines, 98.7% of branches
   * - Mutants, all
     - 30 of 30 (2 proved equivalent)
     - 30 of 30 (2 proved equivalent)
   * - Mutants, control
     - 20 of 20 (1 proved equivalent, 2 set aside)
     - 19 of 20 (0 proved equivalent, 2 set aside)

The two figures are separate draws, 30 mutants over all modules and 20 in control
logic. At 870 ps the check's proof left mutant 104, a control mutant, unsettled, and it
counted as a survivor. The whole runs after it are in ``runs/release_1_1.rst``.

Mutant proofs
-------------

``make mutant-proofs`` on 40dad95 took 45 s. Mutant 4 (lane 1's parity event dropped
from the register clock enable) and mutant 104 (the miss unit's held fill kind
inverted on its hold path) are proved to change no output, and the control copy of the
second proof fails as it must::

    [build/parity_enable_cover] DONE (PASS, rc=0)
    [build/parity_enable_prove] summary: engine_0 (abc pdr) returned PASS
    [build/held_kind_prove] summary: engine_0 (smtbmc yices) returned pass for basecase
    [build/held_kind_prove] summary: engine_0 (smtbmc yices) returned pass for induction
    [build/held_kind_prove] DONE (PASS, rc=0)
    [build/held_kind_control] summary:   failed assertion miter._witness_.assert_auto_miter_cc_273_create_miter_equiv_3856 at  step 2

The sign-off's mutant check does not read these proofs, so a run in which it leaves
mutant 104 unsettled still counts it as a survivor.
