Violation log priority
======================

The only check that the 1.15 GHz grade misses is the bench's conflicts run at 870 ps
(``runs/grade_1g15.rst``). In its malformed-length phase the reserved-TD deny of lane 1
(tag 0x18) leaves in the same cycle as the malformed deny of lane 3. The log takes one
deny a cycle in rotating order, gives the cycle to lane 3 and counts lane 1's deny in
``LOG_DROP_COUNT``, and the run later expects every deny with reason 1, 2 or 4 in the
log. At 943 ps the bank arbiter's pointer puts lane 3 a cycle later, so the two never
meet.

logprio-106, 65ac283
--------------------

We changed the log's lane choice so that a deny with log reason 1 to 6 is taken ahead of
a malformed request (log reason 0) in the same cycle, with the rotation kept among the
lanes left. A malformed request repeats with its faulty requester, while the other
reasons are the access-control events that firmware audits. The bench's other log
checks (twenty single denies, and four lanes denied together for four cycles with one
logged per cycle and each lane once) see the same behaviour as before, because their
denies all carry one reason.

The bench, unchanged, then passed every run at both clocks, and the conflicts run passed
at every clock that failed before (``make log-probe GRADE=1g15 CHECK_CLOCK_NS=...``):

.. list-table::
   :header-rows: 1

   * - Clock (ns)
     - 0.943
     - 0.90
     - 0.88
     - 0.87
     - 0.86
     - 0.85
     - 0.80
   * - Conflicts run, rotation only
     - pass
     - fail
     - pass
     - fail
     - fail
     - pass
     - pass
   * - Conflicts run, access-control denies first
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass

The probe at 870 ps shows the cycle in question, with lane 1 now logged::

    LOG 9251.780 ns deny lanes 1010 reasons 008 tags 5757185e logged yes lane 1 entries 2 drops 2

The change applies to both grades, so the 1.06 GHz grade was built again with
``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of 65ac283, with an empty
``build/``. It failed on the port register skew::

    FAIL  clocks       22 of 24 items passed, 1798 s
            fail port_skew/func/SS/clk: 0.048724 ns (at most 0.04715), g_bank[3].u_bank_request.page_we[1]$_DFF_P_/CLK at 0.3325, mean 0.2838; 4 of 1158 port registers over
            fail port_skew/mbist/SS/clk: 0.048976 ns (at most 0.04715), g_bank[3].u_bank_request.page_we[1]$_DFF_P_/CLK at 0.3325, mean 0.2835; 4 of 1158 port registers over
    SIGNOFF FAIL sohag_acu (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, among them bench, gatesim, coverage (99.2% of lines, 98.7% of
branches), mutants (29 of 30, 20 of 20), equiv, slack and ir, and every own check passed
(idle 2.8%, one lane 32.7%, SLVT 1.35%, utilisation 54.23%).

.. list-table::
   :header-rows: 1

   * - 1.06 GHz grade, SS
     - full5 (4ea41fe)
     - logprio-106 (65ac283)
   * - Setup, func
     - +50.4 ps
     - +39.6 ps
   * - Hold, FF
     - +11.7 ps
     - +11.5 ps
   * - Placed cells
     - 51,341
     - 53,979
   * - Port register skew, func
     - 38.6 ps
     - 48.7 ps (limit 47.15)
   * - IR drop
     - 1.52%
     - 1.52%

Cause
-----

The four registers over are the chip enable and write enable registers of the bank
request units, which drive the macro pins and so count as port registers. They sit under
the datapath root gate, whose tree also feeds the miss unit's registers behind two more
gate levels (the miss unit's own gate and a gate inferred by synthesis). The tree builder
balances every sink under the datapath gate to those deepest registers, and on this
netlist it reached the bank request registers through a chain that ends in a buffer of
fanout one::

     5   21.2   32.0   27.2 1125.7 ^ clkbuf_3_3__f__05311_/Y (BUFx12f_ASAP7_75t_L)
     4   15.6   24.6   32.3 1158.0 ^ clkbuf_leaf_25__05311_/Y (BUFx12f_ASAP7_75t_L)
     9   19.8   29.2   29.9 1187.9 ^ clkbuf_leaf_29__05311_/Y (BUFx12f_ASAP7_75t_L)
     1    1.7   14.4   33.6 1221.4 ^ clkbuf_5_2__f__05311_/Y (BUFx4_ASAP7_75t_L)
    16    7.6   20.3   27.9 1249.4 ^ clkbuf_leaf_34__05311_/Y (BUFx8_ASAP7_75t_L)

(SS, sign-off parasitics, capture clock of ``page_we[1]`` in bank 3.) The change adds
only a few gates to the log's lane choice, so the different tree most likely comes from a
different placement of the whole netlist (2,638 more cells after repair). The lane port registers, on their shallow lane trees, set the low end of
the same spread, so the bank request registers went 48.7 ps above the mean where they had
stood 38.6 ps above it.

Decision
--------

A fix belongs in the tree, either a limit on the latency that the tree builder adds to
the bank request registers or a scripted step after the tree that takes the balancing
buffers off their branches and repairs setup from the miss unit afterwards. Each needs
its own whole runs of both grades and a release run, and those did not fit in the time
left, so the log change was reverted (5408b64). The build inputs of 5408b64 are those
of 0c8d4ff again. The conflicts run stays listed for the 1.15 GHz grade in
``tb/pending``, and the attempt stays recorded here.

What was not run: the 1.15 GHz grade's sign-off on 65ac283. Its layout was built once
with six threads (flow's own final figures +24.8 ps setup and +11.0 ps hold at SS and FF)
but not judged.
