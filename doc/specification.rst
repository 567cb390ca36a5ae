Specification
=============

Chaco-CGRA is a linear-array reconfigurable accelerator for a camera and edge-inference SoC, hardened as flat ASAP7 macros from one RTL: ``chaco_cgra`` with five stages, and its six-stage derivative ``chaco_cgra_s6`` (section 'Six-stage derivative'). The array has ``STAGE_COUNT`` stages (S below, default 5, legal 4 to 7). Each stage has one execution unit shared by four threads in strict rotation, one address generator that runs a two-deep loop nest from one start, and one 256x128 local memory. An operand network at the center of the block feeds each stage's three operands from every stage's result word and memory read word. The host configures the array over APB on its own clock, and the SoC's DMA engine loads and drains the local memories over a 128-bit AXI4 slave on the compute clock.

The array follows the linear array of "Development and Evaluation of a Linear Array Accelerator with Multithreading" (Kikutani, NAIST, 2019): the four-way time-multiplexed unit with a pipelined floating-point path and one memory row serving four threads (section 3.3), the hop of eight cycles from one unit to the next (section 4.2.1), and the two-deep loop nest with ``LOOP0``, ``LOOP1``, ``INIT0``, ``INIT1`` and read-modify-write of partial sums through the unit's own result (section 4.2.2).

While a nest runs, every enabled stage executes one operation per cycle, so five stages at 850 MHz give 4.25 GFMA/s. Throughput scales with the stage count, and five was chosen because its synthesized count (47,357 cells) came nearest the estimate of 50,000 placed cells (run record 'Trial synthesis and the stage count'). The five-stage block places 58,069 cells, and that measured count replaces the planned 50,000. Note that the requirements' own figures (six FMAs per cycle, 5.1 GFMA/s, six SRAMs) are those of six stages. The requirements accept four to seven stages with the throughput scaling, so the five-stage block gives 4.25 GFMA/s at peak and must reach 95% of that on the workload, 4.04 GFMA/s. The derivative ``chaco_cgra_s6`` gives the requirements' six-stage figures. While the array is idle, the AXI slave moves one 16-byte beat per cycle in each direction, 13.6 GB/s. What is seen at the ports and registers is specified in 'Interface', which this document does not repeat.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - clock
     - function
   * - ``chaco_cgra``
     - both
     - top level: ports, reset synchronizers, bridge, AXI slave and array
   * - ``chaco_cgra_s6``
     - both
     - top level of the derivative: ``chaco_cgra`` with ``STAGE_COUNT`` 6, port for port
   * - ``reset_sync``
     - ``clk``, ``pclk``
     - asynchronous assertion, release after two flops, bypassed by ``scan_mode``; also captures the other domain's reset in the bridge
   * - ``sync_2ff``
     - ``clk``, ``pclk``
     - two-flop synchronizer
   * - ``apb_slave``
     - ``pclk``
     - APB protocol
   * - ``reg_bridge_pclk``, ``reg_bridge_clk``
     - ``pclk``, ``clk``
     - the two halves of the request and acknowledge crossing to the register bus
   * - ``axi_slave``
     - ``clk``
     - address, data and response channels, burst checks, load and drain requests, read buffer (with ``axi_skid`` and ``axi_fifo``)
   * - ``cgra_array``
     - ``clk``
     - the array: control, memory dispatch, operand network and stages
   * - ``control``
     - ``clk``
     - register decode, rotation counter, start, held start, nest end, ``done``, ``irq``, clock gate forcing
   * - ``memory_dispatch``
     - ``clk``
     - load and drain queues, slot choice for each memory
   * - ``operand_network``
     - ``clk``
     - operand selects and ``OPR`` registers
   * - ``stage``
     - ``clk``
     - one stage: ``stage_config`` (shadows and active configuration), ``address_generator``, ``exec_unit``, ``memory_port`` and its ``sram_256x128``, clock gate
   * - ``clock_gate``
     - ``clk``
     - wrapper of the ASAP7 cell ``ICGx1_ASAP7_75t_L``

The register bridge reaches ``cgra_array`` over a one-cycle register bus (request, write, 12-bit address, 32-bit data), which acknowledges exactly one cycle after the request with read data and an error flag. The error flag covers an unmapped address, a stage at or above S and a refused start. The AXI slave passes only good beats and legal bursts to the array as load and drain requests (stage, row, data). Their ready signals come from registers and do not depend on the request. The array reports each load beat once it is written into the memory, in acceptance order, and returns drain data in acceptance order after at least two cycles with no backpressure. The AXI slave therefore keeps no more drain requests outstanding than it can buffer, and sends a write response only after every good beat of the burst has been written.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period in ``func``
     - period in ``shift``
     - logic
   * - ``clk``
     - 1.176 ns (850 MHz)
     - 10 ns
     - stages, operand network, local memories, AXI slave, control, ``clk`` half of the register bridge
   * - ``pclk``
     - 10 ns (100 MHz)
     - 10 ns
     - APB slave, ``pclk`` half of the register bridge

The two clocks are asynchronous in ``func``. In ``shift`` the tester drives both at 100 MHz in phase, and they are timed as one clock.

Each domain has an active-low reset (``rst_n`` for ``clk``, ``presetn`` for ``pclk``), asserted asynchronously and released through a two-flop synchronizer. Every other flop uses the synchronous active-high reset from its domain's synchronizer, because no ASAP7 scan flop has an asynchronous reset. Flops that hold state have a defined reset value. Datapath pipeline registers whose contents no output sees before they are loaded go without reset, and the result and memory read word registers are reset because the operand network reads them.

The handshake outputs ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``, ``axi_rvalid`` and ``apb_pready`` are each gated by their domain's reset pin. They fall with the pin, so no transfer completes on the edge where the synchronous reset takes effect. A burst in flight when ``rst_n`` falls is lost, and the AXI master must be idle or reset with the block.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of one domain leaves the other domain working, with the port behaviour given in 'Interface'. The register bridge is the only logic that spans both domains, and it is built so that no access is replayed or invented by a reset of either side:

- Each half of the bridge is held in reset while its own reset or the other domain's reset is asserted.
- The other domain's reset is captured by a flop with asynchronous assertion, followed by two ordinary flops of the receiving clock. The capture holds until the receiving clock has sampled it, so a pulse of 0.1 ns or longer, even one shorter than a period of the receiving clock, reaches the receiving half for at least two of its cycles. No logic of the running domain sees the foreign reset before those two flops.
- Each half stays in reset until the other half confirms, through a synchronizer, that it has been reset and is idle. A short ``rst_n`` pulse while the ``pclk`` half has a request raised therefore clears the request before either half leaves reset.
- While the ``clk`` half is in reset, an APB access completes at once with ``apb_pslverr`` and has no effect.

Clock gates during reset
~~~~~~~~~~~~~~~~~~~~~~~~

Every stage clock gate is forced open while ``rst`` is asserted and for two ``clk`` cycles after it is released. A gate that stayed closed would leave the synchronously reset flops behind it with their old values, because they see no clock edge while ``rst`` is high.

The power revision ``chaco_cgra_s6_lp`` gives each stage's configuration shadows a clock gate of their own, opened by a configuration write and by ``rst``, so that the shadows take their reset and are otherwise clocked only when written. Its synthesis leaves the exec unit's pipeline registers without gates of their own behind the stage gate, because their enables hold in nearly every cycle that the stage gate passes. Every other register is clocked as in ``chaco_cgra_s6``.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - effect
   * - ``func``
     - 0
     - 0
     - normal operation
   * - ``shift``
     - 1
     - 1
     - scan chains shift; reset synchronizers pass the pins through; every local memory chip enable held low; every clock gate open

Stage pipeline
--------------

Thread ``t`` issues in the cycles where the global rotation counter equals ``t``. Every stage shares the counter, so in any cycle every result register and every memory read word belongs to the same thread.

.. list-table::
   :header-rows: 1

   * - register
     - cycle
     - place
     - work
   * - ``RES`` of the source stage
     - 0
     - source stage
     - result word of thread ``t``
   * - ``OPR``
     - 1
     - center
     - operand select, three 32-bit operands
   * - ``X1``
     - 2
     - stage
     - wire from the center, immediate, zero and BF16 half select
   * - ``X2``, ``X3``
     - 3, 4
     - stage
     - 8x8 significand product and exponent sum, integer add, logic and shift, SAD byte differences
   * - ``X4``
     - 5
     - stage
     - addend select (operand C, zero or the stage's own ``RES``), exponent compare, alignment
   * - ``X5``
     - 6
     - stage
     - wide add, leading-zero anticipation
   * - ``X6``
     - 7
     - stage
     - normalization
   * - ``RES``
     - 8
     - stage
     - rounding, special cases, result select

A result therefore reaches any stage's operands two rotations after the rotation that issued it, the eight-cycle hop of the reference design. The accumulate loop runs from ``RES`` through ``X4``, ``X5`` and ``X6`` back to ``RES`` in four cycles, so thread ``t`` adds its result of the previous rotation into its next operation with no stall. ``RES`` loads only when an issued operation reaches it, and otherwise holds its value. Every operation has the same latency. The arithmetic of each operation, including rounding, flushing and NaN rules, is given in 'Interface'.

A stage's memory read word has no such delay. A stage ``k`` hops downstream that uses both an upstream stage's result and that stage's memory read word sees the memory word ``2k`` rotations ahead of the result, and a stale word once the upstream nest has ended. Mappings must allow for this skew.

Configuration and nests
-----------------------

Each thread's configuration holds its operation, three operand selects, BF16 half selects, a 32-bit immediate, the addend choice for ordinary and first iterations and a write-back mode. Each stage holds its loop bounds, start delay, read address and write-back address. Every field that a running nest reads, the address generator's included, has a shadow copy. The host writes the shadows over APB at any time, and a start copies them into the active registers at a rotation boundary.

The address generator gives one row per rotation from a base, two strides and the loop indices, and raises ``INIT0`` on the first iteration of the inner loop and ``INIT1`` on the first iteration of the nest. Each stage begins its nest a configured number of rotations after the array start, so a chain of stages lines up with the eight-cycle hop.

A start written while the array is idle is taken at once. A start written while a nest runs is held, one deep, and taken in the cycle after the running nest ends, with the shadows as they stand then. Consecutive nests therefore lose only the pipeline's drain and fill, not the host's turnaround. A start written while one is already held is refused. The host must not write the shadows while a start is held.

A stage finishes when its last write-back has taken effect, and a nest ends when every enabled stage has finished. The end of each nest counts up ``STATUS.NESTS`` and sets the sticky bit ``IRQ.NEST_DONE``, which drives the level output ``irq`` when enabled until the host clears it. ``done`` is high while no nest runs and no start is held, so between a nest and a held start it is high for one cycle only. A host follows consecutive nests by ``irq`` and ``STATUS.NESTS``.

Operand network
---------------

For destination stage ``d``, each of the three operand selects picks one of ``2 x S`` sources, the result word or the memory read word of stage ``(d - k) mod S`` for ring distance ``k`` from 0 to ``S - 1``. The codes for zero and for the thread's immediate are applied in the stage ahead of ``X1``. With five stages, 320 source bits feed 480 operand bits through 32-bit multiplexers of ten sources each, and with six stages 384 source bits feed 576 operand bits through multiplexers of twelve. The selects change every cycle with the thread, so the select of cycle ``n + 1`` is registered at the center in cycle ``n``.

The multiplexers and the ``OPR`` registers sit together around the middle of the core, below the lower end of the stage 2 SRAM, which reaches past the middle. The path from any ``RES`` or memory read word register to any ``OPR`` register, the wire across the block included, is one cycle, and so is the path from ``OPR`` to each stage's ``X1``. The worst slack and the longest routed net of the network are reported apart from the rest of the block.

Local memory
------------

Each stage owns one ``fakeram_256x128`` (16.72 x 84 um, pins on one long edge on M4, read data 218 ps after the clock at the typical corner, no write mask), behind the wrapper ``sram_256x128``. Read data is valid in the cycle after the read and is captured then. A lane is 32 bits, and lane ``t`` of the thread row is thread ``t``'s memory read word.

While a nest runs, each rotation has four fixed slots in every stage:

.. list-table::
   :header-rows: 1

   * - slot
     - use
   * - R
     - thread row read
   * - L
     - one AXI load beat
   * - D
     - one AXI drain beat
   * - W
     - write-back of one row of results

Every stage's slots fall in the same cycles and an AXI burst stays inside one memory, so while the array runs the whole array takes one load beat and one drain beat per rotation. While the array is idle, each memory takes one access per cycle, and a load and a drain to the same stage take alternate cycles.

One arbiter drives each memory. It changes from the idle schedule to the slot schedule at a rotation boundary when a start is taken, and every beat already accepted waits for its slot, so no AXI beat meets a thread read.

Write-back has two targets. In read-modify-write, the row read in slot R is written back in slot W of a later rotation, and lanes whose thread does not write in that iteration keep the value read. A row written this way must not be read again for four rotations, because a closer read returns the old value, and a distance of one rotation uses the accumulate loop instead. With the second base as target, the whole row is written with all four threads' results, and thread 0's write-back mode decides for the stage.

The kit's simulation model of the macro ORs each write into the old row and drives X on its read data without a chip enable. Every simulation of the project uses its own model of the macro, with the kit's pins and a plain write.

Host interfaces
---------------

The AXI slave keeps its input and output registers next to the pins. It accepts the next burst's address during the current burst and moves one beat per cycle in each direction while the array is idle, as long as the two directions use different memories, except that back-to-back single-beat write bursts move four beats in seven cycles. While the array runs, a beat for stage ``s`` waits for that stage's slot L or D. Address bits [14:12] select the stage and [11:4] the row, so each memory is one 4 KB page. Only full beats with all strobes set are written. The response to every other request is given in 'Interface'.

The APB slave runs on ``pclk``. Each access crosses to ``clk`` through a request and acknowledge handshake with two-flop synchronizers, and the ``pclk`` half holds address and data stable until the acknowledge returns. Configuration, loop bounds, start, status and interrupt registers sit on the ``clk`` side. ``done`` and ``irq`` are registered outputs on ``clk``.

Decisions made in 'Interface'
-----------------------------

'Interface' fixes the following, and the RTL, the reference model and the testbench follow it:

- Stage ``s`` runs iteration ``j`` of its nest in rotation ``DELAY + j``, and is idle before and after. The loop indices, read row and flags follow from ``j``.
- Between active rotations both source words of a stage hold their last values, and after reset both are 0. Only slot R loads the memory read word, never an AXI read.
- Operand codes at or above ``2 x S``, other than the immediate, give zero. The addend comes from ``ADD_SEL``, replaced on first iterations by ``INIT0_SEL`` and ``INIT1_SEL``, with ``INIT1_SEL`` taking precedence. In iteration 0 the own result is the result register as it stands.
- Reserved operation codes give zero, and ``WB_MODE`` 3 acts as 0. On the metal-only revision ``chaco_cgra_s6_lp_eco1`` operation 11 is ``RELU`` ('Interface').
- A read-modify-write row is written when at least one thread's mode selects the iteration, and its write takes effect after the read of iteration ``j + 3`` and before that of ``j + 4``.
- A nest with no enabled stage ends three cycles after its start is taken. ``done`` is low from reset until the first nest ends. ``STATUS.NESTS`` counts modulo 256.
- A refused start ends with ``apb_pslverr``, keeps the held start and sets ``IRQ.START_ERROR``.
- ``apb_paddr[1:0]`` are ignored, unused bits read 0, and an unmapped address or a stage at or above S ends with ``apb_pslverr``.
- An illegal AXI burst (FIXED or WRAP, narrow, unaligned, stage at or above S) is accepted in full and writes nothing, or reads zero, with SLVERR. A beat of a legal write burst with any strobe clear is not written and turns the burst's response into SLVERR. ``axi_wlast`` is ignored, the length comes from the address channel, and each channel's responses keep the order of its own addresses.
- Where two requests meet on one row, the outcome or the freedom of order is as listed there, in rotation steps while a nest runs.
- A reset of one domain keeps the memory contents, except a row whose write was under way, and the other domain goes on. After ``rst_n`` is released, APB accesses end with ``apb_pslverr`` for at most eight ``pclk`` cycles.

Test and clock gating
---------------------

Full scan covers every flop except the reset synchronizers and the captures of the foreign resets, which have asynchronous assertion. Scan flops are ASAP7 ``SDFH``, whose only output is inverted, so the data inverts at every flop of a chain. There are eight chains whose lengths differ by at most one. The flops are swapped after the floorplan and stitched by location after the first global placement. The 88 ``pclk`` flops sit inside chain 0, where it passes nearest them, between two lockup latches (``DLLx1``, open while their clock is low): the first takes the clock of the last ``clk`` flop ahead of them, the second takes ``pclk`` behind them, so both ends of every chain stay in the ``clk`` domain. No chain ends on the first flop of a synchronizer. After the clock tree is built the chains are stitched again leaf by leaf, so that neighbours in a chain mostly share a clock buffer and their shift paths need little hold repair; in the final layout a chain changes leaf 2,365 times in all, over 2,367 leaves. The local memories are not scanned, and ``scan_mode`` holds their chip enables low.

Clock gates are ``ICGx1_ASAP7_75t_L`` cells behind ``clock_gate``, with the test enable on ``scan_en``. One gate serves each stage's datapath and is open while the stage's nest or its write-back runs, during reset as stated above, and in shift. Synthesis infers further gates on enable-loaded registers.

Floorplan
---------

The outline is sized from the netlist. Starting utilization is the cell area of the scan netlist plus the SRAM area, over the core area, and it is 46%. Scan flops replace the plain flops only after the floorplan, so the floorplan counts every flop at the area of its ``SDFH`` twin, and the reset synchronizer flops at their own. The core is square unless the SRAM columns need more height than that gives, and the floorplan stops if the aspect ratio would exceed 1.2:1. The die adds a margin of 1.08 um on each side. The outline joined the sign-off goals at RTL freeze (``die_area_um2``, 34,858.0 to 34,859.5 um2). The figures below are from the floorplan stage of the frozen netlist (RTL freeze commit 5709f99; sign-off record 'Sign-off of the five-stage layout').

.. list-table::
   :header-rows: 1

   * - quantity
     - five stages
   * - scan netlist cell area, frozen netlist
     - 8,643.9 um2
   * - SRAM area
     - 5 x 16.72 x 84 = 7,022.4 um2
   * - core area at 46%
     - (8,643.9 + 7,022.4) / 0.46 = 34,057 um2
   * - least core height, two SRAMs of a column, three halos (below, between, above) and 10 um of rows below
     - 2 x 84 + 3 x 2.16 + 10 = 184.5 um
   * - core height, the larger of the square's side (184.55 um) and the least height, in whole row pairs (0.54 um)
     - 184.68 um
   * - core width, the area over the height, in whole sites (0.054 um)
     - 184.41 um, 46.00% at start, aspect 1.001:1
   * - die, 1.08 um margin on each side
     - 186.57 x 186.84 um = 34,858.7 um2

The same scripts lay out six stages, whose outline is derived in 'Six-stage derivative'. The floorplan chooses the SRAM arrangement by the number of SRAMs in the netlist. It has arrangements for five and six and stops with an error on any other count.

Macros
~~~~~~

The SRAMs lie at the periphery and the operand network at the center. Every SRAM stands upright, in orientation R0, MX, MY or R180, because the process has one gate direction and a macro turned by 90 degrees cannot be built. The pin edge is the macro's west edge in R0 and MX and its east edge in MY and R180, and each SRAM is oriented so that its pin edge faces an open channel where its stage's logic lies. Two SRAMs stand in a column at the north end of each side edge, and the rest at the middle of the north edge, so the ring order runs round the block from the lower west column to the lower east column.

.. list-table::
   :header-rows: 1

   * - stage
     - place
     - orientation
     - pin edge faces
     - lower-left corner (um)
   * - 0
     - west edge, lower
     - R180
     - east
     - (1.080, 13.464)
   * - 1
     - west edge, upper
     - MY
     - east
     - (1.080, 101.760)
   * - 2
     - north edge, middle
     - R0
     - west
     - (84.942, 101.760)
   * - 3
     - east edge, upper
     - R0
     - west
     - (168.770, 101.760)
   * - 4
     - east edge, lower
     - MX
     - west
     - (168.770, 13.464)

The upper row lies at the top of the core, stepped down onto the 0.048 um M4 track grid of the SRAM pins so that it stays inside the core. The lower row lies one macro height and two halos below it, moved up by half a track because the macro placer snaps macros mirrored in y to the other half-pitch. The SRAM of stage 2 is centred on the middle of the core. The read-data pins (``rd_out``) occupy the lower 36.6 um of the pin edge in R0, so the lower macros are mirrored in y and every ``rd_out`` group faces the middle height of the block, with the address, control and clock pins at the far ends.

Stage 2 faces the north-west channel, which it shares with stage 1, and stage 3 faces the north-east channel alone. Stages 0 and 4 face the open lower half of the core. Each north channel is about 63 um wide between the halos. A band of 12.4 um runs across the full width below the side columns.

The six-stage arrangement, with two SRAMs back to back at the middle of the north edge, is given in 'Six-stage derivative'.

Every SRAM keeps a halo of 2.16 um (eight rows) on every side. Rows are cut at the halo, no cell is placed inside it, and the halos of the two macros of a column touch, so no sliver of rows lies between them. Tap cells stand every 25 um in every row piece, with one at each end.

No region or fence is set for the logic. Every stage connects to the operand network, so placement draws the network to the center and each stage's logic between its SRAM and the center. In the routed block of the frozen netlist (flow commit 8f31994, the project's own operand network check), the worst network path keeps 494.4 ps of setup slack at SS with the flow's extracted parasitics and its longest routed net is 206.2 um, against 82.5 ps and 232.7 um for the rest of the block, so the wire across this outline does not limit the network.

Pins
~~~~

All 465 signal pins, the clocks included, are in one field on the south edge, interface by interface, and the host interfaces are placed behind their own pins. The pins alternate between M5 and M3 at a pitch of 0.192 um, so the field is 464 x 0.192 = 89.1 um wide. ``clk`` is the 273rd pin from the west and stands at the middle of the core, so the field runs from 41.10 to 130.19 um at five stages, with ``clk`` at 93.32 um. Within a group the ports follow the group's patterns and, under each pattern, dictionary order. Every port must fall into a group, and the floorplan stops if one does not or if the field leaves the core.

.. list-table::
   :header-rows: 1

   * - group, west to east
     - ports
     - pins
   * - APB
     - ``pclk``, ``presetn``, ``apb_*``
     - 83
   * - AXI write
     - ``axi_aw*``, ``axi_w*``, ``axi_b*``
     - 189
   * - clock
     - ``clk``, ``rst_n``
     - 2
   * - AXI read
     - ``axi_ar*``, ``axi_r*``
     - 171
   * - status
     - ``done``, ``irq``
     - 2
   * - test
     - ``scan_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 18

The supply pins are the M9 straps.

Power grid
----------

Signals route on M1 to M7. M8 and M9 carry only the power mesh, and the M9 straps run to the die edge and are the block's ``VDD`` and ``VSS`` pins.

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails on every row
     - 0.018
     - 0.27
   * - M5
     - straps
     - 0.12
     - 5.4
   * - M6
     - straps
     - 0.288
     - 5.4
   * - M7
     - straps
     - 0.544
     - 10.8
   * - M8, M9
     - mesh
     - 1.6
     - 21.6

The rails join the M5 straps through stacked vias. The via arrays from M6 to M7 and from M8 to M9 use a cut pitch of 0.078 and 0.114 um, because the default arrays break the cut spacing rules above M6. Each SRAM's supply pins are M4 bars, joined by the M5 straps that cross the macro.

The static drop is at most 2% on each rail, 14 mV of the typical 0.70 V supply, measured from the M9 straps at the power of the workload run with 3.5 mW for each SRAM (17.5 mW for five). The drop in the SoC's grid down to the straps is the SoC's share and adds to this one.

Clocking
--------

The clock enters at the middle of the south edge. The tree is built after placement from one ``BUFx24`` root at the pin, through levels of ``BUFx16f``, ``BUFx12f`` and smaller buffers, with the registers grouped in clusters of at most 24 sinks within 40 um. The tree builder is bounded to a skew of 60 ps, inside the limit of 80 ps. Clock wires route on M4 to M7.

The SRAM clock pins leave the clock net while the tree is built, because the builder would otherwise give them a shorter tree of their own that arrives early. Each then gets a buffer beside its pin (``BUFx12f``, ``BUFx8``, ``BUFx6f`` or ``BUFx4f``), fed from the leaf net of the register tree within 80 um whose arrival, with the new buffer and its wire to the pin, comes nearest the registers' mean arrival at both SS and FF. The few best taps and cells by an estimate are tried in place and timed, and the best is kept. Only leaf nets are taken, because a branch net has the tree's wider rule and upper layers and its routed delay falls well below the estimate. On the derivative's first layout a branch tap left the stage 1 SRAM 25 ps ahead of the earliest register and the skew at 74.7 ps at SS (run record 'Six-stage derivative').

The ``pclk`` tree has 92 sinks and alone would arrive about 200 ps before ``clk``'s. In ``shift`` the tester drives both clocks in phase and the paths between them are timed for hold, so buffers (``BUFx4f``) are added at the ``pclk`` root until its mean arrival at the registers meets that of ``clk`` at SS; in the final layout 13 of them give 276.0 ps against 275.8 ps at SS and 158.8 against 163.5 ps at FF. ``pclk`` and ``clk`` are asynchronous in ``func``, so the delay costs nothing there.

Every flop and SRAM clock pin is reached within 350 ps at SS and at FF, with skew within 80 ps. The measured figures are in 'Integration'.

Timing budgets
--------------

The slow corner is SS, 0.63 V, 100 C. Setup uncertainty is 35 ps and hold uncertainty 10 ps. A derate of 5% applies early and late to cells and nets, and 10% to the SRAMs, which have a typical view only. Hold is checked at SS and FF.

.. list-table::
   :header-rows: 1

   * - register-to-register path at SS
     - ps
   * - period
     - 1,176
   * - less setup uncertainty
     - 1,141
   * - path delay at a 5% late derate, 1,141 / 1.05
     - 1,087
   * - ``SDFH`` clock to output and setup (kit Liberty, SS)
     - about 100
   * - logic and wire, before clock effects
     - about 990

The RTL is pipelined for about 900 ps of logic per stage, which keeps about 90 ps for the derate on the diverging branches of the clock tree (10% of the diverging insertion, at most 35 ps) and the local skew. A path from an SRAM starts 218 x 1.10 = 240 ps after the clock, which leaves (1,141 - 240) / 1.05 = 858 ps to the capturing register.

Port budgets count from the mean clock arrival at the registers. What remains inside the block is the period less the setup uncertainty and the outside delay, at a 5% late derate:

.. list-table::
   :header-rows: 1

   * - ports
     - outside delay (ps)
     - inside (ps)
     - use
   * - AXI inputs
     - 470
     - (1,176 - 35 - 470) / 1.05 = 639, about 615 to the register after its setup
     - input register within a few microns of the pin
   * - AXI outputs
     - 470
     - 639 from the clock pin of the last register, clock to output included
     - output register within a few microns of the pin
   * - ``done``, ``irq``
     - 530
     - (1,176 - 35 - 530) / 1.05 = 582
     - registered output near the pin
   * - APB inputs and outputs
     - 5,000 against ``pclk``
     - (10,000 - 35 - 5,000) / 1.05 = 4,729
     - 
   * - scan ports in ``shift``
     - 5,000 against ``clk``
     - 4,729
     - 

The minimum input delay is 0, so every input path needs the hold uncertainty plus the capturing flop's hold time at FF, and the input registers beside the pins take hold buffers. In ``shift``, ``scan_in`` and ``scan_en`` have an input delay of at most 5.0 ns and ``scan_out`` an output delay of at most 5.0 ns, against ``clk``, with a minimum of 0. The other ports keep their share of the period from ``func``: 4.0 ns for AXI, 4.5 ns for ``done`` and ``irq`` and 5.0 ns for APB. ``scan_mode`` is held by case analysis.

Every crossing between ``pclk`` and ``clk`` and each reset input is bounded by a maximum delay of one ``clk`` period, 1.176 ns, without clock latency and with no hold check. The path from ``rst_n`` to the gated AXI handshake outputs is bounded in the same way. ``presetn`` also gates ``apb_pready``, whose 5 ns output budget leaves nothing of a 1.176 ns bound, so ``presetn`` is timed as a ``pclk`` input from a register beside the block, arriving at most 0.5 ns after the ``pclk`` edge. Its paths into the ``clk`` domain keep the one-period bound. In ``shift`` both resets are held inactive by case analysis.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - value
   * - clock at SS, 0.63 V, 100 C, 5% OCV
     - 850 MHz, setup and hold met, hold also at FF
   * - clock insertion delay at SS and FF
     - at most 350 ps to every flop and SRAM clock pin
   * - clock skew
     - at most 80 ps
   * - SLVT share
     - at most 35% of cells
   * - static drop
     - at most 2% per rail
   * - sustained 3x3 convolution with loads overlapped
     - at least 95% of one FMA per stage per cycle
   * - AXI beats to an idle array, load and drain
     - 100% of cycles over one 256-beat INCR burst
   * - scan
     - eight chains, lengths within one

The convolution's mapping and the derivation of its efficiency are in 'Mapping'. Two rules bound it: a nest's loads must fit into its rotations at one beat per rotation for the whole array, and the next nest is started by the held start, not by the host after ``done``. How each target is checked is in 'Verification'.

Six-stage derivative
--------------------

``chaco_cgra_s6`` is a second macro of the same RTL at ``STAGE_COUNT`` = 6. Its top module in ``rtl/chaco_cgra_s6.sv`` has exactly the ports of ``chaco_cgra`` and holds one instance, ``chaco_cgra #(.STAGE_COUNT(6)) u_core (.*)``. A parameter given to synthesis alone would not serve, because the sign-off checks read the design top as it stands and the testbench may not override its parameters. Every instance path of the derivative therefore begins with ``u_core``. The level, configuration, top module, LEF macro, Liberty cell and GDS top cell are all named ``chaco_cgra_s6``. Clocks, modes, port names, registers and port budgets are those of ``chaco_cgra``, and everything else in this specification holds with S = 6.

.. list-table::
   :header-rows: 1

   * - 
     - ``chaco_cgra``
     - ``chaco_cgra_s6``
   * - top module, ``STAGE_COUNT``
     - ``chaco_cgra``, 5 (the default)
     - ``chaco_cgra_s6`` over ``u_core``, 6
   * - peak throughput at 850 MHz
     - five FMAs per cycle, 4.25 GFMA/s
     - six FMAs per cycle, 5.1 GFMA/s
   * - workload target, 95% of the peak
     - 4.75 FMAs per cycle
     - 5.70 FMAs per cycle
   * - operand network
     - 320 source bits into 480 operand bits
     - 384 source bits into 576 operand bits
   * - design description
     - ``design.json``
     - ``designs/chaco_cgra_s6.json``
   * - configuration and locked limits
     - ``signoff/chaco_cgra.toml``, ``signoff/chaco_cgra.limits.toml``
     - ``signoff/chaco_cgra_s6.toml``, ``signoff/chaco_cgra_s6.limits.toml``
   * - testbench top, command files
     - ``chaco_cgra_tb``, ``tests/cases``
     - ``chaco_cgra_s6_tb``, ``tests/cases_s6``
   * - build folder, make
     - ``build/chaco_cgra``, ``make`` (``LEVEL`` defaults to ``chaco_cgra``)
     - ``build/chaco_cgra_s6``, ``make LEVEL=chaco_cgra_s6``

The derivative's locked limits hold the bars of ``chaco_cgra``, a goal of at least 5.70 on ``bench_conv_fma_per_cycle`` and a planned size of 137,000 cells. The workload's mapping uses all six units in every cycle of a nest, and its window and least channel count per tile are derived for both macros in 'Mapping'.

Size
~~~~

.. list-table::
   :header-rows: 1

   * - cells
     - ``chaco_cgra``
     - ``chaco_cgra_s6``
   * - requirements' estimate, placed
     - 50,000
     - 50,000
   * - planned size of the locked limits
     - 100,000
     - 137,000
   * - after synthesis, standard cells (sign-off ``size`` check)
     - 47,357
     - 55,844
   * - after synthesis, with the SRAMs (synthesis' own count)
     - 47,362
     - 55,850
   * - registers after synthesis
     - 13,581
     - 15,714
   * - placed, final layout
     - 58,069
     - 68,281

The derivative's figures are those of the sign-off of the derivative's layout (flow commit 76d1161, run record 'Six-stage derivative'), from its synthesis results and its sign-off ``size`` and ``placement`` checks. The five-stage sign-off figures are those of release 1.0, and its synthesis counts are those of the five-stage netlist rebuilt in its own build folder, which is byte for byte that of release 1.0 (run record 'Six-stage derivative'). Synthesis counts the SRAMs among its cells and the sign-off check does not. The planned 137,000 cells were twice an estimate of 68,500 placed cells, from the synthesized count and the five-stage ratio of placed to synthesized cells (1.23). The derivative places 68,281 cells, 1.22 times its synthesized count, 1.37 times the requirements' estimate and half the planned size, and that measured count stands for its size in place of the estimate.

Outline
~~~~~~~

The outline follows the rule of 'Floorplan'. The figures below are from the floorplan stage of the derivative's netlist (``1_floorplan.log``, flow commit 76d1161). The core has been a fixed setting of the level since the derivative's first floorplan, so a later netlist cannot move it, and its die area is a goal of the locked limits ``signoff/chaco_cgra_s6.limits.toml`` (``die_area_um2``, 41,191.5 to 41,193.0 um2), which took it from the derivative's own configuration. At the current netlist the starting utilization gives the same core.

.. list-table::
   :header-rows: 1

   * - quantity
     - six stages
   * - scan netlist cell area
     - 10,120.5 um2
   * - SRAM area
     - 6 x 16.72 x 84 = 8,426.9 um2
   * - core area at 46%
     - (10,120.5 + 8,426.9) / 0.46 = 40,320 um2
   * - least core height, two SRAMs of a column, three halos (below, between, above) and 10 um of rows below
     - 2 x 84 + 3 x 2.16 + 10 = 184.5 um
   * - core height, the larger of the square's side (200.80 um) and the least height, in whole row pairs (0.54 um)
     - 200.880 um
   * - core width, the area over the height, in whole sites (0.054 um)
     - 200.718 um, 46.00% at start, aspect 1.001:1
   * - die, 1.08 um margin on each side
     - 202.878 x 203.040 um = 41,192.3 um2

The core is about 9% wider and taller than the five-stage core. As at five stages, the square's side sets the height, here 16.3 um above the least height of the SRAM columns.

SRAMs
~~~~~

The six SRAMs stand upright, two on each of the west, north and east edges, in ring order clockwise from the south-west corner. Each stage's ring neighbours therefore sit beside it, and the wrap from stage 5 to stage 0 crosses the south of the core, where the pins and the host interfaces lie. The places follow the rules of 'Macros': the upper row at the top of the core on the M4 track grid (y = 117.936 um), the lower row one macro height and two halos below it, moved up by half a track, and the north pair back to back at the middle of the core (x = 101.466 um). The corners are those of the final DEF.

.. list-table::
   :header-rows: 1

   * - stage
     - place
     - orientation
     - pin edge faces
     - lower-left corner (um)
   * - 0
     - west edge, lower
     - R180
     - east
     - (1.080, 29.640)
   * - 1
     - west edge, upper
     - MY
     - east
     - (1.080, 117.936)
   * - 2
     - north edge, west of the middle
     - R0
     - west
     - (84.746, 117.936)
   * - 3
     - north edge, east of the middle
     - MY
     - east
     - (101.466, 117.936)
   * - 4
     - east edge, upper
     - R0
     - west
     - (185.078, 117.936)
   * - 5
     - east edge, lower
     - MX
     - west
     - (185.078, 29.640)

Stages 1 and 2 face the north-west channel and stages 3 and 4 the north-east one, each about 62.6 um wide between the halos. Stages 0 and 5 face the open lower half of the core, and a band of 28.6 um runs across the full width below the side columns. As on the five-stage block, every ``rd_out`` group faces the middle height of the block.

No region is set. On release 1.1's layout, placement drew the operand network to the center, with its 576 ``OPR`` registers centred at (97.1, 114.0) um, just below the north pair. It does not hold each stage's logic between its SRAM and the center: the AXI path draws it toward the host interfaces on the south edge too, and there 54%, 36% and 27% of the named registers of stages 1, 2 and 3 lay in the south-west quarter of the die. These shares were not measured again on the layouts of release 1.6. Regions that held each stage between its SRAM and the center were routed on the power revision and raised its power by 0.6 to 1.2 mW and its ``VDD`` drop over release 1.1's (run record 'Power revision'), so the six-stage macros keep this placement. In the routed block (the project's own operand network check on the sign-off of the derivative's layout) the worst network path keeps 454.1 ps of setup slack at SS with the flow's extracted parasitics and its longest routed net is 163.8 um, against 128.6 ps and 246.2 um for the rest of the block.

Pins, grid, clock and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~

The pin field has the groups, order, layers and pitch of 'Pins' and is centred the same way. The floorplan places it from 49.24 to 138.33 um, so that ``clk`` stands at the middle of the core, and the pin centres of the LEF run from 49.26 to 138.35 um with ``clk`` at 101.48 um. The pin positions of each group are in 'Integration'.

The power grid is that of 'Power grid'. Over the wider core the mesh has ten ``VSS`` straps and nine ``VDD`` straps on M9, and the IR-drop analysis takes 21 mW for the six SRAMs. The clock tree is built by the same script. Sixteen ``BUFx4f`` at the ``pclk`` root give a mean arrival of 321.8 ps against 315.4 ps for ``clk`` at SS when the tree is built. Full scan has 15,706 flops on eight chains of 1,963 and 1,964 flops, stitched again by 2,561 clock leaves with 2,559 changes of leaf along the chains, and 1,764 clock gates take ``scan_en`` as their test enable. The measured insertion, skew, drop, power and timing of both macros are in 'Integration'.

Speed grade ``chaco_cgra_s6_1g``
--------------------------------

``chaco_cgra_s6_1g`` is the six-stage block closed at 1.0 GHz (a ``clk`` period of 1.000 ns). Its ports behave as those of ``chaco_cgra_s6`` in every cycle, so software, DMA programs and the SoC's verification carry over unchanged. Corners, derates, uncertainties, port budgets, modes, layers and the other targets are those of the six-stage block. The grade peaks at 6.0 GFMA/s and sustains the convolution at 5.757 FMAs per cycle, 5.757 GFMA/s. The level, configuration, top module, LEF macro, Liberty cell and GDS top cell are all named ``chaco_cgra_s6_1g``. Clocks, modes, port names and registers are those of ``chaco_cgra``.

.. list-table::
   :header-rows: 1

   * - 
     - ``chaco_cgra_s6``
     - ``chaco_cgra_s6_1g``
   * - ``clk`` period, bound on crossings and resets
     - 1.176 ns (850 MHz)
     - 1.000 ns (1.0 GHz)
   * - peak throughput
     - 5.1 GFMA/s
     - 6.0 GFMA/s
   * - top module
     - ``rtl/chaco_cgra_s6.sv``
     - ``rtl/chaco_cgra_s6_1g/chaco_cgra_s6_1g.sv``
   * - execution unit
     - ``rtl/exec_unit.sv``
     - ``rtl/chaco_cgra_s6_1g/exec_unit.sv``
   * - design description
     - ``designs/chaco_cgra_s6.json``
     - ``designs/chaco_cgra_s6_1g.json``
   * - functional and flow constraints
     - ``constraints/func.sdc``, ``constraints/flow.sdc``
     - ``constraints/chaco_cgra_s6_1g/func.sdc``, ``constraints/chaco_cgra_s6_1g/flow.sdc``
   * - testbench top, command files
     - ``chaco_cgra_s6_tb``, ``tests/cases_s6``
     - ``chaco_cgra_s6_1g_tb``, ``tests/cases_s6``
   * - SRAM power for power and IR drop
     - 3.5 mW each
     - 4.12 mW each

The grade's design description lists the released RTL files except two. Its top holds ``chaco_cgra #(.STAGE_COUNT(6)) u_core (.*)`` as the six-stage top does, so every instance path is the same. Its execution unit has the module name, ports, registers and latencies of the released unit and differs only in the logic between the registers. No released RTL file carries a parameter or generate block for the grade, because that would rename released registers and change both released netlists. The testbench top is the six-stage top with only the module names changed, and shift constraints are shared with the released macros.

Execution unit
~~~~~~~~~~~~~~

At 1.176 ns the six-stage sign-off left 55 of 34,082 ``clk`` setup endpoints with less than the 176 ps that the shorter period takes away, all in the execution unit. The released netlist, synthesized and placed at 1.000 ns, missed by 64.3 ps at SS, with the leading-zero count after the wide add as its worst path. Four changes remove the depth at its cause. They keep every register and its contents, so the four-cycle accumulate loop, the one-cycle network crossing and every latency seen at a port are unchanged.

.. list-table::
   :header-rows: 1

   * - path
     - released unit
     - grade
   * - integer shift into ``x2_int``
     - three shifters (left, logical right, arithmetic right) on the shift amount, which drives 96 multiplexers
     - one right shifter with a fill bit, a left shift passing through it bit-reversed, so the amount drives 32
   * - exponent difference into ``x4_y`` and ``x4_base_exp``
     - addend chosen first (operand ``C``, the unit's own result, or zero), then its exponent subtracted
     - the difference and zero test formed for each addend source from the registers, then chosen
   * - alignment into ``x4_y``
     - the shift amount clamped (to 0 for an anchored addend, to 63 beyond the window) before the shifter
     - the shifter takes the low bits of the raw difference, and the anchored, far and zero cases choose fixed windows after it
   * - leading zeros into ``x5_lead_zeros`` and ``x5_zero``
     - counted on the magnitude after the subtraction's sign has chosen it
     - counted on each of the three candidates (sum and both differences) while the sign settles, then chosen with the magnitude

The grade's unit is proved equal to the released one by the equivalence tool (``make LEVEL=chaco_cgra_s6_1g equiv-units``). The RTL was frozen at commit dabef98, when a placed trial met 1.000 ns at SS with scan flops, clock gates, OCV and uncertainty in. The trials' figures are in run record 'Speed grade'.

.. list-table::
   :header-rows: 1

   * - netlist at 1.000 ns
     - released unit
     - grade's unit
   * - cells after synthesis (with the SRAMs)
     - 55,830
     - 57,246
   * - synthesis estimate of the layout
     - met with 0 ps to spare
     - met with 32 ps to spare
   * - worst setup slack at SS after placement
     - -64.3 ps
     - +56.5 ps

Outline
~~~~~~~

The outline follows the rule of 'Floorplan' on the frozen scan netlist (``1_floorplan.log`` of commit 18c0d39). It is a fixed setting of the level, and its die area a goal of the locked limits ``signoff/chaco_cgra_s6_1g.limits.toml`` (``die_area_um2``, 41,532.0 to 41,533.5 um2), which took it from the grade's own configuration.

.. list-table::
   :header-rows: 1

   * - quantity
     - grade
   * - scan netlist cell area
     - 10,277.8 um2
   * - SRAM area
     - 6 x 16.72 x 84 = 8,426.9 um2
   * - core area at 46%
     - (10,277.8 + 8,426.9) / 0.46 = 40,662 um2
   * - core height, the square's side (201.65 um) in whole row pairs (0.54 um)
     - 201.420 um
   * - core width, the area over the height, in whole sites (0.054 um)
     - 201.852 um, 46.01% at start, aspect 1.002:1
   * - die, 1.08 um margin on each side
     - 204.012 x 203.580 um = 41,532.8 um2

The SRAMs keep the ring order, orientations and rules of the six-stage block, at the lower-left corners (1.080, 30.168), (1.080, 118.464), (85.286, 118.464), (102.006, 118.464), (186.212, 118.464) and (186.212, 30.168) um for stages 0 to 5. The pin field, power grid, clock tree scripts and scan are those of the six-stage block. The pins run from 49.78 to 138.87 um, so that ``clk`` stands at the middle of the core. One flow setting differs. The hold repair across clocks, which pads paths between ``pclk`` and ``clk`` for ``shift``, leaves out ``presetn``'s path into the ``clk`` domain. Shift holds ``presetn`` inactive, and the bound of one 1.000 ns period on its reset capture has no room for the delay cells that this repair put on it in the released layouts.
