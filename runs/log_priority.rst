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

First reading (63d9650), since found wrong: the four registers over were taken for the
chip enable and write enable registers of the bank request units, counted as port
registers because they drive the macro pins. They sit under the datapath root gate,
whose tree also feeds the miss unit's registers behind two more gate levels, and the
tree builder reached them through a chain that ends in a buffer of fanout one::

     5   21.2   32.0   27.2 1125.7 ^ clkbuf_3_3__f__05311_/Y (BUFx12f_ASAP7_75t_L)
     4   15.6   24.6   32.3 1158.0 ^ clkbuf_leaf_25__05311_/Y (BUFx12f_ASAP7_75t_L)
     9   19.8   29.2   29.9 1187.9 ^ clkbuf_leaf_29__05311_/Y (BUFx12f_ASAP7_75t_L)
     1    1.7   14.4   33.6 1221.4 ^ clkbuf_5_2__f__05311_/Y (BUFx4_ASAP7_75t_L)
    16    7.6   20.3   27.9 1249.4 ^ clkbuf_leaf_34__05311_/Y (BUFx8_ASAP7_75t_L)

(SS, sign-off parasitics, capture clock of ``page_we[1]`` in bank 3.)

The cause as found afterwards: the sign-off run's own list of port registers
(``timing/func/SS/audit.tsv`` of the release run rel11-106 on 5408b64, read with
``grep ^port_register``) holds only 4 of the 728 bank request registers that drive the
macros, and each of them is the first flop of a scan chain. A port register is a
register that a path from an input port ends on or a path to an output port starts
from. The scan input times the head's SI pin and the scan output times the tail's Q in
every mode, so the head and the tail of each of the 16 chains count. The order that
``flow/scan_order.tcl`` gave each chain after the tree took the latest leaf first, so
the head stood on the chain's latest leaf. In the chains over the banks that leaf is on
the datapath gate's deepest branches. A read of rel11-106's layout (SS, sign-off
parasitics) shows it::

    chain 0  head g_bank[2].u_bank_request.page_wdata0[11]  349.3 ps  (the chain's latest)
             tail u_return_crossbar.g_lane[3].way1_held[3]  298.0 ps
    chain 1  head g_bank[3].u_bank_request.page_wdata1[32]  343.9 ps  (the chain's latest)
             tail u_mbist.byte_fail[56]                     304.4 ps

``page_wdata0[11]`` is the register that rel11-106's port skew names (38.4 ps, the
largest of any run before). On 65ac283 the placement changed and the head of a chain
over bank 3, ``page_we[1]``, went 48.7 ps above the mean. (The read used
rel11-106's final database with a scratch script, not kept, that walks a chain back from
its scan output buffer through the hold buffers. It stopped at chain 2, whose output
buffer repair had removed, so only chains 0 and 1 were read this way.)

Decision at the time (5408b64)
------------------------------

Read with the first cause, a fix seemed to belong in the tree, either a limit on the latency that the tree builder adds to
the bank request registers or a scripted step after the tree that takes the balancing
buffers off their branches and repairs setup from the miss unit afterwards. Each needs
its own whole runs of both grades and a release run, so the log change was reverted
first (5408b64) and release 1.1 recorded without it. The build inputs of 5408b64 are those
of 0c8d4ff again. The conflicts run stays listed for the 1.15 GHz grade in
``tb/pending``, and the attempt stays recorded here.

What was not run: the 1.15 GHz grade's sign-off on 65ac283. Its layout was built once
with six threads (flow's own final figures +24.8 ps setup and +11.0 ps hold at SS and FF)
but not judged.

logprio2: scan chain heads (7734c2b, 3f9d6c1)
---------------------------------------------

With the cause found, the fix is in the scan order, not in the tree. ``flow/scan_order.tcl``
now takes each chain's head from the chain's earliest leaf, as the tail already was
(7734c2b): the head is the flop of that leaf nearest the chain's old head, or of the next
earliest leaf where the earliest holds only the tail. The lane trees, which hold most of
the port registers, are the shallowest, and a chain's earliest leaf lies nearest them.
Each chain then has one step onto a later clock (from the head to the latest leaf), which
hold repair in shift mode covers. The log priority of 65ac283 went back in unchanged
(3f9d6c1).

The flow's scan order report (``build/flow/reports/scan_order.txt``, SS, placement
parasitics) gives the heads of the 15 core chains at 305.5 to 322.6 ps on the 1.06 GHz
layout. Before the change each head stood on its chain's latest leaf; on the same netlist
the chains' latest clocks were 328.7 to 372.5 ps (a scratch read of that build's tree
database, not kept).

Runs in the working checkout, with the flow built from the content of 3f9d6c1 and
``signoff run ... --only clocks,slack``:

.. list-table::
   :header-rows: 1

   * - At SS
     - logprio-106 (65ac283, whole)
     - logprio2-106 (3f9d6c1, clocks and slack)
     - logprio2-1g15 (3f9d6c1, clocks and slack)
   * - Port register skew, func
     - 48.7 ps (limit 47.15), fail
     - 18.5 ps (limit 47.15), pass
     - 17.3 ps (limit 43.5), pass
   * - Register named
     - ``g_bank[3].u_bank_request.page_we[1]`` (a chain head)
     - ``u_registers.u_log.read_pointer[3]`` (a chain tail, below the mean)
     - ``u_miss_unit.slot_waiting[6]`` (an input port register)
   * - Setup, func
     - +39.6 ps
     - +23.3 ps
     - +24.4 ps (mbist +23.6)
   * - Hold, FF
     - +11.5 ps
     - +10.9 ps
     - +10.2 ps

The 1.06 GHz grade's setup fell to +23.3 ps on a path from ``req_valid[2]`` into lane 2's
request register, which carries four hold cells (139 ps) from hold repair of the same
port's minimum delay (``runs/worst_paths.rst``). The 1.15 GHz grade's worst setup path runs from
``walk_fill_data[63]`` into the miss unit's held key. Neither was changed further. The whole runs of both grades on
3f9d6c1 are in ``runs/release_1_1.rst``.

