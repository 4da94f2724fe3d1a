First whole sign-off (run full1)
================================

The layout of b759ef9 was taken through clock tree, repair at SS, TT and FF in all
three modes, global and detailed routing, the ECO stage and finish (``make finish``),
and the whole sign-off command was run on it::

    signoff run signoff/sohag_acu.toml --out build/signoff/full1

It took 26 minutes, most of it in the clocks check. 24 checks passed, among them
equiv, rtl, bench, coverage, mutants (26 of 30 and 20 of 20), slack in every mode and
corner (setup +34.2 ps, hold +9.3 ps), clocks, electrical, routing, drc, lvs and power.
Five failed::

    FAIL  gatesim   fail final/test=wake: fails from seed1, seed2, seed3, ones:
                    walker request 0xcbac46d267dffdb7 has fill fields set
    FAIL  structure fail unread_input: 7 unread inputs not listed: apb_paddr[0], apb_paddr[1],
                    walk_fill_data[0], ...
    FAIL  crossings fail unlisted/func: 84 crossings with no [[crossing]] entry
    FAIL  ir        fail drop/VDD: 3.3243 % (at most 2.4), 20.9 mV at
                    g_bank[3].u_bank_request.u_qp.u_macro (207.598, 23.328)
                    fail drop/VSS: 2.5237 % (at most 2.4), 15.9 mV at
                    g_bank[0].u_bank_request.u_page_way1.u_macro (57.284, 22.944)
    ERROR record    runs/signoff.csv has no row for sohag_acu

Diagnosis and fixes:

* gatesim: the wake run shifts random data through the scan chains with test_mode
  high. On the routed netlist the chains are stitched, so the req_ready,
  walk_req_valid and walk_fill_ready flops carried scan data straight to the ports.
  The RTL bench could not show it, since the RTL has no chains. The three outputs are
  now closed by ~test_mode at the top, as verdict_valid was (commit after b759ef9).
* structure: APB address bits 1:0 and fill bits 4:0 are ignored by the
  specification. They are listed under [[allow]] with that reason.
* crossings: the four-phase handshake, interrupt and reset crossings are listed with
  their schemes. A run of structure and crossings alone on the same layout then passed
  (9 of 9 crossing items).
* ir: the macros draw most of the current and sit along the south edge, where the bump
  row alternates rails every 50 um. The power grid over the macro row was reworked
  after this run (``runs/ir_drop.rst``).
* record: the next whole run is made with ``--record``.

Figures of full1, from its report and the flow's final report:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Setup / hold slack, worst mode and corner
     - +34.2 ps / +9.3 ps
   * - Instances without fill
     - 56,753 (4,443 hold cells, 154 of them at macro inputs)
   * - Utilisation, placed / final
     - 54.1% / 57.6%
   * - SLVT share
     - 1.89%
   * - Standard-cell leakage at SS
     - 0.303 mW
   * - Clock latency / skew
     - 264 ps / 51 ps
   * - Gating-check slack of the root gates at SS
     - lanes 76 to 89 ps, datapath 72 ps, register 176 ps, MBIST 350 ps
   * - Router violations, DRC deck
     - 0, pass
