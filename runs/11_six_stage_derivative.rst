Six-stage derivative
====================

The derivative ``chaco_cgra_s6`` is the block at ``STAGE_COUNT`` = 6 behind a port-for-port top. Synthesis of that top (``make LEVEL=chaco_cgra_s6 synth``, commit 97f6ad3) gave 55,850 cells, 15,714 of them registers, against 47,362 for the five-stage block from the same script; the sign-off ``size`` check counts 55,844. The five-stage netlist, rebuilt under the new build folder, is byte for byte the one of release 1.0, and so is its layout after every flow change below (DEF and GDS checksums compared with the release run).

Floorplan
---------

The floorplan script sized the outline from the netlist at 46% starting utilization, with every flop at the area of its scan twin: 10,120.5 um2 of cells and 8,426.9 um2 of SRAM give a core of 200.718 x 200.880 um and a die of 202.878 x 203.040 um (41,192.3 um2, aspect 1.001:1). From commit f11a1e9 that core is a fixed setting of the level and the die area a goal of its configuration, so later netlist changes cannot move it::

  floorplan: starting utilization gives a core of 200.718 x 200.880 um
  floorplan: cells 10120.5 um2, SRAMs 8426.9 um2, core 200.718 x 200.880 um, utilization 46.00%
  floorplan: 465 pins from 49.24 to 138.33 um

The six SRAMs follow the ring clockwise from the south-west corner: stages 0 and 1 in the west column, 2 and 3 back to back at the middle of the north edge, 4 and 5 in the east column, each pin edge turned toward the channel of its stage's logic. The wrap from stage 5 to stage 0 crosses the 28.6 um below the side columns, where the pins and the host interfaces lie. No region is set, and placement drew the operand network to the center and each stage's logic between its SRAM and the center, as on the five-stage block.

First routed pass
-----------------

The first pass (flow commit f11a1e9, four threads) routed with no violation and met timing in the flow's own reports. Read with the own checks and the flow's parasitics in OpenROAD, three things stood out.

- Skew at SS was 74.7 ps against the limit of 80, because the stage 1 SRAM's clock arrived at 249.1 ps, 25 ps ahead of the earliest register. Its clock buffer hung on a branch net of the tree (``clknet_4_2__f_clk``), which the estimate had put 9.5 ps after the register mean. Branch nets get the tree's wider rule and upper layers, so their routed delay falls well below the estimate of M5 wire.
- The worst setup path, +108.3 ps, ran from ``x4_x`` to ``x5_lead_zeros`` in stage 2's execution unit (the leading-zero count, about 980 ps of logic), launched at 323.1 ps and captured at 267.1 ps: 56 ps of the tree's spread went against it.
- Global routing left 28 gcell edges one track over their adjusted capacity, all with free tracks, all horizontal and all just under the north SRAM pair (x 103.7 to 130.5 um, y 102.0 to 116.9 um), where stage 3's SRAM pins and the traffic between the north stages and the center meet. Detailed routing cleared them.

The fix (commit 76d1161) lets an SRAM clock buffer tap leaf nets only. The five-stage layout does not change, because each of its SRAMs already tapped a leaf.

.. list-table::
   :header-rows: 1

   * - figure
     - first pass (f11a1e9)
     - leaf taps (76d1161)
   * - flow's last report, setup SS / hold FF (ps)
     - +67.0 / +12.0
     - +128.6 / +11.9
   * - worst setup SS, OpenROAD on the flow's parasitics (ps)
     - +108.3
     - +129.3
   * - insertion SS, smallest to largest (ps)
     - 249.1 to 323.8, skew 74.7
     - 258.1 to 325.3, skew 67.1
   * - insertion FF (ps)
     - 150.5 to 195.7, skew 45.1
     - 157.3 to 195.9, skew 38.6
   * - gcell edges one track over adjusted capacity
     - 28
     - 22
   * - detailed-routing violations
     - 0
     - 0

The stage 1 SRAM still arrives earliest at SS (258.1 ps against 275.4 ps for the earliest register), so the skew keeps 12.9 ps of margin. The congestion under the north pair was left as it is, because every edge has free tracks and the router ends clean.

Sign-off
--------

``signoff run signoff/chaco_cgra_s6.toml -j 6 --record`` on that layout passed 27 checks and failed ``drc`` alone; ``lvs`` had failed in an earlier partial run because the GDS merge named the top cell ``chaco_cgra``, fixed in commit ad46bae::

  PASS  slack        42 of 42 items passed, 778 s
  PASS  clocks       16 of 16 items passed, 1964 s
  PASS  mutants      2 of 2 items passed, 3381 s
  PASS  goals        6 of 6 items passed, 0 s
  FAIL  drc          3 of 4 items passed, 3266 s
          fail rule/M4.S.2: 76 of 'Min. horizontal spacing between M4 : 40nm' at (118.16, 123.76) in chaco_cgra_s6, (118.16, 121.45) in chaco_cgra_s6, (118.14, 121.45) in chaco_cgra_s6 and 73 more; stock blocks have none
          note: the deck ran on 89 of the die's 441 windows; --seed draws others

Every one of the 76 markers was compared edge by edge with the 804 that the six SRAM abstracts give alone (the own check ``sram_abstract_spacing`` finds the same 804 over the whole die and no other), and all 76 are among them. The five-stage block's tool row was therefore extended to the derivative in ``signoff/pending``, and a run with it ends OPEN on that row.

.. list-table::
   :header-rows: 1

   * - figure
     - ``chaco_cgra_s6``
     - limit
   * - setup, func, SS / TT / FF (ps)
     - +136.9 / +297.4 / +382.0
     - at least 0
   * - hold, func and shift, SS / TT / FF (ps)
     - +22.6 / +16.8 / +10.4
     - at least 0, 8 kept for flat timing
   * - clock arrival at the registers, mean SS (ps)
     - 301.5 (``pclk`` 321.4)
     - 
   * - port skew, clock slew (ps)
     - 14.1, 22.4
     - 58.8, 60
   * - placed cells, utilization
     - 68,281, 50.24%
     - about 68,500 estimated
   * - power on the workload
     - 64.74 mW, of which 36.0 mW in the six SRAMs (estimate)
     - 
   * - static IR drop
     - VDD 1.00% (6.97 mV), VSS 0.72% (5.04 mV)
     - 2% a rail
   * - workload
     - 95.96%, 5.757 FMAs a cycle, 28,813 cycles; AXI load and drain 100%
     - 95%, 5.70, 100%
   * - coverage, mutants
     - 100% lines and branches; 28 of 30 and 19 of 20
     - 90%; 26 and 14

Own checks
----------

``make -k LEVEL=chaco_cgra_s6 equiv-final checks check-faults`` on the same layout: the final netlist is equivalent to the RTL, every own check passed, and each fault failed for its reason. The eight chains hold all 15,706 scan flops (1,964 or 1,963 each), and all 1,764 clock gates have their test enable on ``scan_en``. The SLVT share is 3.4%. The operand network keeps +454.1 ps at SS with a longest routed net of 163.8 um, against +128.6 ps and 246.2 um for the rest of the block.

The hand-off constraint check first failed in shift at SS, +26.97 ps of hold against sign-off's +22.56 ps on a stage-5 register behind two clock gates. The kit's clock gate arc from CLK to GCLK carries a condition under which OpenROAD's timer passes no edge while ``scan_en`` is held at 1, so the check's own session left every gated register untimed in shift. The check now reads the sequential libraries without that condition (commit c437b14) and agrees with sign-off within 0.65 ps in both modes at every corner, and within 0.47 ps on the five-stage block.

DRC draws
---------

The draws of seeds 2 to 4 (``signoff run signoff/chaco_cgra_s6.toml --only drc --seed N -j 2 --out DIR``, three at a time) each read 89 of the die's 441 windows and failed on M4.S.2 alone, with 48, 78 and 116 markers. The own check's script, given each draw's markers (``-rd violations=``), found every one of them among the SRAM abstracts' own, and it fails on a planted marker away from the SRAMs. No other rule beyond the stock list appeared. Excerpts are in ``signoff/reports/chaco_cgra_s6_drc_draws.txt``.

Not run on this layout: flat timing of copies at a top, scan capture, and DRC beyond the four draws read (each samples 89 of 441 windows, and the draws overlap).
