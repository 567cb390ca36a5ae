Verification
============

The block is verified against 'Interface' by a reference model, a self-checking top-level testbench that plays the model's command files and adds directed sequences of its own, and the sign-off checks. The testbench is written from the specification, independently of the RTL. Scripts of the project cover the targets that the sign-off command does not measure.

Reference model
---------------

The reference model in ``model/`` is written in Python from 'Interface', before and apart from the RTL. It has three parts:

.. list-table::
   :header-rows: 1

   * - part
     - content
   * - ``operations.py``
     - every operation bit for bit, including the FMA's exact product, single rounding, flushing and canonical NaN
   * - ``array_model.py``
     - registers and shadows, nests in rotation steps, the address generator, both source words of every stage with their hop, write-back and the time at which it takes effect, and the local memories
   * - ``script.py``, ``gen_cases.py``
     - the writer of command files, which applies each command to the model as it writes it, and the generator of every file in ``tests/cases``

The writer refuses a sequence whose outcome 'Interface' leaves free, such as an AXI access to a row that a running nest reads or writes, or a shadow write while a start may be held. It also flags a read-modify-write read closer than four rotations and a stale upstream memory word, so that a test shows these cases only where it means to. ``python3 model/test_model.py`` checks the model against hand-worked cases, and ``python3 model/gen_cases.py`` rebuilds the command files for ``STAGE_COUNT`` = 5.

Command files
-------------

A command file in ``tests/cases`` is generated, played from a fresh reset, and has one command a line. Fields are separated by single spaces, numbers are hexadecimal without a prefix, counts included, and a line that starts with ``#`` is a comment. Beats are 32 hexadecimal digits, bits 127 to 0.

.. list-table::
   :header-rows: 1

   * - command
     - action of the testbench
   * - ``APBW addr data``
     - APB write, ``apb_pslverr`` expected 0
   * - ``APBWE addr data``
     - APB write, ``apb_pslverr`` expected 1
   * - ``APBR addr expect mask``
     - APB read, ``(rdata & mask) == expect``
   * - ``POLL addr expect mask polls``
     - APB reads until ``(rdata & mask) == expect``, failing after ``polls`` reads
   * - ``WRITE addr beats``
     - INCR write burst of full beats (size 4, all strobes), the beats on the next lines, ``OKAY`` expected
   * - ``READ addr beats``
     - INCR read burst, the expected beats on the next lines, ``OKAY`` expected
   * - ``WAITDONE cycles``
     - wait until ``done`` is 1, failing after ``cycles`` ``clk`` cycles
   * - ``WAITIRQ cycles``
     - wait until ``irq`` is 1, failing after ``cycles`` ``clk`` cycles
   * - ``IDLE cycles``
     - wait ``cycles`` ``clk`` cycles
   * - ``USEFUL count``
     - useful FMAs of the workload, for its efficiency figure
   * - ``MARK name``
     - print a marker line
   * - ``END``
     - end of the file, which must be present

Commands run one after another. Traffic that overlaps, illegal AXI requests and resets at chosen instants are directed sequences in the testbench, which takes its expected data from the same rules.

Testbench runs
--------------

The testbench ``tb/chaco_cgra_tb.sv`` selects a run with ``+test=NAME``. Every run starts with a reset and a check of ``INFO``, has a watchdog, and ends with ``BENCH PASS`` or ``BENCH FAIL``. All runs together take less than 40 seconds, because gate-level simulation and mutants repeat them many times. Findings of 'Design review' are named by their ids.

.. list-table::
   :header-rows: 1
   :widths: 14 18 50 18

   * - run
     - source
     - what it covers
     - findings
   * - ``workload``
     - ``conv.txt``
     - the sustained 3x3 convolution with loads and drains overlapped and a held start for every nest after the first, checked to the last result; prints ``FIGURE conv_efficiency_pct``, the load beats of each nest and the cycles between nests, and gives the activity for power; ``+case=PATH`` plays another command file of the convolution, such as one that the reference model writes with ``--channels``
     - DR-1, DR-2
   * - ``axi_rate``
     - directed
     - one 256-beat INCR load and one drain to an idle array, printing ``FIGURE axi_load_beat_pct`` and ``FIGURE axi_drain_beat_pct``; a load and a drain at once to one stage and to two stages
     - DR-12
   * - ``ops``
     - ``ops.txt``
     - every operation, FMA corner cases and random vectors in every half combination, immediates and zero selects, result-word hops and accumulation; on every stage the FMA corner cases and special operands (infinities against zeros, tiny and finite partners, infinities of both signs added, a NaN in each input), and SHL, SHR and SRA by all 32 amounts in a nest of one inner iteration, an outer stride and a start delay of two rotations
     -
   * - ``review``
     - ``review.txt``
     - shadow read-back, unmapped addresses, a row reloaded with other data, read-modify-write at distances 3 and 4, mixed write-back modes with both targets, ``INIT1``, stage subsets, a two-stage chain; then nests whose stages wait one to S rotations before an inner loop of one or two iterations, so that a stage that moves its rows while it waits fails
     - DR-7, DR-8, DR-11, DR-13
   * - ``axi_errors``
     - directed
     - FIXED and WRAP bursts, narrow sizes, unaligned addresses, partial strobes, a stage at or above S, an early ``axi_wlast``, IDs and response order; ten one-beat write bursts, every third illegal, with ``axi_bready`` held low, so the slave must stop taking addresses, hold ``axi_bid`` and ``axi_bresp`` while ``axi_bvalid`` waits and answer in order; a 40-beat read burst behind a low ``axi_rready``, then taken at 100%, 60% and 15% of cycles
     -
   * - ``start_in_burst``
     - directed
     - a start taken in the middle of a full-rate load burst and of a full-rate drain burst, every beat and every thread result checked
     - DR-4
   * - ``shadows``
     - directed
     - every shadow of the next nest written while the current nest runs, both nests checked; a second held start refused
     - DR-2, DR-5
   * - ``regs``
     - directed
     - reset values and access types of every register, ``apb_paddr[1:0]`` ignored
     -
   * - ``irq``
     - directed
     - ``IRQ.NEST_DONE`` and ``IRQ.START_ERROR`` set, enabled, held as a level on ``irq`` and cleared by writing 1; ``STATUS.NESTS``; ``done`` low after reset and high for one cycle between a nest and a held start
     - DR-16
   * - ``reset_clk``
     - directed
     - ``rst_n`` alone, falling between clock edges in the middle of an APB access, an AXI burst and a nest; no handshake completes after the pin falls; APB ends with ``apb_pslverr`` meanwhile; an access in the first cycle after the reset ends; every register at its reset value after a reset in mid-nest; ``rst_n`` pulsed while every stage is idle with its clock gate closed and nonzero words held, then each stage run alone to copy every other stage's words, which must all be 0; ``rst_n`` pulses of two ``clk`` periods, shorter than one ``pclk`` period, while the ``pclk`` half holds a start request, with no access performed after the pulse; ``rst_n`` held for four ``pclk`` cycles or for two ``clk`` periods at 13 points of an APB write or read (its setup cycle, each access cycle with ``apb_pready`` low, the cycle with ``apb_pready`` high and the three cycles after), a read that ends without ``apb_pslverr`` giving the value from before the reset, every register at its reset value afterwards and the first access after the release either completed or refused with no effect; ``rst_n`` after 0 to 16 beats of a 16-beat write burst beside a read burst, rows beyond the accepted beats keeping their data, at most one row neither old nor new, and no response, beat or row write afterwards; two ``rst_n`` pulses of 1.1 to 39.8 ns with the bridge idle, the second falling 0.4 to 49.9 ns after the first one's release in steps of 2.75 ns, and an ``INFO`` read whose setup phase is at the ninth ``pclk`` edge after the later release, in every second case followed by a write and its read-back, all completing normally (174 pairs); an ``rst_n`` pulse of 5.2 to 39.5 ns falling every 2.9 ns from 14 ns before the ``pclk`` edge that takes the setup phase to 50 ns after it, across a read of ``INFO`` and a read and a write of the unlisted address ``0x018`` (138 cases), each access ending, with ``apb_pslverr`` or, for ``INFO`` only, normally with its value, and an ``INFO`` read at the ninth ``pclk`` edge after the release or later completing normally; a nest checked against the model at the end
     - DR-3, DR-6, DR-15, DR-17, DR-18
   * - ``reset_pclk``
     - directed
     - ``presetn`` alone in the middle of an APB access while a nest and AXI traffic go on; no access replayed or invented; an access in the first cycle after the reset ends; ``presetn`` while a start write is in flight, long and then shorter than one ``clk`` period; ``presetn`` with no access in flight invents none; ``presetn`` and ``rst_n`` close together in both orders with the bridge idle, ``presetn`` low for 1, 2 or 4 ``pclk`` periods from 0.05 to 0.45 ns after a ``pclk`` edge to 0.05 to 0.45 ns after a later one, ``rst_n`` for 1.1 to 39.8 ns, the later pulse falling 0.4 to 49.9 ns after the earlier one's release in steps of 2.75 ns, and the same accesses after the later release as in ``reset_clk`` (267 pairs); ``presetn``, long and shorter than a ``clk`` period, at the same 13 points of an APB write or read, with the access before it to another register and the first one after it reading a third, and the stage's registers read back against the written configuration, so that a write replayed, lost after it completed or invented fails; ``presetn`` after 0 to 16 beats of a 16-beat write burst beside a read burst, both bursts completing with their data; a nest on the configuration written across the resets, checked against the model
     - DR-3, DR-6, DR-15, DR-17
   * - ``test_mode``
     - directed
     - ``scan_mode`` high with ``scan_en`` low: ``presetn`` and ``rst_n`` pass straight through, the local memories keep their rows while their chip enables are held low, ``irq`` clears at the next ``clk`` edge after ``rst_n`` falls, the AXI ready outputs are high at the first ``clk`` edge after it rises, and an APB access in the first ``pclk`` cycle after ``presetn`` rises ends with ``apb_pslverr`` and no wait states
     - 

The project's clock gating check (below) binds an assertion into every stage that its clock gate's enable is 1 in every cycle where ``rst`` is asserted and in the two cycles after (DR-18), and 0 in every other cycle where the stage neither reads, issues, computes nor merges. The testbench asserts that no AXI or APB handshake completes while the corresponding reset pin is low.

The reset runs check an APB access that ``rst_n`` cuts against 'Interface', section 'Resets'. A read that ends without ``apb_pslverr`` must give the value from before the fall, and an access to an unlisted address must end with ``apb_pslverr``. After an ``rst_n`` pulse shorter than one ``pclk`` period, the next APB access may wait before it is refused, because the ``pclk`` half sees such a pulse two ``pclk`` edges late. 'Interface' allows the wait for an access whose setup phase is before the third ``pclk`` edge after the fall, and the reset runs accept the refusal with or without wait states. The refused access changes no register.

The figures become goals of the sign-off configuration. ``conv_efficiency_pct`` is 100 times the useful FMAs divided by S times the ``clk`` cycles from the first data handshake of the tile's load to the last data handshake of the drain of its last output channel, inclusive, and its target is 95. The window holds the tile load, which no nest overlaps, because a sustained convolution loads one tile after another. ``axi_load_beat_pct`` and ``axi_drain_beat_pct`` are 100 times the beats of one 256-beat burst to an idle array divided by the cycles from its first to its last data handshake inclusive, and their target is 100.

Coverage and mutants
--------------------

The sign-off command runs every testbench run on the RTL, on the synthesized netlist and on the final netlist, the netlists from three random starts and from all ones. It also measures coverage and draws mutants.

.. list-table::
   :header-rows: 1

   * - measure
     - bar
     - from
   * - lines and branches of the RTL, all runs together
     - 90% each
     - RTL freeze
   * - toggles of RTL with no procedure or branch
     - 85% of named bits
     - RTL freeze
   * - mutants over all modules
     - 26 of 30 caught
     - first landing whose testbench passes
   * - mutants in control logic (state machines, counters, enables, resets, one-bit outputs)
     - 14 of 20 caught
     - first landing whose testbench passes

A surviving mutant is answered with a better test. A coverage exclusion names what it excludes and gives its reason. The mutant that drops the forced opening of a stage clock gate during reset must be caught by ``reset_clk``.

Mutants
~~~~~~~

Mutants are drawn with the sign-off command's default seed. With the runs above the bars were met (26 of 30 over all modules and 19 of 20 in control logic), and five mutants survived. Four of them are now caught by the directed tests below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - surviving mutant
     - test that catches it
   * - the scan bypass of the ``pclk`` reset synchronizer removed, so ``presetn`` no longer resets the ``pclk`` side in test mode
     - ``test_mode``: ``presetn`` pulsed with ``scan_mode`` high. The ``clk`` half of the register bridge is reset through its own capture and the ``pclk`` half is not, so the next APB access never completes.
   * - the chip enable of stage 4's memory no longer held low in test mode
     - ``test_mode``: a row of every memory is written in functional operation, written again with other data while ``scan_mode`` is high, and read back with its first value after ``scan_mode`` falls
   * - overflow taken on every rounding carry, at any exponent (stage 0)
     - ``ops``: an all-ones FP32 addend plus a product of one half or three quarters of its ulp, which rounds into the next binade, at biased exponents 26 to 254 in steps of 8 and with both signs
   * - one bit of the leading-zero count of the wide sum stuck (stage 0)
     - ``ops``: addend exponents from 40 below to 40 above the product's with both signs, and addends that cancel 1 to 25 leading bits of the product, so that the leading one of the sum reaches every position of the window

The directed FMA vectors hold the same value in both halves of each operand, so every stage's unit computes all of them. The ``test_mode`` run keeps ``scan_en`` low, so no clock gate is forced open. It also checks that ``rst_n`` clears ``irq`` at the next ``clk`` edge and that the AXI ready outputs are high at the first ``clk`` edge after the pin rises, and that an APB access started in the first ``pclk`` cycle after ``presetn`` rises, with the ``clk`` side still in reset, ends with ``apb_pslverr`` and no wait states. Read data taken while ``scan_mode`` is high is not checked, because the memories return unknown data without a chip enable.

With these tests the same draw gives 29 of 30 caught over all modules and 20 of 20 in control logic.

One mutant remains a survivor of the sign-off command's draw. It holds the forced opening of stage 0's clock gate (``gate_force``) on in every cycle, not only during and after a reset. The gated registers then also take the clock in idle cycles, where they load nothing that reaches an output, so only the dynamic power of the stage rises. No port of the block shows it, and the command's proof that it changes no output did not finish within its time. The project's clock gating check answers it: its assertion, bound into every stage, fails in every bench run when ``gate_force`` is held at 1, and again when it is held at 0. The check runs on the RTL only, because the gate-level runs have no stage to bind to, and the sign-off command's mutant count does not include it.

On the six-stage macros the default draw leaves three survivors. None of them changes a port: the register bridge keeps its request fields for the next access, and the other two change only clock pins and SRAM pins inside the block. Each is caught by a project check bound into the RTL and run over every bench run, seen to fail on a planted change equal to the mutant, which ``check-faults`` repeats on every level.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - surviving mutant (default draw, ``chaco_cgra_s6`` and the grade)
     - check that catches it
   * - ``rtl/reg_bridge_pclk.sv:114``: the ``pclk`` reset of ``req_write`` lost
     - ``bridge``, rule ``request_reset``: after a ``pclk`` edge in reset the bridge's request lines (``req``, ``req_write``, ``req_addr``, ``req_wdata``) are clear. At the ports the mutant does not show, because ``req_write`` is loaded together with every request that the ``clk`` half reads, and the extended ``reset_pclk`` run, which resets the ``pclk`` side at 13 points of an APB write and inside AXI bursts, passes on it.
   * - ``rtl/clock_gate.sv:8``: stage 4's clock gate with its test enable inverted at the cell
     - ``clock_gates``, rule ``gate_pulses``: the gated clock of every clock gate rises only where its own ``enable`` or ``scan_en`` is set
   * - ``rtl/memory_port.sv:40``: the reset value of stage 1's SRAM chip enable stuck at 1
     - ``sram_enables``: every SRAM chip enable pin is low after a ``clk`` edge in reset and after every edge where the port asked for no access

A second draw on ``chaco_cgra_s6`` (``--seed 2``) left ten survivors on the bench of release 1.2, 24 of 30 and 16 of 20 caught. Seven are now caught by the bench:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - surviving mutant (seed 2)
     - test or check that catches it
   * - ``rtl/axi_skid.sv:45``: the B channel skid loads while its output is taken
     - ``axi_errors``: ten one-beat bursts, every third illegal, with ``axi_bready`` held low, each response checked in order
   * - ``rtl/axi_fifo.sv:42``: bit 3 of the read buffer's count stuck at 0 as it is decremented
     - ``axi_errors``: a 40-beat read burst behind a low ``axi_rready``, then taken at 100%, 60% and 15% of cycles (the run hangs)
   * - ``rtl/axi_slave.sv:138``: the write response space stuck at 1
     - ``axi_errors``, the held ``axi_bready`` above
   * - ``rtl/exec_unit.sv:408``: stage 5's NaN flag after the wide add stuck at 0
     - ``ops``: FMA special operands on every stage
   * - ``rtl/exec_unit.sv:152``: stage 5's infinity flag of B stuck at 0
     - ``ops``: FMA special operands on every stage
   * - ``rtl/exec_unit.sv:94``: bit 0 of stage 5's SRA amount stuck at 1
     - ``ops``: SHL, SHR and SRA by all 32 amounts on every stage
   * - ``rtl/address_generator.sv:93``: stage 4's outer row advancing while the stage waits out its start delay
     - ``ops`` (the shift nest has one inner iteration, an outer stride and a start delay) and ``review`` (nests delayed one to S rotations)
   * - ``rtl/clock_gate.sv:8``: stage 1's clock gate with its test enable stuck at 1
     - ``clock_gates``, rule ``gate_pulses``
   * - ``rtl/stage.sv:178``: stage 1's datapath clock enable stuck at 1
     - ``clock_gates``, rule ``stage_gate``: the gate is closed in idle cycles
   * - ``rtl/reg_bridge_pclk.sv:73``: the ``pclk`` half's link up one cycle early, before ``confirm`` has fallen behind ``hold``
     - ``bridge``, rule ``link_after_confirm``. At the ports it only shortens the bring-up, for which 'Interface' gives an upper bound of eight ``pclk`` cycles, so no test from the specification can reject it.

The last three stay survivors of the sign-off command's count, and the planted equal of each was seen to fail its check (run record 'Timing views and mutant survivors').

Continuous integration
----------------------

Every landing runs ``make ci`` (called by ``.ci/run``) for the five configurations one after another: the sign-off command's lock, design, bench, coverage and mutants checks, then the flow through placement and the early sign-off check on its placed design. Equivalence is then proved between that netlist and the RTL, and on the grade and the power revision between each unit of their own and the released one, at its outputs and register by register. The floorplan check below runs on the placed design, and once more on a floorplan that breaks its targets, where it must fail and name each broken target. The metal-only ECO starts from its base's routed layout, so on it the whole layout is built and the netlist check ``patch_netlist`` runs, after the proof of its resynthesized netlist against the patched RTL. A miss fails the landing unless it stands in ``signoff/pending`` with its figure. The lock check compares the project's copy of the locked limits with the locked limits themselves where they are present beside the checkout; where they are not, the check reports N/A and compares nothing.

Project checks
--------------

These scripts cover what the sign-off command does not measure. A script that cannot run, or cannot read a report it needs, fails. A miss of one of them stands in ``signoff/pending`` under the level and the key given here, joined by a slash (``chaco_cgra_s6_1g/handoff_views``), because keys with colons belong to the sign-off command. ``make signoff`` runs them all on the final layout (``make checks``) and then ``check-faults``, which runs each once more on a bad input and passes only if each fails for the reason that it names: a scan netlist without a lockup latch, a four-state run whose ``presetn`` never acts, the placed layout's clock before the tree, every cell swapped to SLVT, 2 ns of extra uncertainty at the operand network, ``gate_force`` held at 1 and at 0, an M4 shape planted 24 nm beyond a wire's end, a functional hand-off SDC whose ``clk`` period is 10 ps short, the FF view timed at SS, stage 4's clock gate with its test enable inverted at the cell, stage 1's SRAM chip enable reset to 1, the bridge's ``req_write`` left out of the ``pclk`` reset, and the bridge's link up before ``confirm`` falls. On the grade and the power revision ``check-port-record-bad`` also runs, with ``axi_bvalid`` a ``clk`` cycle late and with ``apb_pready`` a ``pclk`` cycle late, and ``equiv-units-bad`` with a fault planted in each unit of their own. On the power revision ``check-faults`` also leaves the reset out of the shadow gate's enable for the register clock gate check, and ``check-dropin-bad`` runs the drop-in check on its four bad inputs.

.. list-table::
   :header-rows: 1
   :widths: 18 52 15 15

   * - check
     - what it does
     - limit
     - key
   * - scan shift simulation
     - runs the final netlist in ``shift`` with the simulator, flushes a pattern through each of the eight chains from ``scan_in`` to ``scan_out``, and checks each chain's length and inversion against its stitching, with every SRAM chip enable low throughout
     - eight chains, lengths within one
     - ``scan_shift``
   * - four-state simulation
     - runs a short four-state simulation of the RTL and of the synthesized netlist through each reset, both together and each alone, and checks that no control output (``done``, ``irq``, the AXI ready, valid and response outputs, ``apb_pready``, ``apb_pslverr``) is unknown after the reset
     - no unknown value
     - ``four_state``
   * - insertion delay and skew
     - reads the routed block with extracted parasitics at SS and at FF and reports the least and greatest clock arrival at every flop and every SRAM clock pin, since the sign-off clock figures leave out macro pins
     - 350 ps, 80 ps
     - ``clock_insertion``
   * - SLVT share
     - counts SLVT cells over all cells of the final netlist, with the LVT and RVT counts beside it
     - 35%
     - ``slvt_share``
   * - operand network
     - reports the worst setup and hold slack of the paths into and out of the ``OPR`` registers, and the longest routed net of the network, apart from the rest of the block
     - no negative slack
     - ``operand_network``
   * - clock gating rule
     - runs every testbench run on the RTL in the simulator with ``tb/clock_gate_check.sv``, which binds two rules: into every stage, that its datapath clock gate is open during ``rst`` and the two cycles after it, and otherwise only in the stage's read, issue, compute and merge cycles (``stage_gate``); into every clock gate, that its gated clock rises only where the gate's own ``enable`` or ``scan_en`` input is set (``gate_pulses``); bad inputs hold ``gate_force`` at 1 and at 0, and invert stage 4's test enable at the cell
     - no failure of either rule, every run ``BENCH PASS``
     - ``clock_gates``
   * - SRAM chip enables
     - runs every testbench run on the RTL with ``tb/sram_enable_check.sv``, which binds into every memory port the rule that the SRAM's chip enable pin is low after every ``clk`` edge with ``rst`` asserted and after every edge where the port asked for no access (a row read in slot R, a write-back in slot W, a load beat or a drain beat); the bad input resets stage 1's chip enable to 1
     - no failure of the rule, every run ``BENCH PASS``
     - ``sram_enables``
   * - register bridge
     - runs every testbench run on the RTL with ``tb/bridge_check.sv``, which binds into the ``pclk`` half of the register bridge two rules: after every ``pclk`` edge in reset the request lines that cross to ``clk`` (``req``, ``req_write``, ``req_addr``, ``req_wdata``) are clear (``request_reset``), and the link comes up only after ``confirm`` has fallen behind ``hold`` (``link_after_confirm``); bad inputs leave ``req_write`` out of the reset, and bring the link up without waiting for ``confirm`` to fall
     - no failure of either rule, every run ``BENCH PASS``
     - ``bridge``
   * - SRAM abstract spacing
     - reads the final GDS in KLayout with pin shapes counted as metal and finds every place on the die where M4 shapes face each other closer than 40 nm across their ends (the kit's rule M4.S.2, minimum horizontal spacing of M4), then the places that each SRAM's abstract gives alone at its placement; it stands in for the sign-off command's ``drc`` item ``rule/M4.S.2``, which judges the abstract's own shapes and is pending; the bad input plants one M4 shape 24 nm beyond the end of a wire with no other M4 within 40 nm; given a sign-off draw's ``violations.txt`` (``-rd violations=``), it also holds that draw's M4.S.2 markers to the abstracts' own
     - no marker but the abstracts' own
     - ``sram_abstract_spacing``
   * - hand-off constraints
     - times the routed block with each mode's hand-off SDC and sign-off's parasitics at SS, TT and FF, and compares the worst setup and hold slack with sign-off's own; the timing checks read the kit's sequential libraries without the clock gate arc's SE condition, under which the timer passes no edge while ``scan_en`` is held at 1 and would leave the gated registers untimed in ``shift``
     - 1 ps
     - ``handoff_sdc``
   * - hand-off views
     - times one instance of each corner's Liberty view at a top that passes every port through, under the block's port budgets, and compares each port's worst slack with the block's on the hand-off SPEF; only the path delay bounds of ``rst_n`` and ``presetn`` may differ by more, because they leave out the clock latency that the views' arcs hold
     - 5 ps
     - ``handoff_views``
   * - port record
     - on a level with units of its own (the grade, the power revision), runs every testbench run on that level and on ``chaco_cgra_s6`` at the level's period and one seed, with ``tb/port_recorder.sv`` bound into each top, which writes every port at each falling edge of ``clk`` and of ``pclk``, and compares the two records sample by sample; the bad inputs delay ``axi_bvalid`` by one ``clk`` cycle in a copy of the AXI slave, and the answer to a forwarded APB access (``apb_pready``) by one ``pclk`` cycle in a copy of the APB slave, and every testbench run still passes each
     - no differing sample, every run ``BENCH PASS`` on both
     - ``port_record``
   * - register clock gates
     - on the power revision, runs every testbench run on the RTL with ``tb/register_gate_check.sv``, which binds into the stage configuration the rule that the configuration shadows' clock gate is open after every ``clk`` edge with ``rst`` asserted; the bad input leaves the reset out of the gate's enable
     - no failure of the rule, every run ``BENCH PASS``
     - ``register_gates``
   * - drop-in
     - on the power revision, against ``chaco_cgra_s6``: the LEF's pins and supply pins shape for shape, the outline and the six SRAMs' places and orientations in the final DEFs, the mean register arrival and both clocks' reference register arrivals, late and early, from the clock insertion check of each layout at SS and FF, and each rail's static IR drop of the revision's sign-off run against release 1.1's (``VSS`` 0.72%, ``VDD`` 1.00%); bad inputs move one LEF pin shape, mirror one SRAM, set the mean arrival at SS 11 ps after the reference's, and raise one ``VSS`` pin by 6 mV in the sign-off run's results
     - equal shapes and places, 10 ps, no higher drop
     - ``dropin``
   * - unit equivalence
     - on a level with units of its own, synthesizes each (``rtl/L/NAME.sv``) beside the released modules that it may instantiate and proves it equal to the released text (``rtl/NAME.sv``) with the equivalence tool (``make equiv-units``), twice: at the outputs with registers free, and register by register with registers paired by name; ``make equiv-units-bad`` plants a fault in the unit (one constant bit of the grade's execution unit, the reset left out of the revision's shadow gate), and both proofs must find it different
     - a proof; an unfinished one fails
     - ``equiv_units``
   * - floorplan check
     - holds the placed design and the flow's settings to the floorplan: starting utilization, aspect ratio, as many SRAMs as the level's netlist holds, each at the place and orientation (R0, MX, MY or R180 only) that the settings plan for that count, the stages in ring order clockwise from the south-west corner over the west, north and east edges, keep-outs, pins on the south edge, supply pins on M9, signal layers M1 to M7, scan chains and their lengths
     - as in 'Specification'
     - ``floorplan``

Flat timing across a hierarchy does not apply, because the block is hardened flat.

Levels
~~~~~~

The checks run for one macro at a time, the level named by ``LEVEL``: ``chaco_cgra`` (the default), the six-stage ``chaco_cgra_s6``, its speed grade ``chaco_cgra_s6_1g`` or its power revision ``chaco_cgra_s6_lp``. Every path and name that a check reads is derived from the level, so a check of one macro never reads the other's files. For a level ``L`` they are:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - input
     - file for level ``L``
   * - configuration and design description
     - ``signoff/L.toml`` and the description that it names (``design.json``, ``designs/chaco_cgra_s6.json``, ``designs/chaco_cgra_s6_1g.json``, ``designs/chaco_cgra_s6_lp.json``)
   * - design top of the scan shift and four-state testbenches
     - ``L``, given to the simulator as the define ``DESIGN_TOP``
   * - testbench of the clock gating check
     - the RTL, testbench files and top of the design description (``chaco_cgra_tb``, ``chaco_cgra_s6_tb``, ``chaco_cgra_s6_1g_tb``, ``chaco_cgra_s6_lp_tb``)
   * - synthesized netlist
     - ``build/L/synth/L.v``
   * - placed and final layout
     - ``L_placed.v``, ``L_placed.def``, ``L.v``, ``L.def`` and ``L.gds`` in ``build/L/layout``
   * - hand-off files
     - ``L_func.sdc``, ``L_shift.sdc``, ``L.spef``, ``L.lef`` and ``L_slow.lib``, ``L_typical.lib``, ``L_fast.lib`` in ``build/L/layout``; the views' top instantiates the cell ``L``
   * - sign-off results
     - ``build/signoff/L/report.json`` and ``build/signoff/L/parasitics``
   * - floorplan check
     - ``5_scan_stitch.def`` and ``6_place.def`` in ``build/L/layout``, the SRAM count of ``build/L/synth/L.v``, and the bad input ``tests/cases/floorplan_bad_L.def``
   * - functional and flow constraints
     - ``constraints/L/func.sdc`` and ``constraints/L/flow.sdc`` where the level has its own (the grade), else ``constraints/func.sdc`` and ``constraints/flow.sdc``
   * - reports
     - ``build/L/checks``, or the folder given as ``CHECK_DIR``

The instance patterns of the operand network check begin with a wildcard, so they also find the derivative's registers under its wrapper instance ``u_core``. The bad scan netlist ``tests/cases/scan_no_lockup.v`` is written once, and ``check-faults`` gives its module the level's name before the run. The other faults are made from the level's own files.

Metal-only revision
~~~~~~~~~~~~~~~~~~~

The level ``chaco_cgra_s6_lp_eco1`` is the metal-only ECO of the power revision, and its top module, layout files and cell keep the name ``chaco_cgra_s6_lp``, so its files are ``build/chaco_cgra_s6_lp_eco1/layout/chaco_cgra_s6_lp.*`` and the checks name them by the design description's top. Its RTL, testbench, model and command files are a copy of the sources in ``build/chaco_cgra_s6_lp_eco1/copy`` with the patches of ``eco/`` applied and the command files generated again by the patched model (``make copy``); the released macros and the base run the files as they stand. The patched testbench expects ``REVISION`` 1 in ``INFO``, expects ``RELU`` where ``ops`` gives operation 11, and plays the command file ``relu.txt`` in the ``ops`` run after a fresh reset, because the sign-off command takes twelve runs at most (``+test=relu`` plays it alone): every stage and thread with positive, negative and zero integers, FP32 of both signs, -0, subnormals, infinities and NaNs of both signs, with A taken from the stage's own memory, from neighbouring stages and from the immediate.

The ECO has three checks of its own beside the others:

- ``patch_netlist`` compares the patched layout's netlist with the netlist synthesized from the patched RTL at every register's next state, every macro input and every output, on the patch finder's vectors (a third uniform, a third mostly 0, a third mostly 1). The equivalence tool proves the resynthesized netlist equal to the patched RTL (``make equiv-synth``). Its bad input is the base's netlist.
- ``patched_paths`` times setup at SS and hold at FF into the registers that the patch changed, on the base and on the ECO, and fails under 0 ps of setup or under the 8 ps of hold kept. Its bad input is a hold margin of 200 ps.
- ``spares`` counts the spare cells by type and region, used and free, and fails where a register lies more than 18 um from a grid spare. It runs on the base too, with a reach of 5 um as its bad input.

The port record compares the ECO with ``chaco_cgra_s6`` over every run but ``ops``, which issues operation 11 and, on the ECO, plays the ``relu`` file. ``apb_prdata[11:8]`` is left out in the access that returns ``INFO`` and in the samples after it while the slave still holds that answer, because the slave keeps a read's data until its next response; every other bit and sample is compared. The drop-in check holds the ECO to ``chaco_cgra_s6`` as it holds the base.

``make handoff`` takes the operand network and insertion reports that ``make signoff`` left in ``build/L/checks`` and runs a check again only when its report is missing or the content of its inputs has changed: the final DEF, the constraints, the check's scripts and limits, and the tool version. The dates of these files do not matter. A report whose last line is not ``PASS`` stops the hand-off unless ``signoff/pending`` has a row for that level and check, such as ``chaco_cgra_s6/clock_insertion``, and the manifest records the last line of each report.

Results
-------

The figures are those of the five-stage ``chaco_cgra``, and each names the run that gave it. "Sign-off run" is the whole run ``signoff run signoff/chaco_cgra.toml -j 8`` recorded in 'Runs' as 'Sign-off of the five-stage layout', on the layout of flow commit 8f31994 and RTL freeze commit 5709f99. The release run, ``make signoff`` on a clean clone of commit 895cfab (record 'Clean rebuild, other DRC draws and the SRAM abstract'), rebuilt that layout and gave the same figures, and ran every own check below. "Release run of 1.6" is ``make signoff`` of the layout of release 1.6 on a clean clone of de6e1b3 (run record 'Release 1.6'), whose report excerpts are in ``signoff/reports/``; rows that name an earlier run were not measured again on it, but for the ones that its sign-off command and own checks repeat, which passed. "Function run" is ``signoff run signoff/chaco_cgra.toml --only lock,design,bench,coverage,mutants -j 4`` at commit 50efda5, after the efficiency window of the workload was changed (record 'Sustained workload over the tile load').

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - check
     - result
     - run
   * - model self-test
     - 15 hand-worked cases pass; ``gen_cases.py`` rewrites the committed command files unchanged
     - ``python3 model/test_model.py``, at the commit of this table
   * - testbench runs on RTL
     - all 12 runs pass (``conv_efficiency_pct`` 96.07, ``axi_load_beat_pct`` and ``axi_drain_beat_pct`` 100), in two-state and in four-state simulation. The sign-off run and the release run gave 99.26 over the earlier window, from the first ``START`` write to the last ``done``.
     - function run, bench, and ``make sim``
   * - gate-level runs
     - all 12 runs pass on the synthesized and on the final netlist, from three random starts and from all ones. They ran with the workload's earlier window and host sequence and have not been repeated since.
     - sign-off run and release run, gatesim
   * - coverage
     - lines 804 of 804 and branches 354 of 354 (100% each); the coverage check reported no toggle item
     - release run of 1.6, coverage
   * - mutants
     - 29 of 30 caught over all modules (bar 26), 20 of 20 in control logic (bar 14); survivor listed above
     - sign-off run, release runs of 1.0 to 1.6 and function run, mutants
   * - equivalence
     - the synthesized, placed and final netlists are proved equal to the RTL, with 23 of 41,620 compare points settled by random simulation only
     - release run of 1.6, equiv and rtl, and ``make equiv-final``
   * - scan shift simulation
     - 8 chains of 1,696 and 1,697 flops, 13,573 of 13,573 flops shifted, chains 0 to 4 inverting
     - release run, own checks on the final netlist
   * - four-state simulation
     - no control output unknown after each reset, on the RTL and the synthesized netlist
     - release run, own checks
   * - insertion delay and skew at SS and FF
     - SS 242.2 to 291.7 ps, skew 49.5 ps; FF 140.6 to 173.9 ps, skew 33.3 ps
     - release run of 1.6, own checks
   * - SLVT share
     - 1.2% of cells
     - release run of 1.6, own checks
   * - operand network slack and longest net
     - setup +482.0 ps at SS, longest net 183.4 um; rest of the block +62.0 ps and 252.8 um
     - release run of 1.6, own checks
   * - clock gating rule
     - no failure in any of the 12 runs; both bad inputs fail in every run
     - release run, own checks and ``check-faults``
   * - SRAM abstract spacing
     - 670 markers over the die, all of them the abstracts' own (134 for each SRAM), none other; the planted shape fails
     - release run, own checks and ``check-faults``
   * - floorplan check
     - every item passes on the placed and on the routed DEF; the bad floorplan fails as expected
     - ``make ci`` on a clean clone; ``make check-floorplan`` after the release run, and the same script on its routed DEF

The results of ``chaco_cgra_s6`` on its layout of release 1.6 are in run record 'Release 1.6'. Those of the speed grade below come from its release run of 1.6 (commit 27f6c21, run record 'Release 1.6') where a row names it, and otherwise from the release run of 1.3 (commit 7dc4612, run record 'Release 1.3') on the layout of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - check of ``chaco_cgra_s6_1g``
     - result
     - run
   * - testbench runs on RTL, gate-level runs
     - all 12 runs pass at 1.000 ns (``conv_efficiency_pct`` 95.94, 28,817 cycles, ``conv_fma_per_cycle`` 5.757), and all 12 on the synthesized and final netlists
     - release run of 1.6, bench and gatesim
   * - coverage, mutants
     - lines 836 of 836 and branches 361 of 361; 28 of 30 and 19 of 20 caught, the survivors those of ``chaco_cgra_s6``
     - release run of 1.6, coverage and mutants
   * - port record
     - 12 runs at 1.000 ns with the cases of release 1.6, 625,653 ``clk`` and 62,556 ``pclk`` cycles the same at every port as ``chaco_cgra_s6``; ``axi_bvalid`` one ``clk`` cycle late and ``apb_pready`` one ``pclk`` cycle late each fail on their own port
     - release run of 1.6, own checks and ``check-port-record-bad``
   * - equivalence
     - the execution unit equals the released one at its outputs with registers free and register by register (585 register bits paired); both proofs find the bad unit different; the final netlist equals the grade's RTL
     - release run of 1.6, ``make equiv-units``, ``equiv-units-bad``, ``equiv-final``
   * - hand-off views
     - PASS at SS, TT and FF, every port within 3.20 ps of the block; ``axi_rready`` setup reads 2.40, 2.15 and 2.41 ps above the block's. With the views of release 1.2, written with a gate's inputs on one net switching together, it read 9.12 and 6.14 ps below at SS and TT and failed
     - release run of 1.3, own checks
   * - every other own check
     - passes, and each fails on its bad input
     - own checks and ``check-faults``

The workload takes 28,817 cycles at 1.000 ns on both six-stage macros, four more than ``chaco_cgra_s6`` takes at 1.176 ns, because the host's APB accesses stay at 100 MHz and take more ``clk`` cycles at the shorter period.

In the release run of release 1.3 (commit 7dc4612, run record 'Release 1.3'), on the layouts of release 1.2, all twelve bench runs and 24 gate-level runs passed on each of the three macros, with the workload at 28,780, 28,813 and 28,817 cycles. Coverage stayed at 100% of lines and branches. The default mutant draws gave 29 of 30 and 20 of 20 on ``chaco_cgra`` and 28 of 30 and 19 of 20 on both six-stage macros, as in release 1.2, and each survivor is caught by the bound check named in 'Mutants'. Every own check passed, ``clock_gates``, ``sram_enables``, ``bridge`` and ``handoff_views`` among them, and each of the 14 faults of ``check-faults`` failed for its reason.
