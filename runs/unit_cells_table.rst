Standard cells by unit after synthesis (sohag_acu on 13bf7af), written by ``make unit-cells``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Flops
     - Clock gates
     - Share
   * - ``acu_lane_check``
     - 4
     - 9,523
     - 796
     - 116
     - 22.1%
   * - ``acu_miss_unit``
     - 1
     - 7,500
     - 1,198
     - 158
     - 17.4%
   * - ``acu_registers``
     - 1
     - 5,870
     - 2,431
     - 291
     - 13.6%
   * - ``acu_lane_in``
     - 4
     - 5,795
     - 2,364
     - 204
     - 13.5%
   * - ``acu_bank_request``
     - 4
     - 3,193
     - 728
     - 4
     - 7.4%
   * - ``acu_return_crossbar``
     - 1
     - 2,040
     - 640
     - 92
     - 4.7%
   * - ``acu_tracker``
     - 1
     - 1,744
     - 1,412
     - 208
     - 4.1%
   * - ``acu_mbist``
     - 1
     - 831
     - 112
     - 0
     - 1.9%
   * - ``acu_bank_arbiter``
     - 1
     - 506
     - 83
     - 10
     - 1.2%
   * - ``acu_apb_bridge``
     - 1
     - 174
     - 88
     - 7
     - 0.4%
   * - ``acu_invalidation``
     - 1
     - 107
     - 58
     - 7
     - 0.2%
   * - ``acu_clock_control``
     - 1
     - 36
     - 0
     - 7
     - 0.1%
   * - ``acu_reset_sync``
     - 2
     - 12
     - 6
     - 0
     - 0.0%
   * - top level (not in a unit)
     - 1
     - 5,721
     - 0
     - 0
     - 13.3%
   * - Total
     -
     - 43,052
     -
     -
     - 100%
