Interface
=========

Chaco-CGRA is seen from outside through one AXI4 slave for the local memories, one APB slave for configuration and control, two status outputs and the scan ports. This page gives everything that a testbench or a driver needs: the ports, the register map, the meaning of every configuration field, the memory map and the outcome wherever two requests meet on one address or resource. ``STAGE_COUNT`` is written S below (default 5, legal 4 to 7).

Every macro has this interface. ``chaco_cgra_s6_lp_eco1`` is a metal-only revision of the power revision ``chaco_cgra_s6_lp`` and keeps its cell name. It differs from it in operation 11, which is ``RELU``, and in ``INFO.REVISION``, by which software tells the two apart.

Ports
-----

Every port is on the south edge. AXI, ``done`` and ``irq`` are synchronous to ``clk``; APB is synchronous to ``pclk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - compute clock, 850 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - reset of the ``clk`` domain, active low, asynchronous assertion
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     -
     - reset of the ``pclk`` domain, active low, asynchronous assertion
   * - ``axi_awid``, ``axi_awaddr``, ``axi_awlen``, ``axi_awsize``, ``axi_awburst``, ``axi_awvalid``
     - in
     - 4, 15, 8, 3, 2, 1
     - ``clk``
     - write address channel
   * - ``axi_awready``
     - out
     - 1
     - ``clk``
     -
   * - ``axi_wdata``, ``axi_wstrb``, ``axi_wlast``, ``axi_wvalid``
     - in
     - 128, 16, 1, 1
     - ``clk``
     - write data channel
   * - ``axi_wready``
     - out
     - 1
     - ``clk``
     -
   * - ``axi_bid``, ``axi_bresp``, ``axi_bvalid``
     - out
     - 4, 2, 1
     - ``clk``
     - write response channel
   * - ``axi_bready``
     - in
     - 1
     - ``clk``
     -
   * - ``axi_arid``, ``axi_araddr``, ``axi_arlen``, ``axi_arsize``, ``axi_arburst``, ``axi_arvalid``
     - in
     - 4, 15, 8, 3, 2, 1
     - ``clk``
     - read address channel
   * - ``axi_arready``
     - out
     - 1
     - ``clk``
     -
   * - ``axi_rid``, ``axi_rdata``, ``axi_rresp``, ``axi_rlast``, ``axi_rvalid``
     - out
     - 4, 128, 2, 1, 1
     - ``clk``
     - read data channel
   * - ``axi_rready``
     - in
     - 1
     - ``clk``
     -
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - in
     - 1, 1, 1, 12, 32
     - ``pclk``
     - APB request
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - ``pclk``
     - APB response
   * - ``done``
     - out
     - 1
     - ``clk``
     - array idle after a completed nest, registered
   * - ``irq``
     - out
     - 1
     - ``clk``
     - interrupt, level, registered
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode; 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable; 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - ``clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk``
     - scan chain outputs, driven 0 before the chains are stitched

Array operation
---------------

Threads and rotation
~~~~~~~~~~~~~~~~~~~~

Each stage has one execution unit shared by four threads. A rotation is four ``clk`` cycles, and thread ``t`` issues in cycle ``t`` of each rotation. Every stage shares the rotation counter. While a nest runs, every enabled stage executes one operation per cycle.

A start copies every shadow register into the active registers at a rotation boundary, and rotation 0 of the nest begins. Stage ``s`` executes iteration ``j`` of its nest in rotation ``r = DELAY_s + j``, for ``j`` from 0 to ``N - 1``, with ``N = N0 x N1``. The loop indices of iteration ``j`` are ``i0 = j mod N0`` and ``i1 = j div N0``. A stage is active in the rotations of its own nest and idle otherwise, before its delay has passed as well as after its last iteration.

Address generator
~~~~~~~~~~~~~~~~~

In each active rotation the stage reads one row of its local memory, the read row:

``row(j) = (RBASE + i0 x RSTRIDE0 + i1 x RSTRIDE1) mod 256``

Lane ``t`` of a row is bits ``32t+31`` to ``32t``. Lane ``t`` of the read row is thread ``t``'s memory read word. The flag ``INIT0`` is true in iterations with ``i0 = 0``, and ``INIT1`` in iteration 0 alone.

Sources and operands
~~~~~~~~~~~~~~~~~~~~

Every stage offers two source words to the operand network for each thread, both held between active rotations:

- result word: the stage's result register as it stands in thread ``t``'s cycle of rotation ``r``. While the stage was active in rotation ``r - 2``, that is thread ``t``'s result of rotation ``r - 2``, so a result reaches any stage's operands exactly two rotations after the rotation that issued it. Otherwise it is the last result that the stage produced, whichever thread issued it.
- memory read word: lane ``t`` of the stage's latest read row no later than rotation ``r``, so the row read in rotation ``r`` is seen in the same rotation, and the last row read stays visible once the stage is idle.

Both are 0 after reset until the stage first produces them. Only slot R loads the memory read word; AXI reads never change it.

Each thread of stage ``d`` selects its operands A, B and C by 4-bit codes:

.. list-table::
   :header-rows: 1

   * - code
     - operand
   * - ``2k`` (``k`` below S)
     - result word of stage ``(d - k) mod S``
   * - ``2k + 1`` (``k`` below S)
     - memory read word of stage ``(d - k) mod S``
   * - 2S to 13
     - zero
   * - 14
     - the thread's 32-bit immediate ``IMM``
   * - 15
     - zero

The addend of FMA, IADD, ISUB and SAD is chosen per thread from ``ADD_SEL``, replaced by ``INIT0_SEL`` when ``INIT0`` is true and by ``INIT1_SEL`` when ``INIT1`` is true (``INIT1`` wins):

.. list-table::
   :header-rows: 1

   * - select
     - addend
   * - 0
     - operand C
   * - 1
     - zero
   * - 2
     - own result: the same thread's result of the previous rotation on this stage
   * - 3
     - zero

The own result is the accumulate loop: in iteration ``j`` it is the thread's result of iteration ``j - 1``. In iteration 0 it is the stage's result register as it stands, which is why ``INIT0_SEL`` and ``INIT1_SEL`` exist.

Operations
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``OP``
     - name
     - result
   * - 0
     - FMA
     - ``bf16(A) x bf16(B) + addend`` in FP32
   * - 1
     - IADD
     - ``A + B + addend``, modulo 2^32
   * - 2
     - ISUB
     - ``A - B + addend``, modulo 2^32
   * - 3
     - AND
     - ``A & B``
   * - 4
     - OR
     - ``A | B``
   * - 5
     - XOR
     - ``A ^ B``
   * - 6
     - SHL
     - ``A << B[4:0]``
   * - 7
     - SHR
     - ``A >> B[4:0]``, logical
   * - 8
     - SRA
     - ``A >> B[4:0]``, arithmetic
   * - 9
     - SAD
     - ``addend + sum over i of |A.byte[i] - B.byte[i]|`` for the four unsigned bytes, modulo 2^32
   * - 10
     - PASS
     - ``A``
   * - 11
     - RELU where ``REVISION`` is 1, else reserved
     - ``A`` when ``A[31]`` is 0, else +0; zero where ``REVISION`` is 0
   * - 12 to 15
     - reserved
     - zero

For FMA the BF16 operands are the high half (bits 31 to 16) of A or B when ``HALF_A`` or ``HALF_B`` is 1, else the low half. The addend is FP32, and a zero addend (select 1 or 3) is +0. ``HALF_A`` and ``HALF_B`` have no effect on other operations. The arithmetic is as follows:

- The product of the two BF16 values is exact, the sum with the addend is exact, and the result is rounded once to FP32, to nearest with ties to even.
- A subnormal input (BF16 operand or FP32 addend) is taken as zero of the same sign.
- A result whose magnitude, rounded to 24 significant bits with an unbounded exponent (IEEE 754 tininess after rounding), is below 2^-126 is returned as zero with the sign of the exact result.
- A result that overflows is infinity of the result's sign.
- The result is the canonical quiet NaN ``0x7FC00000`` when any input is a NaN, when infinity is multiplied by zero, and when infinities of opposite signs are added. Other infinite cases follow IEEE 754.
- An exact zero sum is +0, unless the product and the addend are both zeros of negative sign, which gives -0.

RELU tests the sign bit alone, so it serves FP32 and 32-bit integers alike. A negative value, -0 and a NaN with the sign bit set give +0, and a NaN without it is passed unchanged.

Every operation has the same latency, eight cycles from the source registers to the stage's result register.

Write-back
~~~~~~~~~~

Each thread's ``WB_MODE`` is 0 (never), 1 (every iteration) or 2 (iterations with ``i0 = N0 - 1``). A stage writes at most one row per rotation, in slot W.

- ``WB_TARGET`` = 0, read-modify-write: the row of iteration ``j`` is written at ``row(j)``. Lane ``t`` takes thread ``t``'s result when that thread's mode selects the iteration, and keeps the value read in iteration ``j`` otherwise. The row is written when at least one thread's mode selects the iteration.
- ``WB_TARGET`` = 1, second base: thread 0's mode decides for the whole stage, and the row ``(WBASE + i1 x WSTRIDE1) mod 256`` takes all four threads' results.

The write of iteration ``j`` takes effect after the read of iteration ``j + 3`` and before the read of iteration ``j + 4``. A read of the same row one to three iterations later returns the value from before the write, and a read four or more iterations later returns the new value.

Nests, start and done
~~~~~~~~~~~~~~~~~~~~~

A stage finishes when its last iteration's result has reached its result register and that iteration's write-back, if any, has taken effect. A nest ends when every enabled stage has finished, exactly 4 R + 15 cycles after the rotation boundary at which its start is taken, where R is the greatest ``DELAY`` + N of its enabled stages. A nest with no enabled stage ends three cycles after that boundary, so ``done`` is low for three cycles, also when the nest follows as a held start.

- A start written while the array is idle is taken at once.
- A start written while a nest runs is held. It is taken in the cycle after the running nest ends, with the shadow registers as they stand then. ``STATUS.HELD`` shows it. The shadows must not be written again until it is taken.
- A start written while one is already held is refused: the APB access ends with ``apb_pslverr``, the held start is kept, and ``IRQ.START_ERROR`` is set.

At the end of each nest ``STATUS.NESTS`` counts up and ``IRQ.NEST_DONE`` is set. ``irq`` is ``IRQ.NEST_DONE & IRQ_ENABLE.NEST_DONE``, or ``IRQ.START_ERROR & IRQ_ENABLE.START_ERROR``, and stays high until the host clears the bit. At a nest end ``irq`` rises at the same ``clk`` edge as ``done`` when ``IRQ_ENABLE.NEST_DONE`` is set. A clear of an ``IRQ`` bit takes effect in one ``clk`` cycle of the access, and a bit set in that cycle or later stays set. ``done`` is high while no nest runs and no start is held, from the end of the first nest after reset on. When a held start follows a nest, ``done`` is high for exactly one cycle, so a host tracks consecutive nests by ``irq`` and ``STATUS.NESTS``, not by ``done``.

Register map
------------

Registers are 32 bits wide at word addresses on APB; ``apb_paddr[1:0]`` are ignored. Writes to ``INFO`` and ``STATUS`` are ignored without an error. Every field that a running nest reads is a shadow register: a read returns the shadow, and a start copies it into the active register. Unused bits read 0. A read returns the register as it stands in one ``clk`` cycle between the setup phase and the end of the access. An access to an address that is not listed, or to a stage at or above S, ends with ``apb_pslverr`` and has no effect.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - ``0x000``
     - ``INFO``
     - RO
     - ``[3:0]`` S, ``[7:4]`` threads per stage (4), ``[11:8]`` REVISION, 1 on ``chaco_cgra_s6_lp_eco1`` and 0 on every other macro
   * - ``0x004``
     - ``START``
     - WO
     - writing 1 to ``[0]`` requests a start; reads 0
   * - ``0x008``
     - ``STATUS``
     - RO
     - ``[0]`` RUNNING, ``[1]`` HELD, ``[2]`` DONE (as the pin), ``[15:8]`` NESTS, nests completed since reset modulo 256
   * - ``0x00C``
     - ``IRQ``
     - W1C
     - ``[0]`` NEST_DONE, ``[1]`` START_ERROR
   * - ``0x010``
     - ``IRQ_ENABLE``
     - RW
     - ``[0]`` NEST_DONE, ``[1]`` START_ERROR
   * - ``0x014``
     - ``STAGE_ENABLE``
     - RW, shadow
     - ``[S-1:0]``, one bit a stage

``INFO`` reads ``0x00000146`` on ``chaco_cgra_s6_lp_eco1``, ``0x00000046`` on the other six-stage macros and ``0x00000045`` on ``chaco_cgra``.

Stage registers
~~~~~~~~~~~~~~~

Stage ``s`` has its registers at ``0x100 x (s + 1)`` plus the offsets below. All are RW shadows.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - fields
   * - ``0x00``
     - ``LOOP``
     - ``[7:0]`` LOOP0_LAST = N0 - 1, ``[15:8]`` LOOP1_LAST = N1 - 1
   * - ``0x04``
     - ``DELAY``
     - ``[7:0]`` rotations from the array start to the stage's iteration 0
   * - ``0x08``
     - ``RADDR``
     - ``[7:0]`` RBASE, ``[15:8]`` RSTRIDE0, ``[23:16]`` RSTRIDE1
   * - ``0x0C``
     - ``WADDR``
     - ``[7:0]`` WBASE, ``[15:8]`` WSTRIDE1, ``[16]`` WB_TARGET
   * - ``0x10 + 0x10 x t``
     - ``OPCFG``\ t
     - ``[3:0]`` OP, ``[7:4]`` SRC_A, ``[11:8]`` SRC_B, ``[15:12]`` SRC_C, ``[16]`` HALF_A, ``[17]`` HALF_B, ``[19:18]`` ADD_SEL, ``[21:20]`` INIT0_SEL, ``[23:22]`` INIT1_SEL, ``[25:24]`` WB_MODE
   * - ``0x14 + 0x10 x t``
     - ``IMM``\ t
     - ``[31:0]`` immediate

``WB_MODE`` 3 is taken as 0.

Local memories over AXI
-----------------------

Each stage's local memory is one 4 KB page of the AXI address space: ``axi_awaddr[14:12]`` (or ``axi_araddr``) is the stage and ``[11:4]`` the row. A beat carries one whole 128-bit row, lane 0 in bits 31 to 0.

A burst is legal when it is INCR, ``size`` is 4 (16 bytes), the address is aligned to 16 bytes and the stage is below S. Such a burst cannot cross into another memory.

.. list-table::
   :header-rows: 1

   * - request
     - outcome
   * - legal write burst
     - every beat with all 16 strobes set is written; a beat with any strobe clear is not written; ``axi_bresp`` is OKAY (0) when every beat was written, else SLVERR (2)
   * - illegal write burst (FIXED or WRAP, narrow size, unaligned, stage at or above S)
     - all beats are accepted and none is written; ``axi_bresp`` is SLVERR
   * - legal read burst
     - ``len + 1`` beats of row data with OKAY
   * - illegal read burst
     - ``len + 1`` beats of zero data, each with SLVERR
   * - ``axi_wlast`` on a beat other than the last
     - ignored; the burst length comes from ``axi_awlen``
   * - INCR burst running past row 255, which AXI4 forbids because it crosses a 4 KB page
     - the row address wraps to row 0 of the same memory

IDs are returned as received. Write responses complete in the order of the write addresses and read bursts in the order of the read addresses. As in AXI4, the write and read channels are not ordered against each other. The slave takes the next burst's address while the current burst's data moves.

Rates
~~~~~

While the array is idle, each memory takes one access per cycle. A write burst and a read burst to different memories each move one beat per cycle. Back-to-back single-beat write bursts move only four beats in seven cycles (40 bursts take 67 cycles from the first data handshake to the last), because at most four write bursts wait inside the slave for their beats to be written. A write burst and a read burst to the same memory share it and take alternate cycles.

While a nest runs, each rotation has one load slot and one drain slot for the whole array. A write beat waits for the next load slot and a read beat for the next drain slot, so bursts move at one beat per rotation in each direction. A beat already accepted when a start is taken waits for its slot; no beat meets a thread read.

Requests that meet on one row
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - two write bursts to one row
     - applied in the order of their addresses' acceptance
   * - a read burst and a write burst to one row, both in flight
     - the order is free: the read returns either the old or the new row
   * - a read burst whose address is accepted after a write burst's response
     - returns the new row
   * - an AXI write and a running nest's read or write-back of one row
     - the order is free, in rotation steps: the nest reads either value, and the row holds whichever write came last
   * - an AXI read and a running nest's write-back of one row
     - the order is free
   * - a read-modify-write and a read of the same row by the same stage
     - as in Write-back: the new value after four iterations, the old one before

Configuration while running
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Writes to shadow registers while a nest runs change only the shadows. The running nest keeps the active copies it took at its start. ``IRQ``, ``IRQ_ENABLE`` and ``START`` act at once.

Resets
------

``rst_n`` and ``presetn`` are asserted asynchronously and released through two-flop synchronizers. Each domain can be reset alone.

.. list-table::
   :header-rows: 1

   * - event
     - ``clk`` side
     - ``pclk`` side
   * - ``rst_n`` low
     - ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` fall with the pin. Bursts in flight are lost. Configuration, status, NESTS and IRQ are cleared and a running nest stops. Memory contents are kept, except a row whose write was under way.
     - an APB access whose setup phase is at the third ``pclk`` edge after the fall or later completes without wait states with ``apb_pslverr`` and has no effect, until the ``clk`` side is out of reset. An access whose setup phase is earlier and which has not ended before the fall ends with ``apb_pslverr`` and no effect, or, where the ``clk`` side had already done it, as it would have ended without the reset, a read with the value read before the fall and a write having taken effect before the reset clears the register
   * - ``presetn`` low
     - a running nest and AXI traffic go on; an APB write in flight has taken effect or not, and is never repeated
     - ``apb_pready`` falls with the pin
   * - ``rst_n`` released
     - the synchronizer releases the ``clk`` side two or three ``clk`` edges later. AXI ready outputs rise after the third ``clk`` edge after the release, or after the fourth where the release comes close to an edge, so an AXI request in the first cycle after the release waits and then completes normally
     - APB accesses keep ending with ``apb_pslverr`` until the ``pclk`` side has seen the release through its own synchronizer and the bridge handshake has been confirmed idle on both sides. An access whose setup phase is at the ninth ``pclk`` edge after the release or later completes normally
   * - ``presetn`` released
     - no effect
     - ``apb_pready`` stays low until the ``pclk`` side is out of reset and both halves of the bridge have confirmed each other idle; an access started in the first cycle after the release waits and then completes normally

The APB master is reset with ``presetn`` and the AXI master with ``rst_n``: an access that a master keeps presenting across its own domain's reset is taken as a new access once the bridge is up again.

A reset pulse of 0.1 ns or longer, even one shorter than one period of the other clock, resets both halves of the register bridge together, so no access is replayed or invented after it. A reset of the other domain reaches each half through a synchronizer that asserts asynchronously and is stretched to at least two of the receiving clock's cycles, and no logic of the running domain uses it before two flops of that domain.

Test mode
---------

With ``scan_mode`` at 1 the reset synchronizers pass ``rst_n`` and ``presetn`` through directly, every local memory's chip enable is held low, and every clock gate is open while ``scan_en`` is 1. In functional operation ``scan_mode`` and ``scan_en`` are 0.

With ``scan_mode`` at 1 and ``scan_en`` at 0 the ports still follow their protocols. AXI writes and reads get the responses of functional operation, writes leave the memories unchanged, and read data is undefined. Because the bridge's captures of the other domain's reset are bypassed too, a reset pulse in test mode must last at least two ``pclk`` periods; a shorter one can leave the register bridge down until the next reset.
