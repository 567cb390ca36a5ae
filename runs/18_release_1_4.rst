Release 1.4
===========

Release 1.4 is the three macros of release 1.3 and the power revision ``chaco_cgra_s6_lp`` (run record 'Power revision') at commit 5914ed5.

The release run was ``make signoff``, then ``make handoff``, for each macro on a fresh clone, with an empty ``HOME`` (``env -i``, only ``PATH`` kept), an empty ``build/`` and the locked limits beside the clone. Synthesis and layout ran on their default four threads, and the sign-off command with ``SIGNOFF_CORES=4``. It did not run in one piece:

- The four macros started side by side at 19:11 on commit b4d2a3e. At 19:28 the kernel ended the sign-off command of ``chaco_cgra_s6`` for want of memory, with four of them at 5 to 9 GB each on the 47 GB machine. That ``make signoff`` was stopped, and it ran again from 19:47, once one of the other sign-off runs had ended, in the same clone and build folder.
- The grade's ``make signoff`` exited 2 on the port record alone: the grade and the revision ran their port records side by side, both in the reference folder of ``chaco_cgra_s6``, at 1.000 and at 1.176 ns, and the grade's check read runs of the other period (``the runs of chaco_cgra_s6_1g are not those of chaco_cgra_s6``). Commit 37bd512 gives each level a reference folder of its own. The clone was moved to 37bd512 at 20:25, and ``make signoff`` and ``make handoff`` of the grade and the revision ran again there, side by side. The relaunched run of ``chaco_cgra_s6``, then in its own checks, finished on the moved clone; the port record is not among its checks.
- ``make ci`` then failed the revision's floorplan check on its starting utilization, 46.57% in the six-stage core against 46% within half a point. Commit 5914ed5 holds a level that replaces another in place to that level's core. It changes only the floorplan check, which ``make ci`` runs and ``make signoff`` and ``make handoff`` do not, and it ran on every level in the release clone at 5914ed5.

The build files of 5914ed5 differ from those of b4d2a3e only in ``signoff/port_record.mk``, ``scripts/check_floorplan.py`` and ``flow/layout.mk``.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - 
     - ``chaco_cgra``
     - ``chaco_cgra_s6``
     - ``chaco_cgra_s6_1g``
     - ``chaco_cgra_s6_lp``
   * - commit of ``make signoff``
     - b4d2a3e
     - b4d2a3e, run again after the kernel ended the first
     - 37bd512, run again after the port record race
     - 37bd512, run again beside the grade
   * - sign-off command
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF OPEN, 28 checks passed, ``drc`` open on the pending M4.S.2 row alone (76 markers)
     - SIGNOFF OPEN, 28 checks passed, ``drc`` open on the pending M4.S.2 row alone (66 markers)
     - SIGNOFF OPEN, 28 checks passed, ``drc`` open on the pending M4.S.2 row alone (38 markers); ``power_mw`` 56.258 and ``ir_drop_pct`` 0.976 within their goals
   * - record check
     - 20 of 20
     - 20 of 20
     - 21 of 21
     - 20 of 20
   * - equivalence of the final netlist, own checks, faults
     - proved equivalent; every own check passed; each of the 14 faults failed as expected
     - proved equivalent; every own check passed; each of the 14 faults failed as expected
     - proved equivalent; the execution unit proved at its outputs and register by register, the bad unit found different by both; port record passed (483,351 ``clk`` and 48,326 ``pclk`` samples); every own check passed; each of the 16 faults failed as expected
     - proved equivalent; the stage configuration proved at its outputs and register by register, the bad unit found different by both; port record passed (431,513 ``clk`` and 50,737 ``pclk`` samples); register gates and drop-in passed; every own check passed; each of the 21 faults failed as expected
   * - ``make signoff``, ``make handoff``
     - exit 0 after 2,788 s, exit 0 after 2 s
     - exit 0 after 2,979 s, exit 0 after 2 s
     - exit 0 after 3,264 s, exit 0 after 3 s
     - exit 0 after 3,123 s, exit 0 after 3 s
   * - floorplan check and its bad input, at 5914ed5
     - passed, refused
     - passed, refused
     - passed, refused
     - passed (46.57% in the core of ``chaco_cgra_s6``), refused

The summaries as printed::

  SIGNOFF PASS chaco_cgra: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN chaco_cgra_s6 (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN chaco_cgra_s6_1g (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN chaco_cgra_s6_lp (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults

The sign-off run of ``chaco_cgra`` notes again that nothing fails under its pending row on the default draw; the row stays, because draws with other seeds fail under it (run record 'Release 1.3'). Excerpts of every macro's sign-off summary and own check reports stand in ``signoff/reports/``, written by ``scripts/report_excerpts.py`` from the make output and build folder of this run, and the revision's floorplan check in ``signoff/reports/chaco_cgra_s6_lp_floorplan.txt``.

Layouts
-------

The DEF and GDS of ``chaco_cgra``, ``chaco_cgra_s6`` and the grade are those of release 1.3, byte for byte. The revision's DEF equals that of its sign-off run with ``--record`` (run record 'Power revision', sha256 14d1a27d...).

Drop-in
-------

The revision's drop-in check in this run, against the layout of ``chaco_cgra_s6`` built beside it::

  ## clock arrival
  clock insertion reports of build/chaco_cgra_s6_lp/checks against build/chaco_cgra_s6_lp/checks/dropin_reference, limit 10 ps
  corner  arrival                            level (ps)  reference (ps)  difference (ps)
  SS      mean at the registers, late             305.2           310.1             -4.9
  SS      mean at the registers, early            285.9           289.0             -3.1
  SS      reference register of clk, late         306.6           309.1             -2.5
  SS      reference register of clk, early        284.3           290.1             -5.8
  SS      reference register of pclk, late        329.5           328.2             +1.3
  SS      reference register of pclk, early       315.5           315.3             +0.2
  FF      mean at the registers, late             181.9           183.5             -1.6
  FF      mean at the registers, early            172.6           173.0             -0.4
  FF      reference register of clk, late         183.0           182.9             +0.1
  FF      reference register of clk, early        171.9           173.6             -1.7
  FF      reference register of pclk, late        187.7           187.6             +0.1
  FF      reference register of pclk, early       181.5           181.9             -0.4
  
  reference register of clk: u_core.u_array.g_stage[0].u_stage.u_memory.hold1[100]$_DFFE_PP_/CLK (reference u_core.u_array.g_stage[1].u_stage.u_config.imm_shadow[71]$_SDFFE_PP0P_/CLK)
  reference register of pclk: u_core.u_reg_bridge_pclk.req_wdata[6]$_DFFE_PP_/CLK (reference u_core.u_reg_bridge_pclk.req_addr[2]$_DFFE_PP_/CLK)
  
  ## static IR drop
  sign-off run build/signoff/chaco_cgra_s6_lp, supply 0.7 V; reference figures of release 1.1, the sign-off run of run record 'Six-stage derivative'
  rail  level (%)  level (mV)  reference (%)
  VSS      0.5397       3.778           0.72
  VDD      0.9763       6.834           1.00
  
  PASS dropin

The pins, supply pins, outline and six SRAM places passed too (467 pins, 522 shapes, ``VDD`` 27 and ``VSS`` 30 shapes on M9).

Hand-off sets
-------------

Each manifest as written. The three released macros' sets equal those of release 1.3 but for the two clock insertion reports, which now also give the mean and reference register arrivals, and the commit line. The commit line of the grade and the revision reads ``37bd512-dirty``, because the report excerpts of ``chaco_cgra`` and ``chaco_cgra_s6`` had been written into the clone's ``signoff/reports/`` before their hand-off; no build input was touched.

``chaco_cgra``::

  commit b4d2a3e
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

  commit 37bd512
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

  commit 37bd512-dirty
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

``chaco_cgra_s6_lp``::

  commit 37bd512-dirty
  555a2a94d723056407db2bcaa2906e00e19d2ade59520bb363e28ab7a9150ef8  chaco_cgra_s6_lp.gds
  8e6fdc21b3feb7364d180d4652f409e8becb3e2807020835137d481686aa9a98  chaco_cgra_s6_lp.lef
  93fafa901176ddd0b7d4357b97b297045fdae2f60a7357bd285ac41da6ac2254  chaco_cgra_s6_lp_slow.lib
  70c62432ac92badbef4695195b7c72b347d7aed9c965da421f242d8fb43eba76  chaco_cgra_s6_lp_typical.lib
  5387589b21db239fd7841c8e9bd380e2b14c5779086c22c8586fc975b9b4ef0c  chaco_cgra_s6_lp_fast.lib
  341b0cf5a19be3ad543f871c97ea5b845e5a6be0d7da79549c41507d4bb1e226  chaco_cgra_s6_lp.v
  35f249ea3fa84f36f31dad43ee32f4a6e0d9d121bcc3db693392fb91b526dac5  chaco_cgra_s6_lp.spef
  25ac367dd4cecbb80786b535c4c60120c4b3e18c0f97d24984072af70730c9fb  chaco_cgra_s6_lp_func.sdc
  613383d96001870a68b5781ea3ce55ac42d79bb65f6f26c89d83f4ab77a8b15b  chaco_cgra_s6_lp_shift.sdc
  d176a55f77e7841dff33e423d3fa4666bc60e1aa16ffa5560e83f0f162669180  operand_network.rpt
  ba589f203c13bbc0ea37a2fb1dceb9eda3439e1ca0fcda635507aabc1c1146e7  clock_insertion_ss.rpt
  e8bc1694c49a403a122acd4e05eee6a1efe75b6b780093ca4f28f62e475107a0  clock_insertion_ff.rpt
  operand_network.rpt: PASS operand_network
  clock_insertion_ss.rpt: PASS clock_insertion SS
  clock_insertion_ff.rpt: PASS clock_insertion FF

Continuous integration
----------------------

``.ci/run`` with an empty ``HOME`` on a clean clone of commit f4e8119, which holds the build files of 5914ed5, passed in 1,490 s while the release run went on beside it. It runs ``make ci`` over the four macros.

Not run
-------

- No DRC draw other than the default was run in this release.
- The release run did not run as one piece (above), so its times are those of a loaded machine.
