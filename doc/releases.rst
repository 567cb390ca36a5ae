Releases
========

Release 1.0
-----------

Release 1.0 is the git tag ``v1.0``. It is the five-stage ``chaco_cgra`` block, hardened as one flat ASAP7 macro at 850 MHz in the frozen outline (die 186.57 x 186.84 um), with the RTL of freeze commit 5709f99 and the layout of flow commit 1697882. ``make signoff`` rebuilds it from a clean checkout, and ``make handoff`` collects the hand-off set into ``build/handoff``:

- the GDS, with the kit's SRAM abstracts in place of the memories,
- the LEF,
- Liberty views at SS, TT and FF,
- the final netlist and its SPEF,
- written constraints of the modes ``func`` and ``shift``, which source no other file,
- the operand network report and the insertion and skew report at SS and FF,
- a manifest with each file's sha256 and the commit that built it.

How the SoC uses each file is described in 'Integration'. No generated file is kept in the repository.

Measured targets
~~~~~~~~~~~~~~~~

The figures come from the sign-off of the layout of commit 1697882 (``make signoff``, run record 'Release 1.0'), and the release run on a clean clone of the tagged commit is recorded in the same run record.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.0
   * - setup at SS, ``func``
     - at least 0
     - +90.5 ps (TT +318.0, FF +402.6)
   * - hold at SS and FF, ``func`` and ``shift``
     - at least 0, and 8 ps kept for flat timing at the SoC
     - +30.1 ps at SS, +10.1 ps at FF in both modes
   * - clock insertion at SS and FF
     - at most 350 ps
     - 241.1 to 287.1 ps at SS, 141.9 to 169.7 ps at FF
   * - clock skew
     - at most 80 ps
     - 46.0 ps at SS, 27.9 ps at FF
   * - SLVT share
     - at most 35%
     - 1.6%
   * - static IR drop
     - at most 2% a rail
     - 0.66% at 54.1 mW (estimate)
   * - sustained 3x3 convolution, from the tile's first load beat to its last drain beat
     - at least 95%
     - 96.07%
   * - AXI beats while idle
     - 100%
     - 100% load and drain
   * - full scan
     - eight balanced chains
     - 1,696 to 1,697 flops, all 13,573 shift
   * - operand network, reported apart
     - one cycle
     - +494.4 ps, longest net 206.2 um
   * - placed cells
     - about 50,000 (estimate)
     - 58,069 (47,357 after synthesis)
   * - DRC and LVS
     - clean
     - default draw clean, LVS clean; M4.S.2 at the SRAM abstracts only on other draws (pending)

Every other check of the sign-off command passed, and so did every own check of the project, each of which also fails on its bad input. The final netlist is proved equivalent to the RTL. Coverage is 100% of lines and branches, and 29 of 30 and 20 of 20 mutants are killed.

Changes since the first sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The ECO pads hold on extracted wires to 12 ps, so the routed block keeps the 8 ps that flat timing at the SoC takes back (run record 'Hold margin for flat timing at the SoC').
- The efficiency of the sustained workload counts the tile load and the last drain, and the host writes the first nest's configuration ahead of the tile load (run record 'Sustained workload over the tile load').
- The constraints of each mode are written with every port budget resolved, and the Liberty views are written from them and checked port by port against the block (run record 'Hand-off constraints and timing views').
- Eight more DRC draws were read (run record 'DRC draws of seeds 5 to 12').

Pending
~~~~~~~

One row stands in ``signoff/pending``. It is a fault of the sign-off command, not of the block: the DRC deck judges the kit SRAM abstract's own M4 shapes, where every fourth signal pin ends 24 nm short of a supply bar (rule M4.S.2, 40 nm). Ten of the eleven other draws that were read find these markers, and the project's check ``sram_abstract_spacing`` shows over the whole GDS that no other M4.S.2 marker exists. The default draw of the sign-off command passes, with a note that nothing fails under the row.

Caveats
~~~~~~~

- The SRAMs are the kit's abstract with a typical timing view only. Their paths are timed on that view derated by 10%, and their power is the kit's figure, so SRAM slacks, the power and the IR drop are estimates. The real memory must replace the abstract in the GDS, and DRC and LVS must then run again.
- DRC is sampled: each draw reads 73 of the die's 361 windows. The default draw and twelve others have been read.
- The Liberty views' delay arcs are nominal, so the SoC must derate them as it derates its own cells. The bounds on ``rst_n`` and on ``presetn`` into the ``clk`` domain cannot be carried by a view and are held by the block's own timing.
- The hand-off SPEF is the layout's own extraction, which reads setup at SS 6.4 ps worse than sign-off's extraction.
- The sign-off command's ``rtl`` check leaves 27 of 41,620 compare points to random simulation. The project's equivalence proof of the final netlist covers them.
- One mutant survives the command's draw (the forced opening of a clock gate held on), and the project's clock gating check catches it.
- Flat timing of two copies at a top was not run. The block keeps the 8 ps that it would take.
- A single tile that is configured after its load reaches 90.18%, because the configuration then falls inside the window. The figure of 96.07% holds for a sequence of tiles.
- Capture cycles of scan have no timing mode and were not simulated, and no test patterns exist.
- The block has five stages, where the requirements describe six, so it issues 4.25 GFMA/s at 850 MHz.
