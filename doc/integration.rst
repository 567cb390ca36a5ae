Integration
===========

Chaco-CGRA is delivered as one flat ASAP7 hard macro, ``chaco_cgra``, with five stages and five 256x128 SRAMs. The SoC places two copies of the same macro beside its application cores. Each copy is configured by the host over APB and loaded and drained by the SoC's DMA engine over its AXI4 slave, with the interconnect bridge abutting the south edge. Ports, registers and the behaviour at the ports are specified in 'Interface', and the design in 'Specification'.

The figures below come from the sign-off of release 1.0, ``make signoff`` on the layout of flow commit 1697882 (run record 'Release 1.0'). The text beside each table names the report of that run that gave its figures. Figures that rest on the kit's SRAM model are marked as estimates.

Outline and pins
----------------

The die is 186.57 x 186.84 um (34,858.7 um2), with a core of 184.41 x 184.68 um. Both are whole numbers of row pairs (0.54 um) high and of sites (0.054 um) wide. The outline was fixed at RTL freeze and is a goal of the locked limits. The macro may be placed in R0, MX, MY or R180, but not turned by 90 degrees, because the process has one gate direction.

All 465 signal pins, the clocks included, lie in one field on the south edge (y = 0), grouped by interface from west to east. The pins alternate between M5 and M3 at a pitch of 0.192 um. An M5 pin is 0.024 x 0.084 um and an M3 pin 0.018 x 0.038 um. The positions of single pins are in the LEF, from which the table below is read.

.. list-table::
   :header-rows: 1

   * - group, west to east
     - ports
     - pins (in, out)
     - pin centres, x (um)
   * - APB
     - ``pclk``, ``presetn``, ``apb_*``
     - 83 (49, 34)
     - 41.10 to 56.84
   * - AXI write
     - ``axi_aw*``, ``axi_w*``, ``axi_b*``
     - 189 (180, 9)
     - 57.03 to 93.11
   * - clock
     - ``clk`` (M5), ``rst_n`` (M3)
     - 2 (2, 0)
     - 93.32, 93.50
   * - AXI read
     - ``axi_ar*``, ``axi_r*``
     - 171 (34, 137)
     - 93.71 to 126.35
   * - status
     - ``done``, ``irq``
     - 2 (0, 2)
     - 126.51 to 126.73
   * - test
     - ``scan_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 18 (10, 8)
     - 126.91 to 130.19

Supplies and routing over the block
-----------------------------------

Signals route on M1 to M7 inside the block. M8 and M9 carry only the power mesh, and its M9 straps are the block's ``VDD`` and ``VSS`` pins. The straps run north to south over the full height of the die, and each strap is a pin over its whole length.

.. list-table::
   :header-rows: 1

   * - net
     - M9 straps
     - width (um)
     - pitch (um)
     - first strap, x of centre (um)
   * - ``VSS``
     - 9
     - 1.6
     - 21.6
     - 5.08
   * - ``VDD``
     - 9
     - 1.6
     - 21.6
     - 7.68

Each ``VDD`` strap lies east of a ``VSS`` strap with 1.0 um between their edges, so the last pair is centred at 177.88 and 180.48 um. The M8 straps below have the same width and pitch, run east to west and are not pins. The figures are from the LEF and DEF.

The LEF obstructs M1 to M9 over the whole outline, and the SoC may route no signal or supply across the block on those layers. The SoC's grid joins the M9 straps from above, with V9 vias from the Pad layer anywhere along a strap, or continues them in M9 at the die edge. Signal pins are reached from outside the outline.

The static drop limit of 2% on each rail covers the whole path from the SoC's supply to the cells, because the drops of the two levels add. The block's share is measured from ideal supplies on its 27 M9 pin shapes of each rail. The rest of the limit is the SoC's share, down to the straps.

.. list-table::
   :header-rows: 1

   * - rail
     - block's drop, measured
     - SoC's share, at most
   * - ``VSS``
     - 0.66% (4.62 mV), at the SRAM of stage 3
     - 1.34% (9.38 mV)
   * - ``VDD``
     - 0.59% (4.10 mV), at the SRAM of stage 3
     - 1.41% (9.90 mV)

The drop is the sign-off ``ir`` check at TT (0.70 V), with the activity of the testbench's sustained convolution run. It is an estimate, because the SRAM power is taken from the kit's Liberty view and the specification's 3.5 mW per macro, and the SoC's share moves with the real SRAM power. The same run gives the block's power, without glitch power, because the activity comes from a simulation without cell delays:

.. list-table::
   :header-rows: 1

   * - part
     - power at TT (mW)
   * - total (estimate)
     - 54.1
   * - clock network
     - 10.9
   * - registers and latches, clock pins aside
     - 8.3
   * - combinational logic
     - 4.7
   * - five SRAMs (estimate)
     - 30.2
   * - leakage
     - 0.74

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - requirement
   * - ``clk``
     - 850 MHz (1.176 ns), for the array, the AXI slave, ``done`` and ``irq``, with 35 ps setup and 10 ps hold uncertainty and the drive of a ``BUFx4_ASAP7_75t_L``
   * - ``pclk``
     - 100 MHz, asynchronous to ``clk`` in functional operation, with the same uncertainty and drive
   * - ``rst_n``
     - active low, may be asserted at any time and for any length, synchronized inside the block
   * - ``presetn``
     - active low, asserted asynchronously inside the block, but timed as a ``pclk`` input from a register beside the block, at most 0.5 ns after the ``pclk`` edge, because it gates ``apb_pready``

The SoC needs no reset synchronizer for either reset. Each domain can be reset alone, with the effects listed in 'Interface', section 'Resets'. The AXI master must be idle or reset together with the block when ``rst_n`` falls, and the APB master is reset with ``presetn``. In test mode a reset pulse must last at least two ``pclk`` periods.

The SoC balances ``clk`` to this block against the two neighbours that share the DMA path, without adding delay in front of the block. The insertion delay from the ``clk`` pin to the 13,489 registers, one lockup latch and five SRAM clock pins is the figure to balance against.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` insertion, all sinks (ps)
     - SRAM clock pins (ps)
     - skew (ps)
     - mean at ``clk`` registers (ps)
     - mean at ``pclk`` registers (ps)
   * - SS, 0.63 V, 100 C
     - 241.1 to 287.1
     - 244.7 to 267.6
     - 46.0
     - 264.7
     - 273.0
   * - FF
     - 141.9 to 169.7
     - 147.4 to 163.6
     - 27.9
     - 156.8
     - 156.8

The limits are 350 ps of insertion and 80 ps of skew at SS and FF. The insertion, SRAM and skew columns are the project's checks ``clock_insertion_ss`` and ``clock_insertion_ff``, on the routed block with the flow's extracted parasitics. The means are the sign-off ``clocks`` check. The insertion range was measured at SS and FF only, and at TT the sign-off check gives means of 195.8 ps (``clk``) and 199.7 ps (``pclk``). The ``pclk`` tree is delayed at its root to arrive with ``clk``, which matters only in ``shift``.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - delay outside the block, ``func``
     - in ``shift``
     - drive and load assumed
   * - ``axi_*``
     - 470 ps input and output, against ``clk``
     - 4.0 ns
     - ``BUFx2_ASAP7_75t_L``, 5 fF
   * - ``done``, ``irq``
     - 530 ps output, against ``clk``
     - 4.5 ns
     - ``BUFx2_ASAP7_75t_L``, 5 fF
   * - ``apb_*``
     - 5 ns input and output, against ``pclk``
     - 5 ns
     - ``BUFx2_ASAP7_75t_L``, 5 fF
   * - ``scan_in``, ``scan_out``
     - 470 ps, against ``clk``
     - 5 ns, against ``clk``
     - ``BUFx2_ASAP7_75t_L``, 5 fF

The delays count from the mean clock arrival at the registers and have a minimum of 0, and the hold check of each port lies inside the block. ``rst_n`` is bounded to one ``clk`` period without a port budget, and ``scan_mode`` and ``scan_en`` are held constant in each mode. The ``clk`` port registers lie within 13.5 ps of the mean at SS (sign-off ``clocks`` check).

AXI port for the DMA
--------------------

Each stage's local memory is one 4 KB page of the 15-bit AXI address space. Address bits [14:12] select the stage and [11:4] the row, and each beat carries one 128-bit row. The full rules are in 'Interface', section 'Local memories over AXI'. The DMA engine must keep to the following:

- Bursts are INCR with ``size`` 4 (16 bytes), aligned to 16 bytes, to stages 0 to 4, with all 16 strobes set on each beat.
- While the array is idle, a write burst and a read burst to different memories each move one beat per cycle (13.6 GB/s each way). A write and a read burst to the same memory take alternate cycles.
- While a nest runs, the whole array takes one load beat and one drain beat per rotation of four cycles, and each beat waits for its slot. Loads may overlap a run, but the order between an AXI access and the nest's read or write-back of the same row is free, so the DMA must use rows that the running nest does not touch.
- IDs are returned as received, and responses complete in the order of the accepted addresses. The next burst's address is accepted while the current burst's data moves.
- In test mode (``scan_mode`` at 1) the port follows its protocol but writes nothing and returns undefined read data.

.. list-table::
   :header-rows: 1

   * - request
     - response
   * - write burst that is FIXED or WRAP, narrow, unaligned or to stage 5 to 7
     - all beats accepted and none written, SLVERR
   * - read burst of the same kinds
     - zero data with SLVERR on each beat
   * - write beat with any strobe clear
     - that beat is not written, and the burst ends with SLVERR
   * - ``axi_wlast`` on another beat than the last
     - ignored, the length comes from ``axi_awlen``
   * - burst running past row 255
     - the row wraps to 0 of the same memory

The testbench's ``axi_rate`` run measured 100% of cycles for a 256-beat load and drain burst to the idle array (sign-off ``bench`` check).

Scan
----

Full scan has eight chains, from ``scan_in[i]`` to ``scan_out[i]``, that hold all flops except the eight flops with asynchronous reset in the reset synchronizers. The 1,537 clock gates take their test enable from ``scan_en``. The local memories are not scanned and keep their contents through a shift.

.. list-table::
   :header-rows: 1

   * - chains
     - flops each
     - ``scan_out`` against ``scan_in``
   * - 0 to 4
     - 1,697
     - inverted
   * - 5 to 7
     - 1,696
     - not inverted

The scan flops have only an inverted output, so a chain inverts when it holds an odd number of flops. Chain 0 is the only one that crosses clock domains. From ``scan_in[0]`` it holds 1,607 ``clk`` flops, the lockup latch ``scan_lockup`` on ``clk``, the 88 ``pclk`` flops, the lockup latch ``scan_lockup_return`` on ``pclk`` and two more ``clk`` flops, so both ends of each chain are in the ``clk`` domain. Both latches are ``DLLx1_ASAP7_75t_L``, open while their clock is low. The chain figures are from the chain listing and the project's check ``scan_shift``, which shifted all 13,573 flops through the final netlist.

The test protocol is as follows:

1. ``scan_mode`` is held at 1 for the whole test. It passes both resets straight through to the logic and holds the SRAM chip enables low.
2. ``scan_en`` is 1 while the chains shift, which also opens the clock gates.
3. The tester drives ``clk`` and ``pclk`` at 100 MHz in phase and holds ``rst_n`` and ``presetn`` at 1 while shifting.
4. In functional operation ``scan_mode`` and ``scan_en`` are 0.

The shift passes sign-off at 100 MHz in mode ``shift``, with 4,569.0 ps of setup slack at SS and 10.1 ps of hold slack at FF. Capture cycles with ``scan_en`` at 0 have no timing mode and were not simulated on the netlist, and no test patterns were generated.

SRAM model
----------

The five SRAMs are the kit's ``fakeram_256x128``, which has an abstract layout and a typical timing view only.

- In the GDS each SRAM is the abstract, with pins, supply bars and outline only. The memory's real layout must replace it before tape-out, with its pins and M4 supply bars where the abstract has them, and DRC and LVS must then run again on the merged GDS. Because the kit has no LVS deck, the sign-off LVS traced the metal to the pins of the cells and SRAMs, extracted no device and did not look inside the SRAMs.
- The abstract alone breaks the M4 spacing rule M4.S.2 at 134 places, where a signal pin ends 24 nm short of a supply bar in line with it. The project's check ``sram_abstract_spacing`` found 670 such markers over the die, all of them the abstracts' own and none in the block's metal. The sign-off DRC samples 73 of the die's 361 windows of 10 um. Its default draw found no marker beyond the rules that stock blocks break. The draws of seeds 2 to 4 (on the layout before the ECO) and 5 to 12 (run record 'DRC draws of seeds 5 to 12') found M4.S.2 alone, every marker at the abstracts. That rule stands in ``signoff/pending`` as a fault of the sign-off command.
- Paths to and from an SRAM are timed on the typical view derated by 10% at each corner, so their slacks and the Liberty arcs that include them are estimates. The SRAM power, and with it the total power and the IR drop, are estimates too.
- The kit's simulation model ORs each write into the old row and drives X on its read data without a chip enable. Simulations of the netlist need a model with a plain write, such as the project's model named in the sign-off configuration.

Timing views
------------

The constraints are handed off as ``chaco_cgra_func.sdc`` and ``chaco_cgra_shift.sdc``, written from the routed block. Each port budget names the register whose clock arrival lies nearest the mean at SS, TT and FF, and the files source nothing. Timed with them and sign-off's parasitics, the block's worst setup and hold slack equal sign-off's within 0.89 ps in both modes at every corner (project check ``handoff_sdc``).

The Liberty views describe the block in ``func`` only, and ``shift`` is timed at the top with the netlist, the SPEF and the shift constraints. The views' setup and hold arcs include the block's 5% derates and the SRAMs' 10%, but their clock-to-output and combinational arcs are nominal. The SoC must derate the block's delay arcs as it derates its own cells (``set_timing_derate -early 0.95`` and ``-late 1.05`` on cell delays) and must not derate the views' checks. The project check ``handoff_views`` times one instance of each view so, under the block's own port budgets, and compares each port's worst slack with the block's timing on the handed-off SPEF.

.. list-table:: largest difference, view minus block (ps), project check ``handoff_views``
   :header-rows: 1

   * - ports
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - AXI inputs (213)
     - +1.99
     - -2.70
     - +1.95
     - -2.50
     - +2.23
     - -2.68
   * - AXI outputs (146)
     - +4.47
     - +2.09
     - -2.84
     - +2.00
     - -3.02
     - +2.23
   * - APB inputs (44)
     - -0.35
     - -0.37
     - -0.27
     - -0.09
     - -0.25
     - -0.10
   * - APB outputs (34)
     - -0.31
     - -0.21
     - -0.36
     - -0.15
     - -0.15
     - -0.09
   * - ``done``, ``irq``
     - -2.71
     - +2.06
     - -2.51
     - +1.94
     - -2.94
     - +2.03
   * - ``scan_in`` (8)
     - +1.99
     - -2.51
     - +1.88
     - -2.40
     - +2.13
     - -2.61
   * - ``scan_out`` (8)
     - -2.75
     - +2.04
     - -2.78
     - +1.98
     - -2.99
     - +2.22
   * - ``presetn``
     - +224.06
     - -0.05
     - +168.07
     - -0.06
     - +136.97
     - -0.03
   * - ``rst_n``
     - +287.28
     - untimed
     - +211.29
     - untimed
     - +168.41
     - untimed

The bounds on ``rst_n`` and on the paths from ``presetn`` into the ``clk`` domain leave clock latency out. A Liberty check arc counts from the clock pin and holds the insertion up to the register, so no view can carry such a bound, and the views read them 137 to 287 ps better than the block. The block's own timing holds them (+538.9 ps for ``rst_n`` and +231.5 ps for ``presetn`` at SS), and the SoC times these two inputs only up to the block's pins.

At the top each budget counts from the block's ``clk`` or ``pclk`` pin. An input delay is the budget plus the reference register's clock arrival, and an output delay is the budget less it, with the late arrival for setup and the early one for hold. With the handed-off SPEF these arrivals are 287.6 and 241.2 ps for ``clk`` and 293.4 and 254.5 ps for ``pclk`` at SS, 211.5 and 178.8 ps and 214.3 and 186.6 ps at TT, and 168.5 and 143.4 ps and 167.8 and 146.9 ps at FF.

The handed-off SPEF is the layout's own extraction. Timed with it, the block reads about 6 ps less setup slack at SS than with sign-off's extraction (+84.1 against +90.5 ps), so block-level figures from it are slightly pessimistic.

Hand-off set
------------

``make handoff`` collects the views of one build in ``build/handoff``, with a manifest that gives each file's sha256 and the commit that built it. The GDS is written without time stamps, so a rebuild of the same commit gives the same checksums.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - use at the SoC
   * - GDS
     - the routed block, merged with the cell layouts and the SRAM abstracts
     - layout merge, after the SRAM abstracts are replaced
   * - LEF
     - outline, pins, M9 supply pins and the M1 to M9 obstruction
     - floorplan, pin access, power grid and routing
   * - Liberty, SS, TT and FF
     - the block's timing at the ports, one file for each corner
     - top-level timing with the block as a black box
   * - final netlist
     - Verilog with the scan chains, clock tree and lockup latches
     - flat timing, LVS, equivalence and gate-level simulation
   * - SPEF
     - parasitics of the routed block, one set of extraction rules for all corners
     - flat timing with the final netlist
   * - SDC, ``func`` and ``shift``
     - the block's constraints as the timer wrote them, with all values resolved, sourcing no other file
     - block timing with the netlist and SPEF, and the reference for the SoC's constraints
   * - operand network report
     - worst slack and longest routed net of the operand network apart from the rest of the block
     - the network's figures reported apart, as the requirements ask
   * - insertion and skew report, SS and FF
     - the insertion range and skew per corner as in 'Clocks and resets'
     - clock balancing
   * - manifest
     - each file's sha256 and the commit that built it
     - checking that a file is the one that was signed off

Each Liberty view is written in a session that has only its corner loaded, because a session with several corners gives each view the slow clock-to-output and hides hold misses at the top. The views are written from the functional hand-off SDC and leave the input drivers to the level above.

The project's constraints place each port delay at the mean clock arrival through a procedure of the sign-off command. The written SDC holds the result of that procedure, a ``-reference_pin`` at the register clock pin nearest the mean. It can therefore be read without the project's files or the sign-off command.

The operand network report gives +494.4 ps of setup slack at SS and a longest routed net of 206.2 um for the network, against +82.5 ps and 232.7 um for the rest of the block.
