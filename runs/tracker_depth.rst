Tracker depth and the fill-path tracker compare
===============================================

The tracker depth is the block's area lever (8 to 32 entries accepted), and it was set
from the first placement of the full RTL to come nearest the planned 50,000 placed
instances. Each run is rebuilt with::

    make place SYNTH_PARAMS=TRACKER_DEPTH=<depth> BUILD=build/td<depth> \
        FLOW_NETLIST=build/td<depth>/synth/sohag_acu.v FLOW_RESULTS=build/td<depth>/flow

At 16 entries the placed design held 41,978 instances, so we took the largest accepted
depth, 32. Each entry costs about 400 cells (40 key flops, four 40-bit lane compares and the fill
compare).

At 32 entries the fill path failed. The worst paths ran from the tracker keys through
the fill key compare, its OR over 32 entries, the fill write enable and the bank write
data select into the bank request registers, 24 levels deep::

    -54.9   24  u_tracker.page_key[455]/QN -> g_bank[0].u_bank_request.page_wdata0[51]/D
    -54.5   24  u_tracker.page_key[455]/QN -> g_bank[0].u_bank_request.page_wdata0[49]/D

The fill key is known two cycles before its write, because the fill first reads its
set. The tracker now compares the key of the stage ahead of the write, and the miss
unit registers the result ORed with a compare against a lock written at that same
edge. The flag therefore equals a compare made in the write cycle, which the protocol
model requires (a fill is checked again when its write is granted). A fill racing an
unlock can still see the old lock and be dropped, which only costs a walk.

.. list-table::
   :header-rows: 1

   * - Run
     - Depth
     - WNS (ps)
     - TNS (ps)
     - Instances
     - SLVT
     - Leakage (mW)
   * - place-td16
     - 16
     - +36.5
     - 0
     - 41,978
     - 8.01%
     - 0.294
   * - place-td32a (before)
     - 32
     - -54.9
     - -1,364
     - 48,886
     - 8.75%
     - 0.379
   * - place-td32b (after)
     - 32
     - +44.9
     - 0
     - 50,223
     - 8.75%
     - 0.381

The worst paths of place-td32b are the violation log's read pointer into the APB read
data (+44.9 ps, 14 levels) and the miss unit's restart path (+73 ps). The netlist of
place-td32b was proved equal to the RTL. The bench's invalidation run still assumed
16 tracker entries when this was recorded (it expected the seventeenth lock to be
refused), so that run failed until the bench followed the new depth. Not run: clock
tree, routing, hold, power.
