Releases
========

Release 1.6
-----------

Release 1.6 mends two faults of the register bridge that every macro shares, and lays every macro out again on the mended RTL. A short ``rst_n`` pulse during a bring-up of the bridge no longer locks the APB port, and an APB access cut by ``rst_n`` ends with ``apb_pslverr`` or with the value read before the fall, never OKAY with a cleared word ('Interface', section 'Resets'). The ECO of the power revision is made again on its new base by the same scripts. Every macro's LEF is that of release 1.5, byte for byte, and the SRAM places and register map are unchanged. Its release run, ``make signoff`` and ``make handoff`` of the five configurations on clean clones, is recorded in run record 'Release 1.6'.

Changes since release 1.5:

- The ``clk`` half of the register bridge answers every rise of ``hold`` and leaves up, and its result word is loaded only where ``ack`` rises and cleared by no reset. The reasons of the qualified crossings state this in every configuration.
- The testbench's reset runs hold two resets close together in every order (441 cases) and an ``rst_n`` pulse swept across whole accesses (138 cases), which fail on the RTL of release 1.5.
- 'Interface', 'Specification' and 'Integration' give the least reset pulse (0.1 ns), the outcome of an access cut by ``rst_n``, the rate of single-beat write bursts, the end of a nest (exactly 4 R + 15 cycles after its start is taken), the order of the AXI channels and the other items of the documents' review.
- The power revision's clock port delays aim at the new arrivals of ``chaco_cgra_s6``, whose tree arrives 28.5 ps earlier at the clock tree stage than in release 1.1's layout, so that the drop-in check holds.
- ``chaco_cgra`` keeps its released outline as a fixed setting, where its grown cell area would have widened it.
- A port whose buffer a repair took out gets one again (``rst_n`` on ``chaco_cgra``).
- The ECO's patch finder tries three nets of the base by two gates and keeps a function of base nets only if it also holds on a second draw of vectors, and a patch with more than 40 loads drives them through a spare buffer. The ECO takes 16 spares, where the frozen base of release 1.5 took 13, one of them a buffer that drives the 44 loads of stage 5's patch.
- The bad input of ``sram_abstract_spacing`` is planted at a wire end that no other M4 closes in on.

Release 1.5's layouts, the power revision's frozen base of 90eea64 and its ECO included, are built from commit 8ec7641 and stay buildable there.

Pending in 1.6: the tool row for M4.S.2 on each six-stage macro, the base and the ECO included.

Open in 1.6: on ``chaco_cgra`` the own check ``handoff_sdc`` fails. The hand-off SDC reads the worst setup path (to ``axi_arready``) 1.74 ps easier than sign-off at TT and 1.37 ps at FF, over the check's 1 ps, because it takes one reference register for the port budgets at all corners, where sign-off takes one for each corner. At SS it agrees exactly. ``make signoff`` of ``chaco_cgra`` exits 2 on this check alone. The miss stands in ``signoff/pending`` as ``chaco_cgra/handoff_sdc``.

Caveats of 1.6, beside those of the earlier releases below:

- The new layouts change the clock arrivals at every macro's pins ('Integration'), so an SoC balances its clocks again.
- The bring-up of the bridge relies on the ratio of the clocks: the first ``confirm`` that the ``pclk`` half reads after its last reset is sampled after the ``clk`` half has left both of its resets, 9.5 ns or more after a ``presetn`` release against at most six ``clk`` cycles. With a far slower ``clk`` that would not hold.
- The power revision's ``scan_mode`` meets a NOR2 beside its port buffer, which sign-off's port check passes.
- The release ran in three clones, on five commits, whose build files differ only as the release record lists.

Release 1.5
-----------

Release 1.5 adds the metal-only revision ``chaco_cgra_s6_lp_eco1`` and lays the power revision ``chaco_cgra_s6_lp`` out again with spare cells as its base. ``chaco_cgra``, ``chaco_cgra_s6`` and the grade do not change: their DEF and GDS are those of release 1.4, byte for byte. It is commit 8ec7641; the build files of ``chaco_cgra``, ``chaco_cgra_s6`` and the grade there equal those of 90eea64, where their release runs ran, and the commits after it hold records, notes, pictures and a wiring report script. Its release run, ``make signoff`` and ``make handoff`` of the five configurations on clean clones, is recorded in run record 'Release 1.5'.

The base keeps release 1.4's RTL of the revision and its cell name, outline, pins and SRAM places, and holds 1,804 spare cells (74 grid clusters of 20 over the core and a group of 54 beside each execution unit, every register within 15 um of a grid cluster) with 356 tie cells. The ECO is made on that base in metal alone: operation 11 becomes ``RELU`` and ``INFO[11:8]`` reads ``REVISION`` 1, with 13 spares and wiring on M2 to M4, no cell added, removed, moved or resized, and V4 and M5 to M9 held. The SoC takes it into the same place with the same LEF and no netlist change ('Integration', section 'Metal-only revision of the power revision').

Changes since release 1.4:

- Spare cells on the power revision after global placement (``flow/spares.tcl``), each ``dont_touch`` with its inputs tied; the tree's buffer sweep leaves ``dont_touch`` cells, the tree's buffers move out of the first strap pitch beside each SRAM, where a leaf buffer at a rail end had raised the ``VSS`` drop to 0.79%, and the ``clk`` port delay aims 11.5 ps lower to keep the drop-in check's clock arrivals.
- The ECO's flow: the patched RTL and bench as patches in ``eco/`` applied to a copy, the patch found on the base's netlist and mapped onto the spare types (``scripts/eco_patch.py``), routed with every other net held as special wiring and spliced into the base's DEF (``scripts/eco_route.py``), and its own sign-off configuration with a ``[frozen]`` table.
- Own checks: ``spares`` (count, type and reach of the spare cells), ``patched_paths`` (setup and hold on the patched registers before and after the ECO) and ``patch_netlist`` (the patched layout's netlist against the resynthesized patched RTL on 262,144 vectors), each with its bad input.
- ``make power-parts`` groups sign-off's power by part, with pin directions from the kit's Liberty, where a fixed list of pin names had left the logic behind the adders without its unit.
- ``scripts/def_wiring_diff.py`` reports the wiring changed between two routed DEFs, net by net.

Pending in 1.5: the tool row for M4.S.2 on each six-stage macro, the base and the ECO included (38 markers on their default draws).

Caveats of 1.5, beside those of the earlier releases below:

- The patch finder decides on random vectors; the equivalence tool and sign-off's ``equiv`` judge its result, and caught two wrong patches of the read-back on the first base.
- ``make ci`` proves the ECO's resynthesized netlist and compares the patched layout's netlist with it on vectors; the direct proof of the patched netlist runs in ``make signoff``.
- The bench plays the ``relu`` command file inside the ``ops`` run of the ECO, because the sign-off command takes twelve bench runs at most.
- One ECO has been made on the base; 1,791 spares stay free for the next, which is untried.
- The patch of the read-back's bit 8 takes an OA21 whose farthest pin is 29.7 um away; it meets setup with +184 ps.

Release 1.4
-----------

Release 1.4 adds the power revision ``chaco_cgra_s6_lp`` beside the three macros of release 1.3, which do not change: their layouts are those of release 1.3, byte for byte. It is commit 5914ed5, and the commits after it hold only records, report excerpts and notes. Its release run, ``make signoff`` and ``make handoff`` of the four macros on a clean clone, is recorded in run record 'Release 1.4'.

The revision is a drop-in replacement for ``chaco_cgra_s6``. It has the same function at every port in every cycle, the same outline, pins, supply pins and SRAM places, the clock arrival within 10 ps, and no higher IR drop on either rail, and it draws 56.26 mW on the workload at 850 MHz against 64.77 mW. 'Integration' gives its power, arrivals and drops beside release 1.1's.

Changes since release 1.3:

- The tree builder sizes the root of every clock tree for its load on the revision, where each gated clock net had started with the trunk's ``BUFx24``, and buffers at the clock ports give back the delay to the released trees' mean arrivals (4.32 mW).
- The revision's configuration shadows are clocked through a gate that opens on a configuration write and in reset, and its exec unit's pipeline registers get no clock gate of their own behind the stage gate, where 486 such gates passed 99% of their edges (4.27 mW with the shadows).
- A check of the project's own holds the revision to ``chaco_cgra_s6`` as its drop-in replacement (``make check-dropin``), and a bound check holds the shadow gate open in reset (``register_gates``), each with its bad inputs in the faults.
- ``scripts/power_parts.py`` groups sign-off's instance power by part against a baseline run.
- The unit proofs read the released modules that a unit instantiates, and the report excerpts take the list of own checks from ``signoff/checks.mk``.
- The clock insertion check also reports the mean register arrival and each clock's reference register of the port budgets.
- The port record check simulates its reference side in a folder of the calling level, so that the grade's and the revision's ``make signoff`` can run side by side.
- The floorplan check holds a level that replaces another in place to that level's core, where the 46% rule would call for a larger one: the revision starts at 46.57% in the six-stage core.

Tried and not kept: regions that held each stage's logic between its SRAM and the center, as 'Floorplan' asks, raised the revision's power by 0.6 to 1.2 mW and its ``VDD`` drop over release 1.1's (run record 'Power revision').

Pending in 1.4: the tool row for M4.S.2 on each six-stage macro, the revision's included. The row of ``chaco_cgra``, under which its default draw fails nothing, was taken out after the release run, so a draw of another seed on ``chaco_cgra`` fails on the SRAM abstracts' own shapes.

Caveats of 1.4, beside those of the earlier releases below:

- The revision's stages 1 to 3 lie partly in the south-west quarter of the die, as on ``chaco_cgra_s6``.
- The memory ports' read copy and 218 registers with synchronous reset and enable on the free clock are clocked as released.
- The power and IR figures of every macro are estimates, with a fixed SRAM power and no glitches.

Release 1.3
-----------

Release 1.3 changes no RTL, floorplan or layout setting, and the three layouts are those of release 1.2, byte for byte. It is commit 7dc4612, whose build files equal those of commit beef8be, where the code changes end. Its release run, ``make signoff`` and ``make handoff`` of the three macros on a clean clone of that commit, ended in SIGNOFF PASS for ``chaco_cgra`` and in SIGNOFF OPEN on the pending tool row alone for ``chaco_cgra_s6`` and the grade, with ``make signoff`` exiting 0 on all three and every own check and fault passing. It is recorded in run record 'Release 1.3', with each macro's hand-off manifest in full.

Changes since release 1.2:

- The router writes every macro's timing views with the inputs of a gate that share a net timed one by one, as sign-off and the level above time them (``tools/view_hooks.tcl``, sourced only by the view sessions). Its default timed them as switching together, and gave ``axi_rready`` on the grade 9.12 ps (SS) and 6.14 ps (TT) less setup slack than the block, through an AO33x2 whose A1 and B1 share a net. The grade's view check now passes with every port within 3.2 ps, and its row has left ``signoff/pending``. Every view of every macro has new checksums. The other macros' view differences moved by 0.42 ps at most.
- The testbench resets each domain at 13 points of an APB write or read and inside AXI bursts, runs FMA special operands and every shift amount on every stage, delays nests by one to S rotations, and holds ``axi_bready`` and ``axi_rready`` low under bursts. The generated ``ops.txt`` of five and six stages has the same cases on every stage. The runs, the workload and its figures are unchanged.
- Three checks bound into the RTL and run over every bench run catch the mutants that no port shows: every clock gate's edges against its own enable and ``scan_en`` (``clock_gates``, rule ``gate_pulses``), every SRAM chip enable low in reset and in idle cycles (``sram_enables``), and the register bridge's request lines clear after a ``pclk`` reset with its link up only after ``confirm`` has fallen (``bridge``). Each fails on a planted change equal to its mutant in ``check-faults``.
- The port record check has a second bad input, ``apb_pready`` one ``pclk`` cycle late.
- ``make equiv-units`` also proves the grade's execution unit register by register (585 register bits paired), and ``make equiv-units-bad`` changes one constant bit of the unit, which both proofs must find.
- The grade's outline is a goal of the locked limits, in place of its own configuration.

Mutants: the default draw of ``chaco_cgra_s6`` and of the grade still gives 28 of 30 and 19 of 20, and its three survivors are caught by the bound checks above. The draw with ``--seed 2`` on ``chaco_cgra_s6`` went from 24 of 30 and 16 of 20, under the bar of 26, to 29 of 30 and 18 of 20.

Pending in 1.3: the tool row for M4.S.2 on each macro. Tried again with the sign-off command 1.6d, the default draws flagged 76 and 66 markers on the six-stage macros and a draw with ``--seed 2`` flagged 56 on ``chaco_cgra``, all of them the SRAM abstracts' own.

Caveats of 1.3, beside those of the earlier releases below:

- The bound checks run on the RTL only, and the sign-off command's mutant count leaves them out.
- Two outcomes at an ``rst_n`` edge, which 'Interface' does not fix, are accepted either way by the reset runs: an APB read already forwarded when ``rst_n`` falls may end with data 0 and no error, and the access after a pulse shorter than one ``pclk`` period may wait before it is refused.
- The spread of about 3 ps between a view and the block at the ``clk`` ports comes from the top's driving cell, which meets the view's clock pin as one lumped load.

Release 1.2
-----------

Release 1.2 adds the speed grade ``chaco_cgra_s6_1g`` beside the two macros of release 1.1, which do not change. The grade is the six-stage block closed at 1.0 GHz, with the ports, pin order, clocks, modes and register map of the others, and it behaves at its ports as ``chaco_cgra_s6`` in every cycle. Its top and execution unit are files of its own, and every released RTL file is unchanged. The unit keeps every register and latency of the released one and is proved equal to it, and its logic between the registers is restructured for the shorter period: one shifter for the three integer shifts, exponent differences formed for each addend source, clamps after the alignment shifter, and the leading zeros counted on each candidate of the sum. Its RTL was frozen at commit dabef98, and its outline (die 204.012 x 203.580 um) at commit 18c0d39, which is also the grade's layout. Release 1.2 is commit ec7212a. Its release run, ``make signoff`` and ``make handoff`` of the three macros on a clean clone of that commit, ended in SIGNOFF PASS for ``chaco_cgra``, and in SIGNOFF OPEN on the pending tool row alone for ``chaco_cgra_s6`` and the grade (run record 'Release 1.2'). The two released macros rebuilt to their release 1.1 DEF, GDS and hand-off checksums, with every own check and fault passing. On the grade every own check and fault passed but the hand-off view check, which misses on one port as described below.

``make LEVEL=chaco_cgra_s6_1g handoff`` collects the grade's hand-off set into ``build/chaco_cgra_s6_1g/handoff``, with the same files and manifest as the other macros. 'Integration' lists the three macros side by side, with each macro's own IR drop and the SoC's share of the 2% that remains beside it.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - ``chaco_cgra_s6_1g``
   * - setup at SS, ``func``, at 1.000 ns
     - at least 0
     - +47.0 ps (TT +263.2, FF +314.9)
   * - hold at SS and FF, ``func`` and ``shift``
     - at least 0, and 8 ps kept for flat timing at the SoC
     - +27.0 ps, +10.3 ps
   * - reset and crossing bounds of 1.000 ns
     - met
     - ``presetn`` into ``clk`` +183.9 ps
   * - clock insertion at SS and FF
     - at most 350 ps
     - 248.3 to 297.4 ps, 148.3 to 177.2 ps
   * - clock skew at SS and FF
     - at most 80 ps
     - 49.1 ps, 28.9 ps
   * - SLVT share
     - at most 35%
     - 2.3%
   * - static IR drop, 4.12 mW a SRAM
     - at most 2% a rail
     - 0.80% at 75.1 mW (estimate)
   * - sustained 3x3 convolution
     - at least 95%, 5.70 FMAs a cycle, 5.70 GFMA/s
     - 95.94%, 5.757 FMAs a cycle, 5.757 GFMA/s
   * - AXI beats while idle
     - 100%
     - 100% load and drain
   * - full scan
     - eight chains within one flop
     - 1,963 to 1,964 flops
   * - operand network, reported apart
     - one cycle
     - +402.2 ps, longest net 150.1 um
   * - placed cells
     - 137,000 planned
     - 69,778 (57,240 after synthesis)
   * - coverage, mutants
     - 90%; 85% and 70%
     - 100%; 28 of 30 and 19 of 20

Changes since release 1.1:

- A level may keep its own files for released units (``rtl/LEVEL/``) and its own functional and flow constraints (``constraints/LEVEL/``). ``make equiv-units`` proves each such unit equal to the released one, and ``make ci`` runs it.
- The port record check runs every testbench run on the grade and on ``chaco_cgra_s6`` at one period and seed and compares every port in every cycle. ``make signoff`` runs it on the grade.
- The hold repair across clocks leaves ``presetn``'s path into ``clk`` alone on the grade, a flow setting keyed by level.
- Hand-off reports are remade when the content of their inputs changes, not their dates. The layout folder is set in one place, and own-check rows in ``signoff/pending`` are keyed by level.
- ``make measure-handoff-spef`` compares the hand-off SPEF with sign-off's extraction.
- Placement pictures of the three macros show the stages, the operand network and the host interfaces in their own colors.
- The six-stage outline became a goal of the locked limits, in place of the derivative's own configuration.

Pending in 1.2: the tool row for M4.S.2, extended to the grade, whose default draw flags 66 markers, all the SRAM abstracts' own, as are the 96, 52 and 18 of the draws of seeds 2 to 4. One own check of the grade misses: the SS and TT timing views give ``axi_rready`` 9.12 and 6.14 ps less setup slack than the block's own timing, over the check's 5 ps. The views err on the pessimistic side there, and every other port lies within 3.30 ps. The cause in the view writer was not found, and the row ``chaco_cgra_s6_1g/handoff_views`` stands in ``signoff/pending``, so ``make LEVEL=chaco_cgra_s6_1g signoff`` ends with that failure.

Caveats of 1.2, beside those of 1.1 and 1.0 below:

- The hand-off SPEF is the layout's own extraction. Against sign-off's it reads setup at SS 6.4 ps worse on ``chaco_cgra``, 7.6 ps worse on ``chaco_cgra_s6`` and 7.8 ps worse on the grade, and hold at FF 1.6, 1.5 and 1.9 ps better.
- The workload takes 28,817 cycles on the grade at 1.000 ns against 28,813 on ``chaco_cgra_s6`` at 1.176 ns, because the 100 MHz host takes more ``clk`` cycles an access. At one period the two macros give the same cycles.
- The grade's mutant survivors are those of ``chaco_cgra_s6``, since the locked testbench cannot change.
- The port record's planted fault is on the ``clk`` side (``axi_bvalid``). No fault was planted on the ``pclk`` side.
- Flat timing of copies at a top, scan capture and the single-tile case were not run on the grade.

Release 1.1
-----------

Release 1.1 adds the six-stage derivative ``chaco_cgra_s6`` beside the five-stage block of release 1.0. Both macros come from the same RTL and have the same ports, clocks and modes. The derivative's top fixes ``STAGE_COUNT`` at 6 around the block, so it has six SRAMs, issues six FMAs per cycle (5.1 GFMA/s at 850 MHz) and has the operand network of 384 source bits into 576 operand bits. Its outline, die 202.878 x 203.040 um, was fixed at its first floorplan, and its layout is that of flow commit 76d1161. Release 1.1 is commit d31aa66. Its release run, ``make signoff`` and ``make handoff`` of both macros on a clean clone of that commit, ended in SIGNOFF PASS for ``chaco_cgra`` and SIGNOFF OPEN for ``chaco_cgra_s6`` on the pending row alone, with every own check and fault passing for both and the hand-off sets built (run record 'Release 1.1'). The five-stage hand-off set's checksums equal release 1.0's but for the three reports, whose first line now names the layout's new path.

Every make target takes the macro from ``LEVEL`` (default ``chaco_cgra``), and ``make LEVEL=chaco_cgra_s6 handoff`` collects the derivative's hand-off set into ``build/chaco_cgra_s6/handoff`` with the same files and manifest as release 1.0's, named ``chaco_cgra_s6``. The macros differ for the SoC in outline, pin positions, strap positions, insertion delay, IR share and power, which 'Integration' lists side by side.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - ``chaco_cgra`` (as 1.0)
     - ``chaco_cgra_s6``
   * - setup at SS, ``func``
     - at least 0
     - +90.5 ps
     - +136.9 ps (TT +297.4, FF +382.0)
   * - hold at SS and FF, ``func`` and ``shift``
     - at least 0, and 8 ps kept for flat timing at the SoC
     - +30.1 ps, +10.1 ps
     - +22.6 ps, +10.4 ps
   * - clock insertion at SS and FF
     - at most 350 ps
     - 241.1 to 287.1 ps, 141.9 to 169.7 ps
     - 258.1 to 325.3 ps, 157.3 to 195.9 ps
   * - clock skew at SS and FF
     - at most 80 ps
     - 46.0 ps, 27.9 ps
     - 67.1 ps, 38.6 ps
   * - SLVT share
     - at most 35%
     - 1.6%
     - 3.4%
   * - static IR drop
     - at most 2% a rail
     - 0.66% at 54.1 mW (estimate)
     - 1.00% at 64.7 mW (estimate)
   * - sustained 3x3 convolution
     - at least 95%; 5.70 FMAs a cycle at six stages
     - 96.07%, 4.803 FMAs a cycle
     - 95.96%, 5.757 FMAs a cycle
   * - AXI beats while idle
     - 100%
     - 100% load and drain
     - 100% load and drain
   * - full scan
     - eight chains within one flop
     - 1,696 to 1,697 flops
     - 1,963 to 1,964 flops
   * - operand network, reported apart
     - one cycle
     - +494.4 ps, longest net 206.2 um
     - +454.1 ps, longest net 163.8 um
   * - placed cells
     - about 50,000 and 68,500 (estimates)
     - 58,069
     - 68,281 (55,844 after synthesis; planned size 137,000)
   * - coverage, mutants
     - 90%; 26 of 30 and 14 of 20
     - 100%; 29 and 20
     - 100%; 28 and 19

Changes since release 1.0:

- The level name ``LEVEL`` chooses the configuration, design description, testbench top, build folder and every own check's files.
- One testbench body serves both tops, each taking its stage count and case folder from its design description. Command files for six stages are generated by the model into ``tests/cases_s6``.
- The workload's window ends at the last drain beat of the last output channel, found from the last nest's configuration, and the run prints the FMAs a cycle (``conv_fma_per_cycle``).
- SRAM clock buffers tap leaf nets of the tree only (the five-stage layout is unchanged by it).
- The GDS merge names the top cell after the level.
- The own timing checks time the gated registers in ``shift``, and the view check excuses path delay bounds at ``rst_n`` and ``presetn`` alone.
- ``make handoff`` takes the reports of ``make signoff`` and runs a check only for a missing report.
- The five-stage block's netlist, layout, GDS and figures are those of release 1.0. Its record gains ``bench_conv_fma_per_cycle`` (4.803).

Pending in 1.1: the tool row for M4.S.2 of release 1.0, extended to the derivative. On ``chaco_cgra_s6`` the default draw meets the SRAM abstracts' own shapes too (76 markers), so its sign-off ends OPEN on that row, with every other check passing. Every marker of the four draws read on it is the abstracts' own (``scripts/sram_abstract_spacing.py`` with ``-rd violations=``), and ``sram_abstract_spacing`` finds no other M4.S.2 marker over its GDS.

Caveats of 1.1, beside those of 1.0 below, which hold for both macros:

- The derivative's stage 1 SRAM clock arrives first at SS (258.1 ps), which leaves its skew 12.9 ps inside the limit.
- Global routing of the derivative leaves 22 gcell edges one track over their adjusted capacity under the north SRAM pair, all with free tracks, which detailed routing clears.
- Three mutants survive on the derivative's draw (28 of 30 and 19 of 20 caught): the reset of the register bridge's ``req_write``, a clock gate's test enable inverted and an SRAM chip enable's reset value.
- The derivative's single-tile case (configuration after the tile load) was not run.

Release 1.0
-----------

Release 1.0 is commit 5195947. It is the five-stage ``chaco_cgra`` block, hardened as one flat ASAP7 macro at 850 MHz in the frozen outline (die 186.57 x 186.84 um), with the RTL of freeze commit 5709f99 and the layout of flow commit 1697882. ``make signoff`` rebuilds it from a clean checkout, and ``make handoff`` collects the hand-off set into ``build/handoff`` (``build/chaco_cgra/handoff`` from release 1.1 on):

- the GDS, with the kit's SRAM abstracts in place of the memories,
- the LEF,
- Liberty views at SS, TT and FF,
- the final netlist and its SPEF,
- written constraints of the modes ``func`` and ``shift``, which source no other file,
- the operand network report and the insertion and skew report at SS and FF,
- a manifest with each file's sha256 and the commit that built it.

How the SoC uses each file is described in 'Integration'. No generated file is kept in the repository.

Measured targets
~~~~~~~~~~~~~~~~

The figures come from the sign-off of the layout of commit 1697882 (``make signoff``, run record 'Release 1.0'), and the release run on a clean clone of commit 5195947 is recorded in the same run record.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.0
   * - setup at SS, ``func``
     - at least 0
     - +90.5 ps (TT +318.0, FF +402.6)
   * - hold at SS and FF, ``func`` and ``shift``
     - at least 0, and 8 ps kept for flat timing at the SoC
     - +30.1 ps at SS, +10.1 ps at FF in both modes
   * - clock insertion at SS and FF
     - at most 350 ps
     - 241.1 to 287.1 ps at SS, 141.9 to 169.7 ps at FF
   * - clock skew
     - at most 80 ps
     - 46.0 ps at SS, 27.9 ps at FF
   * - SLVT share
     - at most 35%
     - 1.6%
   * - static IR drop
     - at most 2% a rail
     - 0.66% at 54.1 mW (estimate)
   * - sustained 3x3 convolution, from the tile's first load beat to its last drain beat
     - at least 95%
     - 96.07%
   * - AXI beats while idle
     - 100%
     - 100% load and drain
   * - full scan
     - eight balanced chains
     - 1,696 to 1,697 flops, all 13,573 shift
   * - operand network, reported apart
     - one cycle
     - +494.4 ps, longest net 206.2 um
   * - placed cells
     - about 50,000 (estimate)
     - 58,069 (47,357 after synthesis)
   * - DRC and LVS
     - clean
     - default draw clean, LVS clean; M4.S.2 at the SRAM abstracts only on other draws (pending)

Every other check of the sign-off command passed, and so did every own check of the project, each of which also fails on its bad input. The final netlist is proved equivalent to the RTL. Coverage is 100% of lines and branches, and 29 of 30 and 20 of 20 mutants are killed.

Changes since the first sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The ECO pads hold on extracted wires to 12 ps, so the routed block keeps the 8 ps that flat timing at the SoC takes back (run record 'Hold margin for flat timing at the SoC').
- The efficiency of the sustained workload counts the tile load and the last drain, and the host writes the first nest's configuration ahead of the tile load (run record 'Sustained workload over the tile load').
- The constraints of each mode are written with every port budget resolved, and the Liberty views are written from them and checked port by port against the block (run record 'Hand-off constraints and timing views').
- Eight more DRC draws were read (run record 'DRC draws of seeds 5 to 12').

Pending
~~~~~~~

One row stands in ``signoff/pending``. It is a fault of the sign-off command, not of the block: the DRC deck judges the kit SRAM abstract's own M4 shapes, where every fourth signal pin ends 24 nm short of a supply bar (rule M4.S.2, 40 nm). Ten of the eleven other draws that were read find these markers, and the project's check ``sram_abstract_spacing`` shows over the whole GDS that no other M4.S.2 marker exists. The default draw of the sign-off command passes, with a note that nothing fails under the row.

Caveats
~~~~~~~

- The SRAMs are the kit's abstract with a typical timing view only. Their paths are timed on that view derated by 10%, and their power is the kit's figure, so SRAM slacks, the power and the IR drop are estimates. The real memory must replace the abstract in the GDS, and DRC and LVS must then run again.
- DRC is sampled: each draw reads 73 of the die's 361 windows. The default draw and twelve others have been read.
- The Liberty views' delay arcs are nominal, so the SoC must derate them as it derates its own cells. The bounds on ``rst_n`` and on ``presetn`` into the ``clk`` domain cannot be carried by a view and are held by the block's own timing.
- The hand-off SPEF is the layout's own extraction, which reads setup at SS 6.4 ps worse than sign-off's extraction.
- The sign-off command's ``rtl`` check leaves 27 of 41,620 compare points to random simulation. The project's equivalence proof of the final netlist covers them.
- One mutant survives the command's draw (the forced opening of a clock gate held on), and the project's clock gating check catches it.
- Flat timing of two copies at a top was not run. The block keeps the 8 ps that it would take.
- A single tile that is configured after its load reaches 90.18%, because the configuration then falls inside the window. The figure of 96.07% holds for a sequence of tiles.
- Capture cycles of scan have no timing mode and were not simulated, and no test patterns exist.
- The block has five stages, where the requirements describe six, so it issues 4.25 GFMA/s at 850 MHz.
