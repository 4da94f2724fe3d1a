# Sohag-ACU

Sohag-ACU is the DMA access checker of our RDMA NIC. It sits between the four DMA
engines and the host interface and gives every DMA request a verdict (allow, deny or
retry) from a queue-pair binding cache, a page ownership cache and a tracker of pages
in transition. It is one flat block in ASAP7 with twelve SRAM macros, four request lanes,
a table-walker port and an APB register port, built in two speed grades from one RTL,
floorplan, power grid and bump map:

- **1.06 GHz** (943 ps), `make ... ` in `build/`, configuration `signoff/sohag_acu.toml`
- **1.15 GHz** (870 ps), `make ... GRADE=1g15` in `build/1g15/`, configuration
  `signoff/sohag_acu_1g15.toml`, with the same port budgets in picoseconds

![Routed layout of the 1.06 GHz grade](runs/route.png)

The 1.06 GHz grade is signed off (SIGNOFF PASS, release 1.1 on 5408b64, whole run
rel11-106 and its release run, equal to release 1.0's run full5). The 1.15 GHz grade meets
every timing, physical and power target, but it is **not signed off**: its whole run ends
with the bench's conflicts run failing at 870 ps. That run expects a deny that the
violation log drops by its specified one-deny-a-cycle rule at this clock ratio. The run,
its gate-level items and the coverage and mutant checks that need every run to pass are
listed in `tb/pending` for the grade, and the verdict with them is SIGNOFF OPEN
([runs/grade_1g15.rst](runs/grade_1g15.rst)). A log that takes access-control denies ahead
of malformed requests passes the run at every clock tried, but the 1.06 GHz layout rebuilt
from it missed its port register skew (48.7 against 47.15 ps), so that change is recorded
and not in the RTL ([runs/log_priority.rst](runs/log_priority.rst)).

## Targets and measured results

Timing and power are at SS (0.63 V, 100 C) with extracted parasitics unless a row says
otherwise. Figures that rest on the SRAM macros use their single typical view and are
estimates. The figures are from runs rel11-106 and rel11-1g15 on 5408b64
([runs/release_1_1.rst](runs/release_1_1.rst)), which equal runs full5 on 4ea41fe and
1g15-1 on 12be552: the sign-off command, or `make own-checks` on the run's layout where
the source says so.

| Target | Limit | 1.06 GHz, rel11-106 | 1.15 GHz, rel11-1g15 | Source | State |
|---|---|---|---|---|---|
| Core clock, setup | 943 or 870 ps, every mode, SS and FF | +50.4 ps (func and mbist) | +42.0 ps (func), +53.4 ps (mbist) | sign-off | met, met |
| Hold | every mode, FF and SS | +11.7 ps (mbist at FF) | +10.4 ps (every mode at FF) | sign-off | met, met |
| Root clock-gate enables | met at SS | 84.4 ps least (datapath gate) | 76.7 ps least (lane 0 gate) | `make root-gates` | met, met |
| Port register skew | at most 5% of the period | 38.6 of 47.2 ps | 39.0 of 43.5 ps | sign-off | met, met |
| Placed instances | about 50,000 | 51,341 | 53,966 | sign-off | met, met |
| Die area (locked at RTL freeze) | at most 28,670 um2 | 28,666 um2 | 28,666 um2 | sign-off | met, met |
| Utilisation at RTL freeze | 53% | 53.91% placed | 54.23% placed | own check | met, met |
| Throughput | 4 checks a cycle (400 per 100) | 400 | 400 | sign-off bench | met, met |
| Hit latency | at most 7 cycles (the bench checks 5) | 5 | 5 | sign-off bench | met, met |
| SRAM chip enables in idle cycles (locked) | 0 | 0 (RTL), 0 (routed netlist) | 0 (RTL), 0 (routed netlist) | sign-off bench; own check | met, met |
| SLVT share | at most 25% of instances | 2.33% | 10.87% | own check | met, met |
| Standard-cell leakage (own budget) | at most 1.0 mW at SS | 0.39 mW | 0.71 mW | own check | met, met |
| Static IR drop | at most 2.4% per rail at full_load | 1.52% | 1.64% | sign-off | met (estimate), met (estimate) |
| Idle standard-cell power | at most 15% of full_load | 3.1% | 4.6% | own check | met, met |
| One-lane standard-cell power | at most 40% of full_load | 33.2% | 34.3% | own check | met, met |
| Scan chains | 16 chains shift | 16 of 16 | 16 of 16 | own check | met, met |
| Control outputs known after reset | none unknown | 0 of 2,892 samples | 0 of 2,892 samples | own check | met, met |
| Bench runs on RTL and both netlists | every run passes | 12 of 12 | 11 of 12 (conflicts fails) | sign-off | met, **open** |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | not judged (conflicts fails) | sign-off | met, **open** |
| Coverage | 90% of lines and branches | 99.2%, 98.7% | not judged (conflicts fails) | sign-off | met, **open** |
| Equivalence | RTL to both netlists | passed, 5 of 30,674 points by random cycles | passed, 5 of 30,674 points by random cycles | sign-off | met, met |
| Clock-domain crossings | every crossing listed with its scheme | 84, all listed | 84, all listed | sign-off | met, met |
| DRC, LVS, routing | no class beyond a stock block's | 0 router violations, 0 DRC violations judged | 0 router violations, 0 DRC violations judged | sign-off | met, met |

Power of the three bench runs on the routed netlist with the sign-off run's SS parasitics
(own check), each at its grade's clock. The macro column is the specification's power per
active macro at the measured chip-enable rate (3.0 and 1.8 mW at 943 ps, 3.25 and 1.95 mW
at 870 ps, for a 256x64 and a 256x32 macro), so it and the total are estimates
([doc/integration.rst](doc/integration.rst)).

| Grade | Run | Standard cells | Macros (estimate) | Total (estimate) | Ratio to full load |
|---|---|---|---|---|---|
| 1.06 GHz | idle | 0.49 mW | 0 mW | 0.49 mW | 3.1% |
| 1.06 GHz | one_lane | 5.13 mW | 7.8 mW | 12.9 mW | 33.2% |
| 1.06 GHz | full_load | 15.47 mW | 31.2 mW | 46.7 mW | 100% |
| 1.15 GHz | idle | 0.79 mW | 0 mW | 0.79 mW | 4.6% |
| 1.15 GHz | one_lane | 5.98 mW | 8.5 mW | 14.4 mW | 34.3% |
| 1.15 GHz | full_load | 17.40 mW | 33.8 mW | 51.2 mW | 100% |

The 1.15 GHz grade closed with the layout flow unchanged. Synthesis maps for the grade's
clock, and the repair takes SLVT cells on the long cones, so the root-gate enables that
the plan named as the grade's first hazard kept 77 ps or more without an RTL change. Hold
cells number 2,143 (4.2% of the cells) in the 1.06 GHz grade and 3,380 (6.3%) in the
1.15 GHz grade ([runs/hold_repair.rst](runs/hold_repair.rst),
[runs/grade_1g15.rst](runs/grade_1g15.rst)). The worst paths and what limits them are in
[runs/worst_paths.rst](runs/worst_paths.rst) and
[runs/worst_paths_1g15.rst](runs/worst_paths_1g15.rst).

### What sign-off leaves out or estimates

- Equivalence: 5 of 30,674 compare points (APB read data) rest on 20,000 random cycles,
  not a proof, and both netlists are compared with `scan_en` and `test_mode` at 0.
- DRC runs the deck on sampled windows (62 of the die's 308), and markers in 20 rules
  that stock blocks also break are not judged.
- LVS traces the GDS's metal and vias to the cells' pins. The kit has no LVS deck, so no
  device is extracted, and the macros are black boxes.
- The SRAM macros have typical-only timing views and no power model, so their timing, the
  macro power and the IR drop are estimates.
- Power activity comes from simulations without cell delays, so glitch power is left out.
- IR drop is static, with ideal supplies at the bump points.

### Open

- 1.15 GHz grade: the conflicts run of the locked bench fails at 870 ps, and with it the
  grade's gate-level items for that run and its coverage and mutant checks. They are
  listed in `tb/pending` ([runs/grade_1g15.rst](runs/grade_1g15.rst)). The grade's
  `--release` run cannot pass while they are open.
- The log priority that passes the conflicts run at 870 ps needs a clock tree that keeps
  the bank request registers within the port skew limit of the 1.06 GHz grade, and then
  whole runs of both grades ([runs/log_priority.rst](runs/log_priority.rst)).
- One of the 30 drawn mutants survives in the 1.06 GHz grade. It is proved to change no
  output (`make mutant-proofs`), and it stays listed in [doc/testbench.rst](doc/testbench.rst).
- The bench's unknown-value check on `verdict_valid` acts only in a four-state
  simulation, and the sign-off bench is two-state. `make own-checks` runs the four-state
  reset check on the netlist.
- The input ports have a hold budget of 0, which costs about 1,300 hold cells in the 1.06
  GHz grade and 1,600 in the 1.15 GHz grade.
- The hand-off read-back times a small top from the Liberty views, not the full chip, and
  checks the GDS only by its checksum.

## Building and testing

The project needs the sign-off command `signoff`, synthesis, place and route, a
simulator and an equivalence checker; which tool runs each step, with versions, is in
[tools/README.rst](tools/README.rst). Everything is built under `build/`, and `GRADE=1g15` on any command below builds or
judges the 1.15 GHz grade in `build/1g15/` instead.

| Command | What it does |
|---|---|
| `make ci` | the CI test: reference-model and script tests, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks, equivalence of that netlist with the RTL, `signoff run --early` on the placed DEF, and the mutant proof; then for the 1.15 GHz grade the lock and design checks, its flow through global placement, equivalence and early sign-off |
| `make synth` | synthesis of the RTL at SS |
| `make place` | floorplan, scan swap, power grid, global placement with scan stitching, detailed placement |
| `make hold-report` | hold cells of the final layout by endpoint class |
| `make root-gates` | enable slack of every root clock gate, with the last whole run's parasitics |
| `make log-probe` | the conflicts run on the RTL with a monitor on the violation log |
| `make equiv` | proves the synthesized (or, with `EQ_NETLIST`, a later) netlist equal to the RTL |
| `make model` | the Murphi models of the invalidation protocol (outside CI) |
| `make signoff` | the whole flow to GDS, the hand-off views (`make handoff`), the sign-off command, the own checks, the hold cell and root gate reports and the read-back of the views (`make handoff-check`) |
| `make worst-paths` | excerpts of the worst paths of the last whole run into `runs/` |
| `make mutant-proofs` | the proof that the surviving mutant changes no output |
| `python3 -m pytest tests` | reference model and check-script tests |

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, registers and behaviour at the ports
- [doc/microarchitecture.rst](doc/microarchitecture.rst), [doc/registers.rst](doc/registers.rst)
- [doc/invalidation_model.rst](doc/invalidation_model.rst): the protocol model and its findings
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [doc/constraints.rst](doc/constraints.rst), [doc/floorplan.rst](doc/floorplan.rst), [doc/testbench.rst](doc/testbench.rst)
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/](runs/): the run table and a record of each run that decided something
