Hand-off constraints and timing views
=====================================

The constraints of both modes source sign-off's helper to find each port budget's reference register, so they could not leave the project as they are. ``make layout-views`` now writes ``chaco_cgra_func.sdc`` and ``chaco_cgra_shift.sdc`` from the routed block with all three corners loaded, so that each budget names the register nearest the mean clock arrival at every corner. The written files source nothing. Two things were cleaned after writing: the driving cells named the slow library, which a session at another corner does not hold, and the header listed the session's libraries. The Liberty views are now written from the functional hand-off constraints in place of the flow's constraints, which leave ``scan_en`` free and source the helper.

These checks ran on the routed block of the release run, the layout of flow commit 8f31994, with the sign-off report and parasitics of that run. Each session times one corner in OpenROAD, as sign-off does. The router's own timer read the same block and constraints 1.6 ps worse in setup at SS (+88.89 against +90.46 ps), so it could not show agreement within 1 ps.

Constraints against sign-off
----------------------------

``make check-handoff-sdc`` times the block with each written SDC in place of the source constraints and with sign-off's extracted parasitics, and fails when a worst slack differs from sign-off's by more than 1 ps or a figure is missing. With the clock period of the functional SDC changed from 1176 to 1166 ps it failed at SS (setup 10.0 ps worse).

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup, sign-off (ps)
     - setup, hand-off SDC (ps)
     - hold, sign-off (ps)
     - hold, hand-off SDC (ps)
   * - func
     - SS
     - +90.46
     - +90.46
     - +20.15
     - +20.15
   * - func
     - TT
     - +317.32
     - +317.48
     - +9.41
     - +9.41
   * - func
     - FF
     - +403.00
     - +403.00
     - +3.45
     - +3.45
   * - shift
     - SS
     - +4584.72
     - +4585.33
     - +11.70
     - +11.70
   * - shift
     - TT
     - +4692.40
     - +4692.67
     - +6.94
     - +6.94
   * - shift
     - FF
     - +4752.40
     - +4752.58
     - +3.45
     - +3.70

The largest difference, 0.61 ps in shift setup at SS, is a port path. Sign-off picks the reference register nearest the mean at each corner alone, while the hand-off SDC keeps one register for all three.

Views against the block
-----------------------

``make check-handoff-views`` places one instance of each view in a top whose ports connect straight to the block's. The top takes the functional hand-off SDC with each reference register's clock arrival at that corner added to the input delays and taken off the output delays (late arrival for setup, early for hold, as the timer uses it inside the block). Each port's worst setup and hold slack is compared with the block's own, timed with the hand-off SPEF from which the views are written. A difference over 5 ps fails unless the block's worst path for that port is a path delay bound. With the fast view timed at SS it failed on 757 port checks, every output among them.

.. list-table:: largest difference, view minus block (ps)
   :header-rows: 1

   * - ports
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - AXI inputs (213)
     - +1.98
     - -2.71
     - +1.95
     - -2.50
     - +2.23
     - -2.67
   * - AXI outputs (146)
     - +4.47
     - +2.10
     - -2.83
     - +2.00
     - -3.01
     - +2.23
   * - APB inputs (44)
     - -0.40
     - -0.23
     - -0.27
     - -0.09
     - -0.28
     - -0.04
   * - APB outputs (34)
     - -0.30
     - -0.21
     - -0.36
     - -0.15
     - -0.15
     - -0.09
   * - ``done``, ``irq``
     - -2.71
     - +2.06
     - -2.51
     - +1.94
     - -2.94
     - +2.02
   * - ``scan_in`` (8)
     - +1.98
     - -2.51
     - +1.87
     - -2.40
     - +2.13
     - -2.61
   * - ``scan_out`` (8)
     - -2.75
     - +2.04
     - -2.78
     - +1.97
     - -2.98
     - +2.22
   * - ``presetn``
     - +224.04
     - -0.05
     - +168.06
     - -0.06
     - +136.96
     - -0.03
   * - ``rst_n``
     - +287.25
     - none in both
     - +211.28
     - none in both
     - +168.41
     - none in both

The worst slacks of the block in these groups at SS are +158.9 ps setup and +79.4 ps hold at the AXI outputs, +348.4 and +34.9 ps at the AXI inputs, +231.6 and +25.9 ps at ``presetn`` and +538.9 ps setup at ``rst_n``. ``scan_en``, ``scan_mode``, ``axi_wlast``, ``apb_penable`` and ``apb_paddr[1:0]`` are untimed in both, as are the hold of ``rst_n`` (false path) and the clock ports.

``rst_n`` and ``presetn`` differ by the capture register's clock insertion. Their worst paths end at the reset synchronizers under a bound that leaves clock latency out (``set_max_delay -ignore_clock_latency``, on ``rst_n`` itself and on the crossing from ``pclk`` to ``clk`` that ``presetn`` takes). A Liberty check arc counts from the clock pin and holds the insertion up to the register, and the top cannot take it out again, so the view reads these bounds 137 to 287 ps better than the block. No view can carry such a bound. The block's own timing of them stands, and the top times these two inputs only up to the block's pins.

Before and after
----------------

The first top was timed without derates, on the view of the release run, which was written from the flow's constraints. The outputs then read 17 to 38 ps better than the block at SS. The views' clock-to-output and combinational arcs are nominal, while their setup and hold arcs already hold the block's derates, and a view written with every derate removed changed the checks by about 18 ps and left every delay arc as it was. The top must therefore derate the block's delay arcs by 5% as it derates its own cells, which a plain ``set_timing_derate -early 0.95`` and ``-late 1.05`` does without touching the checks. The check's top keeps those two lines of the hand-off SDC.

.. list-table:: largest difference at SS, view minus block (ps)
   :header-rows: 1

   * - ports
     - before: release view, top without derates, sign-off parasitics
     - after: view from the hand-off SDC, top derated, sign-off parasitics
     - after: the same against the hand-off parasitics
   * - AXI outputs, setup
     - +37.59
     - -9.85
     - +4.47
   * - AXI outputs, hold
     - +28.49
     - +8.40
     - +2.10
   * - ``done``, ``irq``, hold
     - +27.81
     - +5.82
     - +2.06
   * - APB outputs, hold
     - +25.08
     - +5.38
     - -0.21
   * - AXI inputs, setup
     - +2.02
     - -2.61
     - +1.98

Against sign-off's own parasitics the outputs still differ by up to 10 ps at SS. The views are written from the layout's SPEF, and the block timed with that SPEF reads +84.08 ps of setup at SS where sign-off's extraction gives +90.46, so the difference lies in the two extractions and not in the views. The check therefore compares the views with the SPEF that is handed off with them.

Three other suspects were ruled out. The views written with and without the driving cells are identical byte for byte, so the 25 ps that a driving cell on the clock port adds to every arc in some versions does not arise here, and the views are still written without them. The model leaves out the exceptions written with ``-to`` (the bounds and hold false paths between ``clk`` and ``pclk``), but the top takes them again from the hand-off SDC, and the hold of ``presetn``, the only port that reaches the other domain, agrees within 0.1 ps. OpenROAD's own timing model, tried in place of the router's, read every port 13 to 40 ps better than the block and was not used.

On the layout of the ECO
------------------------

Both checks were run again at commit 7361eef on the layout of flow commit 1697882 (run record 'Hold margin for flat timing at the SoC'), after its full sign-off, with the written SDCs and the views rebuilt from that layout. Both passed, and ``make handoff`` collected the set.

.. list-table:: hand-off SDC against sign-off, layout of 1697882 (ps)
   :header-rows: 1

   * - mode
     - corner
     - setup, sign-off
     - setup, hand-off SDC
     - hold, sign-off
     - hold, hand-off SDC
   * - func
     - SS
     - +90.46
     - +90.46
     - +30.05
     - +30.05
   * - func
     - TT
     - +317.95
     - +317.48
     - +18.56
     - +18.56
   * - func
     - FF
     - +402.57
     - +403.00
     - +10.12
     - +10.12
   * - shift
     - SS
     - +4569.04
     - +4569.24
     - +30.05
     - +30.59
   * - shift
     - TT
     - +4682.74
     - +4682.73
     - +18.56
     - +18.69
   * - shift
     - FF
     - +4745.82
     - +4745.78
     - +10.12
     - +11.01

The largest difference is 0.89 ps, in shift hold at FF, at a port path whose reference register differs by corner. The views differ from the block by at most 4.47 ps at every port and corner (AXI outputs, setup at SS), apart from the two bounds on ``rst_n`` (+287.3, +211.3 and +168.4 ps at SS, TT and FF) and ``presetn`` (+224.1, +168.1 and +137.0 ps), which the check names as explained. The ECO moved no difference of the view check by more than 0.1 ps.

Not checked
-----------

The views are functional. ``shift`` is timed at the top with the netlist, the SPEF and ``chaco_cgra_shift.sdc``. Timed with the hand-off SPEF, the block of the ECO reads +84.07 ps of setup at SS, against +90.46 ps with sign-off's extraction.
