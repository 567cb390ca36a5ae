Integration
===========

Chaco-CGRA is delivered as one flat hard macro, ``chaco_cgra``, built for ASAP7 with five stages. The SoC places two copies beside its application cores. Each copy is configured by the host over APB and loaded and drained by the SoC's DMA engine over its AXI4 slave, with the interconnect bridge abutting the block. Ports, registers and the behaviour at the ports are specified in 'Interface', and the design in 'Specification'.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the routed block, merged with the cell and SRAM layouts
   * - LEF
     - outline, pins, supply straps and obstructions
   * - Liberty
     - timing of the block at the slow (SS, 0.63 V, 100 C), fast and typical corners, one file for each corner
   * - netlist
     - the final Verilog netlist, with scan chains and clock tree
   * - SPEF
     - parasitics extracted from the routed block (the kit has one set of extraction rules)
   * - SDC
     - constraints for the modes ``func`` and ``shift``

The five SRAMs are the kit's abstract ``fakeram_256x128`` in the GDS, with pins, supply bars and outline only. The abstract's own shapes break the M4 spacing rule M4.S.2 at 134 places each, where a signal pin ends 24 nm short of a supply bar in line with it; the block's own metal breaks it nowhere (see 'Verification'). The memory's real layout must replace the abstract before tape-out, with its pins where the abstract has them.

Each Liberty view is written in a session that has only its own corner loaded, because a session with several corners gives every view the slow clock-to-output and hides hold misses at the top. The SRAM macros have a typical view only and are derated by 10%, so every figure of a path through an SRAM is an estimate.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die outline
     - 186.57 x 186.84 um (34,858.7 um2), core 184.41 x 184.68 um, set by the frozen netlist and held as a sign-off goal
   * - aspect ratio
     - between 1:1 and 1.2:1
   * - signal pins
     - 465, all on the south edge, grouped by interface with ``clk`` at the middle of the edge
   * - signal layers
     - M1 to M7
   * - supply pins
     - ``VDD`` and ``VSS`` straps on M9
   * - pin positions and layer
     - as in the LEF

Supplies
--------

M8 and M9 carry only the block's power mesh, and its M9 straps are the supply pins. The SoC's grid joins the straps from above. The block's own static drop is at most 2% on each rail from the straps inward, and the drop of the SoC's grid down to the straps comes on top of it and is the SoC's share of the limit.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - use
   * - ``clk``
     - compute clock, 850 MHz, for the array, the AXI slave, ``done`` and ``irq``
   * - ``pclk``
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - reset of the ``clk`` domain, active low
   * - ``presetn``
     - reset of the ``pclk`` domain, active low

Both resets may be asserted at any time and for any length, and are synchronized inside the block, so the SoC needs no reset synchronizer of its own for them. Each domain can be reset alone, with the effects listed in 'Interface'. An AXI burst in flight when ``rst_n`` falls is lost, so the DMA engine must be idle or reset together with the block.

The SoC balances ``clk`` to this block against the two neighbours that share the DMA path, without adding delay in front of the block. The insertion delay below is the figure to balance against. Both copies of the array are the same macro and have the same insertion delay.

.. list-table::
   :header-rows: 1

   * - corner
     - insertion delay, least to greatest (ps)
     - skew (ps)
     - limit
   * - SS, 0.63 V, 100 C
     - 241.1 to 287.1
     - 46.0
     - 350 ps insertion, 80 ps skew
   * - FF
     - 141.9 to 169.7
     - 27.9
     - 350 ps insertion, 80 ps skew

These figures are from the project's insertion check on the routed block of flow commit 8f31994 with the flow's extracted parasitics, over every flop, latch and SRAM clock pin of ``clk``. The sign-off run on the same layout reads a mean arrival of 264.7 ps at SS and 156.8 ps at FF at the ``clk`` registers, and a skew of 32.8 ps. The ``pclk`` tree is delayed at its root to arrive with ``clk`` (273.0 ps at SS, 156.8 ps at FF), which matters only in ``shift``.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block
     - drive and load assumed
   * - ``axi_*``
     - 470 ps input and output delay, against ``clk``
     - ``BUFx2_ASAP7_75t_L``, 5 fF
   * - ``done``, ``irq``
     - 530 ps output delay, against ``clk``
     - ``BUFx2_ASAP7_75t_L``, 5 fF
   * - ``apb_*``
     - 5 ns input and output delay, against ``pclk``
     - ``BUFx2_ASAP7_75t_L``, 5 fF
   * - ``clk``, ``pclk``
     -
     - ``BUFx4_ASAP7_75t_L``
   * - ``scan_in``, ``scan_en``, ``scan_out`` in ``shift``
     - 5 ns, against ``clk``
     - ``BUFx2_ASAP7_75t_L``, 5 fF

Input delays have a minimum of 0, and every port keeps its hold check inside the block. The resets are asynchronous inputs and ``scan_mode`` is static.

Scan
----

In functional operation ``scan_mode`` and ``scan_en`` must be tied or driven to 0. In ``shift`` both are 1, and the tester drives ``clk`` and ``pclk`` at 100 MHz in phase. ``scan_mode`` then passes both resets straight through to the logic, holds every local memory's chip enable low and opens every clock gate while ``scan_en`` is 1. The local memories keep their contents through a shift.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - chains
     - 8, from ``scan_in[i]`` to ``scan_out[i]``
   * - length of each chain
     - 1,697 flops on chains 0 to 4 and 1,696 on chains 5 to 7, 13,573 in all
   * - inversion from ``scan_in[i]`` to ``scan_out[i]``
     - chains 0 to 4 invert, chains 5 to 7 do not

Every scan flop has only an inverted output, so whether a chain inverts depends on the number of flops in it. Chain 0 also holds the 88 ``pclk`` flops in its middle, between two lock-up latches that absorb the skew between the two clock trees, so both ends of every chain are in the ``clk`` domain. The chain figures are from the project's scan shift simulation of the final netlist of flow commit 8f31994.

Power
-----

Power is taken at the typical corner with the activity of the testbench's sustained convolution run (see 'Verification').

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - total power
     - 54.0 mW
   * - clock network
     - 10.9 mW
   * - registers and latches (clock pins aside)
     - 8.3 mW
   * - combinational logic
     - 4.7 mW
   * - SRAMs, as the sign-off command counts them from their Liberty view and the specification's 3.5 mW each
     - 30.2 mW for five
   * - leakage (TT)
     - 0.74 mW
   * - static drop, worst rail
     - 0.66% (4.62 mV, VSS), 0.59% on VDD, both at the SRAM of stage 3

These are the sign-off command's power and IR drop figures for the routed block of flow commit 8f31994, from the activity of the ``workload`` run at TT in ``func``, with ideal supplies on the 27 M9 pin shapes of each rail. Glitch power is left out, because the activity comes from a simulation without cell delays, and the SRAM figures are estimates. The same figures came again from a clean rebuild (``make signoff`` at commit b1976c5).
