# Sohag-ACU

Sohag-ACU is the DMA access checker of our RDMA NIC. It sits between the four DMA
engines and the host interface and gives every DMA request a verdict (allow, deny or
retry) from a queue-pair binding cache, a page ownership cache and a tracker of pages
in transition. It is one flat block in ASAP7 with twelve SRAM macros, four request lanes,
a table-walker port and an APB register port, built in two speed grades from one RTL,
floorplan, power grid and bump map. Both grades have the same port budgets in
picoseconds.

The product is release 1.3: release 1.1 of each grade with two ECOs on its routed
database. Release 1.2 added one interrupt cause: `CTRL.PARITY_IRQ_EN` (bit 4) and
`STATUS.PARITY_ERROR` (bit 10) let a parity error or a double way match in the caches raise
`apb_irq`. Release 1.3 sets `STATUS.MBIST_DONE` at the edge at which `MBIST_BUSY` falls and
`INIT_DONE` rises, and times the paths of the BIST select register, which the base's mode
files held by case analysis ([doc/plan.rst](doc/plan.rst), Releases 1.2 and 1.3;
[doc/constraints.rst](doc/constraints.rst), Modes). The frozen RTL and scripts of release
1.1 rebuild each base, release 1.2 is `eco/rtl.patch`, `eco/tb.patch` and `flow/eco1.tcl`
on it, and release 1.3 is `eco/eco2_rtl.patch`, `eco/eco2_tb.patch`, the mode files in
`constraints/eco2` and `flow/eco2.tcl` on release 1.2.

| Grade | Core clock | Release 1.3 (second ECO) | Release 1.2 (first ECO) | Base (release 1.1) |
|---|---|---|---|---|
| 1.06 GHz | 943 ps | `make eco2-signoff` in `build/eco2/`, `signoff/sohag_acu_eco2.toml` | `make eco-signoff` in `build/eco/`, `signoff/sohag_acu_eco1.toml` | `make signoff` in `build/`, `signoff/sohag_acu.toml` |
| 1.15 GHz | 870 ps | `make eco2-signoff GRADE=1g15` in `build/1g15/eco2/`, `signoff/sohag_acu_1g15_eco2.toml` | `make eco-signoff GRADE=1g15` in `build/1g15/eco/`, `signoff/sohag_acu_1g15_eco1.toml` | `make signoff GRADE=1g15` in `build/1g15/`, `signoff/sohag_acu_1g15.toml` |

![Routed layout of the 1.06 GHz grade](runs/route.png)

Release 1.3 is signed off in both grades. In a fresh clone of d5a7852 with an empty
`build/`, `make eco2-signoff ECO2_SIGNOFF_FLAGS=--record` for each grade (run rel13a)
rebuilt the base and the first ECO to the DEFs of releases 1.1 and 1.2, laid out the second
ECO and gave SIGNOFF PASS for `sohag_acu_eco2` and `sohag_acu_1g15_eco2` with 29 checks
each, with every own check, the hold cell and root gate reports and the select path report
passing. The hand-off SDC read-back failed in that run because it compared the exported
files with the base's mode files; after its fix (9010af9) it passed in the same clone
([runs/eco2.rst](runs/eco2.rst)). In another fresh clone, of 8dcfe5f,
`make eco2-signoff ECO2_SIGNOFF_FLAGS=--release` for each grade (run rel13b) then ended
with exit status 0 and SIGNOFF PASS with 30 checks for both configurations, on the same
layouts and with every own check and the whole hand-off read-back passing. The second ECO
is recorded there too, with a picture of
its region ([1.06 GHz](runs/eco2_region.png), [1.15 GHz](runs/eco2_region_1g15.png)).
Release 1.2 of both grades is recorded in [runs/release_1_2.rst](runs/release_1_2.rst) and
[runs/eco1.rst](runs/eco1.rst), and release 1.1 in
[runs/release_1_1.rst](runs/release_1_1.rst).

## Targets and measured results

Timing and power are at SS (0.63 V, 100 C) with extracted parasitics unless a row says
otherwise. Figures that rest on the SRAM macros use their single typical view and are
estimates. The figures are those of the second ECO's runs rel13a-106-eco2 and
rel13a-1g15-eco2 on d5a7852 ([runs/eco2.rst](runs/eco2.rst)), measured by the sign-off
command or, where the Source column says so, by the project's checks on the run's layout.
A figure of release 1.2 (runs rel12a-106-eco1 and rel12a-1g15-eco1) follows in parentheses
where the second ECO's differs.

| Target | Limit | 1.06 GHz, rel13a-106-eco2 | 1.15 GHz, rel13a-1g15-eco2 | Source | State |
|---|---|---|---|---|---|
| Core clock, setup | 943 or 870 ps, every mode, SS and FF | +23.4 ps (func and mbist) (+23.3) | +20.7 ps (func and mbist) (+22.2) | sign-off | met, met |
| Hold | every mode, FF and SS | +10.9 ps (every mode at FF) | +7.5 ps (every mode at FF) | sign-off | met, met |
| Paths from the BIST select register | timed and met in func and mbist, SS and FF | +25.3 ps setup, +45.0 ps hold | +20.7 ps setup, +55.1 ps hold | `make eco2-select-paths` | met, met |
| Root clock-gate enables | met at SS | 62.8 ps least (lane 0 gate), datapath gate 65.6 ps (99.6) | 20.7 ps least (lane 3 gate) (61.6, lane 2 gate) | `make root-gates` | met, met |
| Port register skew | at most 5% of the period | 18.5 of 47.2 ps | 17.3 of 43.5 ps | sign-off | met, met |
| Placed instances | about 50,000 | 53,831 (53,827) | 54,375 (54,371) | sign-off | met, met |
| Die area (locked at RTL freeze) | at most 28,670 um2 | 28,666 um2 | 28,666 um2 | sign-off | met, met |
| Utilisation at RTL freeze | 53% | 54.23% placed (base) | 54.32% placed (base) | own check | met, met |
| Second ECO: cells moved, removed | 0, 0 | 0, 0 | 0, 0 | sign-off `[frozen]` | met, met |
| Second ECO: cells added | at most 10, twice the estimate of 5 | 4 | 4 | sign-off `[frozen]` | met, met |
| Second ECO: cells resized | at most 10 | 4 | 2 | sign-off `[frozen]` | met, met |
| Second ECO: nets rerouted | recorded | 89 | 118 | sign-off `[frozen]` | recorded |
| Second ECO: ports, pins, pin order, outline | unchanged | 0 changes | 0 changes | sign-off `[frozen]` | met, met |
| Throughput | 4 checks a cycle (400 per 100) | 400 | 400 | sign-off bench | met, met |
| Hit latency | at most 7 cycles (the bench checks 5) | 5 | 5 | sign-off bench | met, met |
| SRAM chip enables in idle cycles (locked) | 0 | 0 (RTL), 0 (routed netlist) | 0 (RTL), 0 (routed netlist) | sign-off bench; own check | met, met |
| SLVT share | at most 25% of instances | 3.59% | 3.07% | own check | met, met |
| Standard-cell leakage (own budget) | at most 1.0 mW at SS | 0.43 mW | 0.44 mW | own check | met, met |
| Static IR drop | at most 2.4% per rail at full_load | 1.52% | 1.64% | sign-off ([map](runs/ir_drop.rst)) | met (estimate), met (estimate) |
| Idle standard-cell power | at most 15% of full_load | 3.3% | 3.1% | own check | met, met |
| One-lane standard-cell power | at most 40% of full_load | 33.1% | 33.3% | own check | met, met |
| Scan chains | 16 chains shift, core chains within one flop | 16 of 16, 654 to 655 flops | 16 of 16, 654 to 655 flops | own check | met, met |
| Control outputs known after reset | none unknown | 0 of 2,892 samples | 0 of 2,892 samples | own check | met, met |
| Bench runs on RTL and both netlists | every run passes | 16 of 16 bench, 24 of 24 gate-level | 16 of 16 bench, 24 of 24 gate-level | sign-off | met, met |
| Mutants | 85% of all, 70% in control | 30 of 30, 20 of 20 (bench of release 1.3 alone; 29 of 30 in the release run rel13b-106-eco2, mutant 5 unsettled) | 29 of 30, 20 of 20: the lane 1 parity event mutant was unsettled by the check's proof | sign-off | met, met |
| Coverage | 90% of lines and branches | 99.2%, 98.7% | 99.2%, 98.7% | sign-off | met, met |
| Equivalence | RTL to both netlists | passed, 5 of 30,680 points by random cycles | passed, 5 of 30,680 points by random cycles | sign-off | met, met |
| Clock-domain crossings | every crossing listed with its scheme | 84, all listed | 84, all listed | sign-off | met, met |
| DRC, LVS, routing | no class beyond a stock block's | 0 router violations, 0 DRC violations judged | 0 router violations, 0 DRC violations judged | sign-off | met, met |

Power of the three bench runs on the second ECO's routed netlist with the sign-off run's SS
parasitics (own check, rel13a), each at its grade's clock. The macro column is the
specification's power per active macro at the measured chip-enable rate (3.0 and 1.8 mW at
943 ps, 3.25 and 1.95 mW at 870 ps, for a 256x64 and a 256x32 macro), so it and the total
are estimates ([doc/integration.rst](doc/integration.rst)). At the table's rounding the
standard-cell power is that of release 1.2.

| Grade | Run | Standard cells | Macros (estimate) | Total (estimate) | Ratio to full load |
|---|---|---|---|---|---|
| 1.06 GHz | idle | 0.52 mW | 0 mW | 0.52 mW | 3.3% |
| 1.06 GHz | one_lane | 5.15 mW | 7.8 mW | 13.0 mW | 33.1% |
| 1.06 GHz | full_load | 15.57 mW | 31.2 mW | 46.8 mW | 100% |
| 1.15 GHz | idle | 0.54 mW | 0 mW | 0.54 mW | 3.1% |
| 1.15 GHz | one_lane | 5.71 mW | 8.5 mW | 14.2 mW | 33.3% |
| 1.15 GHz | full_load | 17.13 mW | 33.8 mW | 50.9 mW | 100% |

The first ECO kept the closure of release 1.1: it added its cells beside their drivers and
repaired only the paths that it touched. The second ECO times the BIST select register for
the first time. Its paths missed setup by about 175 ps in both grades on release 1.2's
layout, because the select's buffer tree was built while case analysis held it and its
late loads sat on slow branches. Two loads in each grade got a driver of their own beside
the register, and repair within the cells' footprints did the rest, with no cell moved. The
select now sets the enable slack of several root clock gates, and at 1.15 GHz its path to
the lane 3 gate (+20.7 ps) is the worst setup path of the block
([runs/eco2.rst](runs/eco2.rst)). The worst setup path at 1.06 GHz (+23.4 ps) and the next
ones at 1.15 GHz are input paths whose port budgets count from the mean clock arrival,
with hold cells for the same ports' minimum input delay of 0 on them, and the select's
lane paths follow within 2 ps. Hold cells number 3,243 (6.0% of the cells) in the
1.06 GHz grade and 2,714 (5.0%) in the 1.15 GHz grade
([runs/hold_repair.rst](runs/hold_repair.rst), [runs/grade_1g15.rst](runs/grade_1g15.rst)).
The 1.15 GHz hold figure is 2.7 ps below the base's because a net rerouted by the first ECO
couples onto a `pclk` leaf, which moves the reference register of the APB port budgets
([runs/eco1.rst](runs/eco1.rst)). The worst paths of the base and what limits them are in
[runs/worst_paths.rst](runs/worst_paths.rst) and
[runs/worst_paths_1g15.rst](runs/worst_paths_1g15.rst).

### What sign-off leaves out or estimates

- Equivalence: 5 of 30,674 compare points (APB read data) rest on 20,000 random cycles,
  not a proof, and both netlists are compared with `scan_en` and `test_mode` at 0.
- DRC runs the deck on sampled windows (62 of the die's 308), and markers in 19 rules
  (20 in the 1.15 GHz grade) that stock blocks also break are not judged.
- LVS traces the GDS's metal and vias to the cells' pins. The kit has no LVS deck, so no
  device is extracted, and the macros are black boxes.
- The SRAM macros have typical-only timing views and no power model, so their timing, the
  macro power and the IR drop are estimates.
- Power activity comes from simulations without cell delays, so glitch power is left out.
- IR drop is static, with ideal supplies at the bump points.
- The ECOs' frozen checks do not count fill. Each ECO takes fill out around its changed
  cells and fills the rows again, which `runs/eco1.rst` and `runs/eco2.rst` record.
- The ECOs' layouts are judged by the same checks as the base. Their equivalence checks
  compare the ECO netlists with the patched RTL with `scan_en` and `test_mode` at 0, as
  sign-off's do.
- The mbist mode has the func mode's constraints, so sign-off times the same paths twice.
  The base's mode files, which rebuild the base layout, still hold the BIST select by case
  analysis and are read by no sign-off run of release 1.3.

### Open

- Mutant 23 (bank 3's QP demand inverted in the bank arbiter) survives the locked bench
  in both grades since the log priority went in. The QP bank bench catches it and counts
  in whole runs, but not at a release, where the locked bench alone binds (29 of 30).
  `make extra-bench-mutant` shows it failing on every seed of a mutant copy
  ([runs/qp_bank_bench.rst](runs/qp_bank_bench.rst)). The ECO bench of release 1.2 catches
  it in its conflicts run.
- The mutant check's proof settles mutant 104 (the miss unit's held fill kind inverted
  on its hold path) in some runs and not in others on the same RTL, and an unsettled
  mutant counts as a survivor: both release runs on 511729c, rel11h-1g15 and both grades
  of rel11i gave 19 of 20 in control for it, and all four configurations of rel12a 20 of
  20. `make mutant-proofs` proves that it changes no output of the miss unit
  ([doc/testbench.rst](doc/testbench.rst)); the sign-off check does not read that proof.
  The lane 1 parity event mutant of the clock control behaves the same way in the ECO
  configurations (below).
- The bench's unknown-value check on `verdict_valid` acts only in a four-state
  simulation, and the sign-off bench is two-state. `make own-checks` runs the four-state
  reset check on the netlist.
- The input ports have a hold budget of 0. That costs about 1,950 hold cells on input
  paths in the 1.06 GHz grade and 1,400 in the 1.15 GHz grade, and the hold cells on
  `req_valid[2]` and `walk_fill_data[63]` set the worst input paths, within 1 ps of the
  select's paths.
- The hand-off read-back times a small top from the Liberty views, not the full chip, and
  reads the GDS against the abstract only (top cell, outline, pins, supply shapes, cell
  layouts), not against the DEF or the netlist
  ([runs/handoff_views.rst](runs/handoff_views.rst)).
- The bench of release 1.2 (`eco/tb.patch`) still leaves these cases out. Its case of an event and a
  clearing write of `PARITY_ERROR` in one cycle finds the write's cycle through
  `LOG_OVERFLOW`, so it rests on that flag's own priority being right. No run reaches the
  flag while `PARITY_COUNT` is saturated, and the reset bench's sweeps do not read the new
  bits ([doc/testbench.rst](doc/testbench.rst)).
- At a release the bench of the latest ECO alone binds. Since d3229ff its conflicts run
  catches mutant 23. Lane 1's parity event stuck at 0 in the register clock enable
  (mutant 5 of the ECO draws) survives it, and the check's proof settled it in
  rel13a-106-eco2 but not in rel13a-1g15-eco2 or either release run of rel13b (29 of 30),
  as in the runs of release 1.2. `make
  mutant-proofs` proves that it changes no gate enable, and that mutant 104 changes no
  output of the miss unit.
- The MBIST status case of the release 1.3 bench counts E and the core edge of each read
  at the ports, from two latencies that it cannot see directly (`req_ready` two edges after
  the pass ends, the read's access three `clk` edges after the bridge samples its setup
  phase). Its first MBIST run calibrates the first, and both were compared once with the
  registers inside a probe copy of the bench, outside the make targets
  ([doc/testbench.rst](doc/testbench.rst)).
- `make flow-check-probes` shows ten checks of the layout flow stopping on a bad input in
  both grades. The grid half of the supply check was made to fail only in its form before
  detailed placement, and it stops by the router's own error
  ([runs/flow_checks.rst](runs/flow_checks.rst)).

## Building and testing

The project needs the sign-off command `signoff`, synthesis, place and route, a
simulator and an equivalence checker; which tool runs each step, with versions, is in
[tools/README.rst](tools/README.rst). Everything is built under `build/`, and `GRADE=1g15` on any command below builds or
judges the 1.15 GHz grade in `build/1g15/` instead.

| Command | What it does |
|---|---|
| `make ci` | the CI test: reference-model and script tests, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks, equivalence of that netlist with the RTL, `signoff run --early` on the placed DEF, the mutant proofs, the QP bank bench on mutant 23 and the reset bench on its two mutants, the lock, design and bench checks of `signoff/sohag_acu_eco2.toml` on the RTL and bench of release 1.3; then for the 1.15 GHz grade the lock, design and bench checks (the bench at 870 ps), its flow through global placement, equivalence and early sign-off. CI builds no routed layout, so the ECOs' layouts, their other checks and both grades' whole sign-off are left to `make signoff-all` |
| `make synth` | synthesis of the RTL at SS |
| `make place` | floorplan, scan swap, power grid, global placement with scan stitching, detailed placement |
| `make hold-report` | hold cells of the final layout by endpoint class |
| `make root-gates` | enable slack of every root clock gate, with the last whole run's parasitics |
| `make log-probe` | the conflicts run on the RTL with a monitor on the violation log |
| `make extra-bench` | the QP bank bench on the RTL at the grade's clock, seeds 1 and 2 (`EXTRA_BENCH_SEEDS` for others, `EXTRA_RTL_FILES` for a changed copy) |
| `make extra-bench-mutant` | the QP bank bench on a copy with mutant 23, which fails unless every seed fails ([runs/qp_bank_bench.rst](runs/qp_bank_bench.rst)) |
| `make extra-bench-reset` | the reset bench on the RTL at the grade's clock: a core reset during a page transition, resets swept over register transfers one core cycle at a time, and `rst_n` held past `presetn` |
| `make extra-bench-reset-mutant` | the reset bench on a copy whose core reset leaves `CTRL.ENABLE` set, which fails unless every seed fails |
| `make extra-bench-reset-seen-mutant` | the reset bench on a copy of the bridge that sets `CORE_RESET_SEEN` only at the rising edge of the core-in-reset level, which fails unless every seed fails |
| `make equiv` | proves the synthesized (or, with `EQ_NETLIST`, a later) netlist equal to the RTL |
| `make model` | the Murphi models of the invalidation protocol (outside CI) |
| `make signoff` | the whole flow to GDS, the hand-off views (`make handoff`), the sign-off command, the own checks, the hold cell and root gate reports and the read-back of the views and the GDS (`make handoff-check`) |
| `make signoff-all` | every result from the committed files: `make signoff`, `make eco-signoff` and `make eco2-signoff` for the 1.06 GHz grade, then all three for the 1.15 GHz grade, then `make mutant-proofs`; each part runs even if an earlier one fails |
| `make eco-src` | the RTL and bench of release 1.2: copies of `rtl/` and `tb/` in `build/eco/src` with `eco/rtl.patch` and `eco/tb.patch` applied |
| `make eco-synth` | synthesis of the patched RTL into `build/eco/synth`, the reference of the ECO's equivalence checks |
| `make eco-base-check` | stops unless the grade's rebuilt routed DEF has the SHA-256 recorded at release 1.1 |
| `make eco-base-probe` | the base check on a copy of the base DEF with one cell moved one site, which it must stop on |
| `make eco-layout` | the base check, then `flow/eco1.tcl` on the grade's routed database into `build/eco/flow` |
| `make eco-signoff` | the ECO's hand-off views, sign-off run (`signoff/sohag_acu_eco1.toml`), own checks, hold cell and root gate reports and hand-off read-back, by the base's targets on `build/eco` (`ECO_SIGNOFF_FLAGS=--record` or `--release` for the sign-off run) |
| `make eco-run ECO_TARGET=name` | any other target of the base on the ECO's build folder, for example `own-checks` or `integration-tables` |
| `make eco-image` | the picture of the ECO's region into `runs/` |
| `make eco2-src` | the RTL and bench of release 1.3: copies of `rtl/` and `tb/` in `build/eco2/src` with the patches of release 1.2 and then `eco/eco2_rtl.patch` and `eco/eco2_tb.patch` applied |
| `make eco2-synth` | synthesis of the RTL of release 1.3 into `build/eco2/synth`, the reference of the second ECO's equivalence checks |
| `make eco2-base-check` | stops unless the grade's rebuilt DEF of release 1.2 has the SHA-256 recorded at that release |
| `make eco2-base-probe` | that check on a copy of release 1.2's DEF with one cell moved one site, which it must stop on |
| `make eco2-layout` | that check, then `flow/eco2.tcl` on the routed database of release 1.2 into `build/eco2/flow` |
| `make eco2-signoff` | as `make eco-signoff` for release 1.3 (`signoff/sohag_acu_eco2.toml`, `ECO2_SIGNOFF_FLAGS`), then `make eco2-select-paths` |
| `make eco2-select-paths` | the worst setup path at SS and hold path at FF from the BIST select register, in func and mbist, with the last whole run's parasitics |
| `make eco2-run ECO2_TARGET=name`, `make eco2-image` | any other target of the base on the second ECO's build folder, and the picture of its region into `runs/` |
| `make ir-map` | a picture of the static IR drop of both rails from the last whole run into `runs/` |
| `make unit-cells` | standard cells by unit after synthesis into `runs/unit_cells_table.rst` |
| `make flow-check-probes` | each check of the layout flow run on a copy with one fault, which it must stop on ([runs/flow_checks.rst](runs/flow_checks.rst)) |
| `make handoff-gds-probe` | six bad copies of the hand-off GDS, each of which the GDS read-back must fail ([runs/handoff_views.rst](runs/handoff_views.rst)) |
| `make worst-paths` | excerpts of the worst paths of the last whole run into `runs/` |
| `make mutant-proofs` | the proofs that mutants 4 and 104 change no output, and a control copy that the second proof must fail |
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
