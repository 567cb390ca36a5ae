Speed grade
===========

The speed grade ``chaco_cgra_s6_1g`` is the six-stage block at a ``clk`` period of 1.000 ns. Its design description lists the released RTL but for two files of its own, the top ``rtl/chaco_cgra_s6_1g/chaco_cgra_s6_1g.sv`` and the execution unit ``rtl/chaco_cgra_s6_1g/exec_unit.sv``, and its testbench top differs from the six-stage one only in the module names::

  $ diff tb/chaco_cgra_s6_tb.sv tb/chaco_cgra_s6_1g_tb.sv
  3c3
  < module chaco_cgra_s6_tb;
  ---
  > module chaco_cgra_s6_1g_tb;
  7c7
  <   chaco_cgra_s6 dut (.*);
  ---
  >   chaco_cgra_s6_1g dut (.*);

Where the slack goes
--------------------

The released execution unit was first synthesized and placed at 1.000 ns under the grade's name (commit 537c3e6). Synthesis estimated the clock as met with 0 ps to spare, and placement, with scan flops, clock gates, OCV and uncertainty in, missed it by 64.3 ps at SS. The worst paths ran into ``x5_lead_zeros`` from ``x4_x`` and ``x4_y``: the 55-bit add and subtract, the sign's choice of the magnitude, whose select drove 55 multiplexers, and then the leading-zero count, which synthesis had built as a chain of about 13 cells. Behind it came ``x4_y`` from ``x3_add_sel``, where the addend multiplexer drove 32 loads ahead of a ripple subtraction of the exponents, the clamp of the shift amount and the alignment shifter, and ``x2_int`` from ``x1_b``, whose low bits fed three 32-bit shifters (a fanout of 35 and then 56) ahead of the adder.

The grade's unit (commit dabef98) keeps every register and changes only the logic between them:

- the leading zeros are counted on each of the three candidates (sum and both differences) while the subtraction's sign settles, and the sign chooses the count with the magnitude;
- the exponent difference and the zero test are formed for each addend source from the registers, and chosen after;
- the alignment shifter takes the low bits of the raw difference, and the anchored, far and zero cases choose fixed windows after it;
- one right shifter with a fill bit serves the three integer shifts, a left shift passing through it bit-reversed.

.. list-table::
   :header-rows: 1

   * - at 1.000 ns, SS
     - released unit (537c3e6)
     - grade's unit (dabef98)
   * - cells after synthesis, with the SRAMs
     - 55,830
     - 57,246
   * - synthesis estimate of the layout
     - met, 0 ps to spare
     - met, 32 ps to spare
   * - worst setup after placement (flow's report)
     - -64.3 ps, into ``x5_lead_zeros``
     - +56.5 ps, into ``x5_lead_zeros``
   * - endpoints under +100 ps after placement, of the 400 worst read
     - not read
     - 163

The unit is proved equal to the released one (``make LEVEL=chaco_cgra_s6_1g equiv-units``: the released text as reference, the grade's unit synthesized alone, verdict EQUIVALENT, exit 0). At the placed trial the grade's RTL was frozen, since placed timing at SS met the period, and the outline was derived from that scan netlist at 46% (commit 18c0d39)::

  floorplan: starting utilization gives a core of 201.852 x 201.420 um
  floorplan: cells 10277.8 um2, SRAMs 8426.9 um2, core 201.852 x 201.420 um, utilization 46.01%
  floorplan: 465 pins from 49.78 to 138.87 um

Reset bound
-----------

At 1.176 ns ``presetn``'s capture into the ``clk`` domain kept +150.2 ps under its one-period bound, and 150 ps of it went to delay cells that the flow's hold repair across clocks had put on the branch. That repair lifts the hold exceptions between ``pclk`` and ``clk`` so that the paths of ``shift``, where the tester drives both clocks in phase, get padded, and it took ``presetn``, a ``pclk`` input with a minimum delay of 0, along. In ``shift`` both resets are held inactive, so that padding serves no mode. On the grade the repair leaves ``presetn``'s path into ``clk`` alone (flow settings, keyed by level, so that the released layouts stay as signed off). Sign-off then reads +183.9 ps on it at 1.000 ns.

Layout
------

The layout of commit 18c0d39 (``make LEVEL=chaco_cgra_s6_1g layout``, four threads) took six minutes from floorplan to GDS.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold SS / FF (ps)
     - time (s)
   * - placement
     - +56.5
     - -6.1 / -17.0 (before the tree)
     - 50
   * - clock tree
     - +26.6
     - +20.6 / +6.7
     - 172
   * - routing
     - +36.0
     - +16.2 / +4.4
     - 52
   * - ECO on extracted wires
     - +7.8
     - +28.2 / +11.8
     - 44
   * - final
     - +7.7
     - +28.3 / +11.8
     - 21

Global routing left 11 gcell edges one track over their adjusted capacity, all with free tracks, and detailed routing ended with no violation. The tree delayed ``pclk`` by 13 buffers to a mean arrival of 281.3 ps against 282.5 ps for ``clk`` at SS, and each SRAM clock buffer tapped a leaf within 21.7 ps of the register mean. The placement picture shows each stage's registers beside its SRAM, with those of stages 2 and 3 reaching down the middle of the core, and the network registers in a ring just below the north pair. The two released macros, rebuilt from the same flow files, gave their release 1.1 DEF and GDS byte for byte.

Sign-off
--------

``signoff run signoff/chaco_cgra_s6_1g.toml -j 4`` on that layout, with ``drc`` in a run of its own beside it, passed every check but ``drc`` and ``record``. The record had no row yet, and a run with ``--record`` wrote it.

.. list-table::
   :header-rows: 1

   * - figure
     - ``chaco_cgra_s6_1g``
     - limit
   * - setup, func, SS / TT / FF (ps)
     - +47.0 / +263.2 / +314.9
     - at least 0
   * - hold, func and shift, SS / TT / FF (ps)
     - +27.0 / +17.7 / +10.3
     - at least 0, 8 kept for flat timing
   * - ``presetn`` into ``clk``, ``rst_n`` to ``axi_rvalid`` (ps)
     - +183.9, +367.0
     - at least 0 under 1.000 ns
   * - port skew, clock slew (ps)
     - 12.4, 21.8 (TT)
     - 50, 60
   * - placed cells, utilization
     - 69,778, 50.28%
     - 
   * - power on the workload
     - 75.10 mW, of which 42.1 mW in the six SRAMs (estimate)
     - 
   * - static IR drop
     - VDD 0.80% (5.58 mV), VSS 0.77% (5.41 mV)
     - 2% a rail
   * - workload
     - 95.94%, 5.757 FMAs a cycle, 28,817 cycles, 5.757 GFMA/s; AXI load and drain 100%
     - 95%, 5.70, 5.70, 100%
   * - coverage, mutants
     - 100% lines and branches; 28 of 30 and 19 of 20
     - 90%; 85% and 70%

The worst setup path runs from ``x1_b[1]`` to ``x2_int[31]`` in stage 0, with the rounding into ``result`` and the product into ``x3_product`` within 10 ps of it. The workload takes four cycles more than the derivative's 28,813 at 1.176 ns. ``pclk`` stays at 10 ns, so each APB access of the host takes more ``clk`` cycles at the shorter period, and ``chaco_cgra_s6`` gives the same 28,817 cycles at 1.000 ns. The mutant survivors are the derivative's three, as the locked testbench cannot change: the reset of the register bridge's ``req_write``, a clock gate's test enable inverted and an SRAM chip enable's reset value.

The IR drop came out below DR-30's estimate of about 1.17%. The grade's core is 1.13 um wider than the derivative's, and its mesh feeds ``VDD`` over 30 pin shapes on M9 against the derivative's 27, whose worst ``VDD`` drop lay at the stage 4 SRAM beside the east edge (1.00%). The grade's worst drop of each rail lies at a clock buffer in the middle of the north half.

DRC::

  FAIL  drc          3 of 4 items passed, 1604 s
          fail rule/M4.S.2: 66 of 'Min. horizontal spacing between M4 : 40nm' at (85.33, 132.35) in chaco_cgra_s6_1g, (85.31, 132.35) in chaco_cgra_s6_1g, (85.33, 131.20) in chaco_cgra_s6_1g and 63 more; stock blocks have none
          note: the deck ran on 89 of the die's 441 windows; --seed draws others

The own check's script, given the draw's markers (``-rd violations=``), found all 66 among the 804 that the six SRAM abstracts give alone, and no other M4.S.2 marker over the whole die. The draws of seeds 2 to 4 (``--only drc --seed N -j 2``, three at a time beside the other runs) also failed on M4.S.2 alone, with 96, 52 and 18 markers, every one of them the abstracts' own, and no rule beyond the stock list appeared in any draw. Excerpts are in ``signoff/reports/chaco_cgra_s6_1g_drc_draws.txt``. The tool row of the six-stage derivative was therefore extended to the grade.

Own checks
----------

``make -k LEVEL=chaco_cgra_s6_1g equiv-final checks check-faults equiv-units check-port-record check-port-record-bad`` on the same layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - equivalence of the final netlist with the RTL
     - EQUIVALENT
   * - execution unit against the released one
     - EQUIVALENT
   * - scan shift, placed and routed netlists
     - 8 chains of 1,963 and 1,964 flops, all 15,706 shift; 1,764 clock gates on ``scan_en``
   * - four-state, RTL and synthesized netlist
     - no control output unknown after reset
   * - clock insertion and skew
     - SS 248.3 to 297.4 ps, skew 49.1 ps; FF 148.3 to 177.2 ps, skew 28.9 ps
   * - SLVT share
     - 2.3%
   * - operand network
     - +402.2 ps, longest routed net 150.1 um (rest of block +39.1 ps, 226.0 um), flow's extraction
   * - clock gating
     - no gate open in an idle cycle or shut in use, over the twelve runs
   * - SRAM abstract spacing
     - 804 markers over the die, all the abstracts' own
   * - hand-off constraints
     - within 0.85 ps of sign-off in both modes at SS, TT and FF
   * - hand-off timing views
     - FAIL: ``axi_rready`` setup 9.12 ps (SS) and 6.14 ps (TT) below the block's, over the 5 ps limit; every other port within 3.30 ps
   * - port record against ``chaco_cgra_s6``
     - 12 runs at 1.000 ns, 289,015 ``clk`` and 28,892 ``pclk`` cycles the same at every port
   * - faults
     - each failed as expected, the port record's planted ``axi_bvalid`` one cycle late included

The view check's miss is on the pessimistic side. In the view, the setup arc of ``axi_rready`` at the clock slew of the top (43 ps) is 33.57 ps, where the block's own timing of the same path asks for 24.45 ps. The block's worst path for the port ends at the AXI read skid's output register, whose clock arrives 54 ps before the reference register of the port budgets. At the top, the driving cell of ``clk`` reaches the view's clock pin after 17.45 ps, where in the block it reaches the clock net after 25.22 ps, so the top's capture clock starts 7.8 ps earlier for every port, and for this port alone the view's arcs do not make it up. The miss stands in ``signoff/pending`` under ``chaco_cgra_s6_1g/handoff_views``, and its cause in the view writer was not established.

The scan shift check of the placed netlist first failed with no netlist to read, because the run above had built ``make layout`` alone, which does not copy the placed netlist to its hand-off name as ``make signoff`` does. Run again once the copy was made, it shifted all 15,706 flops.

Not run on this layout: flat timing of copies at a top, scan capture, the single-tile case, and DRC beyond the four draws read.
