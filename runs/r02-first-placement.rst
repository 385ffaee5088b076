===========================================
R02: first placement and the record map
===========================================

Both levels were placed for the first time at commit ``f2cb3cd``, with ideal clocks, placement parasitics, 5% derates and the specification's uncertainties, at the slow corner. The top was placed with the placed partition's LEF and Liberty views.

The partition placed with all clocks met (clk_core +0.612 ns, clk_ring +2.731 ns) and light congestion, the fullest global-routing cell at 84% of what detailed routing can fill. Its worst paths lie in the interpolation lane's issue logic and divider (``lookup_step`` to ``issue_present``, ``divide_dividend`` to ``divide_quotient``).

The top missed and could not route:

.. code-block:: text

   clk_core   WNS   -2.496 ns  TNS    -22.5 ns  failing endpoints 44
   [WARNING GRT-9012] 6.4% of the die asks for more than detailed routing can fill, up to 438% near (2866, 749) um

The congestion report listed the nets of ``u_rec_buffer.map_even`` and ``map_odd`` in nearly every crowded cell beside the record SRAMs. The 512 bits of the two written maps all converged on one 256-way select in ``vc_port``. Because readout always runs from index 0 upwards, the select was replaced by a map that shifts down by one bit for each read, with two register stages that align the bit with the SRAM data (commit ``43acf2e``).

.. list-table::
   :header-rows: 1

   * - Top, slow corner, placed
     - Before (``f2cb3cd``)
     - After (``43acf2e``)
   * - clk_core WNS / TNS (ns)
     - -2.496 / -22.5
     - -2.559 / -22.08
   * - clk_half WNS (ns)
     - -0.458
     - +3.279
   * - clk_ring WNS (ns)
     - -1.925
     - -1.721
   * - die above 100% of routing capacity
     - 6.4%
     - 2.8%
   * - worst global-routing cell
     - 438%
     - 220%

The remaining crowding lies in the 30 um channels where each pair of record SRAMs faces its pins into the same channel. The remaining setup misses are the scan output ports, timed in functional mode (``u_ring0/scan_out[3]`` to ``scan_out[3]``, with no port buffer in the partition and a 2.47 ns slew), scan inputs, and the register file's read select (``u_axil_regs.read_index`` to ``core_read``, -1.71 ns). These go to the next floorplan and scan work.

Not run here: clock trees, routing and hold.
