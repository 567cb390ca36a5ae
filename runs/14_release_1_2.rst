Release 1.2
===========

Release 1.2 is the two macros of release 1.1 and the speed grade ``chaco_cgra_s6_1g`` at commit ec7212a. Its release run was ``make signoff``, then ``make handoff``, for each macro on a fresh clone of that commit, with an empty ``HOME`` (``env -i``, only ``PATH`` kept), an empty ``build/`` and the locked limits beside the clone. The layout and synthesis ran on their default four threads. The three macros ran side by side in the same clone, so the sign-off command ran with ``SIGNOFF_CORES=4`` in place of the default eight, which changes its run time and none of its results. The times below are those of a loaded machine, with a CI run on another clone for the last half hour.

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
     - SIGNOFF OPEN, 28 checks passed, ``drc`` open on the pending M4.S.2 row alone
     - SIGNOFF OPEN, 28 checks passed, ``drc`` open on the pending M4.S.2 row alone
   * - record check
     - 20 of 20
     - 20 of 20
     - 21 of 21
   * - equivalence of the final netlist, own checks, faults
     - proved equivalent; every own check passed; each of the ten faults failed as expected
     - proved equivalent; every own check passed; each of the ten faults failed as expected
     - proved equivalent; the execution unit proved equal to the released one; the port record passed (12 runs, every port the same in every cycle); every own check passed but ``handoff_views`` (``axi_rready``, the pending miss); each of the eleven faults failed as expected
   * - ``make signoff``, ``make handoff``
     - exit 0 after 111 minutes, exit 0 after 4 s
     - exit 0 after 122 minutes, exit 0 after 4 s
     - exit 2 after 127 minutes, on ``handoff_views`` alone; exit 0 after 4 s

The summaries as printed::

  SIGNOFF PASS chaco_cgra: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN chaco_cgra_s6 (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN chaco_cgra_s6_1g (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults

The layouts of the two released macros came out byte for byte as in release 1.1 (DEF and GDS checksums), and the grade's as in the sign-off run of its layout (run record 'Speed grade'). Each record check passed on the committed figures, and the grade's default DRC draw flagged the same 66 M4.S.2 markers at the SRAM abstracts, which the pending row holds open.

Hand-off
--------

``make handoff`` took the reports that ``make signoff`` had written and ran no check again. The manifests of ``chaco_cgra`` and ``chaco_cgra_s6`` equal those of release 1.1 in every checksum, the three reports included, and differ only in their commit line. The grade's set holds the same files under its own name::

  commit ec7212a
  09368d35472d53ae1547f090ae2e5b2bd32882174a48613813ec2a7b31c7f384  chaco_cgra_s6_1g.gds
  eeb5abcd59d354cce935a213723ca2eb97b52d7c00c57c24169509185617e184  chaco_cgra_s6_1g.lef
  91f774357f7bbbd78b25138a06b0eb083b05b92d6694391dc3f40452ca947978  chaco_cgra_s6_1g_slow.lib
  73bd0d2a2b0e40622b7342ccf76fd34a4f8d70c1f1f5a2be20fec1040e419cb1  chaco_cgra_s6_1g_typical.lib
  9a495d7a839937ee088052deef06f7ce9d884c0b1413b625adfc73b481d631e4  chaco_cgra_s6_1g_fast.lib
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

CI
--

``.ci/run`` on another fresh clone of commit e88d32e, whose build files equal those of ec7212a, with an empty ``HOME``, passed in 2,046 s beside the end of this release run. It ran ``make ci`` for the three macros in turn: the function checks of the sign-off command, the early run on the placed DEF, the equivalence of the placed netlist, the floorplan check with its bad input and, on the grade, the proof of its execution unit.

Excerpts of the reports of this run are in ``signoff/reports/`` (``chaco_cgra_*``, ``chaco_cgra_s6_*`` and ``chaco_cgra_s6_1g_*``).

Not run: DRC draws other than the default one in this run (seeds 2 to 12 on ``chaco_cgra`` and 2 to 4 on each six-stage macro were read on the same layouts before), flat timing of copies at a top, and scan capture.
