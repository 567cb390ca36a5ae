First layout at five stages
===========================

The flow at commit cef2c65 took the five-stage netlist (47,455 cells, 13,581 registers) from floorplan to GDS with ``make synth`` and ``make layout`` at eight threads, in about five minutes. The core is 184.68 um square at 46.00% starting utilization, with the five SRAMs in the arrangement for five stages.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS SS (ps)
     - hold WNS FF (ps)
     - operand network WNS (ps)
     - hold buffers added
   * - placement, ideal clock
     - +87.7
     - -18.1
     - +639.4
     - 7
   * - clock tree and repair
     - +62.4
     - +8.0
     - +609.3
     - 8,288
   * - global and detailed route
     - +59.9
     - +8.0
     - +570.0
     - 2,285
   * - repair on extracted wires
     - +59.4
     - +9.7
     - +587.5
     - 1,840
   * - final, extracted
     - +59.4
     - +9.6
     - +586.8
     -

TNS was 0 at both corners from the tree on. Global routing left 12 gcell edges one track over their adjusted capacity, all beside the north SRAM, and detailed routing ended with no violation. The design area was 17,657 um2 (52% of the core) after repair.

Three faults showed on this run.

The clock gates that synthesis infers had their test enable on a tie-low net. The scan shift check found no chain that shifts::

  clock gate test enables: 5 scan_en, 1532 tied low
  fault: 1532 clock gates have their test enable tied low, so they may stay shut in shift
  FAIL scan_shift

The skew at SS was over the limit, while insertion stayed within it::

  all               311.3          223.7         87.6
  largest insertion 311.3 ps at u_array.u_network.select[33]$_DFF_P_/CLK, limit 350 ps
  skew 87.6 ps over all sinks, limit 80 ps

At FF the spread was 39.0 ps. The late end came from the SRAM clock buffers: each hung on the net one level above its nearest leaf buffer, up to 72 um away, and loaded weak tree buffers (a BUFx4f drove 31 fF there), which delayed every register below them by 40 to 60 ps. The SRAM pins themselves were the early end.

Hold repair added 12,420 delay cells, and 7,063 of them drive a scan input. The chains were stitched by location before the tree, so neighbours in a chain mostly sat under different leaf buffers. Hold repair after routing also padded every end that routing had moved below the 8 ps margin, 2,181 cells for 387 ends in one pass.

The flow's hook file was read from a variable that the make include does not export, so the tree's skew bound and the repair settings in it never took effect.

The fixes are recorded in "Scan order, clock-gate test enables and SRAM clock taps".
