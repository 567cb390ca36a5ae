Release 1.1
===========

Release 1.1 is the five-stage block of release 1.0 and the six-stage derivative ``chaco_cgra_s6`` at commit d31aa66. Its release run was ``make signoff``, then ``make handoff``, for each macro on a fresh clone of that commit, with an empty ``HOME`` and an empty ``build/``, the locked limits beside the clone and the default threads (four for synthesis and layout, eight for the sign-off command). The two macros ran side by side in the same clone, beside a CI run on another clone, so the times below are those of a loaded machine.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - 
     - ``make signoff``
     - ``make LEVEL=chaco_cgra_s6 signoff``
   * - sign-off command
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF OPEN, 28 checks passed, ``drc`` open on the pending M4.S.2 row alone
   * - record check
     - 20 of 20
     - 20 of 20
   * - equivalence of the final netlist, own checks, faults
     - proved equivalent; every own check passed; each of the ten faults failed as expected
     - proved equivalent; every own check passed; each of the ten faults failed as expected
   * - ``make signoff``, ``make handoff``
     - exit 0 after 70 minutes, exit 0 after 4 s
     - exit 0 after 82 minutes, exit 0 after 5 s

The summaries as printed::

  SIGNOFF PASS chaco_cgra: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN chaco_cgra_s6 (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults

``chaco_cgra`` repeated release 1.0: every figure of its record equals that of the sign-off of flow commit 1697882, and its default DRC draw passed with the note that nothing fails under its pending row. The derivative repeated the sign-off of its layout in run record 'Six-stage derivative' figure for figure, and its default draw flagged the same 76 M4.S.2 markers at the SRAM abstracts, which the pending row now holds open.

Hand-off
--------

``make handoff`` took the reports that ``make signoff`` had written and ran no check again. Each manifest names commit d31aa66 and the reports' verdicts (PASS for the operand network and for insertion and skew at SS and FF).

The five-stage set's checksums of the GDS, the LEF, the three Liberty views, the netlist, the SPEF and both SDCs equal those of release 1.0's hand-off set (commit 5195947). Its three reports differ only in their first line, the layout's path, which is now ``build/chaco_cgra/layout/chaco_cgra.def``.

Every checksum of the derivative's set equals that of the set built in the working tree from the sign-off of its layout (run record 'Six-stage derivative'), so its rebuild repeats exactly::

  819e50d2b33b02054f5912e19adbcbb42e63a7e433e0a65e82e5fb7805e4bbd9  chaco_cgra_s6.gds
  3046b623f0a7bfb4e090bb90e77fd7b110dcf3e7fa56ff0e738a4682aa1ff2dd  chaco_cgra_s6.lef
  c92a67a33330390ddc83080126bad7ef36c62b205a2f7f10d70e6f43b87df67e  chaco_cgra_s6.v
  148af8a7c078e0d300576b2b6b265d8dc884bd8cf26887991ef1473b164c7c43  chaco_cgra_s6.spef

CI
--

``.ci/run`` on another fresh clone of commit d31aa66 with an empty ``HOME`` (``env -i``, only ``PATH`` kept) passed in 1,566 s, beside this release run. It ran ``make ci`` for ``chaco_cgra`` and then ``chaco_cgra_s6``: the function checks of the sign-off command (5 passed each), the early run on the placed DEF (5 passed each), the equivalence of the placed netlist and the floorplan check with its bad input. An earlier CI run at commit e26b19e had failed on the derivative, because the make of the five-stage block exported its layout names into the derivative's make. Commit d31aa66 mends that, and the release run was started again on it.

Excerpts of the reports of this run are in ``signoff/reports/`` (``chaco_cgra_*`` and ``chaco_cgra_s6_*``). The layout pictures of the README are the routed blocks of the same layouts.

Not run: DRC draws other than the default one in this run (seeds 2 to 12 on ``chaco_cgra`` and 2 to 4 on ``chaco_cgra_s6`` were read on the same layouts before), flat timing of copies at a top, and scan capture.
