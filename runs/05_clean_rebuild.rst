Clean rebuild, other DRC draws and the SRAM abstract
=====================================================

Clean rebuild
-------------

``make signoff`` was run on a fresh clone of commit b1976c5 with an empty ``HOME``, an empty ``build/`` and the default thread counts (four for synthesis and layout, eight for the sign-off command). The layout inputs of that commit are those of flow commit 8f31994, with the floorplan's height rule of DR-23, which does not move this outline. Synthesis to GDS took about five minutes (clock tree 98 s, routing 36 s) and the sign-off command 28 minutes.

The sign-off command ended in SIGNOFF PASS with 28 checks passed, and every figure equalled the recorded run's (``record`` passed 19 of 19): setup +90.459 ps at SS, hold +3.453 ps at FF, 56,908 placed cells, 54.05 mW, 0.66% drop. The lock check printed N/A, because the clone had no copy of the locked limits beside it to compare with. The final netlist was proved equivalent to the RTL.

The own checks then failed on one item::

    FAIL scan_shift_placed: the shift was never prepared
    FileNotFoundError: [Errno 2] No such file or directory: 'build/layout/chaco_cgra_placed.v'

Diagnosis: ``make signoff`` built the final DEF, netlist and GDS, but not the placed DEF and netlist under their hand-off names, which only ``make layout-place`` (and CI) made. In the working tree they were left from CI, so the gap never showed. Fix: the ``signoff`` target now depends on both. Every other own check passed with the figures of the record 'Sign-off of the five-stage layout'.

Other DRC draws
---------------

The sign-off command checks 73 of the die's 361 windows of 10 um. The default draw found no marker outside the rules that stock blocks break. The draw of ``signoff run signoff/chaco_cgra.toml --only drc --seed 2`` on the same GDS failed::

    FAIL  drc          3 of 4 items passed, 1627 s
            fail rule/M4.S.2: 56 of 'Min. horizontal spacing between M4 : 40nm' at (84.99, 115.64) in chaco_cgra,
            (84.99, 116.80) in chaco_cgra, (84.97, 116.80) in chaco_cgra and 53 more; stock blocks have none

Every marker lies 24 to 48 nm inside the pin edge of an SRAM (stage 2 at x = 84.942 um, stage 0 at x = 17.800 um), at a pitch of 1.152 um. The SRAM is the kit's abstract ``fakeram_256x128``: its signal pins are 24 x 24 nm squares at the pin edge (x 0 to 0.024 um), and its M4 supply bars run from x = 0.048 um across the macro. Every fourth pin lies in line with a bar, 24 nm short of it, where the rule asks for 40 nm. The deck run on the abstract alone, with its pin shapes as metal and nothing routed, gives 134 markers of M4.S.2 (and markers of M4.W.5 and M4.S.3, which stock blocks break too). No placement or routing can move them, and the sign-off command has no waiver on ASAP7.

The item is pending with a reason that starts with 'tool:', since the command judges the black box's own shapes. The project's check ``sram_abstract_spacing`` stands in: it finds every M4.S.2 place over the whole GDS and those of each SRAM abstract alone at its placement. On the final GDS it found 670 markers, all of them the abstracts' own, and none other; the 56 markers of the draw above are among them. With one M4 shape planted 24 nm beyond a wire's end it fails on the two new markers. With the pending row, the default draw passes with a note that nothing fails under the row, and the draw of seed 2 ends OPEN on this item alone.

Release run
-----------

After these changes (``signoff`` now also depends on the placed DEF and netlist and on ``layout``, so the hand-off views are rebuilt too; the M4.S.2 row in ``signoff/pending``; the clock gating and SRAM abstract spacing checks; ``check-faults`` in ``make signoff``), ``make signoff`` was run again on a fresh clone of commit 895cfab with an empty ``HOME`` and ``build/``, this time with the locked limits beside the clone. It took 43 minutes: synthesis and the layout to GDS about six (clock tree 104 s, routing 66 s, ECO 46 s), the three timing views one corner a session, the sign-off command 32 minutes and the own checks and faults the rest. Global routing again left three gcell edges one track over, which detailed routing cleared.

The sign-off command ended in SIGNOFF PASS with 29 checks passed, the lock included, and ``record`` passed 19 of 19: every figure equals the recorded run's. The ``drc`` check printed a note that nothing fails under the M4.S.2 row on its default draw. The final netlist was proved equivalent to the RTL, every own check passed, and ``check-faults`` saw all eight faults. The target ended with status 0. The excerpts in ``signoff/reports/`` come from this run, and the DRC draws of seeds 3 and 4, run on the layout of b1976c5, which equals it, found M4.S.2 alone (18 and 34 markers, all among the 670 of the own check) and nothing else outside the stock rules.

The clock gating mutant
-----------------------

The survivor of the mutant draw (``gate_force`` held at 1) cannot be seen at any port. The project's clock gating check binds an assertion into every stage and runs every bench run on the RTL: it passes on the design and fails in every run with ``gate_force`` held at 1 or at 0. ``make signoff`` now runs ``check-faults`` after the own checks, and all eight faults were seen.
