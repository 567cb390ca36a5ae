Convolution mapping
===================

The sustained workload is a 3x3 convolution of a resident input tile with a sequence of output channels. One nest computes one output channel of the tile. The testbench plays it from ``tests/cases/conv.txt``, which the reference model generates, and the figures below are for ``STAGE_COUNT`` = 5.

Data placement
--------------

The tile has C = 8 input channels, 10 rows and 22 columns of BF16 pixels, and gives 8 rows of 20 output pixels. Stages 0, 1 and 2 are data stages. Row ``c + C dx + 3C y`` of data stage ``d`` holds input row ``y`` of channel ``c``, shifted by the horizontal tap offset ``dx``. Lane ``t`` carries column ``8d + t + dx`` in its high half and column ``8d + 4 + t + dx`` in its low half, so one row read serves eight output columns and every tap reads a whole row. Stage 2 serves only four output columns, so the low halves of its rows are zero. The tile takes 240 rows of each data stage.

Stage 3 is the weight stage. Row ``c + C dx + 3C dy`` of the current half holds the weight of that tap, repeated in both halves of all four lanes. The two halves start at rows ``0x00`` and ``0x80``, and the next output channel's 72 weights load into the idle half while the current nest runs. Stage 4 holds no operands and reads a zero row at ``0xC0``.

.. list-table::
   :header-rows: 1

   * - stage
     - rows
     - content
   * - 0, 1, 2
     - ``0x00`` to ``0xEF``
     - input tile, output columns 0 to 7, 8 to 15 and 16 to 19
   * - 3
     - ``0x00`` to ``0x47``, ``0x80`` to ``0xC7``
     - weights of the current and the next output channel
   * - every stage
     - ``0xF0`` to ``0xF7``, ``0xF8`` to ``0xFF``
     - results of even and odd output channels

Stage configuration
-------------------

Every stage is one execution unit with four threads, and every thread computes one output pixel per outer iteration, so all five units issue a useful FMA in every cycle of the nest. Unit ``u`` takes operand A from the memory read word of data stage ``u div 2``, the high half for even ``u`` and the low half for odd ``u``, and operand B from the memory read word of the weight stage (high half). Unit 4 is the only one that reads data stage 2. The inner loop runs over the 72 taps in the order ``(dy, dx, c)``, so the read row of a data stage is ``i0 + 3C i1`` (``RSTRIDE0`` = 1, ``RSTRIDE1`` = 24) and that of the weight stage is ``i0`` from the current half. The outer loop runs over the 8 output rows.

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
     - all stages

Host sequence
-------------

The host first writes the first nest's configuration and ``STAGE_ENABLE`` (36 APB writes). The tile (3 x 240 beats), the first weights (72 beats) and the zero row of stage 4 are then loaded while the array is idle, and the first start follows. For every later output channel the host waits until ``STATUS.HELD`` is clear, which means that the previous nest has ended and the held start has been taken. It then loads the next channel's weights into the idle half of the weight stage, drains the results of the nest before the previous one (five bursts of 8 beats), writes the shadows that change (the weight stage's ``RADDR`` and every stage's ``WADDR``) and writes ``START``, which is held. After the last held start is taken, the host drains the second-to-last channel, waits for ``done``, drains the last one and reads ``STATUS``. None of these transfers touches a row that the running nest reads or writes.

The configuration is written ahead of the tile load because a sequence of tiles needs it only once. The shadows keep it from one tile to the next, and the next tile's first nest changes only its bases, like any other nest, which the host writes while the previous tile's last nest runs. The tile load itself cannot overlap a nest, because every nest reads all 240 tile rows of the data stages.

Efficiency
----------

A nest issues for N = 576 rotations, 2,304 cycles. After its last iteration the last write-back takes effect three rotations later, and the held start adds up to 10 cycles of handover, so each nest costs at most 2,326 cycles. The workload run measures 2,320 cycles between the ends of successive nests.

A sustained convolution runs tile after tile, so the figure counts every tile load. It counts the ``clk`` cycles from the first data handshake of the tile's load to the last data handshake of the drain of its last output channel, inclusive. Besides the nests, that window holds a fixed overhead of 940 cycles. From the first load beat to the setup phase of the first ``START`` write, the 793 beats in five bursts take 833 cycles. The first nest takes 15 cycles more than the others because its start crosses the register bridge. The drain of the last channel (five bursts of 8 beats) ends 91 cycles after the last ``done``. The ratio does not depend on the stage count, because every unit does the same work.

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - measured
   * - nests (output channels)
     - 12
     - 12
   * - useful FMAs, 12 x 576 x 4 x 5
     - 138,240
     - 138,240
   * - cycles per nest
     - at most 2,326
     - 2,320
   * - fixed overhead of the tile load, the first start and the last drain
     - 793 + 50 + 40 = 883
     - 940
   * - cycles from the first load beat to the last drain beat
     - 12 x 2,326 + 883 = 28,795
     - 12 x 2,320 + 940 = 28,780
   * - ``conv_efficiency_pct``, 138,240 / (5 x cycles)
     - 96.02
     - 96.07

With n output channels the figure is 100 x 2,304 n / (2,320 n + 940), which meets the target of 95 when n is at least 0.95 x 940 / (2,304 - 0.95 x 2,320) = 8.93. The least number of output channels per tile is therefore nine, which gives 95.03%, while eight give 94.52%. Runs of the workload with command files of eight and nine channels, generated by the reference model, measured exactly these figures. With twelve channels the target allows 29,103 cycles, 323 more than measured.

Load and drain slots
--------------------

While the array runs, the whole array takes one load beat and one drain beat per rotation. Each nest has 576 rotations, so 576 load slots and 576 drain slots. It needs 72 load beats (the next channel's weights, 12.5% of the slots) and 40 drain beats (the results of an earlier channel, 6.9% of the slots). The workload run prints the load beats of each nest, 72 for every nest that loads weights. A mapping that reloads operands for every stage pair would not fit (DR-1 in the design review), because the tile alone is 720 beats. The host's own work per nest (one load burst, five drain bursts, seven APB writes and the polls) is about 1,000 cycles, well inside the 2,304 cycles of a nest, so every start after the first is written while the previous nest runs.
