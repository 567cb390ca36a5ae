Runs
====

Every run that decided something has a record in this folder. Figures are at SS unless stated.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - trial synthesis, five to seven stages
     - 6e62341
     - synthesis
     - -112 (estimate, five stages)
     - -4.87
     - not timed
     - not routed
     - not routed
     - 7,668 cells, 6,880 SRAM
     - `01_stage_count.rst`
