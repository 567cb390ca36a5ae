Trial synthesis and the stage count
===================================

The requirements estimate about 50,000 placed cells and accept four to seven stages once trial synthesis gives the area. The full RTL at commit 6e62341 was synthesized at SS (LVT and SLVT, 1,176 ps, registers kept, clock gates inferred) for three stage counts with ``make synth``'s script and ``STAGE_COUNT`` overridden.

.. list-table::
   :header-rows: 1

   * - ``STAGE_COUNT``
     - cells
     - registers
     - standard-cell area (um2)
     - SRAM area (um2, Liberty)
     - estimated worst slack (ps)
   * - 5
     - 47,278
     - 13,581
     - 7,668
     - 6,880
     - -112
   * - 6
     - 55,561
     - 15,714
     - 8,966
     - 8,256
     - -99
   * - 7
     - 64,809
     - 17,859
     - 10,389
     - 9,632
     - -80

Each stage costs about 8,600 cells, of which about 2,100 are registers and 1,800 the inverters that the QN-only flops of the library bring with them. Placement adds clock-tree, hold and repair buffers on top of the synthesized count, so five stages come nearest the estimate of 50,000 placed cells, and six would land near 60,000.

Decision: ``STAGE_COUNT`` defaults to 5. The array then issues five FMAs per cycle (4.25 GFMA/s at 850 MHz), because throughput scales with the count. The floorplan is laid out for five SRAMs, and the workload's mapping is redone for five execution units.

The slack figures are the synthesis tool's estimate with ideal clocks and fan-out wires, before repair. The worst paths lie inside the execution unit (X4 to X5, the addend alignment into the wide add), not in the operand network.
