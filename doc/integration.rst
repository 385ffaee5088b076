=================
Integration notes
=================

The hub is delivered as one hardened block, ``vbc_hub``, that holds four copies of the hardened partition ``ring_conc``. The chip places one hub. This chapter lists what the chip must provide and what it receives.

Hand-off views
==============

``make signoff`` rebuilds every view from the repository and the installed tools. The views are written under ``build/``:

.. list-table::
   :header-rows: 1

   * - View
     - Partition
     - Top
   * - layout
     - ``build/ring_conc/final.gds``
     - ``build/vbc_hub/final.gds``
   * - netlist
     - ``build/ring_conc/final.v``
     - ``build/vbc_hub/final.v``
   * - parasitics
     - ``build/ring_conc/final.spef``
     - ``build/vbc_hub/final.spef``
   * - abstract and timing views
     - ``build/ring_conc/ring_conc.lef``, ``ring_conc_{slow,typ,fast}.lib``
     - ``build/vbc_hub/vbc_hub.lef``, ``vbc_hub_{slow,typ,fast}.lib``
   * - constraints
     - ``constraints/ring_conc.{func,shift}.sdc``
     - ``constraints/vbc_hub.{func,shift}.sdc``
   * - crossing report
     -
     - ``build/reports/crossings_vbc_hub.rst`` and ``.tsv``

Each Liberty view is written in a session with only its own corner loaded, from constraints without the driving cells of the ports.

Placement at the chip
=====================

The block's outline is a rectangle of about 1.3:1. Its ring ports are on the west edge, the valve-controller port on the east edge, the AXI4-Lite port, the clocks and the reset on the north edge, and the test ports on the south edge, west of the keep-out. The 300 x 300 um keep-out at the southeast corner is reserved for the chip's process monitor: the block has no cells, wires or supply straps there, and the chip must route nothing into it from the block's side either. The block routes up to TopMetal2 and brings its supplies out on TopMetal2 straps 4.8 um wide, so the chip's grid joins it from above. The static drop inside the block is held to 1.5% of each rail, and the chip's own grid must keep its share to the remaining 1.5%.

Clocks and phase
================

``clk_core`` enters at the north edge, and the block divides it internally. The interface budgets count against an ideal division of ``clk_core`` at the block's pin, so the logic outside times every port against ``clk_core`` edges. The outside cannot see which ``clk_core`` edges are ``clk_half`` or ``clk_ring`` edges, and must find them from the phase outputs: ``ring_phase``, ``vc_phase`` and ``axi_phase`` toggle at every rising edge of their clock from 0 after reset. The outside must register a phase output at the ``clk_core`` edge after the divided clock's edge. The block's constraints hold each phase output to 3.5 ns before that edge at every corner. ``clk_scan`` is used only in scan shift.

Reset
=====

``rst_n`` is asserted asynchronously and must be held low for at least four ``clk_core`` cycles with ``clk_core`` running. The block leaves reset on the third ``clk_core`` edge after ``rst_n`` rises, and that edge is a rising edge of all three clocks. No port takes a transfer in reset.

Test
====

With ``scan_mode`` high the root mux selects ``clk_scan``, every clock gate is held open, and the internal resets come straight from ``rst_n``. ``scan_en`` selects shift. Chains 0 to 15 run through the partitions (ring n owns chains 4n to 4n+3) and chains 16 to 19 through the top's own registers. Every chain starts on ``clk_core`` registers and ends on the level's slowest clock behind a lockup latch, so in functional mode each ``scan_out`` is timed against that clock.
