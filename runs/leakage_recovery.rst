Threshold swap after routing
============================

The plan swaps cells with slack to RVT after routing to save leakage. We tried it on the
routed database of the layout with the new scan order, before fill, with extracted
parasitics, and did not keep it.

The routed layout already holds 42,326 RVT cells (82%), 7,819 LVT and 1,196 SLVT.
Synthesis and repair already chose RVT for most cells. Of the LVT and SLVT cells, 6,432 have an RVT twin and are neither clock tree
cells nor clock gates. The rest of the LVT cells are the clock tree and its gates.

.. list-table:: Leakage at SS and worst setup over every mode, same database
   :header-rows: 1

   * - Step
     - Cells changed
     - Leakage (mW)
     - Setup (ps)
   * - Routed, as built
     - 0
     - 0.3067
     - +38.9
   * - Swap to RVT where the cell's worst slack over the modes at SS is above 300 ps
     - 79
     - 0.3061
     - +38.9
   * - The same above 150 ps
     - 504
     - 0.2972
     - -21.3
   * - The router's power recovery (``repair_timing -recover_power 100``)
     - 2,937 (2,209 smaller, 637 threshold)
     - 0.2908
     - +10.7

The best of these saves 5% of leakage and spends 28 ps of setup slack, and its resized
cells would need placement and routing again. The 150 ps threshold breaks setup on
paths whose every cell had slack on its own. Leakage stays at about 0.31 mW against the
1.0 mW budget and idle power at 3% of full load against 15%, so the swap is left out.
These figures come from the flow's own timing, and no sign-off run was made of a
swapped layout.
