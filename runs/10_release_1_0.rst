Release 1.0
===========

Sign-off of the layout of 1697882
---------------------------------

``make signoff`` was run at commit 1697882 in a second checkout, on a copy of the build that ``make layout`` had made from that commit in the first (the layout with the ECO's hold margin, run record 'Hold margin for flat timing at the SoC'), with four threads for the layout and six for the sign-off command. The checkout lay away from the locked limits, so the lock check was not applicable. The sign-off command passed 27 checks and failed one, ``record``, on the two figures of the workload's new window (run record 'Sustained workload over the tile load')::

    FAIL  record       17 of 19 items passed, 0 s
            fail bench_conv_efficiency_pct: 96.07, recorded as 99.26 (within 1.99)
            fail bench_cycles: 28780, recorded as 27855 (within 557)
    SIGNOFF FAIL chaco_cgra (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every other figure lay within the record's 2%. The recorded figures were replaced by those of this run (commit 7361eef). The equivalence of the final netlist, every own check and all eight faults passed in the same ``make signoff``. At commit 7361eef the hand-off constraints and views were written again from this layout, the checks ``handoff_sdc`` and ``handoff_views`` passed (run record 'Hand-off constraints and timing views'), and ``make handoff`` collected the set.

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off of 1697882
   * - setup, ``func`` (SS / TT / FF)
     - +90.5 / +318.0 / +402.6 ps
   * - hold, ``func`` and ``shift`` (SS / TT / FF)
     - +30.1 / +18.6 / +10.1 ps
   * - clock skew, port skew, clock slew
     - 32.8 ps, 13.5 ps, 22.1 ps
   * - insertion (own check)
     - SS 241.1 to 287.1 ps (46.0), FF 141.9 to 169.7 ps (27.9)
   * - placed cells, utilization
     - 58,069, 50.26% (47,357 after synthesis)
   * - power at TT, IR drop
     - 54.07 mW, 0.66% ``VSS`` and 0.59% ``VDD`` (estimates)
   * - DRC (default draw), LVS, router
     - 0 beyond the stock rules, clean, 0
   * - coverage, mutants
     - 100% lines and branches, 29 of 30 and 20 of 20
   * - ``conv_efficiency_pct``, AXI load and drain
     - 96.07%, 100% and 100%
   * - operand network (own check)
     - +494.4 ps, longest net 206.2 um (rest +82.5 ps, 232.7 um)
   * - scan (own check)
     - 8 chains of 1,696 to 1,697 flops, all 13,573 shift
   * - SLVT share (own check)
     - 1.6%

The sign-off command took 48 minutes, beside four DRC draws of two threads each.

Release run
-----------

``make signoff``, then ``make handoff``, on a fresh clone of commit 5195947 (release 1.0), with an empty ``HOME`` and an empty ``build/``, the locked limits beside the clone and the default threads (four for synthesis and layout, eight for the sign-off command). ``make signoff`` rebuilt synthesis, the layout to GDS (about five minutes, clock tree 111 s, routing 45 s, ECO 40 s), the hand-off constraints and the three timing views, then ran the sign-off command (33 minutes), the equivalence of the final netlist, every own check and the ten faults. It exited 0 after 61 minutes, and ``make handoff`` exited 0 after 30 seconds::

    PASS  drc          3 of 3 items passed, 1893 s
            note: nothing fails under the pending row chaco_cgra:drc:rule/M4.S.2 in signoff 1.6d: remove the row if its fault is mended
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS chaco_cgra: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals that of the sign-off above, and the record check passed 19 of 19. The equivalence of the final netlist passed, and so did every own check, ``handoff_sdc`` and ``handoff_views`` among them, with each of the ten faults failing as expected. The manifest names commit 5195947. Its checksums of the LEF, the three Liberty views, the netlist, the SPEF, both SDCs and the three reports equal those of the hand-off set built at 7361eef, so the rebuild repeats exactly. Only the GDS differs, because the merge at 7361eef still wrote time stamps. The layout picture of the README is the routed block of this run (``make doc/layout.png``, now ``make doc/chaco_cgra_layout.png``). Excerpts of its reports are in ``signoff/reports/``.

The CI command, ``.ci/run``, passed on a clean clone of 5195947 with an empty ``HOME`` in 620 seconds. The lock check was not applicable there, because no locked limits stood beside that clone.
