Sign-off of the five-stage layout
=================================

The whole sign-off was first run on the layout of "Scan order, clock-gate test enables and SRAM clock taps" (commit 0f0aa56) with ``signoff run signoff/chaco_cgra.toml -j 8``. It took 39 minutes and ended in SIGNOFF FAIL. Bench, coverage, equivalence, gate-level simulation, placement, grid, routing, DRC, LVS, clocks, power and IR drop passed. Five checks failed::

  FAIL  structure    6 of 7 items passed
        fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup
  FAIL  crossings    6 of 9 items passed
        fail qualified/u_reg_bridge_pclk.req_write: scan_out[0] takes u_reg_bridge_pclk.req_wdata with no select,
             enable or clock gate that follows from a listed synchroniser out of pclk
        fail pending/reset/rst_n: nothing fails under the pending row chaco_cgra:crossings:reset/rst_n: remove the row
        fail pending/reset/presetn: nothing fails under the pending row chaco_cgra:crossings:reset/presetn: remove the row
  FAIL  electrical   12 of 13 items passed
        fail port_buffers: 202 ports meet logic with no buffer or pad between: apb_paddr[10], ...
  FAIL  slack        36 of 42 items passed
        fail hold/shift/SS: -0.18003 ns (at least 0), u_reg_bridge_pclk.hold$_DFFE_PP_/QN to
             u_reg_bridge_clk.u_line_sync.capture[0]$_DFF_P_/D; 45 of 29363 endpoints miss, by 6.619 ns in all
        fail output_hold/shift/SS: -0.078441 ns (at least 0), u_reg_bridge_pclk.req_wdata[23]$_DFFE_PP_/QN to scan_out[0]
  ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for chaco_cgra: run once with --record, and commit it

Causes and fixes
----------------

.. list-table::
   :header-rows: 1

   * - item
     - cause
     - fix
   * - ``structure/latch``
     - The lockup latch of chain 0 was not listed.
     - Both lockup latches are listed under ``[[allow]]`` with their reason.
   * - ``crossings/qualified/u_reg_bridge_pclk.req_write``
     - Chain 0 ended on its pclk flops, so the last one (``req_wdata[23]``) drove ``scan_out[0]``, a port timed on clk.
     - Chain 0 takes its pclk flops where it passes nearest them, between a clk lockup latch and a pclk lockup latch, and ends on clk flops.
   * - ``crossings/pending/reset/*``
     - The reset synchronizer change had already cleared both crossings.
     - The two rows are removed from the pending list.
   * - ``electrical/port_buffers``
     - The flow put no buffer on the ports. Placement repair had buffered only some long nets.
     - Placement puts a buffer on every input and output (``buffer_ports``), 267 inputs and 190 outputs. ``scan_mode`` is constant in both modes and gets none.
   * - ``slack/hold/shift/*``
     - Shift clocks pclk and clk in phase and times the paths between them for hold. The pclk tree (92 sinks) arrived about 70 ps after the pin at SS and the clk tree about 280 ps, so every path from pclk into clk missed hold by up to 180 ps. The flow repairs hold only with the functional constraints, which leave these paths out.
     - The pclk tree is delayed at its root by buffers until its mean arrival meets that of clk (13 BUFx4f, 276.0 against 275.8 ps at SS, 158.8 against 163.5 ps at FF). Hold repair after the tree and after global routing also times the paths between the two clocks.
   * - ``slack/output_hold/shift/*``
     - The same skew, on the pclk flop at the end of chain 0.
     - Chain 0 now ends on a clk flop.
   * - ``record``
     - No figures had been recorded.
     - The final run is made with ``--record`` and ``runs/signoff.csv`` is committed.

The layout was rebuilt with these fixes (flow at commit 8f31994) and ``make layout`` in the build folder reproduced its DEF byte for byte. The repair on extracted wires now also runs when fast hold keeps under half of the routed margin, which took fast hold from +1.1 to +5.0 ps at the cost of one delay cell and a second detailed route.

Final layout
------------

.. list-table::
   :header-rows: 1

   * - figure
     - first sign-off (0f0aa56)
     - final (8f31994)
   * - setup WNS func SS, sign-off (ps)
     - +46.9
     - +90.5
   * - hold WNS func FF, sign-off (ps)
     - met
     - +3.5
   * - hold WNS shift, sign-off (ps)
     - -180.0 (SS)
     - +11.7 (SS), +3.5 (FF)
   * - operand network WNS SS, flow (ps)
     - +521.6
     - +494.4
   * - clock insertion and skew SS (ps)
     - 235.4 to 286.1, 50.7
     - 241.1 to 287.1, 46.0
   * - clock insertion and skew FF (ps)
     - 135.9 to 171.6, 35.7
     - 141.9 to 169.7, 27.9
   * - hold delay cells added
     - 3,621
     - 3,302
   * - global-route overflow (gcell edges)
     - 6
     - 3
   * - cells placed (without fill and taps)
     - 56,609
     - 56,913
   * - design area (um2)
     - 17,009
     - 17,049

The whole sign-off on the final layout, run with ``--record``, ended in SIGNOFF PASS with 28 checks passed, in 28 minutes. Setup WNS was +90.5 ps at SS, +317.3 ps at TT and +403.0 ps at FF in func. Hold WNS was +20.1, +9.4 and +3.5 ps in func and +11.7, +6.9 and +3.5 ps in shift. The deck found no marker outside the rules that stock blocks break (46,112 such markers on 73 of 361 windows), the router's checker none, and LVS traced every pin. Static IR drop was 0.66% (4.62 mV) at 54.0 mW with 3.5 mW for each SRAM. The figures are in ``runs/signoff.csv``.

Still open, none of them failing: global routing leaves three gcell edges one track over at the west side of the north SRAM, which detailed routing clears. Whether the timing views of the block keep the exceptions given with ``-through`` or ``-to`` was not checked. The SRAM paths rest on the kit's typical view only, so their slacks are estimates. The DRC deck ran on a sample of the windows, as the kit's sign-off does at this size.
