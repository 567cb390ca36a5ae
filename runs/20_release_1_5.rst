Release 1.5
===========

Release 1.5 is the three macros of release 1.4, the power revision ``chaco_cgra_s6_lp`` laid out again with spare cells as the base of a metal-only ECO, and the ECO ``chaco_cgra_s6_lp_eco1`` (run record 'Spare cells and a metal-only ECO of the power revision'), at commit 8ec7641.

The release run was ``make signoff``, then ``make handoff``, for each configuration on a fresh clone, with an empty ``HOME`` (``env -i``, only ``PATH`` kept), an empty ``build/`` and the locked limits beside the clone. Synthesis and layout ran on their default four threads, and the sign-off command with ``SIGNOFF_CORES=4``. At most three sign-off runs went side by side, beside the sign-off runs of the base and the ECO in the working folder and, at the end, a CI run, so the times are those of a loaded machine. It ran in two clones:

- ``chaco_cgra`` and ``chaco_cgra_s6`` from 05:51, and the grade from 07:13, in a clone of 90eea64, the commit that froze the base.
- The base from 07:50 in a clone of f75b0f2, which adds the base's figures to ``runs/signoff.csv``, and the ECO from 08:37 in the same clone moved to 8ec7641, which adds the ECO's. The record check of each compares with those rows, so neither could run on an earlier commit. The ECO's make found the base's layout in that clone up to date and used it.

The build files of 8ec7641 differ from those of 90eea64 in ``signoff/pending`` (the drop-in rows of the base and the ECO taken out), ``runs/signoff.csv`` (the base's and the ECO's rows), ``scripts/power_parts.py`` and the ``power-parts`` target of the ``Makefile``, which no build or check runs. None of them is read by the layout or the checks of ``chaco_cgra``, ``chaco_cgra_s6`` or the grade.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - 
     - ``chaco_cgra``
     - ``chaco_cgra_s6``
     - ``chaco_cgra_s6_1g``
     - ``chaco_cgra_s6_lp``
     - ``chaco_cgra_s6_lp_eco1``
   * - commit of ``make signoff``
     - 90eea64
     - 90eea64
     - 90eea64
     - f75b0f2
     - 8ec7641
   * - sign-off command
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF OPEN, 28 checks passed, ``drc`` open on the pending M4.S.2 row alone (76 markers)
     - SIGNOFF OPEN, 28 checks passed, ``drc`` open on the pending M4.S.2 row alone (66 markers)
     - SIGNOFF OPEN, 28 checks passed, ``drc`` open on the pending M4.S.2 row alone (38 markers); ``power_mw`` 56.354 and ``ir_drop_pct`` 0.976 within their goals
     - SIGNOFF OPEN, 29 checks passed, ``drc`` open on the pending M4.S.2 row alone (38 markers); ``frozen`` passing with ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` 0 and 58 nets rerouted; ``power_mw`` 56.356 and ``ir_drop_pct`` 0.976 within their goals
   * - record check
     - 20 of 20
     - 20 of 20
     - 21 of 21
     - 20 of 20
     - 20 of 20
   * - equivalence of the final netlist, own checks, faults
     - proved equivalent; every own check passed; each of the 14 faults failed as expected
     - proved equivalent; every own check passed; each of the 14 faults failed as expected
     - proved equivalent; the execution unit proved at its outputs and register by register, the bad unit found different by both; port record passed (483,351 ``clk`` and 48,326 ``pclk`` samples); every own check passed; each of the 16 faults failed as expected
     - proved equivalent; the stage configuration proved at its outputs and register by register, the bad unit found different by both; port record passed (431,513 ``clk`` and 50,737 ``pclk`` samples); drop-in, spares and register gates passed; every own check passed; each of the 22 faults failed as expected
     - proved equivalent to the patched RTL; port record passed (11 runs, 381,829 ``clk`` and 44,895 ``pclk`` samples, ``apb_prdata[11:8]`` masked where it returns ``INFO``); drop-in, spares, patched paths and patched netlist passed; every own check passed; each of the 23 faults failed as expected
   * - ``make signoff``, ``make handoff``
     - exit 0 after 5,408 s, exit 0
     - exit 0 after 6,799 s, exit 0
     - exit 0 after 7,466 s, exit 0
     - exit 0 after 7,890 s, exit 0
     - exit 0 after 9,009 s, exit 0

The summaries as printed::

  SIGNOFF PASS chaco_cgra: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN chaco_cgra_s6 (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN chaco_cgra_s6_1g (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN chaco_cgra_s6_lp (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN chaco_cgra_s6_lp_eco1 (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, levels, faults

The M4.S.2 rows were tried again, as the machine's notes ask of every 'tool:' row: the sign-off command is 1.6d, as in releases 1.3 and 1.4, and each six-stage default draw still flags the SRAM abstracts' own shapes (76, 66, 38 and 38 markers), where ``sram_abstract_spacing`` finds no other M4 spacing marker. The rows stay. ``chaco_cgra``'s default draw flags none, and it has no row.

Excerpts of every configuration's sign-off summary and own check reports stand in ``signoff/reports/``, written by ``scripts/report_excerpts.py`` from the make output and build folder of this run.

Layouts
-------

DEF and GDS of this run (sha256)::

  3b8f713a99ae772329a199bd7886857d049cd55727f8c388d6eef3bd821cbcc7  chaco_cgra.def
  f62a797dad35be0ec2499b3065bc55d3d03c896796c234e2eb69928661fbdd7f  chaco_cgra.gds
  a3f73c6915fcfeb39f6e815719051a4d1814f6c90d2ed2113a148a3584002983  chaco_cgra_s6.def
  819e50d2b33b02054f5912e19adbcbb42e63a7e433e0a65e82e5fb7805e4bbd9  chaco_cgra_s6.gds
  81e8083c66d7100f3e341b31e4b794c20108cccf6492ea161feb201ca94463af  chaco_cgra_s6_1g.def
  09368d35472d53ae1547f090ae2e5b2bd32882174a48613813ec2a7b31c7f384  chaco_cgra_s6_1g.gds
  3c0716550e3a72bceeb5467c2c50bf8b64e59e2125ce0c646bdceb667205ee64  chaco_cgra_s6_lp.def (the base)
  7879efe0f641cffecf99005c428489997109b5d2cb57fc988f70342878bac9ff  chaco_cgra_s6_lp.gds (the base)
  314e44c1ea09042f5170645bc25cadb3d10e480969bb621d1c8532473a1e04ee  chaco_cgra_s6_lp.def (the ECO)
  5124a6dc3d5a50f48dc974d372b3bd1666156ea243236472e2e4b74828764f34  chaco_cgra_s6_lp.gds (the ECO)

The DEF and GDS of ``chaco_cgra``, ``chaco_cgra_s6`` and the grade are those of release 1.4 (and of releases 1.3 and 1.2), byte for byte, and their hand-off sets equal release 1.4's file for file but for the commit line. The base's DEF and GDS equal those of its sign-off run on 90eea64 in the working folder, where it was frozen, and the ECO's those of its recorded sign-off run (md5 ``f4d06ca8...`` and ``9337f84b...``, ``b60270b3...`` and ``ec509eeb...``). The ECO's LEF is the base's, byte for byte, and both equal release 1.4's LEF of the revision (sha256 ``8e6fdc21...``).

Drop-in
-------

The base's drop-in check in this run, against the layout of ``chaco_cgra_s6`` built beside it; it reads as in the base's sign-off run, and the ECO's check reads the same figures::

  ## clock arrival
  clock insertion reports of build/chaco_cgra_s6_lp/checks against build/chaco_cgra_s6_lp/checks/dropin_reference, limit 10 ps
  corner  arrival                            level (ps)  reference (ps)  difference (ps)
  SS      mean at the registers, late             302.3           310.1             -7.8
  SS      mean at the registers, early            284.4           289.0             -4.6
  SS      reference register of clk, late         302.6           309.1             -6.5
  SS      reference register of clk, early        283.9           290.1             -6.2
  SS      reference register of pclk, late        328.3           328.2             +0.1
  SS      reference register of pclk, early       314.4           315.3             -0.9
  FF      mean at the registers, late             176.3           183.5             -7.2
  FF      mean at the registers, early            167.7           173.0             -5.3
  FF      reference register of clk, late         176.4           182.9             -6.5
  FF      reference register of clk, early        167.6           173.6             -6.0
  FF      reference register of pclk, late        187.4           187.6             -0.2
  FF      reference register of pclk, early       181.1           181.9             -0.8
  
  reference register of clk: u_core.u_axi_slave.u_read_buffer.slots[5][57]$_DFFE_PP_/CLK (reference u_core.u_array.g_stage[1].u_stage.u_config.imm_shadow[71]$_SDFFE_PP0P_/CLK)
  reference register of pclk: u_core.u_apb_slave.apb_prdata[6]$_DFFE_PP_/CLK (reference u_core.u_reg_bridge_pclk.req_addr[2]$_DFFE_PP_/CLK)
  
  ## static IR drop
  sign-off run build/signoff/chaco_cgra_s6_lp, supply 0.7 V; reference figures of release 1.1, the sign-off run of run record 'Six-stage derivative'
  rail  level (%)  level (mV)  reference (%)
  VSS      0.5399       3.779           0.72
  VDD      0.9763       6.834           1.00
  
  PASS dropin

The pins, supply pins, outline and six SRAM places passed too (467 pins, 522 shapes, ``VDD`` 27 and ``VSS`` 30 shapes on M9).

Hand-off sets
-------------

Each manifest as written.

``chaco_cgra``::

  commit 90eea64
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
  a26d1ec1c3ab189f6ae0c15a384dd78c7defbb9f7ec512362aa08509bd7a8a22  clock_insertion_ss.rpt
  357dddf8eb0bba913082d7a2603dfb35d0602fc5b4af65cf9200192e7a4b4618  clock_insertion_ff.rpt
  operand_network.rpt: PASS operand_network
  clock_insertion_ss.rpt: PASS clock_insertion SS
  clock_insertion_ff.rpt: PASS clock_insertion FF

``chaco_cgra_s6``::

  commit 90eea64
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
  ce4d207b71c1ec04d78974b3f37f1024fff6bc861dcbcbff25ae887a84da6ed4  clock_insertion_ss.rpt
  7dcd6395400a11b900d128054908e13b4bd5c64d3319d3b5747a37fd518042af  clock_insertion_ff.rpt
  operand_network.rpt: PASS operand_network
  clock_insertion_ss.rpt: PASS clock_insertion SS
  clock_insertion_ff.rpt: PASS clock_insertion FF

``chaco_cgra_s6_1g``::

  commit 90eea64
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
  2a2619074e6fb99e3441e8293dd681b33c6a4bf50ccfe19e85ec4804cc4aefc2  clock_insertion_ss.rpt
  dba3fc0648e49a62362d9b1edcbe8b5c10d34128846f2a561c81e3d1f16aaf2a  clock_insertion_ff.rpt
  operand_network.rpt: PASS operand_network
  clock_insertion_ss.rpt: PASS clock_insertion SS
  clock_insertion_ff.rpt: PASS clock_insertion FF

``chaco_cgra_s6_lp``, the base::

  commit 8ec7641
  7879efe0f641cffecf99005c428489997109b5d2cb57fc988f70342878bac9ff  chaco_cgra_s6_lp.gds
  8e6fdc21b3feb7364d180d4652f409e8becb3e2807020835137d481686aa9a98  chaco_cgra_s6_lp.lef
  ee44fb9ca62731840fc98841e48712a8e50b1c18f6ac18654c807d7f396eb273  chaco_cgra_s6_lp_slow.lib
  2bb84906403839c885309b045fac4cae00b53b9eb6aafc16d4fd7e4a96e4ac1f  chaco_cgra_s6_lp_typical.lib
  07b20a9ee2aaaada77454041ca145760aa45b5b6e83b8358f08b56806f2c1ec0  chaco_cgra_s6_lp_fast.lib
  f27e5d259938ce5d62de83103a2ac99e9596cd0923b4fdf9923af79befef75c8  chaco_cgra_s6_lp.v
  430cb255bb6953892414690a03d94128cf71b627d85bf3038adef0e0a474dc29  chaco_cgra_s6_lp.spef
  5dc92bed90e87fe769827dc496b2a801bad33db9e242c4e3438d165e4236f19e  chaco_cgra_s6_lp_func.sdc
  13c2944da25ed16651b36fecd543fe16ea5f2677e597d8b50ea968c81ebddc70  chaco_cgra_s6_lp_shift.sdc
  f059a758949f294fa9664ffd348d5c828a837358e2779f5aa3cc4909a3da845e  operand_network.rpt
  3826ba0f0c934c44ddd05c76fcdf8f0979e78c72bf1f574acbc787904bb8b9dc  clock_insertion_ss.rpt
  9577ce2b52f16c9cea6b3991dd81b15adfe6011564b5017b36b08f3d5439b8b7  clock_insertion_ff.rpt
  operand_network.rpt: PASS operand_network
  clock_insertion_ss.rpt: PASS clock_insertion SS
  clock_insertion_ff.rpt: PASS clock_insertion FF

``chaco_cgra_s6_lp_eco1``, the ECO, files named by its cell::

  commit 8ec7641
  5124a6dc3d5a50f48dc974d372b3bd1666156ea243236472e2e4b74828764f34  chaco_cgra_s6_lp.gds
  8e6fdc21b3feb7364d180d4652f409e8becb3e2807020835137d481686aa9a98  chaco_cgra_s6_lp.lef
  7b5466335cb48aff008333f0d524484fc7fc7b9fb6db681af05fd5dacb88bffd  chaco_cgra_s6_lp_slow.lib
  1ead01fc4c36012aa13fccbbeee43889f2d37080f800fff4f80dbd5725cc36a6  chaco_cgra_s6_lp_typical.lib
  eee44c409aa5e7b79726b5d7bc925bc698b9cc388f2a3d1e3e3f056e2fe68402  chaco_cgra_s6_lp_fast.lib
  ce2dd7a9d6ed3ab97fc37fb84ef5da9f4d8b2309c31cd659e20e22d321fe6e0a  chaco_cgra_s6_lp.v
  76b801bf35127c60eaa4e9f845a2f06bd421f7e5b91b0b758d7133f778cb98f6  chaco_cgra_s6_lp.spef
  5dc92bed90e87fe769827dc496b2a801bad33db9e242c4e3438d165e4236f19e  chaco_cgra_s6_lp_func.sdc
  13c2944da25ed16651b36fecd543fe16ea5f2677e597d8b50ea968c81ebddc70  chaco_cgra_s6_lp_shift.sdc
  cced8d65026daeac43d02ce7047a1f395745f0a5974b85792edf574dea06d0ac  operand_network.rpt
  67ae3c017ad31dc546b47af06793f7e15ff995ab483bf8d0ca7d147a23347a48  clock_insertion_ss.rpt
  f7279cb3b48e9c8d71a03f5d571926b7e9f6869bbd81496c552fc9a830f3b1e2  clock_insertion_ff.rpt
  operand_network.rpt: PASS operand_network
  clock_insertion_ss.rpt: PASS clock_insertion SS
  clock_insertion_ff.rpt: PASS clock_insertion FF

Continuous integration
----------------------

``.ci/run`` with an empty ``HOME`` (``env -i``, only ``PATH`` kept) on a clean clone of commit 8ec7641 passed in 4,550 s while the release run went on beside it, with no locked limits beside the clone. It runs ``make ci`` over the five configurations: the function checks of the sign-off command, the early run on the placed DEF, the equivalence of the placed netlist and the floorplan check with its bad input on the four macros, the unit proofs of the grade and the revision, and on the ECO its whole layout, the proof of its resynthesized netlist and the patched netlist check.

Not run
-------

- No DRC draw other than the default was run in this release.
- The release run ran in two clones and on three commits (above), so its times are those of a loaded machine.
- Flat timing of copies at a top and scan capture were not run.
