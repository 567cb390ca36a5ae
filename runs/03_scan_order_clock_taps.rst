Scan order, clock-gate test enables and SRAM clock taps
=======================================================

This run follows "First layout at five stages" and fixes the three faults found there. Its netlist is the synthesis of the RTL after the reset synchronizer change (47,362 cells, 13,581 registers), whose worst path into ``x5_lead_zeros`` of the execution unit is about 120 ps longer by the synthesis estimate, so the setup figures of the two runs are not comparable.

Clock-gate test enables
-----------------------

The scan swap step now joins the SE pin of every ICG to ``scan_en`` and removes tie cells left without a load. The placement's buffer repair then builds one tree for the scan enable (about 15,100 SE pins). The scan shift check passes on the routed netlist::

  clock gate test enables: 1537 scan_en
  flops shifted 13573 of 13573, longest minus shortest chain 1
  PASS scan_shift

Chains by clock leaf
--------------------

After the clock tree is built, the chains are stitched again. The flops are grouped by the net that drives their clock pin (2,291 groups). The groups are sorted by angle from the scan pins into eight sectors of about equal count, each sector runs out and back by distance, the flops of a group are visited nearest first, and the sequence is cut into the exact chain lengths. The pclk flops stay at the end of chain 0 behind the lockup latch, which now sits by the last clk flop and shares its clock net, and no chain ends on a synchronizer's first stage. A chain changes leaf 2,289 times in all, and the wire between neighbours grows from 35,290 to 37,804 um. The floorplan check passes on the placed and on the routed DEF (lengths 1697 1697 1697 1697 1697 1696 1696 1696).

Hold repair no longer pads ends that already meet its margin, and after routing it keeps 4 ps instead of 8 ps. Before this change, one pass after global routing added 1,844 delay cells for ends that were between 5 and 8 ps.

SRAM clock taps
---------------

Each SRAM clock pin still gets a buffer of its own, but the buffer now stands beside a buffer of the ungated register tree within 80 um, so the long wire to the SRAM is driven by the new buffer and no tree buffer sees it. Tap and cell (BUFx12f, BUFx8, BUFx6f or BUFx4f) are chosen by the clock arrival at the SRAM pin after estimation, the nearest to the registers' mean at both corners::

  cts: register clock mean 278.0 ps slow, 165.1 ps fast
  cts: u_array.g_stage[1]...u_macro by BUFx12f_ASAP7_75t_L from clknet_leaf_69_clk, +20.3 ps from the register mean
  cts: u_array.g_stage[2]...u_macro by BUFx4f_ASAP7_75t_L from clknet_4_12__f_clk, -5.3 ps from the register mean

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 02 (cef2c65)
     - this run (0f0aa56)
   * - hold buffers added, all stages
     - 12,420
     - 3,621
   * - of these, after the tree
     - 8,288
     - 3,484
   * - clock insertion SS, smallest to largest (ps)
     - 223.7 to 311.3
     - 235.4 to 286.1
   * - skew SS (ps, limit 80)
     - 87.6
     - 50.7
   * - clock insertion FF (ps)
     - 134.8 to 173.8
     - 135.9 to 171.6
   * - skew FF (ps)
     - 39.0
     - 35.7
   * - setup WNS SS, final (ps)
     - +59.4
     - +39.5
   * - hold WNS FF, final (ps)
     - +9.6
     - +4.3
   * - operand network WNS SS (ps)
     - +586.8
     - +521.6
   * - global-route overflow (gcell edges, one track each)
     - 12
     - 6
   * - router violations
     - 0
     - 0
   * - cells placed (without fill and taps)
     - 66,742
     - 56,609
   * - design area (um2, utilization)
     - 17,657 (52%)
     - 17,009 (50%)
   * - scan shift
     - fails
     - passes

Setup and TNS are met at both corners at every stage from the tree on. The clock figures are those of the project's clock check on the extracted layout, without derates. The 3,484 delay cells that remain after the tree sit mostly at leaf changes along the chains and on functional paths from the operand registers to X1 of each stage, whose launch clock is not gated, and from the AXI input ports.

Still open: the repair after extraction ran because fast hold was -2.6 ps after routing, which costs a second detailed route. The overflow edges lie at the sides of the north SRAM and detailed routing clears them.
