Power revision
==============

The power revision ``chaco_cgra_s6_lp`` is a fourth macro that an SoC fits in the place of ``chaco_cgra_s6`` with no other change. Its design description lists the released RTL but for two files of its own, the top ``rtl/chaco_cgra_s6_lp/chaco_cgra_s6_lp.sv`` and the stage configuration ``rtl/chaco_cgra_s6_lp/stage_config.sv``, and its testbench top differs from the six-stage one only in the module names::

  $ diff tb/chaco_cgra_s6_tb.sv tb/chaco_cgra_s6_lp_tb.sv
  3c3
  < module chaco_cgra_s6_tb;
  ---
  > module chaco_cgra_s6_lp_tb;
  7c7
  <   chaco_cgra_s6 dut (.*);
  ---
  >   chaco_cgra_s6_lp dut (.*);

Every figure below is sign-off's ``power`` check at TT on a routed layout (``signoff run CONFIG --only power,ir`` with an output folder of its own), grouped by ``scripts/power_parts.py``. The flops are binned by the share of ``clk`` edges that reach their clock pin on the workload, and the logic by the unit whose register input it drives.

Baseline
--------

The released RTL and flow under the new name (commit 84bad8b) routed to a DEF equal to ``chaco_cgra_s6``'s but for the name, and ``chaco_cgra_s6`` itself rebuilt byte for byte as released. Sign-off 1.6d reads 64.765 mW on it, where release 1.1 recorded 64.7376 mW on the same layout with an earlier version of the command, and the same drops as release 1.1: ``VDD`` 0.995% (6.965 mV) at the SRAM of stage 4, ``VSS`` 0.7197% (5.04 mV) at a clock buffer east of the SRAM of stage 3.

Release 1.1's layout by part (``python3 scripts/power_parts.py RUN --fold-mw 0.05``)::

  | part | cells | internal mW | switching mW | leakage mW | total mW |
  |---|---|---|---|---|---|
  | root buffers of gated clock nets | 1,307 | 4.041 | 0.950 | 0.014 | 5.006 |
  | leaf clock buffers | 1,470 | 1.964 | 3.517 | 0.003 | 5.485 |
  | other clock buffers | 137 | 0.321 | 0.368 | 0.000 | 0.689 |
  | clock gates | 1,764 | 1.187 | 0.629 | 0.005 | 1.821 |
  | flops clocked in every cycle | 2,832 | 3.032 | 0.046 | 0.007 | 3.085 |
  | flops clocked in half of the cycles or more | 4,848 | 5.178 | 0.521 | 0.015 | 5.714 |
  | flops clocked in fewer than half of the cycles | 8,036 | 0.950 | 0.084 | 0.024 | 1.058 |
  | SRAMs | 6 | 13.755 | 0.492 | 0.773 | 15.020 |
  | taps, fill and decap | 129,813 | 0.000 | 0.000 | 0.000 | 0.000 |
  | SRAMs, the specification's power a macro | 0 | 0.000 | 0.000 | 0.000 | 21.000 |
  | logic: stage.exec | 17,664 | 1.123 | 1.600 | 0.027 | 2.750 |
  | logic: stage.memory | 6,038 | 0.310 | 0.910 | 0.008 | 1.228 |
  | logic: network | 5,058 | 0.171 | 0.649 | 0.006 | 0.826 |
  | logic: outside every register's input (ports, ties) | 5,310 | 0.269 | 0.384 | 0.007 | 0.659 |
  | logic: stage | 1,666 | 0.075 | 0.257 | 0.004 | 0.335 |
  | logic: 26 other units | 12,151 | 0.023 | 0.051 | 0.013 | 0.088 |
  | sign-off power_mw | | | | | 64.765 |

  clock gates that pass 99% or more of the edges they receive: 486 of 1,764


Gated clock nets
----------------

Each gated clock net started with a ``BUFx24``, the trunk root's cell, driving the gate's four to seven flops. The tree script passed that one cell as ``-root_buf``, and the tree builder takes it for the root of every tree it builds, those behind clock gates included. The revision gives the builder a list of root cells, from ``BUFx24`` down to ``BUFx4f``, so each root is sized for its load (flow settings ``clock_root_sizes``, keyed by level so that the released macros keep theirs). The smaller roots take about 9 ps off every register's arrival, and two ``BUFx4f`` at the ``clk`` port give it back (``clock_arrival_targets``, the released tree's mean arrival at this stage, 315.5 ps at SS). The gates already sat beside their flops: the median distance from a gate to the middle of its flops is 1.3 um in release 1.1 and 0.8 um in the revision.

Routed (commit e72e2f2, the released netlist), power fell from 64.765 to 60.445 mW, 4.32 mW, nearly all in the clock network: gated-net roots 5.006 to 2.312 mW, leaf buffers 5.485 to 4.670 mW, other clock buffers 0.689 to 0.284 mW, and the gates' own switching 1.821 to 1.440 mW, and the tree builder made 2,334 buffers for ``clk`` in place of 2,886.

Registers with synchronous reset and enable
-------------------------------------------

The configuration shadows, 297 bits a stage, were clocked in every cycle and written only over APB. Synthesis gates no enable that reads the reset here, because ``rst`` comes from ``rst_n`` under its one-period bound and from ``scan_mode`` under case analysis, so the enable is untimed for it: both ``if (rst || load)`` and a masked data input left the registers ungated. The revision's stage configuration therefore instantiates the project's clock gate, enabled by ``rst || config_write``, so that it is open in every cycle of reset, as 'Clock gates during reset' in the specification requires. Its test enable is tied low in the RTL and joined to ``scan_en`` by the layout's scan step, as every gate's is (commit 5139cbd).

The exec unit's pipeline registers ``x1_*`` to ``x6_*`` sit behind the stage gate, and synthesis had given them 486 gates of their own whose enables hold in nearly every cycle that the stage gate passes: on the workload each of the 486 passed 99% or more of the edges it received. The revision's list ``designs/chaco_cgra_s6_lp.ungated`` keeps their enables as multiplexers (commit 0db3304): 1,770 gates became 1,284, for 3,164 more cells. The 218 other registers with synchronous reset and enable on the free clock (bridge and AXI slave, 0.13 mW) and the memory port's read copy behind the stage gate (768 bits, 0.757 mW) were left as released.

Routed with the new tree (commit 0db3304), power fell to 56.171 mW, a further 4.27 mW: flops clocked in every cycle 3.085 to 1.183 mW, clock gates to 0.795 mW, gated-net roots to 0.699 mW, and leaf buffers to 4.426 mW, against 0.34 mW more in the exec unit's logic for the multiplexers.

Each step by part, cells and mW, against release 1.1's layout. The final column is the revision as released, with the ``pclk`` target below::

  | part | cells | internal mW | switching mW | leakage mW | total mW | baseline cells | baseline mW | change mW |
  |---|---|---|---|---|---|---|---|---|
  | root buffers of gated clock nets | 1,260 | 0.310 | 0.404 | 0.003 | 0.717 | 1,307 | 5.006 | -4.289 |
  | leaf clock buffers | 655 | 1.331 | 3.160 | 0.002 | 4.493 | 1,470 | 5.485 | -0.992 |
  | other clock buffers | 55 | 0.136 | 0.190 | 0.000 | 0.326 | 137 | 0.689 | -0.362 |
  | clock gates | 1,284 | 0.708 | 0.083 | 0.004 | 0.795 | 1,764 | 1.821 | -1.026 |
  | flops clocked in every cycle | 1,049 | 1.139 | 0.042 | 0.003 | 1.184 | 2,832 | 3.085 | -1.902 |
  | flops clocked in half of the cycles or more | 4,848 | 5.179 | 0.480 | 0.013 | 5.672 | 4,848 | 5.714 | -0.042 |
  | flops clocked in fewer than half of the cycles | 9,819 | 0.951 | 0.085 | 0.028 | 1.064 | 8,036 | 1.058 | +0.007 |
  | SRAMs | 6 | 13.755 | 0.480 | 0.773 | 15.008 | 6 | 15.020 | -0.012 |
  | taps, fill and decap | 131,590 | 0.000 | 0.000 | 0.000 | 0.000 | 129,813 | 0.000 | +0.000 |
  | SRAMs, the specification's power a macro | 0 | 0.000 | 0.000 | 0.000 | 21.000 | 0 | 21.000 | +0.000 |
  | logic: stage.exec | 21,373 | 1.221 | 1.848 | 0.024 | 3.094 | 17,664 | 2.750 | +0.344 |
  | logic: stage.memory | 5,625 | 0.279 | 0.773 | 0.005 | 1.057 | 6,038 | 1.228 | -0.171 |
  | logic: network | 5,060 | 0.220 | 0.784 | 0.006 | 1.010 | 5,058 | 0.826 | +0.184 |
  | logic: outside every register's input (ports, ties) | 4,594 | 0.179 | 0.289 | 0.004 | 0.473 | 5,310 | 0.659 | -0.187 |
  | logic: stage | 1,586 | 0.065 | 0.211 | 0.002 | 0.278 | 1,666 | 0.335 | -0.057 |
  | logic: 26 other units | 12,647 | 0.024 | 0.050 | 0.012 | 0.086 | 12,151 | 0.088 | -0.002 |
  | sign-off power_mw | | | | | 56.258 | | 64.765 | -8.507 |

  clock gates that pass 99% or more of the edges they receive: 0 of 1,284
  baseline: clock gates that pass 99% or more of the edges they receive: 486 of 1,764

.. list-table::
   :header-rows: 1

   * - part
     - release 1.1 cells
     - release 1.1 mW
     - clock tree cells
     - clock tree mW
     - gating cells
     - gating mW
     - final cells
     - final mW
   * - root buffers of gated clock nets
     - 1,307
     - 5.006
     - 1,740
     - 2.312
     - 1,260
     - 0.699
     - 1,260
     - 0.717
   * - leaf clock buffers
     - 1,470
     - 5.485
     - 569
     - 4.670
     - 655
     - 4.426
     - 655
     - 4.493
   * - other clock buffers
     - 137
     - 0.689
     - 52
     - 0.284
     - 54
     - 0.326
     - 55
     - 0.326
   * - clock gates
     - 1,764
     - 1.821
     - 1,764
     - 1.440
     - 1,284
     - 0.795
     - 1,284
     - 0.795
   * - flops clocked in every cycle
     - 2,832
     - 3.085
     - 2,831
     - 3.093
     - 1,049
     - 1.183
     - 1,049
     - 1.184
   * - flops clocked in half of the cycles or more
     - 4,848
     - 5.714
     - 4,848
     - 5.739
     - 4,848
     - 5.670
     - 4,848
     - 5.672
   * - flops clocked in fewer than half of the cycles
     - 8,036
     - 1.058
     - 8,037
     - 1.056
     - 9,819
     - 1.063
     - 9,819
     - 1.064
   * - SRAMs
     - 6
     - 15.020
     - 6
     - 15.021
     - 6
     - 15.007
     - 6
     - 15.008
   * - SRAMs, the specification's power a macro
     - 0
     - 21.000
     - 0
     - 21.000
     - 0
     - 21.000
     - 0
     - 21.000
   * - logic: stage.exec
     - 17,664
     - 2.750
     - 17,515
     - 2.725
     - 21,377
     - 3.093
     - 21,373
     - 3.094
   * - logic: stage.memory
     - 6,038
     - 1.228
     - 5,786
     - 1.235
     - 5,641
     - 1.060
     - 5,625
     - 1.057
   * - logic: network
     - 5,058
     - 0.826
     - 5,047
     - 0.830
     - 5,061
     - 1.010
     - 5,060
     - 1.010
   * - logic: outside every register's input (ports, ties)
     - 5,310
     - 0.659
     - 5,564
     - 0.659
     - 4,596
     - 0.474
     - 4,594
     - 0.473
   * - logic: stage
     - 1,666
     - 0.335
     - 1,552
     - 0.294
     - 1,584
     - 0.278
     - 1,586
     - 0.278
   * - logic: 26 other units
     - 12,151
     - 0.088
     - 12,175
     - 0.088
     - 12,608
     - 0.086
     - 12,647
     - 0.086
   * - sign-off power_mw
     -  
     - 64.765
     -  
     - 60.445
     -  
     - 56.171
     -  
     - 56.258


Placement
---------

'Floorplan' puts each stage's logic between its SRAM and the center. In release 1.1, 54%, 36% and 27% of the named registers of stages 1, 2 and 3 lie in the south-west quarter. Two placements that follow 'Floorplan' were routed and judged on the revision's netlist. Each put a stage's registers, their clock gates and the logic of their input cones into a region between the SRAM and the center, on the side that the SRAM's pins face (commit 3aed9d5). The router's placer keeps every other cell out of a region, so the regions held global placement only and were removed before legalization.

.. list-table::
   :header-rows: 1

   * - routed, revision's netlist
     - power (mW)
     - clock buffers (mW)
     - operand network logic (mW)
     - SRAM output switching (mW)
     - ``VDD`` drop
     - ``VSS`` drop
   * - released placement
     - 56.171
     - 5.451
     - 1.010
     - 0.478
     - 0.976%
     - 0.540%
   * - stage regions and the operand network in the center
     - 57.396
     - 5.469
     - 1.441
     - 0.909
     - 1.018%
     - 0.548%
   * - stage regions alone
     - 56.765
     - 5.736
     - 1.062
     - 0.579
     - 1.012%
     - 0.776%

Both raised power. The placer spreads a region's cells over all of it, so clock and data wires inside a stage grew, and the SRAMs' read data, which also feeds the drain path to the host interfaces on the south edge, went further. The worst ``VDD`` drop, at the SRAM of stage 4, rose over release 1.1's 1.00% once stage 4's logic lay beside that SRAM, and without the center region the worst ``VSS`` drop, at an SRAM clock buffer between the north SRAMs, rose over release 1.1's 0.72%. The regions were taken out again (commit 074cd65), and the revision keeps the released placement method, whose stages 1 to 3 drift south-west as in release 1.1.

Clock arrival
-------------

The drop-in check compares the clock insertion check's figures of both layouts. After the two steps the ``clk`` arrivals were within 6.3 ps of release 1.1's, and the ``pclk`` reference register came 16.9 ps early at SS and 10.2 ps early at FF: the ``pclk`` tree's root was sized down with the rest, and the delay chain at its port, which matches the ``clk`` tree's mean, stopped one buffer short. The chain now aims at the released ``pclk`` mean at this stage (321.8 ps at SS) on this level (commit 679aa61). The ``pclk`` chain took one more buffer, and the revision's power rose by 0.09 mW to 56.258 mW.

Sign-off of the revision
------------------------

The revision's layout at commit 679aa61 was signed off with ``signoff run signoff/chaco_cgra_s6_lp.toml -j 8 --record`` in a work tree of that commit, which wrote its 18 figures to ``runs/signoff.csv`` (commit b4d2a3e). The run read no locked limits beside the work tree (``lock`` not applicable) and had no pending row for the revision yet, so its verdict was SIGNOFF FAIL on ``drc`` alone, with 26 checks passed::

  FAIL  drc          3 of 4 items passed, 1026 s
        fail rule/M4.S.2: 38 of 'Min. horizontal spacing between M4 : 40nm' at (118.14, 200.94) ...
  PASS  mutants      2 of 2 items passed, 1099 s
  PASS  goals        8 of 8 items passed, 0 s
  figures: ... power_mw=56.258 ... setup_slack_ns=0.056628 hold_slack_ns=0.009725 ...

The 38 markers lie at the SRAM abstracts, and the own check ``sram_abstract_spacing`` finds all 804 M4 spacing markers of the GDS to be the six abstracts' own, as on ``chaco_cgra_s6``, so the revision takes the same tool row in ``signoff/pending``. The release run, with the locked limits and the row in place, is in run record 'Release 1.4'.

.. list-table::
   :header-rows: 1

   * - target
     - ``chaco_cgra_s6``, release 1.1 layout
     - ``chaco_cgra_s6_lp``
   * - power on the workload, TT (goal at most 58.0 mW)
     - 64.765 mW
     - 56.258 mW
   * - static IR drop ``VDD``, ``VSS`` (goal at most 1.00%)
     - 0.995%, 0.720%
     - 0.976%, 0.540%
   * - setup at SS, hold at SS and FF
     - +136.9 ps, +22.6 ps, +10.4 ps
     - +56.6 ps, +27.0 ps, +9.7 ps
   * - insertion at SS and FF, skew (own check)
     - 258.1 to 325.3 ps, 157.3 to 195.9 ps; 67.1 and 38.6 ps
     - 269.8 to 320.0 ps, 162.0 to 191.7 ps; 50.2 and 29.6 ps
   * - SLVT share
     - 3.4%
     - 1.3%
   * - cells after synthesis, placed
     - 55,844, 68,281
     - 58,813, 69,855
   * - clock gates, buffers on the clock network from the ports
     - 1,764, 2,914
     - 1,284, 1,970
   * - workload
     - 28,813 cycles, 95.96%
     - 28,813 cycles, 95.96%
   * - mutants
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20 (survivors 10 and 92, caught by ``bridge`` and ``sram_enables``)

The setup slack is lower than the derivative's because the 3,164 enable multiplexers of the exec unit's pipeline registers sit on its paths (worst path ``x4_x`` to ``x5_lead_zeros`` of stage 4); it meets the period with 56.6 ps to spare.

Proofs and checks
-----------------

The revision's stage configuration is proved equal to the released one at its outputs and register by register (``make LEVEL=chaco_cgra_s6_lp equiv-units``, EQUIVALENT, exit 0, both jobs), and both proofs find the bad unit, whose shadow gate leaves out the reset, different (``equiv-units-bad``, exit 1 each). The whole netlist is proved against the RTL by ``equiv-final`` and the sign-off command's ``equiv`` and ``rtl`` checks, which also covers the exec registers that synthesis now leaves without gates. The port record ran every bench run on ``chaco_cgra_s6`` and on the revision at 1.176 ns and found every port the same in every cycle (431,513 ``clk`` and 50,737 ``pclk`` samples, commit 5139cbd), and both of its planted faults failed. The register clock gate check passed all 12 runs, and its planted fault, the shadow gate's enable without ``rst``, failed in every run.

The drop-in check on the layout of commit 0db3304 failed on the ``pclk`` reference register, 17.3 ps early at SS, which led to the ``pclk`` target above. Its four bad inputs failed for their own reasons, after the late-arrival fault was mended: it had added 11 ps to the revision's own mean, which lay 6 ps early, and stayed inside the limit.

Still open
----------

- The revision keeps the released placement, against 'Floorplan' for stages 1 to 3, because both placements that follow it raised power and drop.
- The memory ports' read copy (768 bits behind the stage gate, 0.76 mW) and 218 registers with synchronous reset and enable on the free clock (0.13 mW) are clocked as released.
- The power and IR figures are estimates, as for every macro: the SRAMs' power is fixed, and the activity has no glitches.
- The M4.S.2 tool row, as on the other six-stage macros.
