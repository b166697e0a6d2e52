Runs
====

Each row is one flow run of the full design at 9.708 ns. Timing is at the slow corner with 5% derates and 0.3 ns of
setup uncertainty, from the flow's own reports (placement estimate or global-route parasitics), so it is not a
sign-off figure. Overflow is the global router's total, DRC the detailed router's final count, and area the
standard-cell area after the last stage reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01
     - b915c3e
     - global route (failed)
     - -0.03 after placement repair
     - -0.03
     - not read
     - 512
     - not run
     - 486,263
     - r01_trial_placement.rst
   * - r02
     - see record
     - global route
     - 0.00
     - 0.00
     - 0 violations (flow)
     - 0
     - running
     - 485,885
     - r02_channel.rst
