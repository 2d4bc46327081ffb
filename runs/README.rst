Runs
====

One row for each run that reached a result. Slack figures are at the slow corner (SS, 0.63 V, 100 C) in ns. The
SRAMs have only a typical timing view, so every figure that rests on their timing is an estimate. Each run has a
record below the table where it decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - synthesis-1, LANES = 4
     - cd34a76 RTL, 705332f script
     - synthesis
     - -0.245 (ideal clocks), -0.023 (layout estimate)
     - -87.45 (ideal)
     - not run
     - not run
     - not run
     - 72,427 cells, 17,234 um2
   * - synthesis-1, LANES = 3
     - cd34a76 RTL, 705332f script
     - synthesis
     - -0.113 (ideal clocks), -0.027 (layout estimate)
     - -45.36 (ideal)
     - not run
     - not run
     - not run
     - 64,065 cells, 15,944 um2

Records
-------

- ``synthesis-1.rst``: the first full synthesis, the per-unit counts against the plan, and the choice of LANES.
