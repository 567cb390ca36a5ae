Register bridge resets
======================

Two faults of the register bridge, which every macro shares, were mended in the RTL (commit cb0b886), and every macro was laid out again on the mended RTL. The ECO of the power revision was made again on its new base by the same scripts.

Faults and fixes
----------------

A short ``rst_n`` pulse during a bring-up of the bridge could lock the APB port. The ``clk`` half leaves its own reset two or three ``clk`` edges after the release, while the ``pclk`` half learns of the same pulse through its capture and two ``pclk`` flops, up to 20 ns after the fall. When a bring-up was already under way, from ``presetn`` or from an earlier ``rst_n`` pulse, the ``clk`` half confirmed that bring-up's ``hold``, saw it fall and went up. The ``pclk`` half then took its view of the pulse, raised ``hold`` again and waited for a ``confirm`` that the ``clk`` half, being up, never gave. Every later access ended with ``apb_pslverr``. The ``clk`` half now leaves up and confirms whenever ``hold`` rises, so the bring-up that follows the ``pclk`` half's last reset is the one that both halves finish.

An APB access cut by ``rst_n`` after the ``clk`` half had acknowledged it could end OKAY with a cleared word. The reset cleared ``ack_rdata`` and ``ack_err`` while the ``pclk`` half still saw ``ack`` in its synchronizer, so a read of ``INFO`` returned 0 and an access to an unlisted address ended OKAY. The result word is now loaded only at the edge where ``ack`` rises and is cleared by no reset, as the reason of its qualified crossing now states in every configuration.

Tests
-----

The reset runs of the testbench now hold 441 cases of two resets close together (``presetn`` then ``rst_n`` and ``rst_n`` then ``presetn`` in ``reset_pclk``, ``rst_n`` twice in ``reset_clk``), each followed by an ``INFO`` read whose setup phase is at the ninth ``pclk`` edge after the later release, and 138 cases of an ``rst_n`` pulse swept across an ``INFO`` read and a read and a write of the unlisted address ``0x018`` ('Verification'). On the RTL before the mend, with each failure logged instead of ending the run:

.. list-table::
   :header-rows: 1

   * - cases
     - count
     - fail before the mend
     - fail after
   * - ``presetn`` then ``rst_n``
     - 134
     - 23
     - 0
   * - ``rst_n`` then ``presetn``
     - 133
     - 0
     - 0
   * - ``rst_n`` twice
     - 174
     - 39
     - 0
   * - ``rst_n`` across an access
     - 138
     - 38
     - 0

The first failure of each kind before the mend::

  presetn low 0.200 to 10.200 ns, rst_n low 25.200 to 28.200 ns after the pclk edge at 14778.337 ns: INFO read
    with its setup phase at the ninth pclk edge after the later release gave 00000000 with apb_pslverr 1, expected 00000045
  rst_n low 12.100 to 24.800 ns after the setup edge (115958.337 ns) of an APB read of 000: ended without apb_pslverr
    with 00000000, expected 00000045

The order ``rst_n`` then ``presetn`` failed in no case, also on a grid four times as dense (3,240 cases), so for that order the tests cover only the mend. A grid of gaps every 0.7 ns, 15 pulse lengths and cut accesses every 0.5 ns, not committed, failed 2,319 cases before the mend and none after. All 12 runs take 3.5 s on the RTL in Verilator, against 2.8 s before, and pass in the four-state simulator. Not tested: pulses between 0.1 and 1.1 ns, overlapping pulses, an access whose setup phase is at the third ``pclk`` edge after an ``rst_n`` fall or later (which must end at once), and the absence of an effect of the refused write to ``0x018``.

Least reset pulse
-----------------

'Interface' and 'Integration' now ask for a reset pulse of at least 0.1 ns. The reset synchronizers' flops are ``DFFASRHQNx1``, whose clear pin has a minimum pulse width of 30.2 ps at SS for a sharp edge in the kit's Liberty, rising with the transition at the pin. The router's timer at SS, with each layout's final netlist, parasitics and functional constraints, reads these fall transitions at the clear pins of ``u_rst_sync``::

  chaco_cgra        83.6 ps
  chaco_cgra_s6     61.3 ps
  chaco_cgra_s6_1g  69.9 ps
  chaco_cgra_s6_lp  52.5 ps

At 83.6 ps the kit's table gives a minimum pulse width of about 84 ps, under 0.1 ns. These were read on the layouts of 6cb5b35 (``chaco_cgra`` before its outline was fixed); the macros' later layouts keep the same reset nets and were not read again.

Layouts again
-------------

The mended RTL changes a few hundred cells, and every macro was laid out again. Four faults of the flow showed, each in a release clone, and each was mended in a commit of its own before the runs that count:

- ``chaco_cgra_s6``'s tree now arrives 28.5 ps earlier at the clock tree stage (287.0 ps at SS, 315.5 ps in release 1.1's layout). Against its old targets the power revision took one ``clk`` port delay buffer and 16 on ``pclk``, and the drop-in check read it 17.6 ps late in the SS mean and 44.2 ps late at the ``pclk`` reference register, over the 10 ps limit. Its targets now follow the new arrivals (a080379): no ``clk`` port buffer, 13 on ``pclk``, and the check reads -1.5 ps and -7.8 ps.
- ``chaco_cgra``'s core followed its new cell area (8,655.9 um2) to 184.572 um wide, and sign-off's goal on the die area failed at 34,889 um2. Its released core, 184.410 x 184.680 um, is now fixed in the settings as the six-stage ones are (27f6c21), at 46.04% starting utilization.
- In the first layout of ``chaco_cgra`` at that outline, the setup repair of the clock tree stage took out the buffer of ``rst_n``, and sign-off's electrical check failed on ``port_buffers``. After each repair, a port with no buffer on it now gets one again (de6e1b3). This adds one on ``rst_n`` of ``chaco_cgra`` and changes no other macro's layout, DEF for DEF.
- The bad input of the check ``sram_abstract_spacing`` planted its shape at a wire end that other M4 closes in on the power revision's new layout, so the check passed on it (``check-faults``: NOT SEEN). The shape now goes to a free wire end (094ac18).

The ECO on the new base
-----------------------

The patch finder (``scripts/eco_patch.py``) found the same patch in each stage's execution unit as on the frozen base of release 1.5. For bit 8 of the read data register no net or pair of nets of the new base carries the decode of ``INFO``, so it copied the patched cone, 49 cells on 100 inputs, and the patch step stopped because no OA21 spare lay within reach. The finder now also tries three nets by two gates (6cb5b35). Its first such patch replaced a net that also carries stages 2 and 3's read-back and matched only on the drawn vectors: own check ``patch_netlist`` failed at ``reg_rdata[8]`` and the equivalence tool found no relation between the registers (INCONCLUSIVE). The finder now keeps a function of base nets only if it holds at every endpoint that it reaches on a second draw of vectors (8fa7d5c)::

  find: u_core.u_array.u_control: _056613_ as expression {_019831_} | {_048165_} | {net2743} fails on a second draw of vectors
  find: u_core.u_array.u_control: replace _056612_ (1 loads) by expression {_019831_} | {_048165_} | {net2743} and the net itself, 3 cells, 3 inputs, 1 nets on held layers

The patch took 15 spares, against 13 on the frozen base of release 1.5: an OA21 and an AO21 in stages 0 to 4 and for bit 8, and in stage 5 an OA21 with a NAND2 and an inverter. In the ECO's sign-off run of 8fa7d5c the inverter at the end of stage 5's patch drove the 44 loads of the replaced net, and ``electrical`` failed on 45 pins over the 320 ps slew limit at SS, the worst 341.5 ps. A patch with more than 40 loads now drives them through a spare ``BUFx2`` (f631298), and the ECO takes 16 spares, the buffer 2.1 um from stage 5's patch centre, every spare at most 10.0 um from its patch's centre and 17.5 um from a pin::

  patch_5   spare_s5_38              OA21x2_ASAP7_75t_L            3.2      9.3  u_core.u_array.g_stage[5].u_stage.u_exec
  patch_5   spare_s5_21              NAND2x1_ASAP7_75t_L           2.5      1.9  u_core.u_array.g_stage[5].u_stage.u_exec
  patch_5   spare_s5_4               INVx1_ASAP7_75t_L             2.7      0.0  u_core.u_array.g_stage[5].u_stage.u_exec
  patch_5   spare_s5_9               BUFx2_ASAP7_75t_L             2.1      1.1  u_core.u_array.g_stage[5].u_stage.u_exec
  16 spares used, the farthest 10.0 um from its centre

With it, ``electrical`` and ``slack`` pass on the ECO (setup +74.5 ps at SS, hold +8.9 ps at FF, a partial sign-off run in the working folder), and ``patch_netlist`` passes on 262,144 vectors.

Sign-off
--------

The release run of every configuration on the mended RTL is recorded in run record 'Release 1.6'. Every target of the requirements is met on every new layout. One own check fails and stays a listed miss: ``handoff_sdc`` on ``chaco_cgra``, where the hand-off SDC reads the worst setup path 1.74 ps easier than sign-off at TT and 1.37 ps at FF, over its 1 ps limit, because it takes one reference register for the port budgets at all corners. ``make ci`` on a clean clone of f631298 with an empty ``HOME`` passed in 2,385 s.

The wiring of the ECO against its base (``scripts/def_wiring_diff.py``) on the release run's DEFs::

  nets changed 49, added 16, removed 0, of 71881
  layer     added        um  removed        um
  M2          106      32.8       60       9.3
  M3          140     201.4       29      10.9
  M4           65     154.9        3      18.3
  V1           65       0.0       50       0.0
  V2          111       0.0       29       0.0
  V3          130       0.0        2       0.0
  layers with no piece added or removed: M5 M6 M7 V4 V5 V6

Setup into the registers that the patch changed, before and after it, on the layouts' own extraction (own check ``patched_paths``): every stage's 31 ``x2_int`` bits within 0.8 ps of the base, at least +89.6 ps, and the read data register's bit 8 from +195.0 to +178.6 ps, with hold at FF unchanged.
