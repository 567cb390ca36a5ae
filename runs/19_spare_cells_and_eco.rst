Spare cells and a metal-only ECO of the power revision
======================================================

The power revision ``chaco_cgra_s6_lp`` is laid out again with spare cells, as the base of a metal-only revision, and the first change is made on that base as an ECO: operation 11 becomes ``RELU`` and ``INFO[11:8]`` reads ``REVISION`` 1. The base keeps the level, the RTL of release 1.4 and its flow; the ECO is the configuration ``chaco_cgra_s6_lp_eco1``, whose top module, GDS and LEF cell stay ``chaco_cgra_s6_lp``.

The base is frozen at commit 752ffcb, the last commit that changed what its layout is built from (``flow/spares.tcl``, ``flow/cts.tcl``, ``flow/settings.tcl``). Every later commit leaves its DEF and GDS as they are: the base built in two folders from 8ea5338 gave the same DEF (md5 ``9c54e4078b5911b31220bc42c6549bb8``) and GDS (``55f1ee5895b8c86c216e7c27ccf69c46``).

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

Base: two faults and their fixes
--------------------------------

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

Power by part against release 1.4's revision (``python3 scripts/power_parts.py`` on the sign-off run of 8ea5338 with release 1.4's as the baseline), the rows that moved::

  | part | cells | total mW | baseline cells | baseline mW | change mW |
  | leaf clock buffers | 677 | 4.547 | 655 | 4.493 | +0.054 |
  | flops clocked in half of the cycles or more | 4,848 | 5.687 | 4,848 | 5.672 | +0.015 |
  | logic: stage.exec | 21,479 | 3.109 | 21,373 | 3.094 | +0.015 |
  | logic: stage.memory | 5,605 | 1.073 | 5,625 | 1.057 | +0.016 |
  | logic: network | 5,078 | 0.998 | 5,060 | 1.010 | -0.012 |
  | logic: outside every register's input (ports, ties) | 6,727 | 0.478 | 4,594 | 0.473 | +0.005 |
  | sign-off power_mw | | 56.348 | | 56.258 | +0.091 |

The spares and their ties fall in the last logic row; their leakage is 5 uW. Twenty-two more leaf buffers take 54 uW.

Sign-off of the base
~~~~~~~~~~~~~~~~~~~~

``make LEVEL=chaco_cgra_s6_lp signoff SIGNOFF_FLAGS=--record`` on the layout of 752ffcb (50.9 minutes, ``SIGNOFF_CORES=5``)::

  SIGNOFF OPEN chaco_cgra_s6_lp (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: power_mw=56.348 setup_slack_ns=0.088237 hold_slack_ns=0.010594 bench_conv_efficiency_pct=95.96 die_area_um2=41192

``drc`` is open on the ``M4.S.2`` tool row alone. The run renewed the revision's rows of ``runs/signoff.csv`` (setup, hold, power, cell area, wire length), which the base's spares and tree moved beyond the record check's 2%. Setup at SS is +88.2 ps (TT +321.7, FF +399.6), hold +29.1 ps at SS and +10.6 ps at FF in both modes, port skew 12.6 ps, ``VDD`` 0.976% and ``VSS`` 0.540%. The equivalence tool proves the base's final netlist equal to release 1.4's RTL of the revision, and every own check passes but the drop-in check; the 22 bad inputs of ``check-faults``, ``check-port-record-bad``, ``equiv-units-bad`` and ``check-dropin-bad`` all fail as expected. Insertion at SS is 339.3 ps at most with a skew of 60.3 ps (FF 197.0 and 30.9), SLVT 1.0%.

The drop-in check fails on one figure: the moved buffers delay the tree, and the early mean arrival at the registers at SS is 300.5 ps against ``chaco_cgra_s6``'s 289.0 ps, 11.5 ps over it where 10 ps are allowed (late +8.8 ps, FF within 3.9 ps; the reference register of ``clk`` +11.2 ps). Pins, supply pins, outline, SRAM places and both rails pass. The miss stands in ``signoff/pending``; one port delay buffer less, by the ``clk`` target of ``clock_arrival_targets``, is the next step, which needs the base laid out, signed off and frozen again.

ECO
---

The flow of the ECO (``flow/layout.mk``, the branch of a level with a base) builds the base's layout by its own make, synthesizes the patched RTL, finds and maps the patch, gives each mapped cell the nearest free spare of its type within 25 um of the patch's centre (``scripts/eco_patch.py assign``), applies the edits to the base's DEF and routes, and writes the ECO's ``10_final`` from the routed DEF. The spare that a patch takes drives the old net, its wire and its loads as they stand, and the old driver gets a net of its own to the patch's input.

Patch record (``build/chaco_cgra_s6_lp_eco1/patch/patch.rpt``; "to centre" is the distance from the patch's centre, "to pin" the farthest of the nearest pins of the nets that the spare joins)::

  module    spare                    type                     to centre   to pin  group
  patch_0   spare_g2_2_17            OA21x2_ASAP7_75t_L            0.9      3.2  u_core.u_array.g_stage[0].u_stage.u_exec
  patch_0   spare_g2_2_14            AO21x1_ASAP7_75t_L            4.4      9.1  u_core.u_array.g_stage[0].u_stage.u_exec
  patch_1   spare_s1_36              OA21x2_ASAP7_75t_L            3.7      2.0  u_core.u_array.g_stage[1].u_stage.u_exec
  patch_1   spare_s1_31              AO21x1_ASAP7_75t_L            2.9     11.6  u_core.u_array.g_stage[1].u_stage.u_exec
  patch_2   spare_s2_39              OA21x2_ASAP7_75t_L            2.9      3.9  u_core.u_array.g_stage[2].u_stage.u_exec
  patch_2   spare_s2_34              AO21x1_ASAP7_75t_L            3.6      2.8  u_core.u_array.g_stage[2].u_stage.u_exec
  patch_3   spare_s3_40              OA21x2_ASAP7_75t_L            5.1      7.7  u_core.u_array.g_stage[3].u_stage.u_exec
  patch_3   spare_g4_5_14            AO21x1_ASAP7_75t_L            6.3      3.0  u_core.u_array.g_stage[3].u_stage.u_exec
  patch_4   spare_s4_40              OA21x2_ASAP7_75t_L            3.8      9.8  u_core.u_array.g_stage[4].u_stage.u_exec
  patch_4   spare_g7_6_14            AO21x1_ASAP7_75t_L            5.3      1.6  u_core.u_array.g_stage[4].u_stage.u_exec
  patch_5   spare_s5_41              OA21x2_ASAP7_75t_L            4.4      8.5  u_core.u_array.g_stage[5].u_stage.u_exec
  patch_5   spare_s5_30              AO21x1_ASAP7_75t_L            3.3      9.7  u_core.u_array.g_stage[5].u_stage.u_exec
  patch_6   spare_g6_2_7             HB1xp67_ASAP7_75t_L           2.9      9.5  u_core.u_array.u_control
  13 spares used, the farthest 6.3 um from its centre

By type: 6 OA21x2, 6 AO21x1 and one HB1xp67, which synthesis took as the buffer that drives bit 8 of the read data register from a net of the base that already has the new function. The script stops on a patch that it cannot place. Run by hand on two bad inputs, it stopped on each (exit 1)::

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

The fourth form holds the patch nets with wire on M5 and above as well. The wire that reached a pin that the net loses (the old driver's output, the spares' inputs on their tie nets) is cut back on M1 to M4 to the next branch; a pin that the net gains is reached by a tap net from the pin to a 0.36 um piece of the net's own M2, M3 or M4 wire, which is cut out of the held wire and left as the tap's pin. Only the taps and the nets without upper wire are routed, on M2 to M4, and ``splice`` puts each net back together in the base's DEF: its held wire, the cut piece under the tap, and the tap's route. A check session on the spliced DEF (``flow/eco_check.tcl``) runs the rule check and the wiring check; a spare beside a marker is given up for the next free one, three times at most. The first pass left 6 markers between the new pins of two spares (``spare_g2_2_15``, ``spare_g2_2_16``, ``spare_s1_34``, ``spare_s1_41``) and the second none::

  eco check: 6 markers, 0 wiring faults, spares beside the markers: spare_g2_2_15 spare_g2_2_16 spare_s1_34 spare_s1_41
  eco check: 0 markers, 0 wiring faults, spares beside the markers:

Changed wiring against the base, read from the two DEFs (every net, shape by shape)::

  nets changed 45, added 13; 16 held with a cut and a tap, 42 routed
  M2  added 94 shapes (33.7 um), removed 57 (10.8 um)
  M3  added 118 (163.0 um), removed 18 (8.1 um)
  M4  added 55 (65.8 um), removed 0
  VIA12 added 56, removed 44; VIA23 added 104, removed 18; VIA34 added 112, removed 0
  V4 and M5 to M9: no shape added or removed on any net

Part of the removed M2 length is wire that was split, not taken away.

Timing on the patched paths (``make LEVEL=chaco_cgra_s6_lp_eco1 check-patched-paths``, the layouts' own extraction)::

  registers                                    count  setup SS before    after  hold FF before    after
  u_core.u_array.g_stage[0].u_stage.u_exec        31            139.4    133.6            30.3     30.3
  u_core.u_array.g_stage[1].u_stage.u_exec        31            108.9    108.7            42.8     42.8
  u_core.u_array.g_stage[2].u_stage.u_exec        31            130.4    130.4            41.9     41.9
  u_core.u_array.g_stage[3].u_stage.u_exec        31            128.2    108.5            44.1     44.1
  u_core.u_array.g_stage[4].u_stage.u_exec        31            104.2    104.2            40.8     40.8
  u_core.u_array.g_stage[5].u_stage.u_exec        31             90.1     90.1            43.0     43.0
  u_core.u_array.u_control                         1            210.3    210.3            53.2     53.2

The flow's last report of the whole block is the base's: setup +51.5 ps at SS and hold +11.6 ps at FF. No fix after the ECO was needed.

The spares after the ECO (``make LEVEL=chaco_cgra_s6_lp_eco1 spare-picture``, used spares ringed):

.. image:: ../doc/chaco_cgra_s6_lp_eco1_spares.png

Sign-off of the ECO
~~~~~~~~~~~~~~~~~~~

``make LEVEL=chaco_cgra_s6_lp_eco1 signoff SIGNOFF_FLAGS=--record`` in a clean worktree of 7506155 (empty ``build/``, empty HOME), which built the base, the copy, the resynthesis, the patch and its route from committed files::

  PASS  frozen       16 of 16 items passed, 231 s
  PASS  equiv        6 of 6 items passed, 640 s
  PASS  rtl          7 of 7 items passed, 1029 s
  OPEN  drc          3 of 4 items passed, 1847 s
          fail rule/M4.S.2: 38 of 'Min. horizontal spacing between M4 : 40nm' at (118.16, 200.94) in chaco_cgra_s6_lp, ...
  SIGNOFF OPEN chaco_cgra_s6_lp_eco1 (not signed off): 27 passed; open: drc; not applicable: lock, antenna, rebuilt, levels, faults, record
  figures: power_mw=56.35 setup_slack_ns=0.088237 hold_slack_ns=0.010594 bench_conv_efficiency_pct=95.96 synth_cells=58841

``frozen`` holds the ECO to the base's routed DEF with base layers, pins, pin order, outline and clock tree kept and V4 and M5 to M9 held: ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` are 0, the goals of the configuration, and ``nets_rerouted`` is 59. ``equiv`` compares the final netlist with the resynthesized patched RTL register by register and ``rtl`` with the patched RTL; both pass, as do the bench and gate simulation of the patched copy, coverage (100% lines, 99.7% branches) and mutants (29 of 30, 19 of 20). Setup at SS +88.2 ps, hold at FF +10.6 ps, ``VDD`` 0.976% and ``VSS`` 0.540% at 56.35 mW are the base's figures to within 2 uW. ``drc`` is open on the ``M4.S.2`` tool row alone, whose 38 markers are the base's own. The run wrote the ECO's rows of ``runs/signoff.csv``.

The earlier sign-off runs of the ECO that this record replaces: one (of 6c5f96d) refused thirteen bench runs (``bench/runs: 13 runs (at most 12)``), so the bench now plays the ``relu`` file inside ``ops``; the next (of fa8db48) found bit 8 of the read data register wrong in ``equiv`` and in the gate-level workload (``APBR 008: got 00000d04, expected 00000c04``), as told above.

The ECO's DEF and GDS are the same in two build folders (md5 ``9708333e6bda0afe543b47a32b20d68f`` and ``f6eced3ae1eccc165cfaaff81c0e0942``), and its hand-off LEF is the base's byte for byte (the written abstract holds the same lines in another order, which ``flow/eco_finish.tcl`` checks). ``make ci`` passed on a clean clone of 7506155 in 2,455 s with the ECO level.

Own checks of the ECO, from the same ``make signoff`` (which was still running its faults, port record and drop-in checks when this record was written): ``equiv-final`` EQUIVALENT (below), and ``scan_shift``, ``scan_shift_placed``, ``four_state_rtl``, ``four_state_synth``, ``clock_insertion`` at SS and FF (SS 279.0 to 339.3 ps, skew 60.3 ps; FF 166.1 to 197.0 ps, skew 30.9 ps), ``slvt_share`` (1.0%), ``operand_network`` (+395.7 ps), ``clock_gates``, ``sram_enables``, ``bridge``, ``sram_abstract_spacing``, ``handoff_sdc``, ``handoff_views``, ``spares`` and ``patch_netlist`` pass; the bad input of ``spares`` fails as expected. ``patched_paths`` could not run in the clean worktree, because it read the base's hand-off SPEF, which the ECO's make does not build; it now reads the layout stage's extraction (1ce81eb), and run so in the same worktree it passes (control unit +209.6 ps of setup after the patch) and fails on its bad input (``hold at FF into u_core.u_array.g_stage[0].u_stage.u_exec is 30.3 ps after the patch, under the 200 ps kept``). The port record (with its two faults) and the drop-in check of the ECO had not run when the session ended; the port record of the ECO against ``chaco_cgra_s6`` passed in its own run over 11 compared runs before ``relu`` moved into ``ops`` (commit f7e77a9), and was not repeated since. The ECO's drop-in figures are its base's, since the tree, cells and upper layers are the base's.

Proof
~~~~~

The equivalence tool proves the ECO's final netlist equal to the patched RTL in the sign-off run's own checks (``make equiv-final``, mode ``replace`` with the resynthesized netlist's hints)::

  [2026-12-23 04:44:10.559] [info] [eqcheck] Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0; ...

and the resynthesized netlist equal to the patched RTL (``make equiv-synth``, EQUIVALENT in 17 s). On the two earlier patches of bit 8, every form of the job tried ended without a proof (INCONCLUSIVE in modes ``replace``, ``strict`` and ``settled``, with the base's hints, the resynthesized netlist's or both, and with the resets named), and mode ``settled`` against the resynthesized netlist found the difference at ``apb_prdata[8]``; the verdicts came from a real difference, not from the tool. The own check ``patch_netlist`` compares the patched layout's netlist with the resynthesized one on 262,144 of the finder's vectors, where 8,192 had passed the wrong patch; ``make ci`` runs it on the ECO beside the proof of the resynthesized netlist, and ``make signoff`` runs the direct proof.

Still open
----------

- The patch finder decides on random vectors. Its choice is judged by the equivalence tool and sign-off's ``equiv``, which caught the wrong patch above, and not by the finder itself.
- ``make ci`` proves the ECO's resynthesized netlist and compares the patched netlist with it, but leaves the direct proof of the patched netlist to ``make signoff``.
- The base misses the drop-in check's clock arrival by 1.5 ps at SS (listed in ``signoff/pending``), and so does the ECO, which keeps the base's tree.
- The bench takes the ``relu`` file in the ``ops`` run, because the sign-off command refuses a thirteenth run.
- Release 1.5 (``make signoff`` and ``make handoff`` of all five configurations on a clean clone) was not run.
