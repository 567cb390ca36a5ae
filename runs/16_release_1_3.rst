Release 1.3
===========

Release 1.3 is the three macros of release 1.2 at commit 7dc4612, with the timing views written with a gate's inputs on one net timed one by one, the new bench cases and bound checks, and the register-by-register proof of the grade's execution unit (run record 'Timing views and mutant survivors'). Commit 7dc4612 holds the same build files as commit beef8be, on which a first release run had started. That run was lost with its machine before it ended, and nothing of it is used here.

The release run was ``make signoff``, then ``make handoff``, for each macro on a fresh clone of commit 7dc4612, with an empty ``HOME`` (``env -i``, only ``PATH`` kept), an empty ``build/`` and the locked limits beside the clone. Synthesis and layout ran on their default four threads. The three macros ran side by side in the same clone, so the sign-off command ran with ``SIGNOFF_CORES=4`` in place of the default eight, which changes its run time and none of its results. The run started at 08:23 and its last macro ended at 09:10.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - 
     - ``chaco_cgra``
     - ``chaco_cgra_s6``
     - ``chaco_cgra_s6_1g``
   * - sign-off command
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF OPEN, 28 checks passed, ``drc`` open on the pending M4.S.2 row alone (76 markers)
     - SIGNOFF OPEN, 28 checks passed, ``drc`` open on the pending M4.S.2 row alone (66 markers)
   * - record check
     - 20 of 20
     - 20 of 20
     - 21 of 21
   * - equivalence of the final netlist, own checks, faults
     - proved equivalent; every own check passed; each of the 14 faults failed as expected
     - proved equivalent; every own check passed; each of the 14 faults failed as expected
     - proved equivalent; the execution unit proved equal to the released one at its outputs and register by register, and both proofs found the bad unit different; the port record passed; every own check passed, ``handoff_views`` among them; each of the 14 faults and both port record faults failed as expected
   * - ``make signoff``, ``make handoff``
     - exit 0 after 2,133 s, exit 0 after 2 s
     - exit 0 after 2,641 s, exit 0 after 2 s
     - exit 0 after 2,794 s, exit 0 after 2 s

The summaries as printed::

  SIGNOFF PASS chaco_cgra: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN chaco_cgra_s6 (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN chaco_cgra_s6_1g (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults

Each record check passed on the committed figures, so no figure was recorded again. The workload ran 28,780, 28,813 and 28,817 cycles, as in release 1.2.

.. list-table:: bench, coverage and mutants in the release run
   :header-rows: 1

   * - 
     - ``chaco_cgra``
     - ``chaco_cgra_s6``
     - ``chaco_cgra_s6_1g``
   * - bench runs
     - 12 of 12 ``BENCH PASS``
     - 12 of 12 ``BENCH PASS``
     - 12 of 12 ``BENCH PASS``
   * - simulation of the twelve runs on the RTL (``rtl_simulation_s``)
     - 2.2 s
     - 2.7 s
     - 3.0 s
   * - gate-level runs
     - 24 of 24
     - 24 of 24
     - 24 of 24
   * - lines, branches
     - 806 of 806, 355 of 355
     - 806 of 806, 355 of 355
     - 838 of 838, 362 of 362
   * - mutants, default draw (all, control)
     - 29 of 30, 20 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

The mutant figures of the default draws did not move from release 1.2. Their survivors change no port and are caught by the bound checks, which the command's count leaves out:

- ``chaco_cgra``, survivor 32: ``rtl/control.sv:45``, the reset term of a stage's ``gate_force`` stuck at 1; caught by ``clock_gates`` (fault ``clock_gates_open``).
- ``chaco_cgra_s6`` and the grade, survivor 10: ``rtl/reg_bridge_pclk.sv:114``, the ``pclk`` reset of ``req_write`` lost; caught by ``bridge``, rule ``request_reset`` (fault ``bridge_write_unreset``).
- survivor 17: ``rtl/clock_gate.sv:8``, stage 4's test enable inverted at the cell; caught by ``clock_gates``, rule ``gate_pulses`` (fault ``clock_gates_scan_inverted``).
- survivor 92: ``rtl/memory_port.sv:40``, stage 1's chip enable reset to 1; caught by ``sram_enables`` (fault ``sram_enables_reset``).

The draw with ``--seed 2`` on ``chaco_cgra_s6`` (29 of 30 and 18 of 20) was not repeated here; its record is in 'Timing views and mutant survivors'.

The port record check ran the grade against ``chaco_cgra_s6`` over the twelve runs, the new cases included: 483,351 ``clk`` cycles and 48,326 ``pclk`` cycles, the same at every port. Its two faults failed as expected, ``axi_bvalid`` one ``clk`` cycle late and ``apb_pready`` one ``pclk`` cycle late, each on its own port.

Timing views
------------

``handoff_views`` passed on every macro at SS, TT and FF. The largest difference between a view and the block, leaving out the path delay bounds of ``rst_n`` and ``presetn``, was 4.47 ps on ``chaco_cgra`` (AXI outputs, setup, SS), 3.63 ps on ``chaco_cgra_s6`` (AXI outputs, setup, SS) and 3.20 ps on the grade (scan outputs, setup, SS). ``axi_rready`` on the grade reads 193.08, 280.61 and 327.87 ps of setup slack in the views at SS, TT and FF against 190.68, 278.46 and 325.46 ps in the block. Its check with the FF view timed at SS failed with ``differs by``, as it must.

Layouts and the pending DRC row
-------------------------------

The DEF and GDS of each macro equal those of release 1.2 byte for byte. Release 1.2's layouts were rebuilt for the comparison in a clone of commit ec7212a (``make LEVEL=L layout-finish layout-gds``), whose GDS checksums equal those in release 1.2's manifests::

  3b8f713a99ae772329a199bd7886857d049cd55727f8c388d6eef3bd821cbcc7  chaco_cgra.def
  f62a797dad35be0ec2499b3065bc55d3d03c896796c234e2eb69928661fbdd7f  chaco_cgra.gds
  a3f73c6915fcfeb39f6e815719051a4d1814f6c90d2ed2113a148a3584002983  chaco_cgra_s6.def
  819e50d2b33b02054f5912e19adbcbb42e63a7e433e0a65e82e5fb7805e4bbd9  chaco_cgra_s6.gds
  81e8083c66d7100f3e341b31e4b794c20108cccf6492ea161feb201ca94463af  chaco_cgra_s6_1g.def
  09368d35472d53ae1547f090ae2e5b2bd32882174a48613813ec2a7b31c7f384  chaco_cgra_s6_1g.gds

The M4.S.2 tool row was tried again with the sign-off command of this machine (1.6d). The default draws of the six-stage macros flagged 76 and 66 markers, as before, and ``chaco_cgra``'s default draw flagged none, with the note that nothing fails under its row. ``signoff run signoff/chaco_cgra.toml --only drc --seed 2 -j 4`` with its own ``--out``, on this run's GDS, still flagged 56 markers (OPEN under the row), the same count as that seed's draw on earlier layouts. The own check ``sram_abstract_spacing``, given that draw's ``violations.txt``, found all 56 among the 670 that the five abstracts give alone, and no other. The rows stay, on all three macros.

Hand-off
--------

``make handoff`` took the reports that ``make signoff`` had written and ran no check again. The manifests in full::

  commit 7dc4612
  f62a797dad35be0ec2499b3065bc55d3d03c896796c234e2eb69928661fbdd7f  chaco_cgra.gds
  bbc1f5608cb48d518767de3e2bf18b1a3b5bc80517fc687d16ec7f6a79d0f6f7  chaco_cgra.lef
  881340c4a65b88dd2b1ca13a126b6893c492da2ce059a50639529d24d469e6a9  chaco_cgra_slow.lib
  47e9286c270216c5798b0a1aa7404d4e9f600ff659127ddb1c0b03e5577ea130  chaco_cgra_typical.lib
  3dcdb6030adbfffdb503648fd060183c8fff15db0e8355cce4dc2a5ee702dfef  chaco_cgra_fast.lib
  28829b33815db10b5bd992f75bb2b147325d26f4f1912f2adc34d75286feadce  chaco_cgra.v
  869f30b2e4c60a42278f9b4126ba50034197db472157e447027d4b51dd8ab35c  chaco_cgra.spef
  da7c10a42a62cac0e3559808babe5c268f372b8f529130857d8866bd0e571d87  chaco_cgra_func.sdc
  eaa25e54985553e8c3eb73eb9563383a2eec4fb3cb56aec9c0de8db833f57832  chaco_cgra_shift.sdc
  89695b2f1b416e119dca2bba4c174ffdec2dcf975d445ee2fc8408cace4fe0fb  operand_network.rpt
  334d71abe917903ae2f66bfa0d6a9b7f22113ab2a8834b313a961a1b46be5675  clock_insertion_ss.rpt
  8c525dee08e8eed64aec47daeb8e0a10f42829ddc0181fa22da6c4e8e9d323b3  clock_insertion_ff.rpt
  operand_network.rpt: PASS operand_network
  clock_insertion_ss.rpt: PASS clock_insertion SS
  clock_insertion_ff.rpt: PASS clock_insertion FF

  commit 7dc4612
  819e50d2b33b02054f5912e19adbcbb42e63a7e433e0a65e82e5fb7805e4bbd9  chaco_cgra_s6.gds
  3046b623f0a7bfb4e090bb90e77fd7b110dcf3e7fa56ff0e738a4682aa1ff2dd  chaco_cgra_s6.lef
  9886f009506cdff96c0e338ceccd5c27e12122ca4982f77b0d31a210d9034d17  chaco_cgra_s6_slow.lib
  b1e12201932fe15f99d4676e91f47be6ec33d71466d2723ce1a508393dda29a9  chaco_cgra_s6_typical.lib
  8a30ae19bc75c2971f49af3a48f6a1900382450084416eb25af5e197cc25b632  chaco_cgra_s6_fast.lib
  c92a67a33330390ddc83080126bad7ef36c62b205a2f7f10d70e6f43b87df67e  chaco_cgra_s6.v
  148af8a7c078e0d300576b2b6b265d8dc884bd8cf26887991ef1473b164c7c43  chaco_cgra_s6.spef
  9ccd550152761b0198b53778209d62b771e583804221391a24408fbf72e84e75  chaco_cgra_s6_func.sdc
  104c8d363d91c14a1d79c34ba756320d250e09b553dcf0780b9f08b4ec41fe37  chaco_cgra_s6_shift.sdc
  fc80357814a5ae7f22ca2ceb45ff487736342fdae8dad95f807844106d3a0dce  operand_network.rpt
  905cd23530e40980848dd1f8d91d2e120cd53214a336cf72b1d5932777c6a202  clock_insertion_ss.rpt
  433356b6e6a33ab56536b970892838f058edc9dbe0cd01453470eda40fde2210  clock_insertion_ff.rpt
  operand_network.rpt: PASS operand_network
  clock_insertion_ss.rpt: PASS clock_insertion SS
  clock_insertion_ff.rpt: PASS clock_insertion FF

  commit 7dc4612
  09368d35472d53ae1547f090ae2e5b2bd32882174a48613813ec2a7b31c7f384  chaco_cgra_s6_1g.gds
  eeb5abcd59d354cce935a213723ca2eb97b52d7c00c57c24169509185617e184  chaco_cgra_s6_1g.lef
  d9c679da67c33a58e8ba167181eab0eb92096f1eedd1f9c9348d68c1a37685f4  chaco_cgra_s6_1g_slow.lib
  271dbc223cf39656fe9ae2359ff82d301d908f55c7e70dd17f591643f1ac1053  chaco_cgra_s6_1g_typical.lib
  668ad9ed3c2894229cb84f64814678de0e73bb3ec220175ac223796649eb10fc  chaco_cgra_s6_1g_fast.lib
  69f8f0c5964382be7f723f3a19c6c42c9b3f479a9403550822e6b4d5966fd42c  chaco_cgra_s6_1g.v
  f67916451a7fdbb196088e8943782f9970bc7fa287f54aa0d04f63a58966b495  chaco_cgra_s6_1g.spef
  c272cc2f3487a5265934209b9aaddd975ff06c91ac540b88fccefcf1c61412ff  chaco_cgra_s6_1g_func.sdc
  8691f7e27a2b15f468066c2d476afc3365bbe3172411ae27c2ebcce93d6242fd  chaco_cgra_s6_1g_shift.sdc
  7d50e4861971e3561da9b4b02a1b2d6ffe2ad5b318927bb340382354df562c62  operand_network.rpt
  746a29956622e5b33e5998f76f8c3ec68ed6df530e9ac01a00388f2022469bb4  clock_insertion_ss.rpt
  67bb7119f4537913491ee8010cdc8d057ac6c218caf54b2c369b35ca9d0ad9c3  clock_insertion_ff.rpt
  operand_network.rpt: PASS operand_network
  clock_insertion_ss.rpt: PASS clock_insertion SS
  clock_insertion_ff.rpt: PASS clock_insertion FF

Against release 1.2, only the three Liberty views of each macro changed. The grade's other checksums, its three reports included, equal those of release 1.2's manifest ('Release 1.2'). For the two other macros release 1.2 recorded no full manifest. Their GDS, LEF, netlist, SPEF and both SDCs equal the files that the clone of ec7212a wrote from the same layouts (and, for ``chaco_cgra_s6``, the checksums listed in 'Release 1.1'). That clone also wrote release 1.2's views again (``make LEVEL=L layout-views``, where its grade views equal release 1.2's manifest), so the old views can be compared with the new:

.. list-table:: Liberty views, release 1.2 (rewritten at ec7212a) and release 1.3
   :header-rows: 1

   * - view
     - release 1.2
     - release 1.3
   * - ``chaco_cgra_slow.lib``
     - ``cf438c6e...``
     - ``881340c4...``
   * - ``chaco_cgra_typical.lib``
     - ``f7b3698d...``
     - ``47e9286c...``
   * - ``chaco_cgra_fast.lib``
     - ``75ad61b3...``
     - ``3dcdb603...``
   * - ``chaco_cgra_s6_slow.lib``
     - ``fe80dde9...``
     - ``9886f009...``
   * - ``chaco_cgra_s6_typical.lib``
     - ``84da53be...``
     - ``b1e12201...``
   * - ``chaco_cgra_s6_fast.lib``
     - ``3b976ee2...``
     - ``8a30ae19...``
   * - ``chaco_cgra_s6_1g_slow.lib``
     - ``91f77435...``
     - ``d9c679da...``
   * - ``chaco_cgra_s6_1g_typical.lib``
     - ``73bd0d2a...``
     - ``271dbc22...``
   * - ``chaco_cgra_s6_1g_fast.lib``
     - ``9a495d7a...``
     - ``668ad9ed...``

The reports of ``chaco_cgra`` and ``chaco_cgra_s6`` were not compared with release 1.2's, which recorded none of their checksums. From this release on each macro's manifest stands here in full.

CI
--

``.ci/run`` on a fresh clone with an empty ``HOME`` (``env -i``, only ``PATH`` kept) passed in 782 s at commit 7dc4612, after the release run, and in 760 s at commit f29aa8e, which adds only this record, the notes and the report excerpts with their script. It ran ``make ci`` for the three macros in turn: the function checks of the sign-off command, the early run on the placed DEF, the equivalence of the placed netlist, the floorplan check with its bad input and, on the grade, both proofs of its execution unit.

Excerpts of the reports of this run are in ``signoff/reports/`` (``chaco_cgra_*``, ``chaco_cgra_s6_*`` and ``chaco_cgra_s6_1g_*``), written by ``scripts/report_excerpts.py`` from the run's make output and build folder.

Not run: DRC draws other than the default one in the release run and the one with ``--seed 2`` on ``chaco_cgra`` above, the mutant draw with ``--seed 2`` (run record 'Timing views and mutant survivors'), flat timing of copies at a top, and scan capture.
