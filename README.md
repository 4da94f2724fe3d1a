# Sohag-ACU

Sohag-ACU is the DMA access checker of our RDMA NIC. It sits between the four DMA
engines and the host interface and gives every DMA request a verdict (allow, deny or
retry) from a queue-pair binding cache, a page ownership cache and a tracker of pages
in transition. It is one flat block in ASAP7 at 1.06 GHz (943 ps) with twelve SRAM
macros, four request lanes, a table-walker port and an APB register port.

![Routed layout](runs/route.png)

Release 1.0 is commit 4ea41fe. From a fresh clone with an empty `build/`,
`make signoff SIGNOFF_FLAGS=--record` gave **SIGNOFF PASS** (28 checks, run full5) and
every own check passed, and `signoff run signoff/sohag_acu.toml --release` then passed
in the same clone ([runs/closure_signoff.rst](runs/closure_signoff.rst)). The outline is
the frozen 214.056 x 133.920 um, and `make handoff` builds the views for chip
integration ([doc/integration.rst](doc/integration.rst)).

## Targets and measured results

Timing and power are at SS (0.63 V, 100 C) with extracted parasitics unless a row says
otherwise. Figures that rest on the SRAM macros use their single typical view and are
estimates. Every figure is from run full5 on 4ea41fe: the sign-off command, or `make
own-checks` on its layout where the row says so.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock, setup | 943 ps, every mode, SS and FF | +50.4 ps worst (func and mbist at SS), shift +4.54 ns | sign-off | met |
| Hold | every mode, FF and SS | +11.7 ps worst (mbist at FF), func and shift +12.1 ps | sign-off | met |
| Placed instances | about 50,000 | 51,341 placed without fill and taps, 42,826 cells after synthesis | sign-off | met |
| Die area (locked at RTL freeze) | at most 28,670 um2 | 28,666 um2 (214.056 x 133.920 um) | sign-off | met |
| Utilisation at RTL freeze | 53% | 53.91% placed | own check | met |
| Throughput | 4 checks a cycle (400 per 100) | 400 | sign-off bench | met |
| Hit latency | at most 7 cycles | 5 | sign-off bench | met |
| SRAM chip enables in idle cycles (locked) | 0 | 0 on the RTL; 0 on the routed netlist | sign-off bench; own check | met |
| SLVT share | at most 25% of instances | 2.33% | own check | met |
| Standard-cell leakage (own budget) | at most 1.0 mW at SS | 0.39 mW at most over the idle, one-lane and full-load runs | own check | met |
| Static IR drop | at most 2.4% per rail at full_load (3% at 1.25 times) | 1.52% worst rail, 9.6 mV | sign-off | met (estimate) |
| Idle standard-cell power | at most 15% of full_load | 3.1% (0.49 of 15.47 mW) | own check | met |
| One-lane standard-cell power | at most 40% of full_load | 33.2% (5.13 of 15.47 mW) | own check | met |
| Scan chains | 16 chains shift | 16 of 16 on the routed netlist | own check | met |
| Control outputs known after reset | none unknown | 0 of 2,892 samples | own check | met |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | sign-off | met |
| Coverage | 90% of lines and branches | 99.2%, 98.7% | sign-off | met |
| Clock-domain crossings | every crossing listed with its scheme | 84 crossings, all listed | sign-off | met |
| DRC, LVS, routing | no class beyond a stock block's | 0 router violations, 0 DRC violations judged | sign-off | met |

Power of the three bench runs on the routed netlist with the sign-off run's SS parasitics
(own check, full5). The macro column is the specification's 3.0 mW per active 256x64 and
1.8 mW per active 256x32 macro at the measured chip-enable rate, so it and the total are
estimates ([doc/integration.rst](doc/integration.rst)).

| Run | Standard cells | Macros (estimate) | Total (estimate) | Ratio to full load |
|---|---|---|---|---|
| idle | 0.49 mW | 0 mW | 0.49 mW | 3.1% |
| one_lane | 5.13 mW | 7.8 mW | 12.9 mW | 33.2% |
| full_load | 15.47 mW | 31.2 mW | 46.7 mW | 100% |

Hold cells number 2,143 (4.2% of the placed cells), down from 4,958 once scan chains
were ordered by clock arrival ([runs/hold_repair.rst](runs/hold_repair.rst)). The worst
paths and what limits them are in [runs/worst_paths.rst](runs/worst_paths.rst).

### Open

- One of the 30 drawn mutants survives. It is proved to change no output
  (`make mutant-proofs`), and it stays listed in [doc/testbench.rst](doc/testbench.rst).
- The bench's unknown-value check on `verdict_valid` acts only in a four-state
  simulation, and the sign-off bench is two-state. `make own-checks` runs the four-state
  reset check on the netlist.
- SRAM timing, power and IR drop rest on the macros' typical-only views and the
  specification's per-macro power, so they are estimates.
- The input ports have a hold budget of 0, which costs about 1,300 hold cells.
- The hand-off read-back times a small top from the Liberty views, not the full chip, and
  checks the GDS only by its checksum.

## Building and testing

The project needs the sign-off command `signoff`, synthesis, place and route, a
simulator and an equivalence checker; which tool runs each step, with versions, is in
[tools/README.rst](tools/README.rst). Everything is built under `build/`.

| Command | What it does |
|---|---|
| `make ci` | the CI test: reference-model and script tests, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks, equivalence of that netlist with the RTL, `signoff run --early` on the placed DEF, and the mutant proof |
| `make synth` | synthesis of the RTL at SS |
| `make place` | floorplan, scan swap, power grid, global placement with scan stitching, detailed placement |
| `make hold-report` | hold cells of the final layout by endpoint class |
| `make equiv` | proves the synthesized (or, with `EQ_NETLIST`, a later) netlist equal to the RTL |
| `make model` | the Murphi models of the invalidation protocol (outside CI) |
| `make signoff` | the whole flow to GDS, the hand-off views (`make handoff`), the sign-off command, the own checks, the hold cell report and the read-back of the views (`make handoff-check`) |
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
