Spare cells and a metal-only ECO of the power revision
======================================================

The power revision ``chaco_cgra_s6_lp`` is laid out again with spare cells, as the base of a metal-only revision, and the first change is made on that base as an ECO: operation 11 becomes ``RELU`` and ``INFO[11:8]`` reads ``REVISION`` 1. The base keeps the level, the RTL of release 1.4 and its flow; the ECO is the configuration ``chaco_cgra_s6_lp_eco1``, whose top module, GDS and LEF cell stay ``chaco_cgra_s6_lp``.

The base is frozen at commit 90eea64, the last commit that changed what its layout is built from (``flow/settings.tcl``: the ``clk`` port delay target, below). It had first been frozen at 752ffcb, whose layout missed one figure of the drop-in check; that layout was never released, and the ECO was built again on the new base. The base's DEF has md5 ``f4d06ca8044c6d929dc29d3f86209560`` (sha256 ``3c071655...``) and its GDS md5 ``9337f84ba50ba9fecf7ca7013afc1af6`` (sha256 ``7879efe0...``), in the build folder of its sign-off run and in that of the release run (run record 'Release 1.5').

Smallest patch
--------------

The patch was found first on release 1.4's netlist of the revision, then on the base, with the same result (``scripts/eco_patch.py find``). The script simulates the base's routed netlist and the netlist synthesized from the patched RTL on the same vectors, registers paired by name, and finds 187 endpoints that change: 31 bits of ``x2_int`` in each stage (bit 31 keeps its function) and bit 8 of the control unit's read data register. It then looks for the one net of the base that can take a new function for each group. In every stage that is a net of the PASS select (23 to 34 loads), which becomes its old function or operation 11 with ``A[31]`` clear::

  find: u_core.u_array.g_stage[0].u_stage.u_exec: replace _020799_ (23 loads) by patched _028684_ or the net itself, 3 cells, 4 inputs, 3 nets on held layers
  find: u_core.u_array.g_stage[4].u_stage.u_exec: replace _033795_ (27 loads) by patched _032306_ or the net itself, 2 cells, 4 inputs, 3 nets on held layers

Synthesis onto the spare types alone (``tools/eco_map.tcl``) maps each stage's function onto one OA21 and one AO21, so the smallest form takes two cells a stage, where a gate on each ``x2_int`` input would take 31. The enable multiplexer of ``x2_int`` on ``x1_valid`` is not touched. The groups beside the execution units were sized from this: six of each type, three times the patch's count of its busiest type.

Spare cells
-----------

The spare step runs in the placement stage after global placement (``flow/spares.tcl``). It finds its places by query on the database: a cluster of 20 cells at each point of a 20 um grid over the core that lies outside the SRAMs and their halo, and a group of 54 at the middle of each execution unit's ``x1_a``, ``x1_op`` and ``x2_int`` registers. Each cell's inputs are tied low through a TIELO of its group (12 inputs a tie at most); outputs stay open; every spare, tie cell and tie net is ``dont_touch``. The kit has no two-input multiplexer cell, so AO22 stands in with an inverter. No spare is a register, so none is on a clock, a scan chain or the tree. The clock tree's sweep of buffers without loads now leaves ``dont_touch`` cells, because it had removed the first spare buffer.

Population on the base (``make LEVEL=chaco_cgra_s6_lp check-spares``)::

  spare cells 1804 and tie cells 356, of 71983 cells (2.51% spare)
  grid clusters 74
  type               grid    stage 0    stage 1    stage 2    stage 3    stage 4    stage 5      total
  AO21x1        148 / 148    6 / 6      6 / 6      6 / 6      6 / 6      6 / 6      6 / 6    184 / 184
  AO22x1         74 / 74     6 / 6      6 / 6      6 / 6      6 / 6      6 / 6      6 / 6    110 / 110
  BUFx2         148 / 148    6 / 6      6 / 6      6 / 6      6 / 6      6 / 6      6 / 6    184 / 184
  HB1xp67       222 / 222    6 / 6      6 / 6      6 / 6      6 / 6      6 / 6      6 / 6    258 / 258
  INVx1         222 / 222    6 / 6      6 / 6      6 / 6      6 / 6      6 / 6      6 / 6    258 / 258
  NAND2x1       222 / 222    6 / 6      6 / 6      6 / 6      6 / 6      6 / 6      6 / 6    258 / 258
  NOR2x1        222 / 222    6 / 6      6 / 6      6 / 6      6 / 6      6 / 6      6 / 6    258 / 258
  OA21x2        148 / 148    6 / 6      6 / 6      6 / 6      6 / 6      6 / 6      6 / 6    184 / 184
  XOR2x1         74 / 74     6 / 6      6 / 6      6 / 6      6 / 6      6 / 6      6 / 6    110 / 110
  registers 15708: distance to the nearest grid spare median 6.7 um, largest 14.7 um, 100.00% within 15 um

The grid alone is 1,480 cells, 2.06% of the cells. The picture (``make LEVEL=chaco_cgra_s6_lp spare-picture``) shows them on the routed base:

.. image:: ../doc/chaco_cgra_s6_lp_spares.png

Base: three faults and their fixes
----------------------------------

The first sign-off run of the base (commit 095a857) failed nine checks at once: the netlist reader stopped because each tie cell and its net had the same name (``spare_g0_0_tie_0``). The tie nets were renamed (``spare_g0_0_low_0``, aab74e2).

The second run (aab74e2) passed the sign-off command but for the ``M4.S.2`` tool row and its record, and met power (56.333 mW) and the ``VDD`` drop (0.976%), but the drop-in check failed on ``VSS``: 0.7917% against the 0.72% of release 1.1. The worst point was the west end of the rail at y = 138.78 um, where the row begins at the halo of stage 3's SRAM and the nearest strap via is 5.2 um east::

  clkbuf_leaf_0_clk,VSS,M1,121.0680,138.7800,0.005542

A BUFx16f leaf buffer of the tree had landed there, because the spare step moves every later step's placement a little. In release 1.4 the leaf buffers stood elsewhere and the worst ``VSS`` point was an SRAM pin at 3.78 mV. The fix is in the clock tree stage of the levels named in ``rail_end_levels``: the tree's buffers move out of the first strap pitch (5.4 um) beside each SRAM before the placement is legalized. 154 buffers moved (752ffcb).

.. list-table::
   :header-rows: 1

   * - base
     - power (mW)
     - ``VDD`` (%)
     - ``VSS`` (%)
     - setup SS (ps)
     - hold (ps)
   * - release 1.4, no spares
     - 56.258
     - 0.976
     - 0.540
     - +56.6
     - +9.7
   * - aab74e2, spares
     - 56.333
     - 0.976
     - 0.792
     - +59.2
     - +10.3
   * - 752ffcb, buffers off the rail ends
     - 56.348
     - 0.976
     - 0.540
     - +88.2
     - +10.6
   * - 90eea64, one ``clk`` port delay buffer less
     - 56.354
     - 0.976
     - 0.540
     - +59.8
     - +9.9

The third run (752ffcb) passed every check but the drop-in check, which failed on one figure: the moved buffers delay the tree, and the early mean ``clk`` arrival at the registers at SS was 300.5 ps against ``chaco_cgra_s6``'s 289.0 ps, 11.5 ps over it where 10 ps are allowed (late +8.8 ps, FF within 3.9 ps; the reference register of ``clk`` +11.2 ps). The tree stage delays the ``clk`` port by buffers until the estimated mean arrival reaches its target, before the buffers move off the rail ends, which added the 11.5 ps. The target of the revision (``clock_arrival_targets``) now stands 11.5 ps under the released mean, at 304.0 ps (90eea64). The tree stage's log of the two layouts (752ffcb's tree stage built again in a clone of that commit for this record)::

  752ffcb  cts: clk delayed by 1 buffers, mean arrival 322.0 ps against 315.5 ps at SS, 189.3 against 189.0 at FF
  90eea64  cts: clk delayed by 0 buffers, mean arrival 305.8 ps against 304.0 ps at SS, 180.1 against 189.0 at FF

The stage adds buffers while the estimated mean lies under the target by more than half a buffer's step; at 304.0 ps the estimate without a buffer already lies above it, so the BUFx4f of 16.2 ps that 752ffcb took is left out.

Release 1.4's layout of the revision took two buffers (mean 309.1 ps against 315.5 ps), before the spares and the moved buffers. With no buffer at the port, the arrivals are 4.6 to 7.8 ps earlier than ``chaco_cgra_s6``'s (drop-in check below). Setup at SS came out at +59.8 ps, where the layout of 752ffcb read +88.2 ps and release 1.4's +56.6 ps: the worst paths are the same execution unit paths into ``x4_y`` and ``x5_lead_zeros`` in each layout, and their slack follows the placement, which the changed tree moves a little.

Power by part against release 1.4's revision (``make LEVEL=chaco_cgra_s6_lp power-parts POWER_BASELINE=RUN``, on the base's sign-off run of 90eea64). The baseline is a sign-off ``power`` run (``--only power`` with an output folder of its own) on release 1.4's layout of the revision, rebuilt for it from commit 5914ed5: that rebuild gave release 1.4's GDS (sha256 ``555a2a94...``, as in its manifest) and DEF (``14d1a27d...``), and 56.258 mW, as in release 1.4. The table groups by a pin's direction in the kit's Liberty (f7d41d6); the script had taken the adders' ``CON`` and ``SN`` and the tie cells' outputs for inputs, which left the logic behind every adder without its unit, so the table in the earlier form of this record gave the execution units 21,373 cells and 3.094 mW on release 1.4, where 22,660 and 3.460 mW is right::

  | part | cells | total mW | baseline cells | baseline mW | change mW |
  | root buffers of gated clock nets | 1,260 | 0.724 | 1,260 | 0.717 | +0.007 |
  | leaf clock buffers | 677 | 4.547 | 655 | 4.493 | +0.054 |
  | other clock buffers | 54 | 0.321 | 55 | 0.326 | -0.006 |
  | clock gates | 1,284 | 0.791 | 1,284 | 0.795 | -0.004 |
  | flops clocked in every cycle | 1,049 | 1.183 | 1,049 | 1.184 | -0.001 |
  | flops clocked in half of the cycles or more | 4,848 | 5.679 | 4,848 | 5.672 | +0.008 |
  | flops clocked in fewer than half of the cycles | 9,819 | 1.066 | 9,819 | 1.064 | +0.002 |
  | SRAMs | 6 | 15.013 | 6 | 15.008 | +0.004 |
  | SRAMs, the specification's power a macro | 0 | 21.000 | 0 | 21.000 | +0.000 |
  | logic: stage.exec | 22,764 | 3.478 | 22,660 | 3.460 | +0.018 |
  | logic: stage.memory | 5,617 | 1.084 | 5,625 | 1.057 | +0.027 |
  | logic: network | 5,088 | 1.003 | 5,060 | 1.010 | -0.008 |
  | logic: 28 other units | 19,456 | 0.466 | 17,540 | 0.471 | -0.005 |
  | sign-off power_mw | | 56.354 | | 56.258 | +0.097 |

The internal, switching and leakage columns and the fill row are left out here. The spares and their ties fall in the last logic row (units under 0.3 mW in both runs, with the cells outside every register's input), whose cells grow by 1,916 and whose power falls by 5 uW. Twenty-two more leaf buffers take 54 uW.

Sign-off of the base
~~~~~~~~~~~~~~~~~~~~

``make LEVEL=chaco_cgra_s6_lp signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=5`` at 90eea64 in an empty build folder, which built the layout first (114 minutes in all, beside three other sign-off runs)::

  SIGNOFF OPEN chaco_cgra_s6_lp (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... power_mw=56.354 period_ns=1.176 setup_slack_ns=0.059808 hold_slack_ns=0.00986 ...

``drc`` is open on the ``M4.S.2`` tool row alone (38 markers, the SRAM abstracts' own). The run renewed the revision's rows of ``runs/signoff.csv``. Setup at SS is +59.8 ps (TT +331.6, FF +407.4), hold +27.8 ps at SS and +9.9 ps at FF in both modes, port skew 12.6 ps, ``VDD`` 0.976% and ``VSS`` 0.540%, and 56.354 mW against the goal of 58.0. The equivalence tool proves the base's final netlist equal to release 1.4's RTL of the revision (``equiv-final``), and the stage configuration unit is proved at its outputs and register by register. Every own check passes: insertion at SS 262.1 to 323.8 ps with a skew of 61.7 ps (FF 155.9 to 186.5 ps, 30.6 ps), SLVT 1.4%, operand network +424.0 ps, scan shift on the routed and placed netlists, four-state, the bound checks, SRAM abstract spacing, hand-off SDC and views, the spare count and reach, the port record against ``chaco_cgra_s6`` (12 runs, 431,513 ``clk`` and 50,737 ``pclk`` samples the same at every port) and the drop-in check. The 22 fault inputs of ``check-faults``, ``check-port-record-bad`` and ``check-dropin-bad`` fail as expected, and the bad stage configuration is found different in both modes.

The drop-in check of this run::

  corner  arrival                            level (ps)  reference (ps)  difference (ps)
  SS      mean at the registers, late             302.3           310.1             -7.8
  SS      mean at the registers, early            284.4           289.0             -4.6
  SS      reference register of clk, late         302.6           309.1             -6.5
  SS      reference register of clk, early        283.9           290.1             -6.2
  SS      reference register of pclk, late        328.3           328.2             +0.1
  SS      reference register of pclk, early       314.4           315.3             -0.9
  FF      mean at the registers, late             176.3           183.5             -7.2
  FF      mean at the registers, early            167.7           173.0             -5.3
  ...
  rail  level (%)  level (mV)  reference (%)
  VSS      0.5399       3.779           0.72
  VDD      0.9763       6.834           1.00
  PASS dropin

Pins, supply pins, outline and SRAM places match ``chaco_cgra_s6``'s. The sign-off run of the base at 752ffcb, which this one replaces, read +88.2 ps of setup, +10.6 ps of hold at FF and 56.348 mW, with the drop-in miss above.

ECO
---

The flow of the ECO (``flow/layout.mk``, the branch of a level with a base) builds the base's layout by its own make, synthesizes the patched RTL, finds and maps the patch, gives each mapped cell the nearest free spare of its type within 25 um of the patch's centre (``scripts/eco_patch.py assign``), applies the edits to the base's DEF and routes, and writes the ECO's ``10_final`` from the routed DEF. The spare that a patch takes drives the old net, its wire and its loads as they stand, and the old driver gets a net of its own to the patch's input.

Patch record on the frozen base (``build/chaco_cgra_s6_lp_eco1/patch/patch.rpt``; "to centre" is the distance from the patch's centre, "to pin" the farthest of the nearest pins of the nets that the spare joins)::

  module    spare                    type                     to centre   to pin  group
  patch_0   spare_g2_2_16            OA21x2_ASAP7_75t_L            0.9      3.1  u_core.u_array.g_stage[0].u_stage.u_exec
  patch_0   spare_g2_2_15            AO21x1_ASAP7_75t_L            0.6      7.4  u_core.u_array.g_stage[0].u_stage.u_exec
  patch_1   spare_s1_36              OA21x2_ASAP7_75t_L            3.2      2.2  u_core.u_array.g_stage[1].u_stage.u_exec
  patch_1   spare_s1_31              AO21x1_ASAP7_75t_L            2.8     11.6  u_core.u_array.g_stage[1].u_stage.u_exec
  patch_2   spare_s2_36              OA21x2_ASAP7_75t_L            2.9      4.9  u_core.u_array.g_stage[2].u_stage.u_exec
  patch_2   spare_s2_34              AO21x1_ASAP7_75t_L            3.6      2.8  u_core.u_array.g_stage[2].u_stage.u_exec
  patch_3   spare_s3_40              OA21x2_ASAP7_75t_L            5.3      8.2  u_core.u_array.g_stage[3].u_stage.u_exec
  patch_3   spare_g4_5_14            AO21x1_ASAP7_75t_L            6.5      3.7  u_core.u_array.g_stage[3].u_stage.u_exec
  patch_4   spare_s4_40              OA21x2_ASAP7_75t_L            4.0      9.8  u_core.u_array.g_stage[4].u_stage.u_exec
  patch_4   spare_g7_6_14            AO21x1_ASAP7_75t_L            5.4      1.6  u_core.u_array.g_stage[4].u_stage.u_exec
  patch_5   spare_s5_41              OA21x2_ASAP7_75t_L            3.7      7.7  u_core.u_array.g_stage[5].u_stage.u_exec
  patch_5   spare_s5_30              AO21x1_ASAP7_75t_L            3.3      9.7  u_core.u_array.g_stage[5].u_stage.u_exec
  patch_6   spare_g4_2_17            OA21x2_ASAP7_75t_L            7.0     29.7  u_core.u_array.u_control
  13 spares used, the farthest 7.0 um from its centre

By type: 7 OA21x2 and 6 AO21x1. In every stage the patch is the same as on the first base (752ffcb), with other spares of the same groups in stages 0 and 2. Bit 8 of the read data register differs: on the first base synthesis took a buffer (HB1xp67) from a net of the base that already had the new function, and on this base it takes an OA21x2 over three nets of the base, whose farthest pin is 29.7 um away. The equivalence tool proves the result (below). The script stops on a patch that it cannot place. Run by hand on two bad inputs on the first base, it stopped on each (exit 1)::

  $ python3 scripts/eco_patch.py assign ... --reach 0.5
  eco_patch: patch_0: the nearest free spare OA21x2_ASAP7_75t_L is 0.8 um away, beyond 0.5 um
  $ python3 scripts/eco_patch.py find ... --patched NETLIST   # six x2_int registers renamed
  eco_patch: 6 registers of the patched netlist are missing from the base, such as u_core.u_array.g_stage[0].u_stage.u_exec.x2_int_renamed[5]$_DFFE_PP_

INFO bit 8 and the vectors
~~~~~~~~~~~~~~~~~~~~~~~~~~

With uniform random vectors the finder took ``_005215_ & _054413_`` joined to the old net for bit 8, and its own comparison of the result showed every endpoint equal. The equivalence tool, run between the patched layout's netlist and the resynthesized one in mode ``settled``, refuted it::

  Found difference for PO: apb_prdata[8] (index 0)
  points that differ ...: u_core.u_array.u_control.reg_rdata[8]$_SDFF_PP0_:data

The read-back's address decode spans a dozen bits, which uniform vectors meet about once in 4,096. The finder now draws a third of its vectors mostly 0 and a third mostly 1 (6c5f96d); with them its comparison of that patched netlist shows the difference at once, and the patch of bit 8 is a buffer from the existing net above.

Routing with every other net held
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router moves neighbouring wires in an ECO, so the patch is routed in a scratch layout (``scripts/eco_route.py hold``) in which every net that the patch leaves alone stands as special wiring, which the router neither moves nor routes again. Three attempts with the patch nets as plain routed nets did not keep M5 and above:

.. list-table::
   :header-rows: 1

   * - attempt
     - patch nets whose wire on V4 or M5 to M9 changed
     - cause
   * - top routing layer M4
     - 16 of 60, their M5 wire removed
     - the router routes anew every net with wire above its top layer (DRT-9675)
   * - the base's layers, no global routing room above M4
     - 19 of 60, new M5 and M6 wire
     - the detailed router does not keep to the global router's layers
   * - the base's layers, ``set_net_routing -layers M2-M4`` on the patch nets
     - 6 of 60
     - 17 nets missed the layers asked for (DRT-9860)

The fourth form holds the patch nets with wire on M5 and above as well. The wire that reached a pin that the net loses (the old driver's output, the spares' inputs on their tie nets) is cut back on M1 to M4 to the next branch; a pin that the net gains is reached by a tap net from the pin to a 0.36 um piece of the net's own M2, M3 or M4 wire, which is cut out of the held wire and left as the tap's pin. Only the taps and the nets without upper wire are routed, on M2 to M4, and ``splice`` puts each net back together in the base's DEF: its held wire, the cut piece under the tap, and the tap's route. A check session on the spliced DEF (``flow/eco_check.tcl``) runs the rule check and the wiring check; a spare beside a marker is given up for the next free one, three times at most. On the first base the first pass left 6 markers between the new pins of two spares (``spare_g2_2_15``, ``spare_g2_2_16``, ``spare_s1_34``, ``spare_s1_41``) and the second none; on the frozen base the first pass is clean, with ``spare_g2_2_15`` and ``spare_g2_2_16`` now taken::

  eco check: 0 markers, 0 wiring faults, spares beside the markers:
  splice: 45 nets changed, 13 nets added, 18 taps joined to their nets

Changed wiring against the base, read from the two routed DEFs piece by piece (``python3 scripts/def_wiring_diff.py BASE.def ECO.def``, 3d4e6b7, the via names as since its reader was shared)::

  nets changed 45, added 13, removed 0, of 71972 in build/chaco_cgra_s6_lp_eco1/layout/chaco_cgra_s6_lp.def
  layer     added        um  removed        um
  M2          114      34.4       60       9.3
  M3          156     189.9       40       8.0
  M4           72     110.7        2       4.4
  V1           60       0.0       47       0.0
  V2          138       0.0       35       0.0
  V3          151       0.0        3       0.0
  layers with no piece added or removed: M5 M6 M7 V4 V5 V6

Part of the removed length is wire that was split, not taken away. Sign-off's ``frozen`` counts 58 nets rerouted and no change on V4 to V9 and M5 to M9.

Timing on the patched paths (``make LEVEL=chaco_cgra_s6_lp_eco1 check-patched-paths``, the layouts' own extraction), on the frozen base::

  registers                                    count  setup SS before    after  hold FF before    after
  u_core.u_array.g_stage[0].u_stage.u_exec        31             80.2     80.1            31.1     31.1
  u_core.u_array.g_stage[1].u_stage.u_exec        31             68.6     68.0            43.5     43.5
  u_core.u_array.g_stage[2].u_stage.u_exec        31             92.0     92.0            40.9     40.9
  u_core.u_array.g_stage[3].u_stage.u_exec        31             73.5     73.3            45.3     45.3
  u_core.u_array.g_stage[4].u_stage.u_exec        31             83.3     83.2            40.5     40.5
  u_core.u_array.g_stage[5].u_stage.u_exec        31             85.5     85.3            43.5     43.5
  u_core.u_array.u_control                         1            184.3    184.3            51.8     51.8

The patch costs at most 0.6 ps of setup and no hold. On the first base the same check had read 90.1 to 139.4 ps before the patch and lost up to 19.7 ps in stage 3, where a spare stood farther off. The flow's last report of the whole block is the base's: setup +44.4 ps at SS and hold +11.6 ps at FF on the layout's own extraction. No fix after the ECO was needed.

The spares left after the ECO, free of all by type and region (``make LEVEL=chaco_cgra_s6_lp_eco1 check-spares``)::

  type               grid    stage 0    stage 1    stage 2    stage 3    stage 4    stage 5      total
  AO21x1        145 / 148    6 / 6      5 / 6      5 / 6      6 / 6      6 / 6      5 / 6    178 / 184
  AO22x1         74 / 74     6 / 6      6 / 6      6 / 6      6 / 6      6 / 6      6 / 6    110 / 110
  BUFx2         148 / 148    6 / 6      6 / 6      6 / 6      6 / 6      6 / 6      6 / 6    184 / 184
  HB1xp67       222 / 222    6 / 6      6 / 6      6 / 6      6 / 6      6 / 6      6 / 6    258 / 258
  INVx1         222 / 222    6 / 6      6 / 6      6 / 6      6 / 6      6 / 6      6 / 6    258 / 258
  NAND2x1       222 / 222    6 / 6      6 / 6      6 / 6      6 / 6      6 / 6      6 / 6    258 / 258
  NOR2x1        222 / 222    6 / 6      6 / 6      6 / 6      6 / 6      6 / 6      6 / 6    258 / 258
  OA21x2        146 / 148    6 / 6      5 / 6      5 / 6      5 / 6      5 / 6      5 / 6    177 / 184
  XOR2x1         74 / 74     6 / 6      6 / 6      6 / 6      6 / 6      6 / 6      6 / 6    110 / 110

The same spares in a picture (``make LEVEL=chaco_cgra_s6_lp_eco1 spare-picture``, used spares ringed):

.. image:: ../doc/chaco_cgra_s6_lp_eco1_spares.png

Sign-off of the ECO
~~~~~~~~~~~~~~~~~~~

``make LEVEL=chaco_cgra_s6_lp_eco1 signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=4`` on the frozen base, in the working folder's empty build folder after the base's own run, which built the copy, the resynthesis, the patch and its route from committed files (142 minutes beside three other sign-off runs)::

  PASS  frozen       16 of 16 items passed, 480 s
  PASS  equiv        6 of 6 items passed, 1130 s
  PASS  rtl          7 of 7 items passed, 2891 s
  OPEN  drc          3 of 4 items passed, 4189 s
          fail rule/M4.S.2: 38 of 'Min. horizontal spacing between M4 : 40nm' at (118.14, 200.94) in chaco_cgra_s6_lp, ...
  PASS  goals        11 of 11 items passed, 0 s
  SIGNOFF OPEN chaco_cgra_s6_lp_eco1 (not signed off): 28 passed; open: drc; not applicable: antenna, rebuilt, levels, faults, record
  figures: ... power_mw=56.356 period_ns=1.176 setup_slack_ns=0.059808 hold_slack_ns=0.00986 ...

``frozen`` holds the ECO to the base's routed DEF with base layers, pins, pin order, outline and clock tree kept and V4 and M5 to M9 held: ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` are 0, the goals of the configuration, and ``nets_rerouted`` is 58. ``equiv`` compares the final netlist with the resynthesized patched RTL register by register and ``rtl`` with the patched RTL; both pass, as do the bench (12 runs, ``relu`` inside ``ops``) and gate simulation of the patched copy, coverage (100% lines, 99.7% branches) and mutants (29 of 30, 19 of 20, whose two survivors are the base's and are caught by the bridge and SRAM enable checks). Setup at SS +59.8 ps, hold at FF +9.9 ps, ``VDD`` 0.976% and ``VSS`` 0.540% at 56.356 mW are the base's figures to within 2 uW. ``drc`` is open on the ``M4.S.2`` tool row alone, whose 38 markers are the base's own. The run wrote the ECO's rows of ``runs/signoff.csv`` (8ec7641).

Every own check of the ECO passed in the same ``make signoff``: ``equiv-final`` EQUIVALENT (below), ``scan_shift`` and ``scan_shift_placed``, ``four_state_rtl`` and ``four_state_synth``, ``clock_insertion`` (SS 262.1 to 323.8 ps, skew 61.7 ps; FF 155.9 to 186.5 ps, skew 30.6 ps), ``slvt_share`` (1.4%), ``operand_network`` (+424.0 ps, longest net 161.0 um), ``clock_gates``, ``sram_enables``, ``bridge``, ``sram_abstract_spacing``, ``handoff_sdc``, ``handoff_views``, ``spares``, ``patched_paths``, ``patch_netlist`` (no endpoint differs on 262,144 vectors), the port record and the drop-in check. The 23 fault inputs (17 of ``check-faults``, those of ``spares`` and ``patched_paths`` among them, 2 of the port record and 4 of the drop-in check) all failed as expected. The port record against ``chaco_cgra_s6``::

  left out: +test=ops (both benches), because it issues operation 11 (the revision plays the relu file in it too), which gives RELU on the revision and zero on the reference
  masked: apb_prdata[11:8] in the samples with apb_psel=1 apb_penable=1 apb_pwrite=0 apb_paddr=000 apb_pready=1 on both sides, and in the samples after one while the port keeps its value, up to the next with apb_pready=1, because INFO[11:8] is REVISION, 1 on the revision and 0 on the reference
  PASS port_record: 11 runs, 381829 clk cycles and 44895 pclk cycles the same at every port, but apb_prdata[11:8] in 19702 samples (117 answering, 19585 holding the answer), 19702 of them with a difference there

The drop-in check of the ECO gives the base's figures to the tenth of a ps, since its tree, cells and upper layers are the base's.

The earlier sign-off runs of the ECO on the first base: one (of 6c5f96d) refused thirteen bench runs (``bench/runs: 13 runs (at most 12)``), so the bench now plays the ``relu`` file inside ``ops``; the next (of fa8db48) found bit 8 of the read data register wrong in ``equiv`` and in the gate-level workload (``APBR 008: got 00000d04, expected 00000c04``), as told above; the last (of 7506155) passed as this one does, with the drop-in miss of its base.

The ECO's DEF and GDS are the same in the build folder of its sign-off run and in that of the release run (md5 ``b60270b355d27ddfad7cadbe7ad766c6`` and ``ec509eeb079d886bf901bc4df51ce28b``), and its hand-off LEF is the base's byte for byte (the written abstract holds the same lines in another order, which ``flow/eco_finish.tcl`` checks). On the first base, too, two build folders had given the same DEF and GDS.

Proof
~~~~~

The equivalence tool proves the ECO's final netlist equal to the patched RTL in the sign-off run's own checks (``make equiv-final``, mode ``replace`` with the resynthesized netlist's hints)::

  [2026-12-23 08:38:08.806] [info] [eqcheck] Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0; the golden powers up in whatever state serves; ...

and the resynthesized netlist equal to the patched RTL (``make equiv-synth``, EQUIVALENT in 17 s on the first base). On the two wrong patches of bit 8 on the first base, every form of the job tried ended without a proof (INCONCLUSIVE in modes ``replace``, ``strict`` and ``settled``, with the base's hints, the resynthesized netlist's or both, and with the resets named), and mode ``settled`` against the resynthesized netlist found the difference at ``apb_prdata[8]``; the verdicts came from a real difference, not from the tool. The own check ``patch_netlist`` compares the patched layout's netlist with the resynthesized one on 262,144 of the finder's vectors, where 8,192 had passed the wrong patch; ``make ci`` runs it on the ECO beside the proof of the resynthesized netlist, and ``make signoff`` runs the direct proof.

Still open
----------

- The patch finder decides on random vectors. Its choice is judged by the equivalence tool and sign-off's ``equiv``, which caught the wrong patches above, and not by the finder itself.
- ``make ci`` proves the ECO's resynthesized netlist and compares the patched netlist with it on vectors, but leaves the direct proof of the patched netlist to ``make signoff``.
- The bench takes the ``relu`` file in the ``ops`` run, because the sign-off command refuses a thirteenth run; the issue asked for a run of its own.
- The checks of the bad inputs of ``eco_patch.py`` (a spare out of reach, a missing register) were run by hand on the first base and are not part of ``make signoff``.
- ``flow/eco_finish.tcl`` repeats the report block of ``flow/finish.tcl``, and ``scripts/eco_patch.py`` holds two walkers of a register's input cone (one that lists it and one that copies it), which a later change must keep alike.
- No DRC draw other than the default was run on the base or the ECO.
