Integration
===========

Chaco-CGRA is delivered as four flat ASAP7 hard macros. ``chaco_cgra`` has five stages and five 256x128 SRAMs and was first released in release 1.0. ``chaco_cgra_s6`` has six stages and six SRAMs. Its top module is a port-for-port wrapper that instantiates ``chaco_cgra`` with ``STAGE_COUNT`` set to 6 under the instance ``u_core``. ``chaco_cgra_s6_1g`` is the speed grade of ``chaco_cgra_s6``, the six-stage block closed at a ``clk`` period of 1.000 ns (1.0 GHz) instead of 1.176 ns. Its top module is a wrapper of the same kind, with ``chaco_cgra`` at ``STAGE_COUNT`` 6 under ``u_core``, so every instance path is the same. Its execution unit has the module name, ports, registers and latencies of the released unit and differs only in the logic between the registers ('Specification', section 'Speed grade'). With the same clocks, its ports behave as those of ``chaco_cgra_s6`` in every cycle (project check ``port_record``). ``chaco_cgra_s6_lp`` is the power revision of ``chaco_cgra_s6``, a wrapper of the same kind at 850 MHz, whose stage configuration clocks its shadows through a gate of their own. It draws less power and is a drop-in replacement for ``chaco_cgra_s6``: the same function at every port in every cycle, the same outline, pins, supply pins and SRAM places, the same clock arrival within 10 ps, and no more IR drop on either rail (section 'Power revision in place of the six-stage block'). ``chaco_cgra_s6_lp_eco1`` is a metal-only revision of the power revision that keeps its cell, LEF and place and adds one operation (section 'Metal-only revision of the power revision'). All four macros have the same ports, pin order, clocks, modes, register map and port budgets, and their cell, library and GDS top cell names differ, so all four can sit in one SoC library.

Software reads the stage count in ``INFO[3:0]``, which reads 5 on ``chaco_cgra`` and 6 on the six-stage macros, and the revision in ``INFO[11:8]`` (``REVISION``), which reads 1 on ``chaco_cgra_s6_lp_eco1`` and 0 on every other macro ('Interface', section 'Register map'). These bits read 0 as unused bits on every earlier release as well. No register tells the grade or the power revision from ``chaco_cgra_s6``, so software that must know which of these is fitted has to learn it from the SoC.

The SoC carries two arrays beside its application cores. Each array is configured by the host over APB and loaded and drained by the SoC's DMA engine over its AXI4 slave, with the interconnect bridge abutting the south edge. Ports, registers and the behaviour at the ports are specified in 'Interface', and the design in 'Specification'.

.. list-table::
   :header-rows: 1

   * - 
     - ``chaco_cgra``
     - ``chaco_cgra_s6``
     - ``chaco_cgra_s6_1g``
   * - stages, SRAMs
     - 5, 5
     - 6, 6
     - 6, 6
   * - ``clk``
     - 850 MHz (1.176 ns)
     - 850 MHz (1.176 ns)
     - 1.0 GHz (1.000 ns)
   * - FMAs per cycle at peak, at that clock
     - 5, 4.25 GFMA/s
     - 6, 5.1 GFMA/s
     - 6, 6.0 GFMA/s
   * - sustained 3x3 convolution, twelve output channels per tile
     - 4.803 FMAs per cycle (96.07%)
     - 5.757 FMAs per cycle (95.96%)
     - 5.757 FMAs per cycle (95.94%), 5.757 GFMA/s
   * - least output channels per tile for 95% ('Mapping')
     - 9
     - 10
     - 10 by the six-stage derivation, not measured on the grade
   * - AXI stages, APB stage pages
     - 0 to 4
     - 0 to 5
     - 0 to 5
   * - die (um)
     - 186.57 x 186.84
     - 202.878 x 203.040
     - 204.012 x 203.580
   * - cells after synthesis, placed
     - 47,414, 58,079
     - 55,635, 68,234
     - 57,258, 69,953
   * - sign-off
     - SIGNOFF PASS, and every own check passes but ``handoff_sdc`` (see 'Timing views')
     - SIGNOFF OPEN: ``drc`` fails on the pending tool row alone (see 'SRAM model'), every other check passes
     - SIGNOFF OPEN: ``drc`` fails on the pending tool row alone (see 'SRAM model'), every other check passes

The five-stage figures come from the sign-off of the five-stage layout of release 1.6 (commit de6e1b3, run record 'Release 1.6'), which is the run ``signoff run signoff/chaco_cgra.toml -j 4 --record`` with the project's own checks, as ``make signoff`` ran them on a clean clone. Every own check passed there but ``handoff_sdc``, and each of the fourteen faults failed as expected. The derivative's figures come from the sign-off of the derivative's layout of release 1.6 (commit 6cb5b35, run record 'Release 1.6'), which is the run ``signoff run signoff/chaco_cgra_s6.toml -j 4 --record`` with the project's own checks, as ``make LEVEL=chaco_cgra_s6 signoff`` ran them on a clean clone. Every own check passed there and each of the fourteen faults failed as expected. The grade's figures come from the sign-off of the grade's layout of release 1.6 (commit 27f6c21, run record 'Release 1.6'), which is the run ``signoff run signoff/chaco_cgra_s6_1g.toml -j 4 --record``, and from the project's own checks on the same layout. Every own check of the grade passed there and each of its sixteen faults failed as expected. The text beside each table names the report that gave its figures. Figures that rest on the kit's SRAM model are marked as estimates.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - 
     - ``chaco_cgra``
     - ``chaco_cgra_s6``
     - ``chaco_cgra_s6_1g``
   * - die (um)
     - 186.57 x 186.84 = 34,858.7 um2
     - 202.878 x 203.040 = 41,192.3 um2
     - 204.012 x 203.580 = 41,532.8 um2
   * - core (um)
     - 184.41 x 184.68
     - 200.718 x 200.880
     - 201.852 x 201.420
   * - outline held by
     - the goal ``die_area_um2`` of the locked limits
     - the goal ``die_area_um2`` of the locked limits ``signoff/chaco_cgra_s6.limits.toml``
     - the goal ``die_area_um2`` of ``signoff/chaco_cgra_s6_1g.toml``

Die and core are whole numbers of row pairs (0.54 um) high and of sites (0.054 um) wide, and the die adds 1.08 um to the core on each side. All three outlines follow from 46% starting utilization. The five-stage outline was fixed at RTL freeze and the derivative's at its first floorplan, and neither moved during closure. Both cores are fixed in the flow settings at their released sizes, where the floorplan starts at 46.04% on ``chaco_cgra`` and 45.98% on ``chaco_cgra_s6``. The grade's outline was derived from its frozen scan netlist (45.99% at start) and fixed in the flow settings at commit 18c0d39. The grade's die is 1.134 um wider and 0.540 um higher than the derivative's, so a floorplan made for ``chaco_cgra_s6`` must leave that room to take the grade. A macro may be placed in R0, MX, MY or R180, but not turned by 90 degrees, because the process has one gate direction.

All 465 signal pins, the clocks included, lie in one field on the south edge (y = 0), grouped by interface from west to east in the same order on all three macros. The pins alternate between M5 and M3 at a pitch of 0.192 um, so each field is 89.09 um wide. An M5 pin is 0.024 x 0.084 um and an M3 pin 0.018 x 0.038 um. The field is placed so that ``clk`` stands at the middle of the core, which moves it 8.16 um east on the derivative and 8.69 um east on the grade (0.53 um east of the derivative's field). The floorplan places the pins from 41.09 to 130.18 um on ``chaco_cgra``, from 49.24 to 138.33 um on ``chaco_cgra_s6`` and from 49.78 to 138.87 um on ``chaco_cgra_s6_1g`` (the lines ``floorplan:`` of each ``1_floorplan.log``). The table gives the pin centres of each LEF (``chaco_cgra.lef``, ``chaco_cgra_s6.lef`` and ``chaco_cgra_s6_1g.lef``), which lie up to 0.02 um east of those positions. The positions of single pins are in the LEF.

.. list-table::
   :header-rows: 1

   * - group, west to east
     - ports
     - pins (in, out)
     - ``chaco_cgra``, x (um)
     - ``chaco_cgra_s6``, x (um)
     - ``chaco_cgra_s6_1g``, x (um)
   * - APB
     - ``pclk``, ``presetn``, ``apb_*``
     - 83 (49, 34)
     - 41.10 to 56.84
     - 49.26 to 65.00
     - 49.79 to 65.53
   * - AXI write
     - ``axi_aw*``, ``axi_w*``, ``axi_b*``
     - 189 (180, 9)
     - 57.03 to 93.11
     - 65.17 to 101.28
     - 65.71 to 101.82
   * - clock
     - ``clk`` (M5), ``rst_n`` (M3)
     - 2 (2, 0)
     - 93.32, 93.50
     - 101.48, 101.67
     - 102.01, 102.21
   * - AXI read
     - ``axi_ar*``, ``axi_r*``
     - 171 (34, 137)
     - 93.71 to 126.35
     - 101.87 to 134.51
     - 102.40 to 135.04
   * - status
     - ``done``, ``irq``
     - 2 (0, 2)
     - 126.51 to 126.73
     - 134.69 to 134.89
     - 135.23 to 135.42
   * - test
     - ``scan_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 18 (10, 8)
     - 126.91 to 130.19
     - 135.08 to 138.35
     - 135.62 to 138.88

Supplies and routing over the block
-----------------------------------

Signals route on M1 to M7 inside the block. M8 and M9 carry only the power mesh, and its M9 straps are the block's ``VDD`` and ``VSS`` pins. The straps run north to south over the full height of the die, and each strap is a pin over its whole length. Every strap is 1.6 um wide, at a pitch of 21.6 um, and each ``VDD`` strap lies east of a ``VSS`` strap with 1.0 um between their edges.

.. list-table::
   :header-rows: 1

   * - net
     - ``chaco_cgra``, straps
     - ``chaco_cgra``, centres, x (um)
     - ``chaco_cgra_s6``, straps
     - ``chaco_cgra_s6``, centres, x (um)
     - ``chaco_cgra_s6_1g``, straps
     - ``chaco_cgra_s6_1g``, centres, x (um)
   * - ``VSS``
     - 9
     - 5.08 to 177.88
     - 10
     - 5.08 to 199.48
     - 10
     - 5.08 to 199.48
   * - ``VDD``
     - 9
     - 7.68 to 180.48
     - 9
     - 7.68 to 180.48
     - 10
     - 7.68 to 202.08

The derivative's core is wide enough for a tenth ``VSS`` strap at 199.48 um but not for the ``VDD`` strap beside it, so its last strap stands alone. The grade's core, 1.134 um wider, also holds the tenth ``VDD`` strap at 202.08 um, so every strap of the grade has its pair. The M8 straps below have the same width and pitch and the same counts, run east to west and are not pins. The figures are from the LEF and DEF of each macro.

The LEF obstructs M1 to M9 over the whole outline, and the SoC may route no signal or supply across the block on those layers. The SoC's grid joins the M9 straps from above, with V9 vias from the Pad layer anywhere along a strap, or continues them in M9 at the die edge. Signal pins are reached from outside the outline.

The static drop limit of 2% on each rail covers the whole path from the SoC's supply to the cells, because the drops of the two levels add. The block's share is measured from ideal supplies on its M9 pin shapes (27 of each rail on ``chaco_cgra``, 27 of ``VDD`` and 30 of ``VSS`` on ``chaco_cgra_s6``, 30 of each rail on ``chaco_cgra_s6_1g``). The rest of the limit is the SoC's share, down to the straps.

.. list-table::
   :header-rows: 1

   * - rail
     - ``chaco_cgra``, block's drop
     - ``chaco_cgra``, SoC's share at most
     - ``chaco_cgra_s6``, block's drop
     - ``chaco_cgra_s6``, SoC's share at most
     - ``chaco_cgra_s6_1g``, block's drop
     - ``chaco_cgra_s6_1g``, SoC's share at most
   * - ``VSS``
     - 0.65% (4.58 mV), at the SRAM of stage 3
     - 1.35% (9.42 mV)
     - 0.55% (3.84 mV), at the SRAM of stage 5
     - 1.45% (10.16 mV)
     - 0.62% (4.31 mV), at the SRAM of stage 5
     - 1.38% (9.69 mV)
   * - ``VDD``
     - 0.58% (4.05 mV), at the SRAM of stage 3
     - 1.42% (9.95 mV)
     - 1.00% (6.98 mV), at the SRAM of stage 4
     - 1.00% (7.02 mV)
     - 0.64% (4.48 mV), at the SRAM of stage 0
     - 1.36% (9.52 mV)

Per macro, the block's own drop and the share left to the SoC are:

- ``chaco_cgra`` drops 0.65% on ``VSS`` and 0.58% on ``VDD``. The SoC may drop up to 1.35% on ``VSS`` and 1.42% on ``VDD``.
- ``chaco_cgra_s6`` drops 0.55% on ``VSS`` and 1.00% on ``VDD``, half the limit. The SoC may drop up to 1.45% on ``VSS`` and 1.00% on ``VDD``, which leaves the SoC's grid 7 mV on that rail.
- ``chaco_cgra_s6_1g`` drops 0.62% on ``VSS`` and 0.64% on ``VDD``. The SoC may drop up to 1.38% on ``VSS`` and 1.36% on ``VDD``.

The drop is the sign-off ``ir`` check at TT (0.70 V), with the activity of the testbench's sustained convolution run. It is an estimate, because the SRAM power is taken from the kit's Liberty view and a fixed power per macro (3.5 mW, and 4.12 mW on the grade, which is 3.5 mW scaled with the clock), and the SoC's share moves with the real SRAM power. The grade draws more power than the derivative but drops less on ``VDD``. The grade's tenth ``VDD`` strap lies over the east SRAMs, where the derivative's worst ``VDD`` drop lies, and the grade's worst ``VDD`` drop lies at the SRAM of stage 0 and its worst ``VSS`` drop at the SRAM of stage 5. Note that the SoC's own drop grows with the current that the macro draws, so a grid checked against the derivative's share must be checked again with the grade's current before the grade is fitted in its place. The same runs give the block's power, without glitch power, because the activity comes from a simulation without cell delays (sign-off ``power`` check):

.. list-table::
   :header-rows: 1

   * - part, power at TT (mW)
     - ``chaco_cgra``
     - ``chaco_cgra_s6``
     - ``chaco_cgra_s6_1g``
   * - total (estimate)
     - 54.0
     - 64.4
     - 75.0
   * - clock network
     - 10.9
     - 12.7
     - 14.6
   * - registers and latches, clock pins aside
     - 8.3
     - 9.9
     - 11.5
   * - combinational logic
     - 4.7
     - 5.7
     - 6.8
   * - SRAMs (estimate)
     - 30.1 (five)
     - 36.0 (six)
     - 42.1 (six)
   * - leakage, included above
     - 0.74
     - 0.89
     - 0.91

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - requirement
   * - ``clk``
     - 850 MHz (1.176 ns) on ``chaco_cgra`` and ``chaco_cgra_s6``, 1.0 GHz (1.000 ns) on ``chaco_cgra_s6_1g``, for the array, the AXI slave, ``done`` and ``irq``, with 35 ps setup and 10 ps hold uncertainty and the drive of a ``BUFx4_ASAP7_75t_L``
   * - ``pclk``
     - 100 MHz, asynchronous to ``clk`` in functional operation, with the same uncertainty and drive
   * - ``rst_n``
     - active low, may be asserted at any time for 0.1 ns or longer, synchronized inside the block
   * - ``presetn``
     - active low, asserted asynchronously inside the block, but timed as a ``pclk`` input from a register beside the block, at most 0.5 ns after the ``pclk`` edge, because it gates ``apb_pready``

The SoC needs no reset synchronizer for either reset. Each domain can be reset alone, with the effects listed in 'Interface', section 'Resets'. The AXI master must be idle or reset together with the block when ``rst_n`` falls, and the APB master is reset with ``presetn``. A ``presetn`` pulse must also last at least 0.1 ns. That covers the minimum pulse width of the clear pins of the synchronizer flops (``DFFASRHQNx1``) with the transitions that reach them, at most 84 ps at SS, where the kit gives 30 ps for a sharp edge (run record 'Register bridge resets'). In test mode a reset pulse must last at least two ``pclk`` periods.

The SoC balances ``clk`` to each array against the two neighbours that share the DMA path, without adding delay in front of the block. The insertion delay from the ``clk`` pin to every sink is the figure to balance against. The sinks are 13,489 registers, one lockup latch and five SRAM clock pins on ``chaco_cgra``, and 15,622 registers, one lockup latch and six SRAM clock pins on each six-stage macro. Note that the derivative's tree arrives later, by 8.2 ps in the mean at SS (275.6 against 267.3 ps), so an SoC that carries one of each macro must balance them apart. The grade's tree arrives 0.8 ps earlier than the derivative's (274.8 ps), so an SoC that fits the grade in place of ``chaco_cgra_s6`` must check the balance of the clock again.

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - ``chaco_cgra``, SS
     - ``chaco_cgra``, FF
     - ``chaco_cgra_s6``, SS
     - ``chaco_cgra_s6``, FF
     - ``chaco_cgra_s6_1g``, SS
     - ``chaco_cgra_s6_1g``, FF
   * - insertion, all sinks
     - 242.2 to 291.7
     - 140.6 to 173.9
     - 246.8 to 296.0
     - 147.9 to 175.6
     - 249.8 to 297.3
     - 149.7 to 177.5
   * - SRAM clock pins
     - 244.9 to 269.9
     - 148.9 to 158.8
     - 246.8 to 276.3
     - 150.0 to 165.4
     - 253.0 to 281.3
     - 151.8 to 168.4
   * - skew
     - 49.5
     - 33.3
     - 49.2
     - 27.7
     - 47.5
     - 27.7
   * - mean at ``clk`` registers
     - 267.3
     - 158.5
     - 275.6
     - 164.7
     - 274.8
     - 164.9
   * - mean at ``pclk`` registers
     - 275.2
     - 158.4
     - 280.5
     - 160.8
     - 282.5
     - 163.4

SS is 0.63 V and 100 C. The limits are 350 ps of insertion and 80 ps of skew at SS and FF. The insertion, SRAM and skew rows are the project's checks ``clock_insertion_ss`` and ``clock_insertion_ff``, on the routed block with the flow's extracted parasitics. The means are the sign-off ``clocks`` check. On the derivative the latest sink (a register of stage 4) is 54.0 ps inside the insertion limit and the skew 30.8 ps inside its own, against 58.3 and 30.5 ps on ``chaco_cgra``. On the grade the latest sink, a register of stage 0, is 52.7 ps inside the limit and the skew 32.5 ps inside its own. The insertion range was measured at SS and FF only. At TT the sign-off check gives means of 197.7 ps (``clk``) and 201.5 ps (``pclk``) on ``chaco_cgra``, 204.5 and 205.0 ps on ``chaco_cgra_s6``, and 204.8 and 207.5 ps on ``chaco_cgra_s6_1g``. The ``pclk`` tree is delayed at its root to arrive with ``clk`` (at SS 7.8 ps after it on ``chaco_cgra``, 4.9 ps on ``chaco_cgra_s6`` and 7.8 ps on ``chaco_cgra_s6_1g``), which matters only in ``shift``.

Port timing
-----------

The port budgets are the same for all three macros. They are absolute, so on the grade they take a larger part of the shorter ``clk`` period.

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

The delays count from the mean clock arrival at the registers and have a minimum of 0, and the hold check of each port lies inside the block. ``rst_n`` is bounded to one ``clk`` period without a port budget, and ``scan_mode`` and ``scan_en`` are held constant in each mode. The ``clk`` port registers lie within 14.7 ps of the mean at SS on ``chaco_cgra``, within 15.0 ps on ``chaco_cgra_s6`` and within 11.6 ps on ``chaco_cgra_s6_1g`` (sign-off ``clocks`` check).

AXI port for the DMA
--------------------

Each stage's local memory is one 4 KB page of the 15-bit AXI address space. Address bits [14:12] select the stage and [11:4] the row, and each beat carries one 128-bit row. The full rules are in 'Interface', section 'Local memories over AXI'. The DMA engine must keep to the following:

- Bursts are INCR with ``size`` 4 (16 bytes), aligned to 16 bytes, with all 16 strobes set on each beat, to stages 0 to 4 on ``chaco_cgra`` and 0 to 5 on the two six-stage macros.
- While the array is idle, a write burst and a read burst to different memories each move one beat per cycle (13.6 GB/s each way at 850 MHz, 16 GB/s on the grade), but back-to-back single-beat write bursts move only four beats in seven cycles. A write and a read burst to the same memory take alternate cycles.
- While a nest runs, the whole array takes one load beat and one drain beat per rotation of four cycles, and each beat waits for its slot. Loads may overlap a run, but the order between an AXI access and the nest's read or write-back of the same row is free, so the DMA must use rows that the running nest does not touch.
- IDs are returned as received. Write responses keep the order of the write addresses and read bursts that of the read addresses, with no order between the two channels. The next burst's address is accepted while the current burst's data moves.
- In test mode (``scan_mode`` at 1) the port follows its protocol but writes nothing and returns undefined read data.

.. list-table::
   :header-rows: 1

   * - request
     - response
   * - write burst that is FIXED or WRAP, narrow or unaligned, or to a stage at or above the stage count (5 to 7 on ``chaco_cgra``, 6 and 7 on the six-stage macros)
     - all beats accepted and none written, SLVERR
   * - read burst of the same kinds
     - zero data with SLVERR on each beat
   * - write beat with any strobe clear
     - that beat is not written, and the burst ends with SLVERR
   * - ``axi_wlast`` on another beat than the last
     - ignored, the length comes from ``axi_awlen``
   * - burst running past row 255
     - the row wraps to 0 of the same memory

The testbench's ``axi_rate`` run measured 100% of cycles for a 256-beat load and drain burst to the idle array on all three macros (sign-off ``bench`` check).

Scan
----

Full scan has eight chains, from ``scan_in[i]`` to ``scan_out[i]``, that hold all flops except the eight flops with asynchronous reset in the reset synchronizers. The clock gates take their test enable from ``scan_en``. The local memories are not scanned and keep their contents through a shift.

.. list-table::
   :header-rows: 1

   * - 
     - ``chaco_cgra``
     - ``chaco_cgra_s6``
     - ``chaco_cgra_s6_1g``
   * - scan flops
     - 13,573
     - 15,706
     - 15,706
   * - chains and flops each
     - 0 to 4: 1,697, inverted; 5 to 7: 1,696
     - 0 and 1: 1,964; 2 to 7: 1,963, inverted
     - 0 and 1: 1,964; 2 to 7: 1,963, inverted
   * - chain 0 from ``scan_in[0]``
     - 22 ``clk`` flops, ``scan_lockup``, 88 ``pclk`` flops, ``scan_lockup_return``, 1,587 ``clk`` flops
     - 1,874 ``clk`` flops, ``scan_lockup``, 88 ``pclk`` flops, ``scan_lockup_return``, 2 ``clk`` flops
     - 1,875 ``clk`` flops, ``scan_lockup``, 88 ``pclk`` flops, ``scan_lockup_return``, 1 ``clk`` flop
   * - clock gates with ``scan_en`` as test enable
     - 1,537
     - 1,764
     - 1,764

The scan flops have only an inverted output, so a chain inverts ``scan_in`` when it holds an odd number of flops. Chain 0 is the only one that crosses clock domains, and both ends of each chain are in the ``clk`` domain. Both lockup latches are inserted as ``DLLx1_ASAP7_75t_L``, open while their clock is low, and the repair after the clock tree resizes them to ``DLLx3`` cells in each final netlist. The chain figures are from each chain listing (``scan_chains.txt``) and the project's check ``scan_shift``, which shifted every scan flop through the final netlist.

The test protocol is as follows:

1. ``scan_mode`` is held at 1 for the whole test. It passes both resets straight through to the logic and holds the SRAM chip enables low.
2. ``scan_en`` is 1 while the chains shift, which also opens the clock gates.
3. The tester drives ``clk`` and ``pclk`` at 100 MHz in phase and holds ``rst_n`` and ``presetn`` at 1 while shifting.
4. In functional operation ``scan_mode`` and ``scan_en`` are 0.

The shift passes sign-off at 100 MHz in mode ``shift``, with 4,555.6 ps of setup slack at SS and 10.6 ps of hold slack at FF on ``chaco_cgra``, 4,574.9 ps and 9.4 ps on ``chaco_cgra_s6``, and 4,558.9 ps and 10.5 ps on ``chaco_cgra_s6_1g``. Capture cycles with ``scan_en`` at 0 have no timing mode and were not simulated on the netlist, and no test patterns were generated.

Shift timing at the SoC
~~~~~~~~~~~~~~~~~~~~~~~

The kit's clock gate ``ICGx1_ASAP7_75t_L`` has a ``when`` condition on its arc from ``CLK`` to ``GCLK``, the line ``when : "(ENA) + (!ENA * SE)";`` of the kit's sequential Liberty files. With ``SE`` held at 1, as ``scan_en`` is in ``shift``, OpenSTA passes no clock edge through that arc, and every register behind a clock gate is left untimed in ``shift``. An SoC that times ``shift`` with the final netlist, the SPEF and the hand-off shift constraints must therefore read a run-time copy of each sequential library with that line removed, and leave the kit's files as they are. The project's own timing checks do so (``read_sequential_liberty`` in ``scripts/kit.tcl``), and sign-off times these registers. Before the project's checks read the copy (commit c437b14), the check ``handoff_sdc`` read shift hold at SS on the derivative as +26.97 ps, where sign-off read +22.56 ps on a register of stage 5 behind two clock gates. In ``func``, with ``SE`` at 0, the check agreed with sign-off within 0.21 ps before the change as well.

SRAM model
----------

The SRAMs are the kit's ``fakeram_256x128``, which has an abstract layout and a typical timing view only.

- In the GDS each SRAM is the abstract, with pins, supply bars and outline only. The memory's real layout must replace it before tape-out, with its pins and M4 supply bars where the abstract has them, and DRC and LVS must then run again on the merged GDS. Because the kit has no LVS deck, the sign-off LVS traced the metal to the pins of the cells and SRAMs, extracted no device and did not look inside the SRAMs.
- The abstract alone breaks the M4 spacing rule M4.S.2 at 134 places, where a signal pin ends 24 nm short of a supply bar in line with it. The project's check ``sram_abstract_spacing`` found 670 such markers over the die of ``chaco_cgra`` and 804 over that of each six-stage macro, all of them the abstracts' own and none in the block's metal.
- The sign-off DRC samples windows of 10 um. On ``chaco_cgra`` its default draw took 73 of the die's 361 windows and found no marker beyond the rules that stock blocks break. The draws of seeds 2 to 4 and 5 to 12 on its layouts up to release 1.0 (run record 'DRC draws of seeds 5 to 12') found M4.S.2 alone, every marker at the abstracts. On ``chaco_cgra_s6`` the default draw took 89 of 441 windows and found 76 markers of M4.S.2, all of them on the pin edges of the abstracts of stages 2 and 3, and nothing else beyond the stock rules. The rule stands in ``signoff/pending`` for each macro as a fault of the sign-off command, so the derivative's sign-off ends OPEN on that row, and the draws of seeds 2 to 4 found M4.S.2 alone too, every marker the abstracts' own (run record 'Six-stage derivative'). On ``chaco_cgra_s6_1g`` the default draw took 89 of 441 windows and found 80 markers of M4.S.2, on the pin edges of the abstracts of stages 2 and 4, and nothing else beyond the stock rules. The check ``sram_abstract_spacing`` finds every M4.S.2 marker over the grade's die among the abstracts' own, so the pending row was extended to the grade. The grade's draws of seeds 2 to 4 are not reported here.
- Paths to and from an SRAM are timed on the typical view derated by 10% at each corner, so their slacks and the Liberty arcs that include them are estimates. The SRAM power, and with it the total power and the IR drop, are estimates too.
- The kit's simulation model ORs each write into the old row and drives X on its read data without a chip enable. Simulations of the netlist need a model with a plain write, such as the project's model named in each sign-off configuration.

Timing views
------------

The constraints are handed off as ``L_func.sdc`` and ``L_shift.sdc``, where ``L`` is the macro's name, written from the routed block. Each port budget names the register whose clock arrival lies nearest the mean at SS, TT and FF, and the files source nothing. Timed with them and sign-off's parasitics, the block's worst setup and hold slack equal sign-off's within 0.27 ps on ``chaco_cgra_s6`` and within 0.83 ps on ``chaco_cgra_s6_1g``, in both modes at every corner (project check ``handoff_sdc``, limit 1 ps). On ``chaco_cgra`` the check fails, and the miss is listed as open in 'Releases', section 'Release 1.6'. The two agree exactly for setup at SS and within 0.98 ps for hold and in ``shift``, but at TT and FF the hand-off SDC reads the worst functional setup path, which ends at ``axi_arready``, 1.74 ps and 1.37 ps better than sign-off. Sign-off takes the register nearest the mean of each corner in a session of its own, while the hand-off SDC takes one register nearest the mean at all three corners at once.

The Liberty views describe the block in ``func`` only, and ``shift`` is timed at the top with the netlist, the SPEF and the shift constraints. The views' setup and hold arcs include the block's 5% derates and the SRAMs' 10%, but their clock-to-output and combinational arcs are nominal. The SoC must derate the block's delay arcs as it derates its own cells (``set_timing_derate -early 0.95`` and ``-late 1.05`` on cell delays) and must not derate the views' checks. The project check ``handoff_views`` times one instance of each view so, under the block's own port budgets, and compares each port's worst slack with the block's timing on the handed-off SPEF. The table gives the largest difference over SS, TT and FF, and the check's report gives each corner.

.. list-table:: largest difference, view minus block (ps), project check ``handoff_views``
   :header-rows: 1

   * - ports
     - ``chaco_cgra``, setup
     - ``chaco_cgra``, hold
     - ``chaco_cgra_s6``, setup
     - ``chaco_cgra_s6``, hold
     - ``chaco_cgra_s6_1g``, setup
     - ``chaco_cgra_s6_1g``, hold
   * - AXI inputs (213)
     - +2.29
     - -2.79
     - +2.75
     - -3.33
     - +2.54
     - -3.14
   * - AXI outputs (146)
     - +4.33
     - +2.33
     - -3.72
     - +2.81
     - -3.47
     - +2.61
   * - APB inputs (44)
     - -0.18
     - -0.13
     - -0.06
     - -0.09
     - -0.06
     - -0.10
   * - APB outputs (34)
     - -0.37
     - -0.21
     - -0.37
     - -0.25
     - -0.41
     - -0.23
   * - ``done``, ``irq``
     - -3.14
     - +2.20
     - -3.52
     - +2.80
     - -3.20
     - +2.66
   * - ``scan_in`` (8)
     - +2.25
     - -2.82
     - +2.67
     - -3.17
     - +2.49
     - -3.00
   * - ``scan_out`` (8)
     - -3.17
     - +2.34
     - -3.73
     - +2.63
     - -3.24
     - +2.53
   * - ``presetn``
     - +138.5 to +228.9
     - -0.06
     - +140.8 to +233.1
     - -0.09
     - +146.9 to +236.1
     - -0.01 to +0.01
   * - ``rst_n``
     - +170.8 to +290.7
     - untimed
     - +175.1 to +296.2
     - untimed
     - +176.8 to +298.0
     - untimed

The limit of the check is 5 ps for every port but ``rst_n`` and ``presetn``. The bounds on ``rst_n`` and on the paths from ``presetn`` into the ``clk`` domain leave clock latency out. A Liberty check arc counts from the clock pin and holds the insertion up to the register, so no view can carry such a bound, and the views read them better than the block by about the insertion. The block's own timing holds them at SS, with +509.7 ps for ``rst_n`` and +223.4 ps for ``presetn`` on ``chaco_cgra``, +553.3 ps and +209.4 ps on ``chaco_cgra_s6``, and +370.0 ps and +151.7 ps on ``chaco_cgra_s6_1g`` under its bound of 1.000 ns, and the SoC times these two inputs only up to the block's pins.

Every port of every macro lies within the limit at SS, TT and FF. The views are written by the router with the inputs of a gate that share a net timed one by one, as sign-off times them. With the router's default, which takes such inputs as switching together, the grade's views of release 1.2 gave ``axi_rready`` 9.12 ps (SS) and 6.14 ps (TT) less setup slack than the block, through one AO33x2 on its path whose A1 and B1 share a net; the views of release 1.3 read its setup slack 2.40 ps above the block's (run record 'Timing views and mutant survivors'). The spread of about 3 ps at the ``clk`` ports comes from the top's driving cell, which reaches a view's clock pin through the pin's capacitance alone where the block gives it the wire of its root net.

At the top each budget counts from the block's ``clk`` or ``pclk`` pin. An input delay is the budget plus the reference register's clock arrival, and an output delay is the budget less it, with the late arrival for setup and the early one for hold. With the handed-off SPEF these arrivals are:

.. list-table:: reference register arrival, late and early (ps)
   :header-rows: 1

   * - clock, corner
     - ``chaco_cgra``
     - ``chaco_cgra_s6``
     - ``chaco_cgra_s6_1g``
   * - ``clk``, SS
     - 291.1, 243.5
     - 296.5, 248.4
     - 298.2, 248.2
   * - ``pclk``, SS
     - 296.1, 256.6
     - 301.0, 261.1
     - 302.7, 262.6
   * - ``clk``, TT
     - 214.3, 180.5
     - 218.8, 184.5
     - 220.8, 185.5
   * - ``pclk``, TT
     - 216.5, 188.3
     - 219.6, 191.3
     - 221.9, 193.3
   * - ``clk``, FF
     - 170.9, 144.9
     - 175.3, 148.6
     - 176.9, 149.5
   * - ``pclk``, FF
     - 169.8, 148.5
     - 171.8, 150.4
     - 174.4, 152.7

The figures are read from the top constraints that ``handoff_views`` writes.

The handed-off SPEF is the layout's own extraction, with one set of rules for every corner. ``make measure-handoff-spef`` times the routed block under the functional hand-off SDC with that SPEF and with sign-off's extraction of the same layout. Setup read with the hand-off SPEF is slightly pessimistic and hold slightly optimistic:

.. list-table::
   :header-rows: 1

   * - worst slack (ps)
     - ``chaco_cgra``, sign-off / hand-off
     - ``chaco_cgra_s6``, sign-off / hand-off
     - ``chaco_cgra_s6_1g``, sign-off / hand-off
   * - setup, SS
     - +75.39 / +67.63
     - +90.55 / +83.77
     - +31.93 / +25.48
   * - hold, SS
     - +28.89 / +30.75
     - +29.82 / +31.02
     - +27.31 / +28.59
   * - setup, FF
     - +415.91 / +412.74
     - +416.00 / +414.94
     - +300.13 / +296.58
   * - hold, FF
     - +10.58 / +12.02
     - +9.36 / +12.01
     - +10.52 / +11.86

All three columns are sign-off's figures of release 1.6 against the block's timing on the handed-off SPEF that each macro's check ``handoff_views`` wrote, the results that ``make measure-handoff-spef`` compares (commits de6e1b3, 6cb5b35 and 27f6c21, run record 'Release 1.6'). The target itself was not run in release 1.6.

Power revision in place of the six-stage block
----------------------------------------------

An SoC fits ``chaco_cgra_s6_lp`` in the place of ``chaco_cgra_s6`` with no other change. The project's drop-in check holds the revision's LEF pins and M9 supply pins to those of ``chaco_cgra_s6`` shape for shape, and its outline and the six SRAMs' places and orientations to the same. The SoC balances ``clk`` against the block's insertion delay without adding delay at the top, so the revision's smaller clock roots are paid back at its clock ports, and the check holds the mean register arrival and each clock's reference register of the port budgets, late and early, to within 10 ps of those of ``chaco_cgra_s6`` at SS and FF, and each rail's static drop to at most the drop that release 1.1 recorded for ``chaco_cgra_s6`` (0.72% on ``VSS``, 1.00% on ``VDD``). The SoC's share of the 2% drop budget that it reserved for ``chaco_cgra_s6`` still holds, because the revision drops less on each rail.

.. list-table::
   :header-rows: 1

   * - figure
     - ``chaco_cgra_s6``
     - ``chaco_cgra_s6_lp``
   * - power on the workload at TT (estimate)
     - 64.35 mW (64.74 mW as release 1.1 recorded it)
     - 55.81 mW
   * - of which the block's own cells, the clock network, the SRAMs
     - 28.35 mW, 12.7 mW, 36.0 mW
     - 19.89 mW, 6.24 mW, 35.9 mW
   * - static IR drop, ``VSS``
     - 0.55% (3.84 mV), at the SRAM of stage 5
     - 0.54% (3.79 mV), at the SRAM of stage 5
   * - static IR drop, ``VDD``
     - 1.00% (6.98 mV), at the SRAM of stage 4
     - 0.98% (6.89 mV), at the SRAM of stage 4
   * - mean arrival at the ``clk`` port registers, SS, TT, FF (sign-off ``clocks``)
     - 275.6, 204.5, 164.7 ps
     - 272.1, 202.2, 163.0 ps
   * - mean arrival at the ``pclk`` port registers, SS, TT, FF (sign-off ``clocks``)
     - 280.5, 205.0, 160.8 ps
     - 272.5, 198.9, 155.8 ps
   * - mean register arrival, late and early, SS (drop-in check)
     - 282.2, 261.5 ps
     - 280.7, 262.8 ps
   * - mean register arrival, late and early, FF (drop-in check)
     - 166.9, 156.6 ps
     - 166.7, 157.7 ps
   * - ``clk`` reference register, late and early, SS and FF (drop-in check)
     - 282.3, 261.4 ps; 167.1, 156.5 ps
     - 281.6, 261.9 ps; 167.3, 157.2 ps
   * - ``pclk`` reference register, late and early, SS and FF (drop-in check)
     - 286.7, 274.9 ps; 163.7, 158.3 ps
     - 279.3, 267.1 ps; 158.6, 153.4 ps
   * - insertion of all ``clk`` sinks and skew, SS
     - 246.8 to 296.0 ps, 49.2 ps
     - 244.3 to 298.0 ps, 53.6 ps
   * - insertion of all ``clk`` sinks and skew, FF
     - 147.9 to 175.6 ps, 27.7 ps
     - 147.3 to 184.6 ps, 37.4 ps

The power is sign-off's ``power`` check at TT with the activity of the sustained convolution, an estimate as for the other macros. The drop-in check's arrivals come from the project's clock insertion check on both routed layouts, with the flow's extraction and no derate, and the sign-off means from the sign-off ``clocks`` check; the latter differ from the former in their derates. The figures of both macros come from their layouts of release 1.6 at commit 6cb5b35 (run record 'Release 1.6'), the revision's being the base with spare cells of section 'Metal-only revision of the power revision'.

Metal-only revision of the power revision
-----------------------------------------

After release 1.4 the power revision is laid out again with spare cells, as the base of a metal-only ECO. The base is release 1.4's RTL of ``chaco_cgra_s6_lp`` with the register bridge mended as in every macro of release 1.6, through its flow with a spare cell step after global placement. Its function is that of release 1.4 but for the bridge's behaviour at resets ('Releases', section 'Release 1.6'). ``chaco_cgra_s6_lp_eco1`` is made from the base by changing wires and vias alone, with the same cells in the same places. Its top module, GDS top cell and LEF cell stay ``chaco_cgra_s6_lp``, and its LEF, outline, pins and place are those of the base, so an SoC takes it into the place of ``chaco_cgra_s6_lp`` with no change to its netlist.

.. list-table::
   :header-rows: 1

   * - 
     - ``chaco_cgra_s6_lp``, the base
     - ``chaco_cgra_s6_lp_eco1``
   * - top module, GDS top cell, LEF cell
     - ``chaco_cgra_s6_lp``
     - ``chaco_cgra_s6_lp``
   * - operation 11
     - reserved, result zero
     - ``RELU``, ``A`` when ``A[31]`` is 0, else +0
   * - ``INFO[11:8]``, ``REVISION``
     - 0
     - 1

Nothing else changes at any port, and operations 12 to 15 stay reserved ('Interface', section 'Operations'). On the released macros a ReLU after a convolution takes three operations in three stages (an arithmetic shift by 31, an XOR with an immediate of all ones, and an AND), and software must keep that form wherever ``REVISION`` reads 0, because operation 11 gives zero there.

Only the base and ``chaco_cgra_s6_lp_eco1`` carry spare cells. ``chaco_cgra``, ``chaco_cgra_s6`` and ``chaco_cgra_s6_1g`` have none, so a change to their function needs every mask again. The base holds 1,804 spare cells in two sets:

- a cluster of 20 every 20 um over the core outside the SRAMs, 74 clusters and 1,480 cells, with every register within 14.9 um of one
- a group of 54 beside the x1 and x2 registers of each stage's execution unit, 324 cells, because a change lands most often in the datapath and its decode

.. list-table::
   :header-rows: 1

   * - cell
     - in a cluster
     - in a group
   * - ``INVx1``
     - 3
     - 6
   * - ``BUFx2``
     - 2
     - 6
   * - ``HB1xp67`` (hold delay)
     - 3
     - 6
   * - ``NAND2x1``
     - 3
     - 6
   * - ``NOR2x1``
     - 3
     - 6
   * - ``AO21x1``
     - 2
     - 6
   * - ``OA21x2``
     - 2
     - 6
   * - ``XOR2x1``
     - 1
     - 6
   * - ``AO22x1``
     - 1
     - 6

The kit has no two-input multiplexer cell, so an ``AO22`` with an inverter stands in for one. Every spare has its inputs tied low through 356 ``TIELO`` cells and its outputs open, and is ``dont_touch``. No spare is a flop, so none is on a clock, the clock tree or a scan chain.

The base draws 55.81 mW on the workload, with 0.98% of drop on ``VDD`` and 0.54% on ``VSS``, and meets setup at SS with +74.6 ps and hold at FF with +8.9 ps, the 8 ps for flat timing included. Its mean ``clk`` arrivals at the registers lie within 1.5 ps of ``chaco_cgra_s6``'s at SS and FF and its ``pclk`` reference register 4.9 to 7.8 ps earlier, within the 10 ps of the drop-in check (run record 'Release 1.6'). The ECO draws 55.81 mW on the workload, with 0.98% of drop on ``VDD`` and 0.54% on ``VSS``, and meets setup at SS with +74.5 ps and hold at FF with +8.9 ps. The ECO keeps the base's cells, places, clock tree and every shape on V4 and M5 to M9; its patch takes 16 spares, one of them a buffer for the 44 loads of stage 5's patch, and is routed on M2 to M4. Its clock arrivals are the base's, and its drop-in check reads the base's figures (run record 'Release 1.6').

The routed ECO (left, ``make LEVEL=chaco_cgra_s6_lp_eco1 doc/chaco_cgra_s6_lp_eco1_layout.png``) and its spares (right, ``make LEVEL=chaco_cgra_s6_lp_eco1 spare-picture``; grid clusters blue, execution unit groups green, the 16 used ringed in red, ties yellow), drawn from the layouts of release 1.6:

.. list-table::

   * - .. image:: chaco_cgra_s6_lp_eco1_layout.png
          :width: 300
          :alt: routed metal-only revision, the floorplan of the six-stage block
     - .. image:: chaco_cgra_s6_lp_eco1_spares.png
          :width: 300
          :alt: spare cells of the base on its placement, the ones that the ECO uses ringed

Release 1.4's layout of the revision, without spare cells, stays buildable from its commit 5914ed5: a clone of that commit rebuilt its GDS and DEF with the checksums of release 1.4 (run record 'Spare cells and a metal-only ECO of the power revision'). The figures in section 'Power revision in place of the six-stage block' are those of the base.

Hand-off set
------------

``make handoff`` collects the views of one macro in ``build/L/handoff``. ``make handoff`` fills ``build/chaco_cgra/handoff``, ``make LEVEL=chaco_cgra_s6 handoff`` fills ``build/chaco_cgra_s6/handoff``, and so on for ``chaco_cgra_s6_1g``, ``chaco_cgra_s6_lp`` and ``chaco_cgra_s6_lp_eco1``, whose files are named by its cell ``chaco_cgra_s6_lp``. A manifest gives each file's sha256, the commit that built it and the last line of each report. The target takes the reports that ``make signoff`` left and runs a check again only for a missing or outdated report. A report that does not end in ``PASS`` stops the hand-off unless ``signoff/pending`` lists its check. The GDS is written without time stamps, so a rebuild of the same commit gives the same checksums.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - use at the SoC
   * - ``L.gds``
     - the routed block, merged with the cell layouts and the SRAM abstracts, top cell ``L``
     - layout merge, after the SRAM abstracts are replaced
   * - ``L.lef``
     - outline, pins, M9 supply pins and the M1 to M9 obstruction
     - floorplan, pin access, power grid and routing
   * - ``L_slow.lib``, ``L_typical.lib``, ``L_fast.lib``
     - the block's timing at the ports at SS, TT and FF, libraries ``L_slow``, ``L_typical`` and ``L_fast``
     - top-level timing with the block as a black box
   * - ``L.v``
     - final netlist, one flat module ``L`` with the scan chains, clock tree and lockup latches
     - flat timing, LVS, equivalence and gate-level simulation
   * - ``L.spef``
     - parasitics of the routed block, one set of extraction rules for all corners
     - flat timing with the final netlist
   * - ``L_func.sdc``, ``L_shift.sdc``
     - the block's constraints as the timer wrote them, with all values resolved, sourcing no other file
     - block timing with the netlist and SPEF, and the reference for the SoC's constraints
   * - ``operand_network.rpt``
     - worst slack and longest routed net of the operand network apart from the rest of the block
     - the network's figures, given below
   * - ``clock_insertion_ss.rpt``, ``clock_insertion_ff.rpt``
     - the insertion range and skew per corner as in 'Clocks and resets'
     - clock balancing
   * - ``MANIFEST``
     - each file's sha256, the commit that built it and the verdict of each report
     - checking that a file is the one that was signed off

Each Liberty view is written in a session that has only its corner loaded, because a session with several corners gives each view the slow clock-to-output and hides hold misses at the top. The views are written from the functional hand-off SDC and leave the input drivers to the level above, and the router writes them with the inputs of a gate that share a net timed one by one, as sign-off does.

The project's constraints place each port delay at the mean clock arrival through a procedure of the sign-off command. The written SDC holds the result of that procedure, a ``-reference_pin`` at the register clock pin nearest the mean. It can therefore be read without the project's files or the sign-off command.

The operand network report gives the network's figures apart from the rest of the block, as the requirements ask:

.. list-table:: operand network against the rest of the block, setup at SS, project check ``operand_network``
   :header-rows: 1

   * - 
     - ``chaco_cgra``
     - ``chaco_cgra_s6``
     - ``chaco_cgra_s6_1g``
   * - operand network, worst slack, longest routed net
     - +482.0 ps, 183.4 um
     - +482.4 ps, 147.8 um
     - +355.2 ps, 158.8 um
   * - rest of the block
     - +62.0 ps, 252.8 um
     - +79.9 ps, 296.7 um
     - +25.4 ps, 234.7 um
   * - source bits into operand bits
     - 320 into 480
     - 384 into 576
     - 384 into 576
