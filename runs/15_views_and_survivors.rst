Timing views and mutant survivors
=================================

Release 1.2 left the grade's view check failing on ``axi_rready`` and three mutants of the six-stage draw without a test. This record covers the cause of the first, the tests and checks that answer the second, and the register-by-register proof of the grade's execution unit. No RTL, floorplan or layout setting changed, and the three layouts are those of release 1.2.

Timing views
------------

In release 1.2 the grade's SS and TT views gave ``axi_rready`` 9.12 and 6.14 ps less setup slack than the block's own timing on the same parasitics (181.56 against 190.68 ps at SS). The worst path was read in three sessions at SS on the layout of release 1.2: the block with the hand-off SPEF and the functional hand-off SDC (OpenROAD, as the check's block session), the view at the check's top (OpenROAD), and the block as the view writer sees it, without driving cells and with a ramp of 0 and 43 ps on ``clk`` (the router and OpenROAD side by side).

The first lead was the clock port. The view's ``clk`` pin holds 12.67 fF (12.10 at the low end of its range), which is the load that the root net puts on the driving cell in the hand-off SPEF: 10.40 fF of wire and the 2.27 fF of the BUFx24 input. Sign-off's extraction gives the same net 10.87 fF of wire, 13.14 fF in all. At the top the BUFx4 driving cell reaches the view's pin in 17.45 ps (setup capture, early) against 21.77 ps in the block, where it drives the same load as a wire. The 7.8 ps of the earlier record compared the top's early arrival with the block's late one (25.22 ps). Against the block's early arrival the difference is 4.3 ps. It comes from the lumped pin load at the top and is common to every ``clk`` port. Being smaller than the miss and the same for every port, it was not the cause.

The second lead was the 54 ps between the AXI read skid's output register (early arrival 241.10 ps) and the reference register of the port budgets (late arrival 295.53 ps). The check's top takes the reference's late arrival into the input delay (765.53 = 470 + 295.53 ps), as the block does, so both count the difference the same way. The setup arc did not. The block's data path from ``axi_rready`` to ``u_r_skid.out_data[2]`` took 226.2 ps in OpenROAD and 237.4 ps in the router's session that writes the views. The whole 11 ps lay in one cell, an AO33x2 whose A1 and B1 share a net (82.03 against 71.21 ps). The router times the inputs of a gate that carry one signal as switching together by default. The sign-off command and the level above time them one by one. With the router told to time them one by one, its session gave 198.44 ps of slack against OpenROAD's 198.52, and the arc at a ramp of 0 dropped from 41.29 to 29.77 ps (29.74 from OpenROAD).

The fix is a hook of the view sessions (``tools/view_hooks.tcl``), sourced after the constraints, that sets the router's timing of such inputs to one by one. The layout stages do not read it. The views of all three macros were written again, and ``make check-handoff-views`` gave:

.. list-table::
   :header-rows: 1

   * - macro
     - largest difference, any port (ps)
     - ``axi_rready`` setup, block and view at SS (ps)
     - result
   * - ``chaco_cgra``
     - +4.47 (AXI outputs, setup, SS), as in release 1.2
     - 
     - PASS
   * - ``chaco_cgra_s6``
     - -3.63 (AXI outputs, setup, SS), as in release 1.2
     - 
     - PASS
   * - ``chaco_cgra_s6_1g``
     - -3.20 (scan outputs, setup, SS)
     - 190.68 and 193.08 (+2.40; TT +2.15, FF +2.41), from -9.12
     - PASS

The released macros' differences moved by 0.42 ps at most, so few of their port paths pass such a gate. Every view of every macro changed all the same, so the manifests of release 1.3 record new view checksums. The view check with the FF view timed at SS still fails (``differs by`` on every port, up to 170.9 ps). The remaining spread of about 3 ps on every ``clk`` port comes from the lumped clock pin described above.

Testbench
---------

The bench gained cases in five runs, all within the twelve runs that the configuration lists:

- ``reset_pclk`` and ``reset_clk`` reset their domain at 13 points of an APB write or read and after 0 to 16 beats of a 16-beat write burst beside a read burst, then read the registers back and end with a nest checked against the model;
- ``ops`` runs FMA special operands and SHL, SHR and SRA by all 32 amounts on every stage, both as directed nests of the bench and in the generated ``ops.txt`` of five and six stages;
- ``review`` ends with nests whose stages wait one to S rotations before a short inner loop;
- ``axi_errors`` holds ``axi_bready`` low under ten one-beat bursts and ``axi_rready`` low under a 40-beat read burst.

``conv.txt`` did not change, nor did the workload figures. The figures below come from ``signoff run signoff/LEVEL.toml --only bench,gatesim,coverage -j 4`` on commit 6d63f7b, on the netlists of release 1.2, whose RTL is unchanged:

.. list-table::
   :header-rows: 1

   * - 
     - ``chaco_cgra``
     - ``chaco_cgra_s6``
     - ``chaco_cgra_s6_1g``
   * - workload cycles
     - 28,780
     - 28,813
     - 28,817
   * - twelve runs on the RTL, simulation time (release 1.2)
     - 6.5 s
     - 7.5 s (4.6 s)
     - 8.2 s
   * - gate-level runs (synthesized and final netlists, four starts)
     - 24 of 24
     - 24 of 24
     - 24 of 24
   * - lines, branches
     - 806 of 806, 355 of 355
     - 806 of 806, 355 of 355
     - 838 of 838, 362 of 362

The simulation times were taken with three such runs side by side on a loaded machine.

Mutant survivors
----------------

The default draw of ``chaco_cgra_s6`` (and of the grade, whose draw is the same) gives 28 of 30 and 19 of 20 with the old bench and with the new one. Its three survivors change no port:

- ``rtl/reg_bridge_pclk.sv:114``, the ``pclk`` reset of ``req_write`` lost. ``req_write`` is loaded by the same condition that raises ``req``, and the ``clk`` half reads it only while ``req`` is high, so its value from before a reset never reaches a register. The new ``reset_pclk`` cases pass on it. Even a ``presetn`` edge just before a ``pclk`` edge gives the same access in the good and the mutated design.
- ``rtl/clock_gate.sv:8``, stage 4's test enable inverted at the cell: only the gated clock of stage 4 changes.
- ``rtl/memory_port.sv:40``, stage 1's chip enable reset to 1: only the SRAM's pins in reset change.

Each is answered by a check bound into the RTL over every bench run (``make check-bridge``, ``check-clock-gates``, ``check-sram-enables``), and ``check-faults`` plants an equal change on every level, which must fail it. On ``chaco_cgra_s6`` each planted change failed its rule in all 12 runs while every run passed. On ``chaco_cgra`` the one survivor of the default draw, ``gate_force`` held at 1, stays answered by the clock gating check.

The draw with ``--seed 2`` (``signoff run signoff/chaco_cgra_s6.toml --only mutants --seed 2``) gave 24 of 30 and 16 of 20 on the bench of release 1.2, short of the bar of 26 over all modules. On the new bench it gives 29 of 30 and 18 of 20. Seven survivors are caught by the runs named in 'Verification'. The three left are caught by bound checks, and the planted equal of each was run once on ``chaco_cgra_s6``:

.. list-table::
   :header-rows: 1

   * - survivor (seed 2)
     - check
     - planted equal
     - result
   * - 10, stage 1's clock gate test enable stuck at 1
     - ``clock_gates``, ``gate_pulses``
     - ``.SE (scan_en | planted)`` in stage 1's gate alone
     - fails in 12 of 12 runs (3,410 failures in ``workload``), ``stage_gate`` passes
   * - 103, stage 1's datapath clock enable stuck at 1
     - ``clock_gates``, ``stage_gate``
     - the work term of stage 1's enable forced to 1
     - fails in 12 of 12 runs, ``gate_pulses`` passes
   * - 94, the ``pclk`` half's link up without waiting for ``confirm`` to fall
     - ``bridge``, ``link_after_confirm``
     - the ``!confirm_sync`` term dropped from the bring-up
     - fails in 12 of 12 runs, ``request_reset`` passes

94 makes the bring-up one ``pclk`` cycle shorter. 'Interface' bounds that bring-up by eight ``pclk`` cycles and gives no least time, so no bench run written from it can reject the change.

Unit proof
----------

``make LEVEL=chaco_cgra_s6_1g equiv-units`` now runs two proofs of the grade's execution unit against the released one. Both end in ``EQUIVALENT`` with exit 0:

.. list-table::
   :header-rows: 1

   * - proof
     - compare points
     - time
   * - outputs, registers free (mode ``replace``)
     - 33 outputs
     - 3.5 s
   * - register by register (mode ``strict``, registers paired by name)
     - 1,203: 33 outputs and the data and enable pins of 585 register bits
     - 2.7 s

Both texts hold the same 78 registers (585 bits) with the same names and widths, and synthesis kept all of them, because the grade's four changes are logic between the same registers. The 66 clock gates of the unit's netlist are the only points left unpaired, read as the enables that they stand for. ``make equiv-units-bad`` changes the constant of an anchored addend's exponent from 1 to 3 in a copy of the grade's unit, and both proofs end in ``NOT-EQUIVALENT`` with exit 1: the first at output ``result[24]``, the second at the data pins of ``x4_base_exp[1]`` to ``x4_base_exp[8]``.
