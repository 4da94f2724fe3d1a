Hand-off views read back
========================

The hand-off folder was built from a copy of an earlier routed layout (build v5, the same RTL
as this commit). Make was told to take that layout as it was, so no stage of the flow ran again::

    make -j2 -o DIR/flow/6_final.odb handoff BUILD=DIR FLOW_RESULTS=DIR/flow FLOW_THREADS=1
    make handoff-check BUILD=DIR FLOW_RESULTS=DIR/flow

The folder holds the GDS, the abstract LEF, Liberty at SS, TT and FF, the netlist, SPEF per
corner, one SDC for each of func, shift and mbist, and ``manifest.json``. That build had no
sign-off run, so the manifest says "no sign-off run". The three Liberty sessions took 42 s, the
six constraint sessions 2 minutes, and ``make handoff-check`` 4.5 minutes.

Constraints
-----------

The committed SDCs source each other and the sign-off command's SDC procedures, so they are not handed off. We
read each mode's SDC on the routed netlist and SPEF with the tree built, and write it out again
with every port delay as a number. A port delay counts from the clock arrival at a reference
pin, the register nearest the mean arrival, and the committed constraints choose that register
again at every corner. At SS and FF they chose different registers in func and mbist.

Three attempts missed the 1 ps bar before the fourth met it:

* One session of all three corners picks the register that is nearest the mean at every corner.
  Its early arrival at FF lies 1.5 ps from that of the FF choice, so every hold slack at a port
  moved by that much.
* The -max delays against the SS register and the -min delays against the FF register. The
  timer keeps one reference pin per port and clock edge, and the last line read wins, so hold
  moved by 1.7 ps.
* One register (the SS choice) with each -min delay offset by the difference of the early
  arrivals at FF, added to inputs and to outputs alike. Outputs then moved by 2.2 ps, because
  the timer takes the offset from an output's required time.
* As above, with the offset subtracted for outputs. This is what ``scripts/merge_sdc.py`` does.

.. list-table:: Largest difference of a port's slack, generated against committed SDC (ps)
   :header-rows: 1

   * - Attempt
     - func hold at FF
     - mbist hold at FF
   * - register of all corners
     - 1.52
     - not run
   * - SS register for -max, FF register for -min
     - 1.69
     - 0.54
   * - offset added to inputs and outputs
     - 2.24
     - 1.63
   * - offset with the sign of the port
     - 0.000
     - 0.000

The comparison (``tests/handoff/check_sdc.py``) reads the Liberty of the corner, the hand-off
netlist, its SPEF and one SDC in a fresh session of the open router, once with the committed
file and once with the generated one. It compares worst slack, TNS and the slack at each of the
764 ports, and fails on a difference over 1 ps or on a timer warning that only the generated file
gives. Final figures:

.. list-table::
   :header-rows: 1

   * - Mode
     - Check
     - Worst slack, committed / generated (ps)
     - TNS (ps)
     - Largest port difference (ps)
   * - func
     - setup at SS
     - 24.39 / 24.39
     - 0 / 0
     - 0.000
   * - func
     - hold at FF
     - 7.99 / 7.99
     - 0 / 0
     - 0.000
   * - shift
     - setup at SS
     - 4536.27 / 4536.27
     - 0 / 0
     - 0.000
   * - shift
     - hold at FF
     - 17.29 / 17.29
     - 0 / 0
     - 0.000
   * - mbist
     - setup at SS
     - 39.62 / 39.62
     - 0 / 0
     - 0.000
   * - mbist
     - hold at FF
     - 7.22 / 7.22
     - 0 / 0
     - 0.000

To see it fail, we raised the -max input delay of ``req_addr[0]`` in a copy of the func file
from 425 to 440 ps. Worst slack and TNS stayed the same, and the port check caught it::

    func   setup at SS          24.39       24.39        0.00      0.00   764        15.000  FAIL
        port req_addr[0]: source 186.484 ps, generated 171.484 ps
    tolerance 1.0 ps: FAIL

Abstract and timing views
-------------------------

The LEF was read with the technology LEF alone, and each Liberty file alone in a fresh timer
session. None gave an error, and the timer's only warnings were the ASAP7 cell libraries' own.

.. list-table::
   :header-rows: 1

   * - View
     - Read
   * - LEF
     - class BLOCK, 214.056 x 133.920 um (the die), 764 signal pins (north 512, south 132,
       east 118, west 2) and VDD and VSS, one obstruction on each of M1 to M9 and the six
       threshold layers
   * - Liberty SS, TT, FF
     - 764 pins (595 in, 169 out), clocks clk and pclk, 1512 arc sets in each: 584 setup,
       582 hold, 338 clock to output, and period, pulse width and clock tree path for each clock

Note that the VDD and VSS pins carry 115,154 via shapes of the grid, which is most of the
LEF's 7.6 MB. The router warned that the timing model leaves out exceptions given with -through
or -to, so the model may be tighter than the block.

Block in a top
--------------

``tests/cases/handoff_top.v`` holds the block once, as a black box, with a register in front of
four inputs and behind four outputs (lane 0 valid, address and ready, its verdict, the walker's
fill valid and request valid, APB select and read data). Six more ports are wired straight to
top ports, where ``handoff_top.sdc`` gives them the block's budgets (425, 380 and 470 ps). The
clocks stay ideal, as before a top-level tree exists, and the timer then counts the block's
insertion delay from its clock tree path arcs. Every block pin was met:

.. list-table:: Slack at block pins in the top, and in the block's own timing at the same port (ps)
   :header-rows: 1

   * - Pin
     - Top, setup at SS
     - Block, setup at SS
     - Top, hold at FF
     - Block, hold at FF
   * - req_valid[0], registered
     - 521.1
     -
     - 93.0
     -
   * - verdict_valid[0], registered
     - 530.9
     -
     - 164.9
     -
   * - req_valid[1], budget
     - 176.2
     - 82.4
     - 45.9
     - 14.3
   * - req_addr[52], budget
     - 330.4
     - 237.5
     - 50.1
     - 16.9
   * - walk_fill_data[63], budget
     - 194.5
     - 88.7
     - 45.2
     - 17.3
   * - verdict_valid[1], budget
     - 251.3
     - 180.1
     - 147.8
     - 113.3
   * - walk_req_data[0], budget
     - 346.1
     - 283.8
     - 86.8
     - 55.9

At the budget ports the top shows 60 to 105 ps more setup slack and about 30 ps more hold slack
than the block's own timing. With ideal clocks the timer takes the block's clock tree path (its
earliest or latest register) off the model's arcs, while the budgets count from the mean arrival.
Integration should therefore hold the top to the budgets, not to the slack that a top with ideal
clocks reports.

The views are written from a copy of the constraints without ``set_driving_cell``, because the
model writer counts the clock port's driving cell into every arc. Each corner's view is written in
a session of its own. The FF view carries the fast clock-to-output:

.. list-table:: Clock to output in the views (ps, early to late)
   :header-rows: 1

   * - Output
     - SS
     - FF
   * - verdict_valid[0]
     - 541.8 to 670.0
     - 300.6 to 347.4
   * - walk_req_valid
     - 468.1 to 564.0
     - 258.3 to 298.5
   * - apb_prdata[0]
     - 229.2 to 247.7
     - 119.3 to 125.8

Release layout
--------------

``make signoff`` now ends with ``make handoff-check``, and the whole run full5 (4ea41fe, from a
fresh clone) built and read the views of the release layout. Every line passed::

    mode   check         worst source  worst gen.  TNS source  TNS gen. ports max port diff  result
    func   setup at SS          39.22       39.22        0.00      0.00   764         0.000  pass
    func   hold at FF           11.72       11.72        0.00      0.00   764         0.000  pass
    shift  setup at SS        4536.46     4536.46        0.00      0.00   764         0.000  pass
    shift  hold at FF           17.16       17.16        0.00      0.00   764         0.000  pass
    mbist  setup at SS          54.42       54.42        0.00      0.00   764         0.000  pass
    mbist  hold at FF            8.65        8.65        0.00      0.00   764         0.000  pass
    lef size                     pass  214.056 x 133.92 um, die 214.056 x 133.920 um
    lef signal pins              pass  764 (east 118, north 512, south 132, west 2)
    liberty arcs alike           pass  Reg_Clk_to_Q 338, hold 582, max_clock_tree_path 2, ...
    top setup at SS              pass  worst 178.1 ps over 14 block pins
    top hold at FF               pass  worst 45.1 ps over 14 block pins
    clock to verdict_valid[0]    pass  SS 525.1 to 589.3 ps, FF 295.2 to 319.9 ps

The slacks in the first lines come from the router's extraction, which the views carry.
Sign-off's own extraction of the same layout gave +50.4 ps of setup and +11.7 ps of hold.

GDS read-back
-------------

``tests/handoff/read_gds.py`` reads the hand-off GDS with KLayout's Python
module and compares it with the hand-off abstract: one top cell named as the block, the die
outline (layer 235/0) equal to the abstract's size at the origin, no shape outside it, each
signal pin's box on its metal's pin layer (datatype 251) with a label of the pin's name
(datatype 2) inside it, drawn metal under every supply pin shape of the abstract, and a
layout for every cell placed in the top except the SRAM macros, which the chip adds.
``make handoff-check`` runs it after the views' read-back, so ``make signoff`` runs it too.
It was run first, with the commit that added it, on the hand-off folders of the whole run
rel11h (39ed227, ``runs/release_1_1.rst``). The 1.06 GHz grade, in 57 s::

    abstract read            pass  macro sohag_acu, 764 signal and 2 supply pins
    stream read              pass  248 cells, database unit 0.00025 um
    top cell                 pass  top cells sohag_acu, abstract sohag_acu
    die outline              pass  1 outline shapes, (0,0;214.056,133.92); abstract 214.056 x 133.920 um
    shapes inside the die    pass  extent (0,0;214.056,133.92)
    signal pin shapes        pass  764 of 764 pins have their abstract's box
    signal pin labels        pass  764 of 764 pins labelled inside their box
    supply pin VDD           pass  7037 shapes on M1 M2 M3 M5 M6 M7 M8 M9, 0 not covered by drawn metal
    supply pin VSS           pass  7103 shapes on M1 M2 M3 M5 M6 M7 M8 M9, 0 not covered by drawn metal
    cells with a layout      pass  388554 cell instances of 228 cells, 780289 vias; without layout:
                                   fakeram7_256x32 x4, fakeram_256x64 x8 (SRAM macros ...)
    PASS

The 1.15 GHz grade, in 88 s, gave the same lines but for the cell counts::

    stream read              pass  269 cells, database unit 0.00025 um
    cells with a layout      pass  387299 cell instances of 249 cells, 798411 vias; without layout:
                                   fakeram7_256x32 x4, fakeram_256x64 x8 (SRAM macros ...)
    PASS

``make handoff-gds-probe`` (``tests/probes/handoff_gds.py``) writes six copies of the hand-off
GDS, each with one fault, and runs the read-back on each. It fails unless the original passes
and each copy fails on its own item. On the 1.06 GHz layout above (461 s)::

    original               passes  PASS
    top renamed            fails  FAIL: top cell
    pin shape moved        fails  FAIL: shapes inside the die, signal pin shapes
    label renamed          fails  FAIL: signal pin labels
    outline shrunk         fails  FAIL: die outline
    supply strap removed   fails  FAIL: supply pin VDD
    cell layout cleared    fails  FAIL: cells with a layout
    7 of 7 as expected

On the 1.15 GHz layout (``make handoff-gds-probe GRADE=1g15``, 515 s beside the sign-off run)
the same seven lines came out.

The small top is now also timed with the TT view, for setup and hold, where
it had been read but not timed. On the 1.06 GHz views of rel11h (``make handoff-check``,
352 s, PASS): setup 170.4 ps at SS and 269.9 ps at TT, hold 102.9 ps at TT and 76.3 ps at FF,
the worst over the 14 block pins that the top reads.

What was not checked
--------------------

* The GDS is read against the abstract only: the read-back does not compare its routing with
  the DEF or the netlist, and DRC and LVS belong to the sign-off run. The SRAM macros stay
  empty cells.
* The generated SDCs were compared at SS for setup and at FF for hold. At TT, and for hold at SS
  or setup at FF, their reference registers differ from the committed constraints' choice by up to
  2 ps of arrival. Those cases were not compared.
* The SPEF is the router's extraction. Sign-off extracts again, and on this layout it found 34.6 ps
  of func setup slack at SS and 9.8 ps of hold slack at FF, against 24.4 ps and 8.0 ps here.
