Design review
=============

The plan was reviewed against the requirements before design work began, by working concrete cases through it, and the revised plan was reviewed again in the same way. DR-1 to DR-13 come from the first review and DR-14 to DR-18 from the review of the revised plan. DR-24 to DR-26 come from the review of the plan for the six-stage derivative ``chaco_cgra_s6``, DR-27 to DR-31 from the review of the plan for its speed grade ``chaco_cgra_s6_1g``, DR-32 to DR-34 from the review of the plan for its power revision ``chaco_cgra_s6_lp``, and DR-35 to DR-39 from the review of the plan for the power revision's spare cells and its metal-only revision ``chaco_cgra_s6_lp_eco1``. Every fix stands in 'Specification', 'Interface' or 'Convolution mapping'. Bench runs are named as in 'Verification'.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - high
     - With one load slot per rotation for the whole array, a mapping that reloads data and weights for each stage pair needs 468 beats in a 288-rotation nest at four input channels, so it cannot exceed 86% of the FMA rate.
     - A nest's loads must fit into its rotations at one beat per rotation. The reference mapping keeps the input tile resident and reloads only one weight stage, which feeds every unit.
     - run ``workload`` (``conv_efficiency_pct`` of at least 95, load beats per nest printed), derivation in 'Mapping'
   * - DR-2
     - high
     - A start that the host can write only after ``done`` costs 35 to 70 cycles of APB turnaround, more than 5% of a 1,188-cycle nest.
     - A start written while a nest runs is held, one deep, and taken when the nest ends. A second one is refused with ``apb_pslverr`` and a sticky bit.
     - run ``workload`` (held start for every nest after the first), run ``shadows`` (refused start)
   * - DR-3
     - high
     - ``rst_n`` alone in mid-handshake makes the ``clk`` half of the register bridge replay the last access or start a nest, ``presetn`` alone makes it invent an access to address 0, and ``apb_pready`` hangs while ``rst_n`` is held.
     - Both halves of the bridge are held in reset while either reset is asserted. While the ``clk`` side is in reset, APB completes at once with ``apb_pslverr``.
     - runs ``reset_clk`` and ``reset_pclk``, each with a reset in mid-access and an access in the first cycle after it ends
   * - DR-4
     - high
     - A start taken while stage 0 drains at one beat per cycle moves an accepted drain beat into thread 0's first slot R, and one of the two gets the other's row.
     - One arbiter per SRAM changes to the slot schedule at a rotation boundary when a start is taken, and accepted beats wait for their slots.
     - run ``start_in_burst`` (every beat and every thread result checked)
   * - DR-5
     - medium
     - Writing a base or a start during a nest changes the running nest, because the address generator's fields were not shadowed.
     - Every field that a nest reads has a shadow copy.
     - run ``shadows`` (every shadow of the next nest written during the current one, both nests checked)
   * - DR-6
     - medium
     - ``axi_wready`` from a flop with synchronous reset, like the other handshake outputs and ``apb_pready``, is still 1 on the edge where ``rst_n`` takes effect, so the master retires a beat that the slave drops.
     - Every handshake output is gated by its domain's asynchronously asserted reset. A burst in flight at reset is lost.
     - runs ``reset_clk`` and ``reset_pclk`` (resets falling between clock edges in mid-burst and mid-access, no handshake completed after the pin falls)
   * - DR-7
     - medium
     - A read-modify-write row read again one to three rotations later returns the value from before the pending write-back, and updates are lost.
     - A row is read again no sooner than four rotations after its write-back. A closer read returns the old value, and a distance of one uses the accumulate loop.
     - run ``review`` (distances 3 and 4, checked against the model, which flags the closer one)
   * - DR-8
     - medium
     - Writing back to the second base with different thread modes overwrites the other lanes of the target row with lanes of the row read in slot R.
     - Per-lane write-back applies only to read-modify-write. Writing to the second base writes the whole row.
     - run ``review`` (mixed thread modes with both targets)
   * - DR-9
     - medium
     - An outline sized from the area after repair gives 42 to 43% starting utilization, and the first U with the north pair between the side columns needs 205 um of width.
     - Utilization counts the scan netlist's cells and the SRAMs. The arrangement is redesigned (DR-14).
     - floorplan check (utilization, aspect, macro positions and orientations, pin sides)
   * - DR-10
     - medium
     - With seven stages the six-place arrangement holds no seventh SRAM at 46%.
     - The floorplan is laid out for the stage count that synthesis selects (five). The flow has arrangements for five and six SRAMs and stops with an error on any other count.
     - floorplan check at five stages, and the floorplan's stop on any other count
   * - DR-11
     - low
     - A stage ``k`` hops downstream sees an upstream memory read word ``2k`` rotations ahead of the upstream result, and a stale word once that nest has ended.
     - None needed in hardware. The skew is stated in the specification and mappings allow for it.
     - run ``review`` (a two-stage chain, checked against the model)
   * - DR-12
     - low
     - A load and a drain to one stage while idle would need two SRAM accesses in one cycle.
     - Each memory takes one access per cycle while idle, and a load and a drain to the same stage alternate.
     - run ``axi_rate`` (simultaneous load and drain to one stage and to two stages)
   * - DR-13
     - low
     - The kit's SRAM model ORs each write into the old row and drives X without a chip enable, so a reloaded row reads back wrong.
     - Every simulation uses the project's own model of the macro, named in the sign-off configuration.
     - run ``review`` (a row written twice with different data)
   * - DR-14
     - high
     - Two SRAMs turned by 90 degrees cannot be made in a process with one gate direction.
     - Every SRAM stands upright (R0, MX, MY or R180). Two SRAMs stand in a column on each side edge and the rest at the middle of the north edge (stage 2 of five, stages 2 and 3 of six).
     - floorplan check (orientations), DRC at sign-off
   * - DR-15
     - high
     - A ``rst_n`` pulse of two ``clk`` periods while the ``pclk`` half has a start request raised lets the bridge perform an APB write after the reset.
     - Each half of the bridge stays in reset until the other half confirms, through a synchronizer, that it has been reset and is idle.
     - runs ``reset_clk`` and ``reset_pclk`` (reset pulses shorter than one period of the other clock)
   * - DR-16
     - medium
     - With a held start, ``done`` is high for one cycle between nests, so a host that polls it misses nests.
     - ``IRQ.NEST_DONE`` is sticky and cleared by writing 1, and drives the level output ``irq``. ``STATUS.NESTS`` counts completed nests, and the level of ``done`` is defined.
     - run ``irq``
   * - DR-17
     - high
     - A reset of one domain, taken asynchronously into the domain that keeps running, disturbs flops of that domain at an arbitrary point in its cycle.
     - The foreign reset is captured by a flop with asynchronous assertion followed by two ordinary flops of the receiving clock, and stretched.
     - runs ``reset_clk`` and ``reset_pclk``, crossing check at sign-off
   * - DR-18
     - high
     - A stage clock gate that is closed during reset leaves the synchronously reset flops behind it with their old values.
     - Every stage clock gate is forced open while ``rst`` is asserted and for two cycles after.
     - run ``reset_clk`` (reset in mid-nest, and a reset while every stage is idle with its gate closed and nonzero words held)

Review of the five-stage change
-------------------------------

The move from six stages to five and from a U with turned SRAMs to upright ones was reviewed in the same way, from the requirements and the plan alone.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - DR-19
     - medium
     - Trial synthesis estimates -112 ps on the path from X4 to X5 inside the accumulate loop, and the loop may not take a fifth register.
     - None in the RTL. The estimate uses ideal clocks and fan-out wires before repair; the routed block meets setup at SS with 90.5 ps to spare in the sign-off run.
     - setup slack at sign-off, runs table
   * - DR-20
     - medium
     - The requirements name six stages, six SRAMs and 5.1 GFMA/s. Five stages give 4.25 GFMA/s peak and 4.22 GFMA/s on the workload.
     - None: the requirements accept four to seven stages with throughput scaling with the count, and five stages come nearest the estimated cell count. The departure is stated in the specification and in the README's table of targets.
     - run ``workload``, README
   * - DR-21
     - low
     - The stage 2 SRAM reaches 8.3 um past the middle of the core, so the operand network's registers are placed around its lower end, not in one open region.
     - The specification describes the network region as it is placed. The network's slack and longest routed net are reported apart.
     - operand network report
   * - DR-22
     - low
     - The efficiency window starts at the first start, so the tile load (793 beats) is left out. With the tile load counted, eight output channels per tile give 94.52%.
     - The figure counts from the tile's first load beat to the last drain beat of its last output channel, so every tile load is in it. The host writes the first nest's configuration before the tile load, and the twelve channels of the workload give 96.07%. Nine channels per tile is the least count that meets the target (95.03%, against 94.52% for eight), derived in 'Convolution mapping'.
     - run ``workload``, and the same run on generated command files of eight and nine channels
   * - DR-23
     - low
     - The floorplan's least core height leaves out the halo under the lower SRAM of a side column, so a netlist 1% smaller would pass the rule with short rows under the columns.
     - The height rule counts both SRAMs, their gap, the halo and the row band.
     - floorplan check
   * - DR-24
     - high
     - The derivative's locked limits hold a goal of at least 5.70 on ``bench_conv_fma_per_cycle`` (95% of six FMAs per cycle), but the workload run prints no such figure, so the derivative could never pass its goals.
     - The workload run of both macros also prints ``FIGURE conv_fma_per_cycle``, the useful FMAs over the cycles of the efficiency's window. The five-stage record keeps its figures and gains this one.
     - run ``workload`` on both macros, the derivative's sign-off ``goals``, the ``record`` check of both macros
   * - DR-25
     - high
     - Much of the project outside the RTL parameter is fixed at five stages: the testbench's stage count, the command files, the scan shift and four-state benches, and the make defaults of the own checks, which would read the five-stage block's reports for the derivative. A parameter given only to synthesis leaves the sign-off checks reading five stages.
     - A port-for-port top ``chaco_cgra_s6`` fixes ``STAGE_COUNT`` at 6 and is the derivative's design top. Its testbench top takes its stage count and case folder from its design description, its command files are generated for six stages, and every make default and own check derives its paths from the level name (``LEVEL``). Instance patterns allow for the wrapper instance ``u_core``.
     - the twelve runs, coverage and mutants of ``chaco_cgra_s6``; the five-stage sign-off with its record check passing; the own checks of each level reading only that level's build folder
   * - DR-26
     - medium
     - At six stages the tile load gains a zero row and the last drain a sixth burst, so the efficiency window's fixed overhead grows and nine output channels per tile fall below 95%, although the mapping stated that nine are enough for any stage count.
     - The mapping derives the overhead for each stage count and states the least channel count per tile for each macro: nine for ``chaco_cgra`` and ten for ``chaco_cgra_s6``.
     - run ``workload`` of each macro on generated command files at its least channel count and one fewer, figures in 'Convolution mapping'
   * - DR-27
     - high
     - The locked testbench top ``chaco_cgra_s6_tb`` instantiates ``chaco_cgra_s6``. A grade description that carried ``rtl/chaco_cgra_s6.sv`` so that this top builds would have the bench, coverage and mutants judge the released logic and pass, while gatesim finds no ``chaco_cgra_s6`` in the grade's netlist.
     - The grade has a testbench top of its own, ``tb/chaco_cgra_s6_1g_tb.sv``, which is the six-stage top with only the module names changed and includes the locked bench body. The grade's description lists the grade's top and execution unit and no released top.
     - the grade's bench, coverage, mutants and gatesim on its own top; the two tops' difference in run record 'Speed grade'
   * - DR-28
     - high
     - A parameter or generate block added to ``chaco_cgra``, ``cgra_array``, ``stage`` or ``exec_unit`` to choose the grade's logic renames released registers (``u_exec.x5_lead_zeros`` under a generate scope), so both released netlists, DEFs and GDS files change at the next release run.
     - Released RTL files stay as they are. The grade's description lists ``rtl/chaco_cgra_s6_1g/exec_unit.sv``, with the module name and ports of the released unit. Flow settings that only the grade needs are keyed by level.
     - DEF and GDS checksums of ``chaco_cgra`` and ``chaco_cgra_s6`` against release 1.1 in the release run
   * - DR-29
     - medium
     - An outline fixed at the grade's first floorplan while its RTL still changes leaves a later netlist with 5% more cell area at 47.3% in a core sized for 46%, and a locked die area cannot follow.
     - Trial layouts ran on the outline that the starting utilization gives each trial netlist. The RTL was frozen at dabef98, once a placed trial met 1.000 ns at SS, and only then was the outline fixed from that scan netlist.
     - the floorplan check's starting utilization on the frozen netlist; the sign-off ``goals`` check on ``die_area_um2``
   * - DR-30
     - medium
     - At 1.0 GHz the block's power rises about 1.18 times and its IR drop from 1.00% to about 1.17%. Integration notes that give the SoC one remainder for both six-stage macros would let an SoC that swaps in the grade reach about 2.17%.
     - The block keeps the requirements' 2% a rail, and 'Integration' states each macro's own drop and the SoC's remaining share for that macro.
     - the grade's sign-off ``ir``; the grade's column in 'Integration'
   * - DR-31
     - medium
     - Nothing shows that the grade behaves as ``chaco_cgra_s6`` at its ports in every cycle. The locked bench waits on handshakes and does not bound every latency, so an ``rvalid`` or ``bvalid`` a cycle late still passes, and a proof register by register does not apply where logic crosses a register.
     - A check of the project's own runs every bench run on both macros at the same period, records every port in every cycle and compares the records. It fails on a grade with one cycle of added latency at a port. The grade keeps every register of the released unit in place, and the changed unit is proved equivalent to the released one.
     - ``make LEVEL=chaco_cgra_s6_1g check-port-record`` over the twelve runs and its planted fault; ``make LEVEL=chaco_cgra_s6_1g equiv-units``
   * - DR-32
     - high
     - The clock steps of the first plan for the power revision save about 4 mW at most, because the internal power of every clock buffer is 6.30 mW and most of the clock nets' switching charges clock gate and flop pins that stay whatever drives them. The plan missed 2,001 registers with synchronous reset and enable that synthesis never gated (1,392 configuration shadows, 1.48 mW, clocked in every cycle though written only over APB) and 486 inferred gates behind the stage gates that pass 99% of their edges (0.89 mW), so it reached about 60 mW, not 58.0.
     - A budget for each step from sign-off's instance power by part. The configuration shadows take their clock through a gate whose enable holds the reset, so the gate is open in reset. The exec unit's pipeline registers get no gate of their own in synthesis.
     - sign-off ``power`` of each step, by part against release 1.1's, in run record 'Power revision'; the register clock gate check and its planted fault
   * - DR-33
     - medium
     - The drop-in claim covered only LEF pins and supply pins. The SoC balances ``clk`` against the block's insertion delay without adding delay at the top, and the smaller roots of the gated clock nets shorten it. Moving a stage's logic beside its SRAM also moves current to where release 1.1's worst drops lie.
     - Every tree's root is sized for its load, and buffers at the clock ports give back the delay to the released trees' mean arrival. A check of the project's own holds the revision to ``chaco_cgra_s6``: pins and supply pins shape for shape, outline and SRAM places, the mean and reference register arrivals within 10 ps at SS and FF, and each rail's IR drop no higher. ``ir_drop_pct`` is at most 1.00 in the locked limits.
     - ``make LEVEL=chaco_cgra_s6_lp check-dropin`` and ``check-dropin-bad``; sign-off ``ir`` and the goal
   * - DR-34
     - medium
     - Judging a step at placement or after the clock tree misses what it does to wires: sign-off extracts the routed wires, and a placed layout has none of the clock buffers.
     - Each step is judged by sign-off's power on a routed layout against release 1.1's routed instance table, part by part.
     - the tables of run record 'Power revision'
   * - DR-35
     - high
     - The testbench checks ``INFO`` exactly right after reset in every run, and the six-stage ``ops`` run gives stage 4 thread 0 operation 11 on random integers and expects zero. On ``chaco_cgra_s6_lp_eco1`` every run would fail on ``INFO`` and ``ops`` on ``RELU``, while a change to the shared testbench, model or command files would break the released macros and the base.
     - The released macros and the base run the testbench, model and command files as they stand. The ECO's test change is a patch that make applies to a copy. It expects ``REVISION`` 1 and ``RELU`` where ``ops`` expected zero, and adds the run ``relu`` on every stage and thread (integers and FP32 of both signs, -0, infinities and NaNs of both signs).
     - the testbench and gate simulation of every macro and of ``chaco_cgra_s6_lp_eco1``, run ``relu`` included
   * - DR-36
     - high
     - The ECO's port record was to compare only the runs that neither issue operation 11 nor read ``INFO``. Every run reads ``INFO``, so nothing would be compared and the planted faults (``axi_bvalid`` a ``clk`` cycle late, ``apb_pready`` a ``pclk`` cycle late) would pass. A new run would also break the check's rule that both sides ran the same runs.
     - Every run but ``ops`` and ``relu`` is compared with ``chaco_cgra_s6`` in every cycle, with ``apb_prdata[11:8]`` left out only in the cycles that return ``INFO``. The planted faults still fail.
     - the port record check of ``chaco_cgra_s6_lp_eco1`` and its two bad inputs
   * - DR-37
     - high
     - In an ECO the router also moves neighbouring nets and clock trunks, whatever their wire type, and lowering the top layer on a routed database stops at the old guides. The clocks run on M4 to M7, and hold at FF in release 1.4 keeps only 1.7 ps over the 8 ps for flat timing, so an ordinary incremental route would change M5 to M7 and the clock wires and could move the clock arrivals and hold.
     - Only the patch nets are routed, on M1 to M4, with every other net held as fixed wiring, and the result is spliced back into the base's routing. The sign-off ``frozen`` check starts from the base, lists the held layers and keeps the clock tree. Clock arrivals and hold are read again after the ECO.
     - sign-off ``frozen`` (base layers, pins, outline, clock tree, held layers) and ``slack`` of ``chaco_cgra_s6_lp_eco1``; the drop-in check
   * - DR-38
     - high
     - A plain grid of about 2% of the cells gives one or two AND-OR spares a cluster and only a handful within reach of one stage's ``x2_int`` registers, while a gate on each of their 32 inputs needs 192 such spares over six stages, with stages 1 to 3 competing in the south-west quarter. Distant spares would lengthen paths into ``x2_int``, among the tight paths of release 1.1.
     - The patch's smallest form was found in the base netlist first. In each stage the execution unit's shared ``PASS`` select is replaced by its OR with operation 11 and not ``A[31]``, two spares a stage (an OA21 and an AO21), and bit 8 of the read data register, which returns ``INFO``, takes one spare over nets of the base (an OA21 on the frozen base), 13 spares in all (run record 'Spare cells and a metal-only ECO of the power revision'). Beside the grid of 74 clusters of 20, each stage has a group of 54 spares next to its execution unit's x1 and x2 registers, six of each of the nine types, hold delay cells included.
     - the ECO's record of the patch (spares used by type and distance) and setup at SS on the patched paths
   * - DR-39
     - high
     - One level for both base and ECO breaks the build. The top, configuration, build folder and design description follow ``LEVEL``, the unit proofs take every RTL file of the level, and synthesis of the patched RTL would rebuild the base from it too and overwrite the ECO's own start.
     - The base keeps the level ``chaco_cgra_s6_lp`` and its RTL and scripts as they stand once frozen. The ECO has a configuration of its own, ``chaco_cgra_s6_lp_eco1``, with its own build and sign-off folders and list of synthesis files, and the base's database as its ``frozen`` start. Its top module is kept apart from the level name, and its RTL and test change are patches applied to a copy.
     - ``make LEVEL=chaco_cgra_s6_lp signoff`` and ``make LEVEL=chaco_cgra_s6_lp_eco1 signoff`` in one clean clone
