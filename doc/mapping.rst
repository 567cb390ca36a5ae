Convolution mapping
===================

The sustained workload is a 3x3 convolution of a resident input tile with a sequence of output channels. One nest computes one output channel of the tile on every stage. The mapping is the same for both macros, and S below is the stage count: 5 for ``chaco_cgra``, 6 for ``chaco_cgra_s6``. The testbench of each macro plays it from ``conv.txt`` in the case folder of its design description (``tests/cases`` and ``tests/cases_s6``), which the reference model generates for that stage count.

Data placement
--------------

The tile has C = 8 input channels, 10 rows and 4S + 2 columns of BF16 pixels, and gives 8 rows of 4S output pixels (20 columns for five stages, 24 for six). Stages 0, 1 and 2 are data stages. Row ``c + C dx + 3C y`` of data stage ``d`` holds input row ``y`` of channel ``c``, shifted by the horizontal tap offset ``dx``. Lane ``t`` carries column ``8d + t + dx`` in its high half and column ``8d + 4 + t + dx`` in its low half, so one row read serves eight output columns and every tap reads a whole row. With five stages, stage 2 serves only four output columns and the low halves of its rows are zero. The tile takes 240 rows of each data stage.

Stage 3 is the weight stage. Row ``c + C dx + 3C dy`` of the current half holds the weight of that tap, repeated in both halves of all four lanes. The two halves start at rows ``0x00`` and ``0x80``, and the next output channel's 72 weights load into the idle half while the current nest runs. Stages 4 and above hold no operands and read a zero row at ``0xC0``, so that their memory read word stays defined.

.. list-table::
   :header-rows: 1

   * - stage
     - rows
     - content
   * - 0, 1, 2
     - ``0x00`` to ``0xEF``
     - input tile, output columns 0 to 7, 8 to 15, and 16 to 4S - 1
   * - 3
     - ``0x00`` to ``0x47``, ``0x80`` to ``0xC7``
     - weights of the current and the next output channel
   * - 4 to S - 1
     - ``0xC0``
     - zero row
   * - every stage
     - ``0xF0`` to ``0xF7``, ``0xF8`` to ``0xFF``
     - results of even and odd output channels

Stage configuration
-------------------

Every stage is one execution unit with four threads, and every thread computes one output pixel per outer iteration, so all S units issue a useful FMA in every cycle of the nest. Unit ``u`` takes operand A from the memory read word of data stage ``u div 2``, the high half for even ``u`` and the low half for odd ``u``, and operand B from the memory read word of the weight stage (high half). Units 4 and 5 read data stage 2, unit 4 its high halves and unit 5, on the derivative, its low halves. The inner loop runs over the 72 taps in the order ``(dy, dx, c)``, so the read row of a data stage is ``i0 + 3C i1`` (``RSTRIDE0`` = 1, ``RSTRIDE1`` = 24) and that of the weight stage is ``i0`` from the current half. The outer loop runs over the 8 output rows.

Each thread accumulates in its own four-cycle loop: ``ADD_SEL`` selects the own result, and ``INIT0_SEL`` and ``INIT1_SEL`` select a zero addend on the first tap. ``WB_MODE`` is 2 and ``WB_TARGET`` is 1, so each stage writes one row of four outputs through slot W at the last tap, at ``WBASE + i1``. ``WBASE`` alternates between ``0xF0`` and ``0xF8``, so the host drains one output channel while the next one is written.

.. list-table::
   :header-rows: 1

   * - field
     - value
   * - ``LOOP``
     - N0 = 72, N1 = 8, N = 576
   * - ``DELAY``
     - 0 for every stage
   * - ``OPCFG``
     - FMA, ``ADD_SEL`` 2, ``INIT0_SEL`` 1, ``INIT1_SEL`` 1, ``WB_MODE`` 2, same for all four threads
   * - ``STAGE_ENABLE``
     - all S stages

Host sequence
-------------

The host first writes the first nest's configuration and ``STAGE_ENABLE`` (7S + 1 APB writes, 36 for five stages and 43 for six). The tile (3 x 240 beats), the first weights (72 beats) and one zero row for each stage above 3 are then loaded while the array is idle, one burst a stage, and the first start follows. For every later output channel the host waits until ``STATUS.HELD`` is clear, which means that the previous nest has ended and the held start has been taken. It then loads the next channel's weights into the idle half of the weight stage, drains the results of the nest before the previous one (one burst of 8 beats from each stage), writes the shadows that change (the weight stage's ``RADDR`` and every stage's ``WADDR``) and writes ``START``, which is held. After the last held start is taken, the host drains the second-to-last channel, waits for ``done``, drains the last one and reads ``STATUS``. None of these transfers touches a row that the running nest reads or writes.

The configuration is written ahead of the tile load because a sequence of tiles needs it only once. The shadows keep it from one tile to the next, and the next tile's first nest changes only its bases, like any other nest, which the host writes while the previous tile's last nest runs. The tile load itself cannot overlap a nest, because every nest reads all 240 tile rows of the data stages.

Efficiency
----------

A nest issues for N = 576 rotations, 2,304 cycles. After its last iteration the last write-back takes effect three rotations later, and the held start adds up to 10 cycles of handover, so each nest costs at most 2,326 cycles. The workload run measures 2,320 cycles between the ends of successive nests on both macros.

A sustained convolution runs tile after tile, so the figure counts every tile load. The window runs from the first data handshake of the tile's load to the last drain beat of its last output channel, inclusive, in ``clk`` cycles. The testbench finds that end from the configuration that the last start took: it is the beat that completes the first read, after the last ``done``, of every row that the last nest writes back. ``conv_efficiency_pct`` is 100 times the useful FMAs over S times the window's cycles, and ``conv_fma_per_cycle`` is the useful FMAs over the window's cycles, so it is S times the efficiency over 100. The testbench fails the run when the command file's useful FMA count exceeds the FMAs that the started nests issue, or when the last nest's result rows are not all drained.

Besides the nests, the window holds a fixed overhead F, which grows with the stage count because every stage above 3 adds one zero-row burst to the tile load and every stage adds one 8-beat burst to the last drain. The bench's master runs one burst at a time, so the extra load burst costs 17 cycles and the extra drain burst 18. The first nest takes 13 to 15 cycles more than the others because its start crosses the register bridge, depending on the phase of ``pclk``.

.. list-table::
   :header-rows: 1

   * - part of the fixed overhead
     - five stages
     - six stages
   * - tile load, first load beat to the setup phase of the first ``START`` write
     - 793 beats in 5 bursts, 833 cycles
     - 794 beats in 6 bursts, 850 cycles
   * - first nest's start across the register bridge
     - 15
     - 13
   * - last ``done`` to the last drain beat
     - 5 bursts of 8 beats, 91 cycles
     - 6 bursts of 8 beats, 109 cycles
   * - inclusive count
     - 1
     - 1
   * - F
     - 940
     - 973

The twelve output channels of ``conv.txt`` give these figures:

.. list-table::
   :header-rows: 1

   * - figure
     - ``chaco_cgra``
     - ``chaco_cgra_s6``
   * - useful FMAs, 12 x 576 x 4 x S
     - 138,240
     - 165,888
   * - cycles from the first load beat to the last drain beat, 12 x 2,320 + F
     - 28,780
     - 28,813
   * - ``conv_efficiency_pct``
     - 96.07
     - 95.96
   * - ``conv_fma_per_cycle``
     - 4.803
     - 5.757

The target allows 29,103 cycles for twelve channels on either macro, 323 more than measured on ``chaco_cgra`` and 290 more on ``chaco_cgra_s6``.

Least channel count per tile
----------------------------

With n output channels per tile the efficiency is 100 x 2,304 n / (2,320 n + F), which meets the target of 95 when n is at least 0.95 F / (2,304 - 0.95 x 2,320) = 0.0095 F. That is 8.93 for five stages and 9.24 for six, so the least count per tile is nine on ``chaco_cgra`` and ten on ``chaco_cgra_s6``. The derivative's goal of 5.70 FMAs per cycle is 95% of six, so it gives the same least count. The workload run measured each macro at its least count and at one fewer, with command files generated by ``model/gen_cases.py --channels n`` (with ``--stages 6`` for the derivative) and played with ``+case=``, at commit 833ad2a:

.. list-table::
   :header-rows: 1

   * - macro
     - channels per tile
     - cycles
     - ``conv_efficiency_pct``
     - ``conv_fma_per_cycle``
   * - ``chaco_cgra``
     - 8
     - 19,500
     - 94.52
     - 4.726
   * - ``chaco_cgra``
     - 9 (least)
     - 21,820
     - 95.03
     - 4.752
   * - ``chaco_cgra_s6``
     - 9
     - 21,853
     - 94.89
     - 5.693
   * - ``chaco_cgra_s6``
     - 10 (least)
     - 24,173
     - 95.31
     - 5.719

Every measured figure equals the derived one. A host that runs fewer channels per tile than the least count misses the target on that macro.

Load and drain slots
--------------------

While the array runs, the whole array takes one load beat and one drain beat per rotation. Each nest has 576 rotations, so 576 load slots and 576 drain slots. It needs 72 load beats (the next channel's weights, 12.5% of the slots) and 8S drain beats (the results of an earlier channel, 6.9% of the slots for five stages and 8.3% for six). The workload run prints the load beats of each nest, 72 for every nest that loads weights. A mapping that reloads operands for every stage pair would not fit (DR-1 in the design review), because the tile alone is 720 beats. The host's own work per nest (one load burst, S drain bursts, S + 2 APB writes and the polls) is about 1,000 cycles, well inside the 2,304 cycles of a nest, so every start after the first is written while the previous nest runs.
