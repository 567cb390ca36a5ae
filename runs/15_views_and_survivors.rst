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
