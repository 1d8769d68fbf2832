====
Runs
====

Each row is one run of the flow. Slacks are setup and hold at the slow and fast corner in ps, on the
wires of the stage reached; TNS in ps. Records of the runs that decided something are beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS setup
     - TNS setup
     - WNS hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - r01
     - 08c72ea
     - placement
     - -148.0 (core_clk)
     - -7,283.7
     - not reported
     - 
     - 
     - 8,833
     - r01-placement.rst
   * - r02
     - 08c72ea
     - placement with repair
     - +29.4 (core_clk)
     - 0
     - not reported
     - 
     - 
     - 9,037
     - r01-placement.rst
