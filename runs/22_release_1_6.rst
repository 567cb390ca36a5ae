Release 1.6
===========

Release 1.6 is the five configurations of release 1.5 laid out again on the mended register bridge, with the ECO made again on the power revision's new base (run record 'Register bridge resets'), at commit b6f9dc3.

The release run was ``make signoff SIGNOFF_FLAGS=--record``, then ``make handoff``, for each configuration on a fresh clone, with ``HOME`` an empty folder, an empty ``build/`` and the locked limits beside the clone. Synthesis and layout ran on their default four threads. The runs found four faults of the flow, each mended in a commit of its own (run record 'Register bridge resets'), so the release ran in three clones on these commits:

- ``chaco_cgra_s6`` and the power revision's base in a clone of 6cb5b35. The first sign-off run of ``chaco_cgra_s6`` there, on eight cores beside two others, was killed by the kernel for want of memory and run again on four (``SIGNOFF_CORES=4``). The base's ``check-faults`` failed on the bad input of ``sram_abstract_spacing`` alone and was run again in the same clone moved to de6e1b3, which mends that input: every fault failed as expected.
- The grade in a clone of 27f6c21, moved to 8fa7d5c while it ran, which changes only ``scripts/eco_patch.py``, and the ECO in the same clone moved to f631298. The ECO's first run there, of 8fa7d5c, failed ``electrical`` on the slew of its stage 5 patch and was stopped.
- ``chaco_cgra`` in a clone of de6e1b3. Its first runs, of 6cb5b35 and 27f6c21, failed on the die area and on a port buffer, and were stopped.

The build files of b6f9dc3 differ from those of the commits above in the flow commits that came after each: ``flow/settings.tcl`` (``chaco_cgra``'s core, a080379 and 27f6c21), the port buffer step (de6e1b3), the bad input of ``sram_abstract_spacing`` (094ac18) and the ECO scripts (8fa7d5c, f631298). None of them changes the layout of ``chaco_cgra_s6``, the grade or the base: each was laid out again in the working folder on de6e1b3 and gave the same DEF and GDS as its release run, and the ECO's patch step leaves the other configurations alone.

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
     - de6e1b3
     - 6cb5b35
     - 27f6c21 (8fa7d5c from its layout on)
     - 6cb5b35 (faults again at de6e1b3)
     - f631298
   * - sign-off command
     - SIGNOFF PASS, 28 checks passed
     - SIGNOFF OPEN, 27 checks passed, ``drc`` open on the pending M4.S.2 row alone (76 markers)
     - SIGNOFF OPEN, 27 checks passed, ``drc`` open on the pending M4.S.2 row alone (80 markers)
     - SIGNOFF OPEN, 27 checks passed, ``drc`` open on the pending M4.S.2 row alone (38 markers); ``power_mw`` 55.808 and ``ir_drop_pct`` 0.984 within their goals
     - SIGNOFF OPEN, 28 checks passed, ``drc`` open on the pending M4.S.2 row alone (38 markers); ``frozen`` passing with ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` 0 and 64 nets rerouted; ``power_mw`` 55.810 and ``ir_drop_pct`` 0.984 within their goals
   * - setup at SS, hold at SS and FF (ps)
     - +75.4, +28.9, +10.6
     - +90.5, +29.8, +9.4
     - +31.9, +27.3, +10.5
     - +74.6, +25.4, +8.9
     - +74.5, +25.4, +8.9
   * - record
     - figures written (``--record``)
     - figures written
     - figures written
     - figures written
     - figures written
   * - equivalence of the final netlist, own checks, faults
     - proved equivalent; every own check passed but ``handoff_sdc`` (below); each of the 14 faults failed as expected
     - proved equivalent; every own check passed; each of the 14 faults failed as expected
     - proved equivalent; the execution unit proved at its outputs and register by register, the bad unit found different by both; port record passed (12 runs, 625,653 ``clk`` and 62,556 ``pclk`` cycles); every own check passed; each of the 16 faults failed as expected
     - proved equivalent; the stage configuration proved at its outputs and register by register, the bad unit found different by both; port record passed (12 runs, 552,516 ``clk`` and 64,967 ``pclk`` cycles); drop-in, spares and register gates passed; every own check passed; 21 of the 22 faults failed as expected in the run, and the bad input of ``sram_abstract_spacing`` too in ``check-faults`` at de6e1b3
     - proved equivalent to the patched RTL; port record passed (11 runs, 502,832 ``clk`` and 59,125 ``pclk`` cycles, ``apb_prdata[11:8]`` masked where it returns ``INFO``); drop-in, spares, patched paths and patched netlist passed; every own check passed; each of the 23 faults failed as expected
   * - ``make signoff``, ``make handoff``
     - exit 2 (``handoff_sdc``), exit 0
     - exit 0, exit 0
     - exit 0, exit 0
     - exit 2 (``check-faults``), then ``check-faults`` exit 0; ``make handoff`` exit 0
     - exit 0, exit 0

The summaries as printed::

  SIGNOFF PASS chaco_cgra: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN chaco_cgra_s6 (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN chaco_cgra_s6_1g (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN chaco_cgra_s6_lp (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN chaco_cgra_s6_lp_eco1 (not signed off): 28 passed; open: drc; not applicable: antenna, rebuilt, levels, faults, record

``record`` wrote each configuration's figures to ``runs/signoff.csv`` and compared none, because the runs were made with ``--record`` after the layouts changed. The rows in ``runs/signoff.csv`` are those of these runs.

The M4.S.2 rows were tried again, as the machine's notes ask of every 'tool:' row: the sign-off command is 1.6d, and each six-stage default draw still flags the SRAM abstracts' own shapes (76, 80, 38 and 38 markers). ``sram_abstract_spacing``, given each draw's markers, finds every one of them to be the abstracts' own and no other M4 spacing marker over the GDS. The rows stay. ``chaco_cgra``'s default draw flags none.

The own check ``handoff_sdc`` of ``chaco_cgra`` failed, and stays a listed miss::

  mode   corner check sign-off (ps) hand-off (ps) difference (ps)
  func   SS     setup         75.39         75.39           +0.00
  func   SS     hold          28.89         29.87           +0.98
  func   TT     setup        335.81        337.55           +1.74
  func   FF     setup        415.91        417.28           +1.37
  fault: func TT setup differs by +1.74 ps
  fault: func FF setup differs by +1.37 ps
  FAIL handoff_sdc

The worst setup path at TT and FF ends at ``axi_arready``, whose budget counts from the register nearest the mean clock arrival. Sign-off times one corner a session and takes the register nearest that corner's mean; the hand-off SDC is written once for all corners and takes the register nearest the mean at all three at once, which on this layout stands 1.7 ps off the TT mean. The hand-off SDC thus reads the port 1.74 ps easier at TT than sign-off, over the check's 1 ps. At SS, the corner that signs setup off, it agrees exactly. Not done: a hand-off SDC for each corner.

Excerpts of every configuration's sign-off summary and own check reports stand in ``signoff/reports/``, written by ``scripts/report_excerpts.py`` from the make output and build folder of this run. The base's excerpt of own checks holds the lines of both ``check-faults`` runs.

Layouts
-------

DEF and GDS of this run (sha256)::

  79bb4a3bc3a02078678b2c9e758d7d91328c80d66ac5ca39c77d85f06ce4ea2d  chaco_cgra.def
  4971735165e76093d325858d9640bd3ef9cd511fedcb597a768bca34888293dd  chaco_cgra.gds
  92074eaf345ee1b0a100e9ed937fc10d0693c91b1e6622091fe962d8aca81504  chaco_cgra_s6.def
  665a6fb5596d83a2c7cb49cf20b6dbab829bcb0e82c1a95f1ba5e32cdc059e93  chaco_cgra_s6.gds
  3f3d94e7c84a9df52ef23cdb3b135853e4e2665e8ee3935ba0bd280425163f8e  chaco_cgra_s6_1g.def
  d2dffe67630b54c860eab581f0a8bc83165295d51878741436db39da979dc8e9  chaco_cgra_s6_1g.gds
  1c2d24549aec0102a58529309eef8d117e587ad01134cedd10bc8607567e5bff  chaco_cgra_s6_lp.def (the base)
  65451c29e00b16523d1245b759eacb08ececef83121022e9fcb4f4fd1f1ae87f  chaco_cgra_s6_lp.gds (the base)
  15595f6436d8945d5d5602a5d21291a68d6a0b0a8225e3772fbd1b8b7d4726a4  chaco_cgra_s6_lp.def (the ECO)
  7bad56d24bd2157583e79ea7d6ba2dcd5dc4a3df7066ea388bed3ca5513e14eb  chaco_cgra_s6_lp.gds (the ECO)

Every LEF equals release 1.5's, byte for byte (sha256 ``bbc1f560...``, ``3046b623...``, ``eeb5abcd...``, ``8e6fdc21...``, the ECO's the base's), so pins, supply pins, outlines and obstructions are unchanged. The GDS of ``chaco_cgra``, ``chaco_cgra_s6``, the grade and the base equal those built in the working folder on de6e1b3, and the ECO's DEF and GDS the one built there on f631298.

Drop-in
-------

The base's drop-in check in this run, against the layout of ``chaco_cgra_s6`` built beside it; the ECO's check in its own run reads the same figures::

  SS      mean at the registers, late             280.7           282.2             -1.5
  SS      mean at the registers, early            262.8           261.5             +1.3
  SS      reference register of pclk, late        279.3           286.7             -7.4
  SS      reference register of pclk, early       267.1           274.9             -7.8
  FF      mean at the registers, late             166.7           166.9             -0.2
  FF      mean at the registers, early            157.7           156.6             +1.1
  rail  level (%)  level (mV)  reference (%)
  VSS      0.5409       3.786           0.72
  VDD      0.9840       6.888           1.00
  PASS dropin

Hand-off sets
-------------

Each manifest as written; the commit line names the clone's commit when ``make handoff`` ran, marked dirty because ``--record`` and the excerpts had written into the clone.

``chaco_cgra``::

  commit de6e1b3-dirty
  4971735165e76093d325858d9640bd3ef9cd511fedcb597a768bca34888293dd  chaco_cgra.gds
  bbc1f5608cb48d518767de3e2bf18b1a3b5bc80517fc687d16ec7f6a79d0f6f7  chaco_cgra.lef
  c1cc4fc1951b679eaf079a792bdac5f31e14c2b2fa0d88e165124fe48e9b364d  chaco_cgra_slow.lib
  f6e363a9c5d532dcbe7428e88e1518e911fbd16b51fb183364407c0bb2605200  chaco_cgra_typical.lib
  f96443032d89e160138054a6a9e4f512e1ca62409283f788aec14760a8a788a2  chaco_cgra_fast.lib
  c102cc533d71c9423523eb927363f24db157f4871cd3b028ac06a09ed4a3ed10  chaco_cgra.v
  65d8173185dac6b1211518fc60b0467865b9f0ce3cc785e1f1acd91117b90880  chaco_cgra.spef
  f6b3c127944563a38e1ca79df380a3cde69684c65437be6cba67835eec0465d5  chaco_cgra_func.sdc
  681179086d6c57a56733a9afd06e1e2eade31409dd969c90b8ca647800ed6a72  chaco_cgra_shift.sdc
  463036409ab870361196c5b7df4ab814a313d6c7e7fb21238acad29a952c29d0  operand_network.rpt
  c9f4d1ea356c6198c6b11ed35429736351ecb4d5a7fcbc77bc600fa961a8d443  clock_insertion_ss.rpt
  2203de9dc47a5eb450315a376d237a551e07f14a92efd43b20e3fbbfb639eb2b  clock_insertion_ff.rpt
  operand_network.rpt: PASS operand_network
  clock_insertion_ss.rpt: PASS clock_insertion SS
  clock_insertion_ff.rpt: PASS clock_insertion FF

``chaco_cgra_s6``::

  commit 6cb5b35-dirty
  665a6fb5596d83a2c7cb49cf20b6dbab829bcb0e82c1a95f1ba5e32cdc059e93  chaco_cgra_s6.gds
  3046b623f0a7bfb4e090bb90e77fd7b110dcf3e7fa56ff0e738a4682aa1ff2dd  chaco_cgra_s6.lef
  a00fbd79626c514537e279178dfc3709be0f01e4a1cf190bc5c98c3a33f09a6a  chaco_cgra_s6_slow.lib
  a9abdf255aeefdb8eb45e0a52b7a664915ca9af8534eb2b0415db6fd88dc95c8  chaco_cgra_s6_typical.lib
  90a0c14f40908b83461e3432ecdd14168eeed903c6ac7b0f417c8106511cd375  chaco_cgra_s6_fast.lib
  9eda528b03e7d68f3bfa52e3293b79f085563502bb97e720a73e7cd2b971c4b7  chaco_cgra_s6.v
  fbf7009203e51701af1d64af3a3ce80cedb57cbe2eafde037e8e2b9943dc4635  chaco_cgra_s6.spef
  e7f6e24f0fda168ad678ab32e73ed78d6972bdac3d719b48e8100ac9ca3d5781  chaco_cgra_s6_func.sdc
  3724f1e62e890a22fc85c6d5e7346f5e16d910204aa9ee0b5f9990c84e0dda60  chaco_cgra_s6_shift.sdc
  2d62ee2e82212182e49f6ba0535197cf665a0539ba5fdaf6c44914cdb4725385  operand_network.rpt
  ab91b32af841b59e1eee6356be04dd2a0bb92155f158196749cb759b1d737ea0  clock_insertion_ss.rpt
  9b22787893252a0bc0f9dd3bac6a08c03064ca2c2efc20f24b010388a056287c  clock_insertion_ff.rpt
  operand_network.rpt: PASS operand_network
  clock_insertion_ss.rpt: PASS clock_insertion SS
  clock_insertion_ff.rpt: PASS clock_insertion FF

``chaco_cgra_s6_1g``::

  commit 8fa7d5c-dirty
  d2dffe67630b54c860eab581f0a8bc83165295d51878741436db39da979dc8e9  chaco_cgra_s6_1g.gds
  eeb5abcd59d354cce935a213723ca2eb97b52d7c00c57c24169509185617e184  chaco_cgra_s6_1g.lef
  434e223b8870b752c4b1096a7b2bdaad96432310b7a801b7040e5bc338b45e9c  chaco_cgra_s6_1g_slow.lib
  4252f5b23fcfe04f7fb454a6bc7e9e74d322698aeb3ed9f2729afc34d1619b1d  chaco_cgra_s6_1g_typical.lib
  6277f555cd88acf466621ee218bedb1a199e08a395a53c569b5aa7456f87cb75  chaco_cgra_s6_1g_fast.lib
  4dac5a7c8eec9551715ba503293b1382efb1c15b0099c46105a283e56ee218a5  chaco_cgra_s6_1g.v
  00c1312e13f3ef89674436602884f8250e71da2b38c37bb93f98247fe4747ce3  chaco_cgra_s6_1g.spef
  5e3e4eb8a50943a24ed41841d05f4b05f3e32ce7921b83161db1c4e1eab51d9e  chaco_cgra_s6_1g_func.sdc
  6041f8639674bfc5e7af5497cab2612b9373eb0823bb15101268914be6746ff0  chaco_cgra_s6_1g_shift.sdc
  2a96880a01517af102cbcf3ff47b02c12b38d13b0e3c1209d8b1a4342832a8a1  operand_network.rpt
  2a2d62fc560d4f6744dfba8bf19ecf7d1e06076f314e4a7aa023467ebd4d839f  clock_insertion_ss.rpt
  a43e33ec2c23574c5acee9d7c80a4f3d73b379cbd90319adce7cb782595adc6f  clock_insertion_ff.rpt
  operand_network.rpt: PASS operand_network
  clock_insertion_ss.rpt: PASS clock_insertion SS
  clock_insertion_ff.rpt: PASS clock_insertion FF

``chaco_cgra_s6_lp``::

  commit de6e1b3-dirty
  65451c29e00b16523d1245b759eacb08ececef83121022e9fcb4f4fd1f1ae87f  chaco_cgra_s6_lp.gds
  8e6fdc21b3feb7364d180d4652f409e8becb3e2807020835137d481686aa9a98  chaco_cgra_s6_lp.lef
  9450840d63b5b0b6781d46789930b6a9eec3d3cacb2ea4421f795be214330adb  chaco_cgra_s6_lp_slow.lib
  b5a5a0c1a12a91719c5b69018e329014c73adfe300d67d5beb0f4b5c7b5e5884  chaco_cgra_s6_lp_typical.lib
  22f5729ea79acbac3e3b67a04584e858b9f9f54e3a0ebecef04d8991693b4fd8  chaco_cgra_s6_lp_fast.lib
  5792c418c760e92e4e34273176421889061b35f3e1fb85215b070aea9c2ef757  chaco_cgra_s6_lp.v
  cea226a8ee5710d539fc310eff491fec47ce41b23eb2629969f55eeb1de7e524  chaco_cgra_s6_lp.spef
  ea28c439c90525ff8f1f5ff438b1a805e5a29982bfb813688378323b1b8bedc1  chaco_cgra_s6_lp_func.sdc
  2caeb7b7b15266631fd4619e7286abd1142bc5cf5af52c81a80d6e6372ce96e8  chaco_cgra_s6_lp_shift.sdc
  dcc6d23fa5974b8522d11473907721f67f7bd8d00586a71c0d2bfa6c5f87b8c9  operand_network.rpt
  5a692c5a09925abc966cd89bb7edb49efdf73d36f5c817d3b3686fe2b812deb1  clock_insertion_ss.rpt
  8788276a3abb98d8ca122271a6388633dd2f3e08d89392b78abd1eeb5423bf72  clock_insertion_ff.rpt
  operand_network.rpt: PASS operand_network
  clock_insertion_ss.rpt: PASS clock_insertion SS
  clock_insertion_ff.rpt: PASS clock_insertion FF

``chaco_cgra_s6_lp_eco1``::

  commit f631298-dirty
  7bad56d24bd2157583e79ea7d6ba2dcd5dc4a3df7066ea388bed3ca5513e14eb  chaco_cgra_s6_lp.gds
  8e6fdc21b3feb7364d180d4652f409e8becb3e2807020835137d481686aa9a98  chaco_cgra_s6_lp.lef
  3f61ef462b05accdfe061f0c0eed64e1838eaa6a18152928a6685441d4af22f1  chaco_cgra_s6_lp_slow.lib
  4619020d50a070f31e3347c6ed71c10cd6efb5ab00376b06dee6ad7ed3d77d03  chaco_cgra_s6_lp_typical.lib
  528c63cd0425cbc192a299b37ba77698c5842847c80eb31a3619ac3165d857a4  chaco_cgra_s6_lp_fast.lib
  82eb31e5d71ddba4364dce128780396f13ec31ac7e4f16127ec0bc65cdb24e4f  chaco_cgra_s6_lp.v
  9d15b5cc45cea96129b2e0f0ce18eb0f962a001556608f421985383958d701f1  chaco_cgra_s6_lp.spef
  ea28c439c90525ff8f1f5ff438b1a805e5a29982bfb813688378323b1b8bedc1  chaco_cgra_s6_lp_func.sdc
  2caeb7b7b15266631fd4619e7286abd1142bc5cf5af52c81a80d6e6372ce96e8  chaco_cgra_s6_lp_shift.sdc
  b91ed3adb0ca6f0a9fe895fbe37298f4a7ef9e3eb3a8547e2defa7698214dedb  operand_network.rpt
  2da02f142d333146b6817511608321da6f7c11a01424969bdce486d585cb52e4  clock_insertion_ss.rpt
  5d2104a4abade8edcfdfaaf9ec26f552b4ced3246a926a86213aa676ff7ef639  clock_insertion_ff.rpt
  operand_network.rpt: PASS operand_network
  clock_insertion_ss.rpt: PASS clock_insertion SS
  clock_insertion_ff.rpt: PASS clock_insertion FF

CI
--

``.ci/run`` on a clean clone of f631298, the last commit that changes a build file, with ``HOME`` empty and only ``PATH`` kept (``env -i``), ran ``make ci`` over the five configurations and passed in 2,385 s (39 min 45 s), beside the ECO's release run. The commits after it change only ``runs/``, ``signoff/reports/``, ``signoff/pending`` and the documents.
