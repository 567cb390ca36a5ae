Hold margin for flat timing at the SoC
======================================

The SoC carries two copies of the block and times them flat. Hold inside a block reads a few ps worse there than in the block alone, so the layout settings reserve 8 ps of hold margin. The release run of 895cfab ('Clean rebuild, other DRC draws and the SRAM abstract') ended with only +3.5 ps at FF in both modes, so routing had given most of the reserve back. The routed block must keep the 8 ps at FF and SS in both modes, as sign-off times it.

Where the margin went
---------------------

The flow's own worst hold slack at FF, stage by stage, on the release layout:

.. list-table::
   :header-rows: 1

   * - stage
     - wires timed
     - repaired to (ps)
     - FF hold (ps)
   * - clock tree
     - placement estimate
     - 8
     - +8.0
   * - routing
     - global-route estimate
     - 4
     - +4.5
   * - ECO, before repair
     - extracted after detailed routing
     - 
     - +1.1
   * - ECO
     - extracted
     - 4, only when under 2
     - +4.9
   * - finish
     - extracted
     - 
     - +5.0
   * - sign-off
     - sign-off's own extraction
     - 
     - +3.5

The hold ends under 25 ps were compared one by one between the clock-tree stage (placement estimate) and the routed database (extraction), 17,623 ends in both. The median end moved by -0.05 ps, one in ten lost more than 1.1 ps, and the worst lost 18 ps (an SRAM input). The 142 ends that ended under 8 ps had all been left between 8 and 10 ps by the tree's repair, and they lie in every unit (31 in the memory ports, 31 in the execution units, 19 in the memory dispatch, 25 in the AXI skid buffers, 12 in the register bridge and the rest in the configuration, address and network registers). The cause is therefore general: every repair on estimated wires leaves its ends at exactly the margin, and the detailed routes then take part of it back. The ECO, the only repair on extracted wires, padded only when an end was under half the routed margin.

Sign-off extracts the routed block again. On a trial layout, 20,010 hold ends were compared between the flow's extraction and sign-off's at FF. Sign-off read the median end 0.56 ps shorter, one in a hundred more than 2.27 ps shorter, and the worst 4.03 ps shorter.

Fix
---

The ECO now repairs hold on extracted wires whenever any end is under the reserved 8 ps plus 4 ps, the worst offset seen between the two extractions, and pads to that figure. It repairs the paths between ``clk`` and ``pclk`` that shift times as well. The routing stage keeps its margin of 4 ps, because a trial that repaired to 8 ps at global route still needed the ECO and reached the same result.

.. list-table::
   :header-rows: 1

   * - layout
     - routing margin (ps)
     - ECO margin (ps)
     - delay cells added by the ECO
     - flow FF hold (ps)
     - sign-off FF hold (ps)
   * - release, 895cfab
     - 4
     - 4, when under 2
     - 1
     - +5.0
     - +3.5
   * - trial A
     - 4
     - 10
     - 568
     - +10.1
     - +7.8 (stage 3 SRAM address pin)
   * - trial B
     - 8
     - 10
     - 413 (and 23 at routing)
     - +10.1
     - not run
   * - 1697882
     - 4
     - 12
     - 1,162
     - +11.7
     - +10.1

Result
------

Sign-off of commit 1697882 (``signoff run --only slack,clocks,electrical``), which passed all three groups:

.. list-table::
   :header-rows: 1

   * - figure
     - release, 895cfab
     - 1697882
   * - hold, func (SS / TT / FF, ps)
     - +20.1 / +9.4 / +3.5
     - +30.1 / +18.6 / +10.1
   * - hold, shift (SS / TT / FF, ps)
     - +11.7 / +6.9 / +3.5
     - +30.1 / +18.6 / +10.1
   * - setup, func (SS / TT / FF, ps)
     - +90.5 / +317.3 / +403.0
     - +90.5 / +317.9 / +402.6
   * - port skew at SS (ps)
     - 13.4
     - 13.5
   * - clock slew (ps)
     - 22.1
     - 22.1
   * - standard-cell area (um2, flow)
     - 17,049
     - 17,116

The ECO adds no clock cells, so insertion delay and skew are those of the release layout. The worst hold ends at FF are now the network's operand registers into the execution units' operand registers (+10.1 ps), followed by the memory ports' holding registers and the configuration registers. Paths into the SRAMs are estimates, because the SRAM's timing view is typical only.

Not run: flat timing of two copies in a small top. The block keeps the whole 8 ps that the settings reserve for it instead, and 2 ps more.
