Runs
====

One row for each run that decided something. Timing is at SS (0.63 V, 100 C) with the
func constraints. Placement rows use ideal clocks and placement parasitics, so hold,
hold cells, root gates, overflow and DRC do not exist yet. Hold cells are those of
``make hold-report`` on the final layout (the flow's count for full1). The root-gate
column gives the least enable slack of the root clock gates at SS, from the flow's
gating check after the tree for full1 and from ``make root-gates`` with the sign-off
run's parasitics after that. Leakage is the flow's figure at SS, without the bench
runs' activity. Each run is rebuilt from its commit with the command given in its record.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Hold cells
     - Least root-gate slack (ps)
     - Overflow
     - DRC
     - Die (um)
     - Instances
     - Util.
     - SLVT
     - Leakage (mW)
     - Record
   * - place-td16
     - 1a6d0d3, TRACKER_DEPTH 16
     - placement
     - +36.5
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 207.5 x 129.6
     - 41,978
     - 54.0%
     - 8.01%
     - 0.294
     - `tracker_depth.rst <tracker_depth.rst>`_
   * - place-td32a
     - 5d9017f, TRACKER_DEPTH 32
     - placement
     - -54.9
     - -1,364
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 214.3 x 133.9
     - 48,886
     - 54.1%
     - 8.75%
     - 0.379
     - `tracker_depth.rst <tracker_depth.rst>`_
   * - place-td32b
     - 1a6d0d3
     - placement
     - +44.9
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 214.1 x 133.7
     - 50,223
     - 54.4%
     - 8.75%
     - 0.381
     - `tracker_depth.rst <tracker_depth.rst>`_
   * - place-b759
     - b759ef9
     - placement
     - +55.4
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 213.9 x 133.7
     - 48,600
     - 54.1%
     - 8.51%
     - 0.364
     - `one_lane_power.rst <one_lane_power.rst>`_
   * - full1
     - b759ef9
     - sign-off
     - +34.2
     - 0
     - +9.3
     - 4,443
     - 72 (datapath)
     - 0
     - 0
     - 213.9 x 133.7
     - 56,753
     - 57.6%
     - 1.89%
     - 0.303
     - `first_signoff.rst <first_signoff.rst>`_
   * - full2
     - 9213edc
     - sign-off
     - +36.6
     - 0
     - +14.5
     - not recorded
     - not recorded
     - 0
     - 0
     - 214.1 x 133.9
     - 56,522
     - 54.2% placed
     - 1.54%
     - see record
     - `second_signoff.rst <second_signoff.rst>`_
   * - full3
     - 13e875c
     - sign-off
     - +28.1
     - 0
     - +8.8
     - not recorded
     - not recorded
     - 0
     - 0
     - 214.1 x 133.9
     - 56,779
     - 54.2% placed
     - 1.67%
     - 0.297
     - `third_signoff.rst <third_signoff.rst>`_
   * - full4
     - 2e98736
     - sign-off
     - +34.6
     - 0
     - +9.7
     - 4,958
     - not recorded
     - 0
     - 0
     - 214.1 x 133.9
     - 55,709
     - 53.9% placed
     - 1.71%
     - 0.292
     - `closure_signoff.rst <closure_signoff.rst>`_
   * - scan-order
     - b9a9f24
     - partial sign-off (structure, crossings, slack, electrical, clocks)
     - +50.4
     - 0
     - +11.7
     - 2,143
     - not recorded
     - 0
     - 0
     - 214.1 x 133.9
     - 53,257
     - 53.9% placed
     - 2.33%
     - 0.307
     - `hold_repair.rst <hold_repair.rst>`_
   * - full5
     - 4ea41fe
     - sign-off (whole, fresh clone)
     - +50.4
     - 0
     - +11.7
     - 2,143
     - 84.4 (datapath)
     - 0
     - 0
     - 214.1 x 133.9
     - 51,341
     - 53.9% placed
     - 2.33%
     - 0.307
     - `closure_signoff.rst <closure_signoff.rst>`_
   * - 1g15-1
     - 12be552, GRADE=1g15 (870 ps)
     - sign-off (whole)
     - +42.0
     - 0
     - +10.4
     - 3,380
     - 76.7 (lane 0)
     - 0
     - 0
     - 214.1 x 133.9
     - 53,966
     - 54.2% placed
     - 10.87%
     - 0.535
     - `grade_1g15.rst <grade_1g15.rst>`_
   * - logprio-106
     - 65ac283 (reverted)
     - sign-off (whole, fresh clone), failed port skew
     - +39.6
     - 0
     - +11.5
     - not recorded
     - not recorded
     - 0
     - 0
     - 214.1 x 133.9
     - 53,979
     - 54.2% placed
     - 1.35%
     - 0.282
     - `log_priority.rst <log_priority.rst>`_
   * - rel11-1g15
     - 5408b64, GRADE=1g15 (870 ps)
     - sign-off (whole, fresh clone), SIGNOFF OPEN
     - +42.0
     - 0
     - +10.4
     - 3,380
     - not recorded
     - 0
     - 0
     - 214.1 x 133.9
     - 53,966
     - 54.2% placed
     - 10.87%
     - 0.535
     - `grade_1g15.rst <grade_1g15.rst>`_
   * - rel11-106
     - 5408b64
     - sign-off (whole, fresh clone), SIGNOFF PASS
     - +50.4
     - 0
     - +11.7
     - 2,143
     - not recorded
     - 0
     - 0
     - 214.1 x 133.9
     - 51,341
     - 53.9% placed
     - 2.33%
     - 0.307
     - `release_1_1.rst <release_1_1.rst>`_
   * - logprio2-106
     - 3f9d6c1 (working checkout)
     - sign-off clocks and slack only, both pass
     - +23.3
     - 0
     - +10.9
     - not recorded
     - not recorded
     - not judged
     - not judged
     - 214.1 x 133.9
     - 53,806 (flow)
     - not judged
     - 3.59% (flow)
     - 0.341 (flow)
     - `log_priority.rst <log_priority.rst>`_
   * - logprio2-1g15
     - 3f9d6c1, GRADE=1g15 (working checkout)
     - sign-off clocks and slack only, both pass
     - +24.4
     - 0
     - +10.2
     - not recorded
     - not recorded
     - not judged
     - not judged
     - 214.1 x 133.9
     - 54,344 (flow)
     - not judged
     - 3.07% (flow)
     - 0.346 (flow)
     - `log_priority.rst <log_priority.rst>`_
   * - rel11b-106
     - 3f9d6c1
     - sign-off (whole, fresh clone), SIGNOFF PASS
     - +23.3
     - 0
     - +10.9
     - 3,243
     - 62.8 (lane 0)
     - 0
     - 0
     - 214.1 x 133.9
     - 53,806
     - 54.2% placed
     - 3.59%
     - 0.341
     - `release_1_1.rst <release_1_1.rst>`_
   * - rel11b-1g15
     - 3f9d6c1, GRADE=1g15 (870 ps)
     - sign-off (whole, fresh clone), SIGNOFF PASS
     - +24.4
     - 0
     - +10.2
     - 2,711
     - 61.8 (lane 2)
     - 0
     - 0
     - 214.1 x 133.9
     - 54,344
     - 54.3% placed
     - 3.07%
     - 0.346
     - `release_1_1.rst <release_1_1.rst>`_
   * - head-106
     - c463491 (QP bank bench)
     - sign-off (whole, fresh clone), SIGNOFF PASS
     - +23.3
     - 0
     - +10.9
     - 3,243
     - 62.8 (lane 0)
     - 0
     - 0
     - 214.1 x 133.9
     - 53,806
     - 54.2% placed
     - 3.59%
     - 0.341
     - `release_1_1.rst <release_1_1.rst>`_
   * - rel11c-1g15
     - 511729c (QP bank bench), GRADE=1g15 (870 ps)
     - sign-off (whole, fresh clone), SIGNOFF PASS
     - +24.4
     - 0
     - +10.2
     - 2,711
     - 61.8 (lane 2)
     - 0
     - 0
     - 214.1 x 133.9
     - 54,344
     - 54.3% placed
     - 3.07%
     - 0.346
     - `release_1_1.rst <release_1_1.rst>`_
   * - rel11c-106
     - 511729c (QP bank bench)
     - sign-off (whole, fresh clone), SIGNOFF PASS
     - +23.3
     - 0
     - +10.9
     - 3,243
     - 62.8 (lane 0)
     - 0
     - 0
     - 214.1 x 133.9
     - 53,806
     - 54.2% placed
     - 3.59%
     - 0.341
     - `release_1_1.rst <release_1_1.rst>`_
   * - rel11d-106
     - 40dad95
     - sign-off (whole, fresh clone, make signoff-all), SIGNOFF PASS
     - +23.3
     - 0
     - +10.9
     - 3,243
     - 62.8 (lane 0)
     - 0
     - 0
     - 214.1 x 133.9
     - 53,806
     - 54.2% placed
     - 3.59%
     - 0.341
     - `release_1_1.rst <release_1_1.rst>`_
   * - rel11d-1g15
     - 40dad95, GRADE=1g15 (870 ps)
     - sign-off (whole, fresh clone, make signoff-all), SIGNOFF PASS
     - +24.4
     - 0
     - +10.2
     - 2,711
     - 61.8 (lane 2)
     - 0
     - 0
     - 214.1 x 133.9
     - 54,344
     - 54.3% placed
     - 3.07%
     - 0.346
     - `release_1_1.rst <release_1_1.rst>`_
   * - rel11e-106
     - 83d6f80 (reset bench)
     - sign-off (whole, fresh clone, make signoff-all), SIGNOFF PASS
     - +23.3
     - 0
     - +10.9
     - 3,243
     - 62.8 (lane 0)
     - 0
     - 0
     - 214.1 x 133.9
     - 53,806
     - 54.2% placed
     - 3.59%
     - 0.341
     - `release_1_1.rst <release_1_1.rst>`_
   * - rel11e-1g15
     - 83d6f80 (reset bench), GRADE=1g15 (870 ps)
     - sign-off (whole, fresh clone, make signoff-all), SIGNOFF PASS
     - +24.4
     - 0
     - +10.2
     - 2,711
     - 61.8 (lane 2)
     - 0
     - 0
     - 214.1 x 133.9
     - 54,344
     - 54.3% placed
     - 3.07%
     - 0.346
     - `release_1_1.rst <release_1_1.rst>`_
   * - rel11f-106
     - 8a5dd20 (comments)
     - sign-off (whole, fresh clone, make signoff-all), SIGNOFF PASS
     - +23.3
     - 0
     - +10.9
     - 3,243
     - 62.8 (lane 0)
     - 0
     - 0
     - 214.1 x 133.9
     - 53,806
     - 54.2% placed
     - 3.59%
     - 0.341
     - `release_1_1.rst <release_1_1.rst>`_
   * - rel11f-1g15
     - 8a5dd20 (comments), GRADE=1g15 (870 ps)
     - sign-off (whole, fresh clone, make signoff-all), SIGNOFF PASS
     - +24.4
     - 0
     - +10.2
     - 2,711
     - 61.8 (lane 2)
     - 0
     - 0
     - 214.1 x 133.9
     - 54,344
     - 54.3% placed
     - 3.07%
     - 0.346
     - `release_1_1.rst <release_1_1.rst>`_
   * - rel11g-106
     - e603860 (shared flow procs, held-core reset steps)
     - sign-off (whole, fresh clone, make signoff-all), SIGNOFF PASS
     - +23.3
     - 0
     - +10.9
     - 3,243
     - 62.8 (lane 0)
     - 0
     - 0
     - 214.1 x 133.9
     - 53,806
     - 54.2% placed
     - 3.59%
     - 0.341
     - `release_1_1.rst <release_1_1.rst>`_
   * - rel11g-1g15
     - e603860 (shared flow procs, held-core reset steps), GRADE=1g15 (870 ps)
     - sign-off (whole, fresh clone, make signoff-all), SIGNOFF PASS
     - +24.4
     - 0
     - +10.2
     - 2,711
     - 61.8 (lane 2)
     - 0
     - 0
     - 214.1 x 133.9
     - 54,344
     - 54.3% placed
     - 3.07%
     - 0.346
     - `release_1_1.rst <release_1_1.rst>`_
   * - rel11h-106
     - 39ed227 (sorted hand-off derates, CORE_IN_RESET bound)
     - sign-off (whole, fresh clone, make signoff-all), SIGNOFF PASS
     - +23.3
     - 0
     - +10.9
     - 3,243
     - 62.8 (lane 0)
     - 0
     - 0
     - 214.1 x 133.9
     - 53,806
     - 54.2% placed
     - 3.59%
     - 0.341
     - `release_1_1.rst <release_1_1.rst>`_
   * - rel11h-1g15
     - 39ed227 (sorted hand-off derates, CORE_IN_RESET bound), GRADE=1g15 (870 ps)
     - sign-off (whole, fresh clone, make signoff-all), SIGNOFF PASS
     - +24.4
     - 0
     - +10.2
     - 2,711
     - 61.8 (lane 2)
     - 0
     - 0
     - 214.1 x 133.9
     - 54,344
     - 54.3% placed
     - 3.07%
     - 0.346
     - `release_1_1.rst <release_1_1.rst>`_
   * - rel11i-106
     - bed2477 (GDS read-back)
     - sign-off (whole, fresh clone, make signoff-all), SIGNOFF PASS
     - +23.3
     - 0
     - +10.9
     - 3,243
     - 62.8 (lane 0)
     - 0
     - 0
     - 214.1 x 133.9
     - 53,806
     - 54.2% placed
     - 3.59%
     - 0.341
     - `release_1_1.rst <release_1_1.rst>`_
   * - rel11i-1g15
     - bed2477 (GDS read-back), GRADE=1g15 (870 ps)
     - sign-off (whole, fresh clone, make signoff-all), SIGNOFF PASS
     - +24.4
     - 0
     - +10.2
     - 2,711
     - 61.8 (lane 2)
     - 0
     - 0
     - 214.1 x 133.9
     - 54,344
     - 54.3% placed
     - 3.07%
     - 0.346
     - `release_1_1.rst <release_1_1.rst>`_
   * - eco1-a-106
     - uncommitted script before 84dfcb0, on the rel11i base
     - ECO, routed (flow extraction)
     - -9.5
     - -33.5
     - +11.6
     - n/a
     - n/a
     - 0
     - 0
     - 214.1 x 133.9
     - 53,837
     - n/a
     - 3.59%
     - 0.342
     - `eco1.rst <eco1.rst>`_
   * - eco1-c-1g15
     - uncommitted script before 84dfcb0, on the rel11i base
     - ECO, routed (flow extraction)
     - -63.7
     - n/a
     - -4.7
     - n/a
     - n/a
     - 0
     - 0
     - 214.1 x 133.9
     - 54,367
     - n/a
     - 3.07%
     - 0.347
     - `eco1.rst <eco1.rst>`_
   * - eco1-d-1g15
     - 84dfcb0
     - ECO, routed (flow extraction); not equal to the patched RTL at apb_prdata[4]
     - +15.4
     - 0
     - +11.1
     - n/a
     - n/a
     - 0
     - 0
     - 214.1 x 133.9
     - 54,370
     - n/a
     - 3.07%
     - 0.346
     - `eco1.rst <eco1.rst>`_
   * - rel12a-106
     - 925fc20 (release 1.1 base in the release 1.2 tree)
     - sign-off (whole, fresh clone, make signoff-all), SIGNOFF PASS
     - +23.3
     - 0
     - +10.9
     - 3,243
     - 62.8 (lane 0)
     - 0
     - 0
     - 214.1 x 133.9
     - 53,806
     - 54.2% placed
     - 3.59%
     - 0.341
     - `release_1_2.rst <release_1_2.rst>`_
   * - rel12a-106-eco1
     - 925fc20
     - ECO sign-off (whole, fresh clone, --record), SIGNOFF PASS
     - +23.3
     - 0
     - +10.9
     - 3,243
     - 62.8 (lane 0)
     - 0
     - 0
     - 214.1 x 133.9
     - 53,827
     - 54.2% placed (base)
     - 3.59%
     - 0.341
     - `eco1.rst <eco1.rst>`_
   * - rel12a-1g15
     - 925fc20 (release 1.1 base in the release 1.2 tree)
     - sign-off (whole, fresh clone, make signoff-all), SIGNOFF PASS
     - +23.6
     - 0
     - +10.2
     - 2,711
     - 61.8 (lane 2)
     - 0
     - 0
     - 214.1 x 133.9
     - 54,344
     - 54.3% placed
     - 3.07%
     - 0.346
     - `release_1_2.rst <release_1_2.rst>`_
   * - rel12a-1g15-eco1
     - 925fc20
     - ECO sign-off (whole, fresh clone, --record), SIGNOFF PASS
     - +22.2
     - 0
     - +7.5
     - 2,714
     - 61.6 (lane 2)
     - 0
     - 0
     - 214.1 x 133.9
     - 54,371
     - 54.3% placed (base)
     - 3.07%
     - 0.346
     - `eco1.rst <eco1.rst>`_
   * - rel12b-106-eco1
     - d3229ff
     - ECO sign-off (whole, fresh clone, --release), SIGNOFF PASS
     - +23.3
     - 0
     - +10.9
     - 3,243
     - 62.8 (lane 0)
     - 0
     - 0
     - 214.1 x 133.9
     - 53,827
     - 54.2% placed (base)
     - 3.59%
     - 0.341
     - `release_1_2.rst <release_1_2.rst>`_
   * - rel12b-1g15-eco1
     - d3229ff
     - ECO sign-off (whole, fresh clone, --release), SIGNOFF PASS
     - +22.2
     - 0
     - +7.5
     - 2,714
     - 61.6 (lane 2)
     - 0
     - 0
     - 214.1 x 133.9
     - 54,371
     - 54.3% placed (base)
     - 3.07%
     - 0.346
     - `release_1_2.rst <release_1_2.rst>`_
   * - rel13a-106-eco2
     - d5a7852
     - second ECO sign-off (whole, fresh clone, --record), SIGNOFF PASS; hand-off SDC check failed, passed at 8dcfe5f
     - +23.4
     - 0
     - +10.9
     - 3,243
     - 62.8 (lane 0)
     - 0
     - 0
     - 214.1 x 133.9
     - 53,831
     - 54.2% placed (base)
     - 3.59%
     - 0.341
     - `eco2.rst <eco2.rst>`_
   * - rel13a-1g15-eco2
     - d5a7852
     - second ECO sign-off (whole, fresh clone, --record), SIGNOFF PASS; hand-off SDC check failed, passed at 8dcfe5f
     - +20.7
     - 0
     - +7.5
     - 2,714
     - 20.7 (lane 3)
     - 0
     - 0
     - 214.1 x 133.9
     - 54,375
     - 54.3% placed (base)
     - 3.07%
     - 0.346
     - `eco2.rst <eco2.rst>`_
   * - rel13b-106-eco2
     - 8dcfe5f
     - second ECO sign-off (whole, fresh clone, --release), SIGNOFF PASS
     - +23.4
     - 0
     - +10.9
     - 3,243
     - 62.8 (lane 0)
     - 0
     - 0
     - 214.1 x 133.9
     - 53,831
     - 54.2% placed (base)
     - 3.59%
     - 0.341
     - `eco2.rst <eco2.rst>`_
   * - rel13b-1g15-eco2
     - 8dcfe5f
     - second ECO sign-off (whole, fresh clone, --release), SIGNOFF PASS
     - +20.7
     - 0
     - +7.5
     - 2,714
     - 20.7 (lane 3)
     - 0
     - 0
     - 214.1 x 133.9
     - 54,375
     - 54.3% placed (base)
     - 3.07%
     - 0.346
     - `eco2.rst <eco2.rst>`_
