Runs
====

Every run that decided something has a record in this folder. Figures are at SS unless stated.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - trial synthesis, five to seven stages
     - 6e62341
     - synthesis
     - -112 (estimate, five stages)
     - -4.87
     - not timed
     - not routed
     - not routed
     - 7,668 cells, 6,880 SRAM
     - `01_stage_count.rst`
   * - first layout at five stages
     - cef2c65
     - GDS
     - +59.4
     - 0
     - +9.6 (FF)
     - 12 gcell edges
     - 0 (router)
     - 17,657 (52%)
     - `02_five_stage_layout.rst`
   * - chains by clock leaf, clock-gate test enables, SRAM clock taps
     - 0f0aa56
     - GDS
     - +39.5
     - 0
     - +4.3 (FF)
     - 6 gcell edges
     - 0 (router)
     - 17,009 (50%)
     - `03_scan_order_clock_taps.rst`
   * - sign-off of that layout
     - 0f0aa56
     - sign-off, FAIL
     - +46.9
     - 0
     - -180 (shift, SS)
     - 6 gcell edges
     - 0 (router and deck)
     - 17,009 (50%)
     - `04_signoff.rst`
   * - port buffers, pclk tree balanced to clk, chain 0 between two lockup latches, hold across clocks
     - 8f31994
     - GDS
     - +82.5
     - 0
     - +5.0 (FF)
     - 3 gcell edges
     - 0 (router)
     - 17,049 (50%)
     - `04_signoff.rst`
   * - sign-off of that layout
     - 8f31994
     - sign-off, PASS
     - +90.5
     - 0
     - +3.5 (FF, func and shift)
     - 3 gcell edges
     - 0 (router and deck)
     - 9,921 cells, 7,022 SRAM (50.06%)
     - `04_signoff.rst`
   * - clean rebuild: make signoff on a clean clone
     - b1976c5
     - sign-off, PASS; own checks FAIL (placed scan shift: no placed netlist built)
     - +90.5
     - 0
     - +3.5 (FF, func and shift)
     - 3 gcell edges
     - 0 (router and deck, default draw)
     - 9,921 cells, 7,022 SRAM (50.06%)
     - `05_clean_rebuild.rst`
   * - release run: make signoff on a clean clone
     - 895cfab
     - sign-off, PASS; own checks and faults pass
     - +90.5
     - 0
     - +3.5 (FF, func and shift)
     - 3 gcell edges
     - 0 (router and deck, default draw)
     - 9,921 cells, 7,022 SRAM (50.06%)
     - `05_clean_rebuild.rst`
   * - DRC draws of seeds 2, 3 and 4 on that layout
     - b1976c5
     - drc only, FAIL then OPEN
     - 
     - 
     - 
     - 
     - M4.S.2 at the SRAM abstracts' own shapes (56, 18, 34), pending as a tool row
     - 
     - `05_clean_rebuild.rst`
   * - synthesis of four to seven stages at the frozen RTL
     - f460c67
     - synthesis
     - 
     - 
     - not timed
     - not routed
     - not routed
     - 38,814 to 64,643 cells (47,357 at five stages)
     - `01_stage_count.rst`
   * - sustained workload counted from the tile's first load beat to the last drain beat
     - 50efda5
     - bench
     - 
     - 
     - 
     - 
     - 
     - 
     - `07_sustained_workload.rst`
   * - hold margin: the ECO repairs hold on extracted wires to 12 ps
     - 1697882
     - sign-off, slack, clocks and electrical only, PASS
     - +90.5
     - 0
     - +10.1 (FF, func and shift)
     - 3 gcell edges
     - 0 (router)
     - 17,116 (50%)
     - `06_hold_margin.rst`
   * - hand-off constraints and views of the layout of 8f31994, against sign-off and the block
     - f67eac1
     - hand-off set; own checks pass and fail on their bad inputs
     - +90.5 (hand-off SDC, equal to sign-off)
     - 0
     - +3.5 (FF, func and shift)
     - not rerun
     - not rerun
     - 9,921 cells, 7,022 SRAM (50.06%)
     - `09_handoff_views.rst`
   * - DRC draws of seeds 5 to 12 on the layout of the ECO
     - 1697882
     - drc only, OPEN (seed 11 PASS)
     - 
     - 
     - 
     - 
     - M4.S.2 alone, every marker the SRAM abstracts' own (22, 28, 28, 36, 58, 18, 0 and 34), pending as a tool row
     - 
     - `08_drc_draws.rst`
   * - make signoff on the layout of the ECO, then the hand-off checks and the hand-off set
     - 1697882, 7361eef
     - sign-off, FAIL on the record only, then recorded; own checks, faults and hand-off checks pass
     - +90.5
     - 0
     - +10.1 (FF, func and shift)
     - 3 gcell edges
     - 0 (router and deck, default draw)
     - 9,989 cells, 7,022 SRAM (50.26%)
     - `10_release_1_0.rst`
   * - release 1.0: make signoff and make handoff on a clean clone
     - 5195947 (release 1.0)
     - sign-off, PASS; own checks, hand-off checks and faults pass; hand-off set built
     - +90.5
     - 0
     - +10.1 (FF, func and shift)
     - 3 gcell edges
     - 0 (router and deck, default draw)
     - 9,989 cells, 7,022 SRAM (50.26%)
     - `10_release_1_0.rst`
   * - six-stage derivative, first routed pass
     - f11a1e9
     - GDS
     - +108.3 (flow's report +67.0)
     - 0
     - +12.0 (FF, flow)
     - 28 gcell edges
     - 0 (router)
     - not signed off
     - `11_six_stage_derivative.rst`
   * - six-stage derivative, SRAM clock taps on leaves, sign-off
     - 76d1161
     - sign-off, FAIL on drc (M4.S.2 only, the SRAM abstracts' own), then pending; own checks and faults pass
     - +136.9
     - 0
     - +10.4 (FF, func and shift)
     - 22 gcell edges
     - 0 (router); deck M4.S.2 only
     - 11,709 cells, 8,427 SRAM (50.24%)
     - `11_six_stage_derivative.rst`
   * - DRC draws of seeds 2 to 4 on the derivative
     - 76d1161
     - drc only, FAIL
     - 
     - 
     - 
     - 
     - M4.S.2 alone, every marker the SRAM abstracts' own (48, 78 and 116)
     - 
     - `11_six_stage_derivative.rst`
   * - release 1.1: make signoff and make handoff of both macros on a clean clone
     - d31aa66
     - ``chaco_cgra`` sign-off PASS; ``chaco_cgra_s6`` sign-off OPEN on the pending M4.S.2 row alone; own checks, hand-off checks and faults pass for both; hand-off sets built
     - +90.5, +136.9
     - 0
     - +10.1, +10.4 (FF, func and shift)
     - 3, 22 gcell edges
     - 0 (router); deck: default draw clean, M4.S.2 at the SRAM abstracts only
     - 9,989 and 11,709 cells (50.26%, 50.24%)
     - `12_release_1_1.rst`
   * - speed grade, released execution unit at 1.000 ns, placement trial
     - 537c3e6
     - placement
     - -64.3
     - -0.36
     - -17.4 (FF, before the tree)
     - not routed
     - not routed
     - 55,830 cells after synthesis
     - `13_speed_grade.rst`
   * - speed grade, restructured execution unit, placement trial and RTL freeze
     - dabef98
     - placement
     - +56.5
     - 0
     - -17.0 (FF, before the tree)
     - not routed
     - not routed
     - 57,246 cells after synthesis
     - `13_speed_grade.rst`
   * - speed grade, layout at the fixed outline, sign-off
     - 18c0d39
     - sign-off, FAIL on drc (M4.S.2 only, the SRAM abstracts' own) and on record (no row yet), then pending and recorded; own checks pass but handoff_views (pending miss); faults pass
     - +47.0
     - 0
     - +10.3 (FF, func and shift)
     - 11 gcell edges
     - 0 (router); deck M4.S.2 only
     - 11,892 cells, 8,427 SRAM (50.28%)
     - `13_speed_grade.rst`
   * - DRC draws of seeds 2 to 4 on the speed grade
     - 18c0d39
     - drc only, FAIL
     - 
     - 
     - 
     - 
     - M4.S.2 alone, every marker the SRAM abstracts' own (96, 52 and 18)
     - 
     - `13_speed_grade.rst`
   * - release 1.2: make signoff and make handoff of the three macros on a clean clone
     - ec7212a
     - ``chaco_cgra`` sign-off PASS; ``chaco_cgra_s6`` and the grade sign-off OPEN on the pending M4.S.2 row alone; own checks and faults pass but the grade's handoff_views (pending miss); hand-off sets built, the released ones equal to release 1.1's
     - +90.5, +136.9, +47.0
     - 0
     - +10.1, +10.4, +10.3 (FF, func and shift)
     - 3, 22, 11 gcell edges
     - 0 (router); deck: default draw clean on ``chaco_cgra``, M4.S.2 at the SRAM abstracts only on the six-stage macros
     - 9,989, 11,709 and 11,892 cells (50.26%, 50.24%, 50.28%)
     - `14_release_1_2.rst`
   * - timing views written with a gate's inputs on one net timed one by one; bench cases, bound checks and the seed-2 draw of the mutants; strict unit proof
     - beef8be
     - own checks ``handoff_views`` on the layouts of release 1.2 (all three PASS, the grade's largest difference 3.20 ps); bench, gatesim and coverage of the three macros; mutants of ``chaco_cgra_s6``, default draw and ``--seed 2``
     - 
     - 
     - 
     - 
     - 
     - 
     - `15_views_and_survivors.rst`
   * - release 1.3: make signoff and make handoff of the three macros on a clean clone
     - 7dc4612
     - ``chaco_cgra`` sign-off PASS; ``chaco_cgra_s6`` and the grade sign-off OPEN on the pending M4.S.2 row alone; every own check and fault passes, the grade's handoff_views among them; hand-off sets built, with new views only; layouts equal to release 1.2's
     - +90.5, +136.9, +47.0
     - 0
     - +10.1, +10.4, +10.3 (FF, func and shift)
     - 3, 22, 11 gcell edges
     - 0 (router); deck: default draw clean on ``chaco_cgra`` (seed 2: 56 M4.S.2 markers at the abstracts), M4.S.2 at the SRAM abstracts only on the six-stage macros (76, 66)
     - 9,989, 11,709 and 11,892 cells (50.26%, 50.24%, 50.28%)
     - `16_release_1_3.rst`
   * - power revision, baseline: the released RTL and flow under the name ``chaco_cgra_s6_lp``, routed, sign-off power and IR
     - 84bad8b
     - GDS; ``power``, ``ir`` only, 64.765 mW, ``VDD`` 0.995%, ``VSS`` 0.720%
     - +136.9
     - 0
     - 
     - 
     - 
     - DEF equal to ``chaco_cgra_s6``'s but for the name
     - `17_power_revision.rst`
   * - power revision, gated clock nets rooted by a cell sized for the load, delay given back at the ``clk`` port
     - e72e2f2
     - GDS; ``power`` only, 60.445 mW
     - +96.9 (flow)
     - 0
     - 
     - 
     - 
     - 
     - `17_power_revision.rst`
   * - power revision, placement regions for the stages and the operand network, with and without the gating below
     - 3aed9d5
     - GDS; ``power``, ``ir``: 61.746 mW without the gating, 57.396 and 56.765 mW with it (network region and none), ``VDD`` 1.012 to 1.020%; regions taken out (074cd65)
     - +108.6, +80.5, +69.5 (flow)
     - 0
     - 
     - 
     - 
     - 
     - `17_power_revision.rst`
   * - power revision, shadow gate and exec registers without gates of their own
     - 0db3304
     - GDS; full sign-off: FAIL on ``drc`` (M4.S.2 at the abstracts) and ``record`` alone, 56.171 mW, ``VDD`` 0.976%; own checks pass but the drop-in check's late-arrival fault (mended in 09bdd99); drop-in check then fails on ``pclk`` 17.3 ps early
     - +53.0
     - 0
     - +9.2 (FF)
     - 
     - 38 M4.S.2 markers at the abstracts
     - 11,391 um2
     - `17_power_revision.rst`
   * - power revision with the ``pclk`` target, sign-off with ``--record``
     - 679aa61
     - GDS; full sign-off: FAIL on ``drc`` alone before the pending row, 56.258 mW, ``VDD`` 0.976%, ``VSS`` 0.540%
     - +56.6
     - 0
     - +9.7 (FF, func and shift)
     - 
     - 0 (router); 38 M4.S.2 markers at the abstracts
     - 11,386 um2 (49.44%)
     - `17_power_revision.rst`
   * - release 1.4: make signoff and make handoff of the four macros on a clean clone
     - 5914ed5 (runs at b4d2a3e and 37bd512)
     - ``chaco_cgra`` sign-off PASS; the six-stage macros and the power revision sign-off OPEN on the pending M4.S.2 row alone; every own check and fault passes, the revision's drop-in, register gate and port record checks among them; released layouts equal to release 1.3's
     - +90.5, +136.9, +47.0, +56.6
     - 0
     - +10.1, +10.4, +10.3, +9.7 (FF, func and shift)
     - 
     - 0 (router); deck: default draw clean on ``chaco_cgra``, M4.S.2 at the SRAM abstracts only on the six-stage macros (76, 66, 38)
     - 9,989, 11,709, 11,892 and 11,386 um2 of cells (50.26%, 50.24%, 50.28%, 49.44%)
     - `18_release_1_4.rst`
   * - base with spare cells, first sign-off
     - 095a857
     - GDS; sign-off FAIL: the netlist reader stopped on tie cells and nets of one name
     - +59.2
     - 0
     - +10.3 (FF)
     - 
     - 38 M4.S.2 markers at the abstracts
     - 
     - `19_spare_cells_and_eco.rst`
   * - base with spare cells, tie nets renamed
     - aab74e2
     - GDS; sign-off OPEN on M4.S.2 alone, 56.333 mW; drop-in check FAIL on ``VSS`` 0.792% at a clock leaf buffer on a rail end
     - +59.2
     - 0
     - +10.3 (FF)
     - 
     - 38 M4.S.2 markers at the abstracts
     - 
     - `19_spare_cells_and_eco.rst`
   * - base with the tree's buffers off the rail ends (first freeze), sign-off with ``--record``
     - 752ffcb (run at 6c5f96d)
     - GDS; sign-off OPEN on M4.S.2 alone, 56.348 mW, ``VDD`` 0.976%, ``VSS`` 0.540%; own checks pass but the drop-in arrival, +11.5 ps at SS early (pending)
     - +88.2
     - 0
     - +10.6 (FF, func and shift)
     - 
     - 0 (router); 38 M4.S.2 markers at the abstracts
     - 11,561 um2 (49.87%), 1,804 spares and 356 ties
     - `19_spare_cells_and_eco.rst`
   * - ECO ``chaco_cgra_s6_lp_eco1`` on the frozen base, sign-off with ``--record``
     - 7506155
     - GDS; sign-off OPEN on M4.S.2 alone, ``frozen`` passing (no cell added, removed, moved or resized; 59 nets rerouted), 56.35 mW; final netlist EQUIVALENT to the patched RTL
     - +88.2
     - 0
     - +10.6 (FF, func and shift)
     - 
     - 0 (router, rule check of the patch); 38 M4.S.2 markers at the abstracts
     - the base's, 13 spares used
     - `19_spare_cells_and_eco.rst`
   * - base with one ``clk`` port delay buffer less (frozen), sign-off with ``--record``
     - 90eea64
     - GDS; sign-off OPEN on M4.S.2 alone, 56.354 mW, ``VDD`` 0.976%, ``VSS`` 0.540%; every own check passes, the drop-in arrivals 4.6 to 7.8 ps earlier than ``chaco_cgra_s6``'s
     - +59.8
     - 0
     - +9.9 (FF, func and shift)
     - 
     - 0 (router); 38 M4.S.2 markers at the abstracts
     - 11,539 um2 (49.82%), 1,804 spares and 356 ties
     - `19_spare_cells_and_eco.rst`
   * - ECO ``chaco_cgra_s6_lp_eco1`` on the frozen base, sign-off with ``--record``
     - 8ec7641 (run from f7d41d6)
     - GDS; sign-off OPEN on M4.S.2 alone, ``frozen`` passing (no cell added, removed, moved or resized; 58 nets rerouted), 56.356 mW; final netlist EQUIVALENT to the patched RTL
     - +59.8
     - 0
     - +9.9 (FF, func and shift)
     - 
     - 0 (router, rule check of the patch); 38 M4.S.2 markers at the abstracts
     - the base's, 13 spares used
     - `19_spare_cells_and_eco.rst`
   * - release 1.5: make signoff and make handoff of the five configurations on clean clones
     - 8ec7641 (runs at 90eea64, f75b0f2 and 8ec7641)
     - ``chaco_cgra`` sign-off PASS; the six-stage macros, the base and the ECO OPEN on the pending M4.S.2 row alone; every own check and fault passes; released layouts equal to release 1.4's, the base's to the frozen run's and the ECO's to its recorded run's
     - +90.5, +136.9, +47.0, +59.8, +59.8
     - 0
     - +10.1, +10.4, +10.3, +9.9, +9.9 (FF, func and shift)
     - 
     - 0 (router); M4.S.2 at the SRAM abstracts only on the six-stage configurations (76, 66, 38, 38)
     - as released; base and ECO 11,539 um2 (49.82%)
     - `20_release_1_5.rst`
   * - register bridge resets: the RTL mend, its tests, every macro laid out again and the ECO made again on the new base
     - cb0b886 to f631298
     - layout of all five configurations; the flow's faults found in the release clones mended (clock arrival targets of the power revision, ``chaco_cgra``'s outline, a port buffer, a bad input, the ECO finder)
     - +75.4, +90.5, +31.9, +74.6, +74.5
     - 0
     - +10.6, +9.4, +10.5, +8.9, +8.9 (FF, func and shift)
     - 
     - 0 (router)
     - 34,858.7 and 41,192.3 um2, the grade 41,532.8 um2
     - `21_register_bridge_resets.rst`
   * - release 1.6: make signoff and make handoff of the five configurations on clean clones
     - b6f9dc3 (runs at 6cb5b35, 27f6c21, 8fa7d5c, de6e1b3 and f631298)
     - ``chaco_cgra`` sign-off PASS, its own check ``handoff_sdc`` failing (1.74 ps at TT, limit 1 ps); the six-stage macros, the base and the ECO OPEN on the pending M4.S.2 row alone; every other own check and every fault passes
     - +75.4, +90.5, +31.9, +74.6, +74.5
     - 0
     - +10.6, +9.4, +10.5, +8.9, +8.9 (FF, func and shift)
     - 
     - 0 (router); M4.S.2 at the SRAM abstracts only on the six-stage configurations (76, 80, 38, 38)
     - as released; every LEF release 1.5's
     - `22_release_1_6.rst`
