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

Each stage costs about 8,600 cells, of which about 2,100 are registers and 1,800 the inverters that the QN-only flops of the library bring with them. Placement adds clock-tree, hold and repair buffers on top of the synthesized count, so five stages come nearest the estimate of 50,000 placed cells at synthesis.

Decision: ``STAGE_COUNT`` defaults to 5. The array then issues five FMAs per cycle (4.25 GFMA/s at 850 MHz), because throughput scales with the count. The floorplan is laid out for five SRAMs, and the workload's mapping is redone for five execution units.

The slack figures are the synthesis tool's estimate with ideal clocks and fan-out wires, before repair. The worst paths lie inside the execution unit (X4 to X5, the addend alignment into the wide add), not in the operand network.


Stage count at the frozen RTL
-----------------------------

The trial above ran before the first layout, and its estimate for six stages (near 60,000 placed cells) was a guess. The frozen RTL (commit 5709f99, unchanged since) was synthesized again for all four legal counts with the same script (``make synth`` with ``SYNTH_PARAMETERS=STAGE_COUNT=N``, three threads, on commit f460c67). The five-stage netlist is the one that was laid out. Its layout places 58,069 cells (sign-off of commit 1697882, run record 'Hold margin for flat timing at the SoC', after the ECO's 1,162 hold delay cells; 56,908 before them), 1.23 times its 47,357 synthesized cells, and the placed column applies that ratio to the other counts. Cell counts leave out the SRAM macros.

.. list-table::
   :header-rows: 1

   * - ``STAGE_COUNT``
     - synthesized cells
     - registers
     - standard-cell area (um2)
     - placed cells
   * - 4
     - 38,814
     - 11,460
     - 6,322
     - about 47,600 (estimate)
   * - 5
     - 47,357
     - 13,581
     - 7,654
     - 58,069 (measured)
   * - 6
     - 55,844
     - 15,714
     - 8,976
     - about 68,500 (estimate)
   * - 7
     - 64,643
     - 17,859
     - 10,380
     - about 79,300 (estimate)

The count is compared at synthesis, where five stages (47,357) come nearest 50,000. Note that the placed figures rank four stages nearer (about 2,400 below 50,000, against 8,100 above for five). Five stages are kept, because the outline and the RTL were frozen on them and five come nearer the requirements' six-stage throughput. The specification gives the measured placed count of the five-stage block in place of the planned 50,000. Six stages would place about 68,500 cells, not the 60,000 written above.

