DRC draws of seeds 5 to 12
==========================

The sign-off command runs the DRC deck on 73 of the die's 361 windows of 10 um, chosen by a seed and weighted toward the crowded ones. The default draw and the draws of seeds 2 to 4 had been read before (run record 'Clean rebuild, other DRC draws and the SRAM abstract'). Eight more draws were run on the GDS of commit 1697882, the layout with the ECO's larger hold margin (run record 'Hold margin for flat timing at the SoC'), each with its own output folder, four at a time with two threads each::

    signoff run signoff/chaco_cgra.toml --only drc --seed N -j 2 --out DIR

The draws of seeds 5 to 8 took about 66 minutes each and those of 9 to 12 about 50, beside the other runs of the machine. The GDS that they read was merged before the merge left out time stamps (commit e20fabe), and it differs from the present merge of the same layout only in those.

.. list-table::
   :header-rows: 1

   * - seed
     - verdict
     - rules beyond the stock list
     - M4.S.2 markers
     - of them the SRAM abstracts' own
     - stock-rule markers (not judged)
   * - 5
     - OPEN
     - M4.S.2
     - 22
     - 22
     - 46,518 in 13 rules
   * - 6
     - OPEN
     - M4.S.2
     - 28
     - 28
     - 47,008 in 13 rules
   * - 7
     - OPEN
     - M4.S.2
     - 28
     - 28
     - 47,991 in 13 rules
   * - 8
     - OPEN
     - M4.S.2
     - 36
     - 36
     - 45,359 in 15 rules
   * - 9
     - OPEN
     - M4.S.2
     - 58
     - 58
     - 46,011 in 13 rules
   * - 10
     - OPEN
     - M4.S.2
     - 18
     - 18
     - 47,359 in 13 rules
   * - 11
     - PASS
     - none
     - 0
     - 0
     - 47,790 in 13 rules
   * - 12
     - OPEN
     - M4.S.2
     - 34
     - 34
     - 46,920 in 15 rules

Seven draws ended OPEN on the pending row for M4.S.2, and the draw of seed 11 passed with the note that nothing fails under that row. No draw broke any other rule outside the stock list. The stock rules that the draws reported are the cells' own and their abutment (LIG.LISD.S.7, LIG.S.4-5, LIG.SDT.S.8, V0.S.1, V1.S.4, M1.S.2), the wire rules that the technology LEF does not give the router (M4.S.3 to M4.S.5, M5.S.5) and the via arrays under the supply straps (V2.M3.AUX.2 and V4.M5.AUX.2 to V7.M8.AUX.2).

The M4.S.2 markers all lie on the west pin edges of the SRAMs of stage 2 (x = 84.97 to 84.99 um) and of stages 3 and 4 (x = 168.79 to 168.82 um). Each draw's ``violations.txt`` was compared edge by edge with the markers that the five SRAM abstracts give alone (670, computed from the same GDS as the project's check ``sram_abstract_spacing`` computes them), and every marker was one of them. No marker of the block's own metal was found, so nothing was changed in the layout.

With the default draw and seeds 2 to 12, twelve draws of 73 windows have now been read. They overlap, because each favours the crowded windows, so they do not add up to a full check of the die. The project's check ``sram_abstract_spacing`` covers the whole die for M4.S.2 alone, and no other rule beyond the stock list has been seen on any draw.
