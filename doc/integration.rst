=================
Integration notes
=================

The hub is delivered as one hardened block, ``vbc_hub``, that holds four copies (``u_ring0`` to ``u_ring3``) of the hardened partition ``ring_conc``. The chip places one hub. The current release is 2.3, at the 7.5 ns core period. Its partition is a functional ECO on the release 2.2 partition, and its top is laid out again with release 2.2's flow, spare cells included. Its hand-off set comes from ``make handoff-23``. This chapter lists what the chip receives and what it must provide.

Hand-off set
============

``make handoff-23`` collects the views of each level of release 2.3 under ``build/handoff_23/<level>/``, with its constraints at the 7.5 ns core period, and checks them with ``make handoff-check`` (see `Constraints`_). The views are not committed. A chip takes one release's set whole. The layouts and their views come from the layout targets, which run first if they are out of date, and the parasitics from ``make parasitics``. The top's crossing report is taken from the flat clock sessions of ``make check-clocks`` and refused if it is older than the parasitics that they read. The sets of the superseded releases come from ``make handoff`` (2.0), ``make handoff-133`` (2.1) and ``make handoff-22`` (2.2).

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Use
   * - ``<level>.gds``
     - final layout with its fill cells. The top's holds the four partitions, the SRAMs and the standard cells.
     - merge into the chip (top), LVS
   * - ``<level>.v``
     - final netlist with antenna diodes and tie cells, without fill
     - LVS, timing with the parasitics
   * - ``<level>.logic.v``
     - the final netlist without its physical-only cells (fill, decap, antenna diodes). Tie cells stay, since they drive logic.
     - simulation, equivalence
   * - ``<level>.lef``
     - abstract with the outline, the pins and an obstruction on every layer over the whole outline but the top's keep-out
     - chip floorplan and routing
   * - ``<level>_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model of the routed level in functional mode at each corner
     - chip timing with the level as one cell
   * - ``<level>_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics of the final layout at each corner
     - chip timing with the netlist
   * - ``<level>.<mode>.sdc``
     - the constraints of each mode for a plain timing session (see `Constraints`_). A mode whose reference pins differ between corners has one file per corner, ``<level>.<mode>.<corner>.sdc``.
     - chip timing, in every mode
   * - ``crossings_vbc_hub.rst``, ``.tsv`` (top)
     - every register pair between clk_core and a divided clock, with launch and capture arrival and slack at the slow and fast corners
     - review of the crossings
   * - ``manifest.txt``
     - the SHA-256, size and name of every other file, the commit and whether the work tree was clean. Release 2.3's manifest lists every spare cell with its cell type and origin, as release 2.2's does.
     - identifies the set

The corners are slow (1.08 V, 125 C, maximum RC), typical (1.20 V, 25 C, nominal RC) and fast (1.32 V, -40 C, minimum RC). Each Liberty view is written in a session with only its own corner loaded, from the functional constraints without the driving cells of the ports. Synthesis, the layout flow, these views and sign-off all time the standard cells with the kit's Liberty files (revision 0.1.4).

Constraints
-----------

The SDC files under ``constraints/`` are the ones that synthesis, the layout flow and sign-off read. They depend on the sign-off command in two ways. The partition's clk_core budgets call ``at_mean_arrival`` from the command's SDC procedures, and every file propagates its clocks only when the Tcl variable ``::clock_tree_built`` is set. The hand-off SDC is written from the committed file with both resolved. Each reference pin is the register nearest the mean clk_core arrival at that corner, found from the final netlist and the corner's parasitics, and every clock is propagated, so the file serves the routed block only. On the current layout the partition's functional mode has one file per corner, and every other mode one file for all corners. The file's first line names the command and the commit that wrote it, and its last line sets on-chip-variation analysis, as sign-off times.

A session that is to reproduce sign-off's figures must read the kit's standard-cell Liberty and keep recovery, removal and clock-gating checks on, since sign-off counts them into its setup and hold slack. To time the top with its netlist, the session reads ``ring_conc.v`` before ``vbc_hub.v``, links ``vbc_hub``, reads ``vbc_hub_<corner>.spef``, and reads ``ring_conc_<corner>.spef`` once for each copy with ``read_spef -path u_ring<n>``.

``make handoff-check`` times each level, mode and corner so, in plain OpenSTA sessions with no file of the sign-off command. It holds the worst setup and hold slack to sign-off's figures in ``build/signoff/<level>_r2/report.json`` within 2% of the period of the worst path's capture clock, the sign-off command's record tolerance. At the top the figure covers every path that crosses a partition pin or ends in the top. Paths wholly inside one partition copy are left out, because the top's sign-off times each copy by its Liberty view and the partition's own sign-off times them against its budgets. A missing figure, SDC or session fails the check.

Placement at the chip
=====================

The block is 2,938.08 x 2,222.64 um. Its ring ports and ``ring_phase`` are on the west edge, the valve-controller port and ``vc_phase`` on the east edge above the keep-out, the AXI4-Lite port, ``axi_phase``, the clocks and the reset on the north edge, and the test ports on the south edge, west of the keep-out. Signal pins are on Metal3 at the west and east edges and on Metal2 at the north and south edges.

The 300 x 300 um keep-out at the southeast corner (x from 2,638.08 to 2,938.08 um, y from 0 to 300 um) is reserved for the chip's process monitor. The block has no cells, wires or supply straps there, and the LEF abstract's obstructions stop at its edges. The outline in the LEF is still the whole rectangle, so the chip must allow the monitor to stand inside the block's outline, and may route to it from the south or east.

``VDD`` and ``VSS`` are pins on the block's TopMetal2 straps, 4.8 um wide, which run east to west across the block in pairs every 60 um (VSS 10 um south of VDD). They reach from 7.68 um inside the west edge to 7.68 um inside the east edge, and those south of y = 300 um stop 2 um short of the keep-out. TopMetal2 is the kit's top metal, so the chip's grid joins the straps on TopMetal2 itself. A TopMetal2 line of the chip that is wider than 5 um must stay 5 um from the straps wherever it runs beside them for over 50 um (TM2.bR). The static drop from the supply pins into the block is held to 1.5% of each rail in the top's grid and 1.5% in each partition's. The drop in the chip's grid up to the straps comes on top of these. The block carries no metal fill, and the chip's fill must bring every layer over it to the kit's density rules. ``runs/density.rst`` gives each layer's density as delivered, from Activ at 31.7% to Metal5 at 8.2% over the top.

Clocks and phase
================

The chip drives ``clk_core`` at 133.33 MHz (7.5 ns) for release 2.3, whose hand-off set (``make handoff-23``) is constrained at that period, and in scan test ``clk_scan`` at 25 MHz (40 ns). Releases 2.1 and 2.2 run ``clk_core`` at the same period, and release 2.0 at 120 MHz (8.333 ns). The constraints take every input, both clock pins included, as driven by ``sg13g2_buf_4`` and every output as loaded with 20 fF. Their clock uncertainty (0.25 ns for setup and 0.05 ns for hold on clk_core, 1.0 ns and 0.05 ns on clk_scan) must cover the jitter of the chip's clocks.

The block divides ``clk_core`` internally. Every port budget counts against an ideal division of ``clk_core`` at the block's pin, so the logic outside times every port against ``clk_core`` edges at that pin. The budgets stand in the table of top interfaces in the constraints chapter. The outside cannot see which ``clk_core`` edges are ``clk_half`` or ``clk_ring`` edges, and must find them from the phase outputs. ``ring_phase`` toggles at every rising edge of clk_ring, and ``vc_phase`` and ``axi_phase`` at every rising edge of clk_half, each from 0 after reset. The outside must register a phase output at the ``clk_core`` edge that follows the divided clock's edge, and at no other. The constraints hold each toggle to the pin between that divided clock's edge and 3.5 ns before the capturing ``clk_core`` edge, at every corner.

Reset
=====

``rst_n`` is asserted asynchronously and must be held low for at least four ``clk_core`` cycles with ``clk_core`` running. It is released through a two-stage synchronizer. The top leaves reset on the third ``clk_core`` edge after ``rst_n`` rises, and that edge is a rising edge of all three clocks. Counting it as edge 1, the partitions leave reset at edge 5, the second clk_ring edge, and their ring receive ports first sample there. A partition in soft reset (``CTRL`` bit n) leaves it at the first clk_ring edge after edge E + 8, with E the clk_half edge at which the write that clears the bit takes effect, and its receive ports sample from that edge on. No port takes a transfer in reset.

Test
====

In normal operation ``scan_mode`` and ``scan_en`` must be held low, since the functional constraints take both as constant 0. With ``scan_mode`` high the root mux selects ``clk_scan``, every clock gate is held open, and the internal resets come straight from ``rst_n``, which must be held high while the chains shift and capture. The chains shift with ``scan_en`` high, and each capture is a ``clk_scan`` pulse with ``scan_en`` low. Every port is then timed on clk_scan, with 20 ns of input delay and an output delay of 0 to 20 ns.

The 20 chains run from ``scan_in[n]`` to ``scan_out[n]``. Each starts on clk_core registers, and wherever it passes to a slower clock's segment a lockup latch, open while the launching clock is low, gives that segment half a shift cycle of hold.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Segments, first to last
     - ``scan_out`` in functional mode
   * - 0 to 15
     - partition n holds chains 4n to 4n+3
     - clk_core, lockup latch, clk_ring
     - against clk_ring, 0 / 16.666 ns
   * - 16 to 18
     - top
     - clk_core, lockup latch, clk_half
     - against clk_half, 0 / 8.333 ns
   * - 19
     - top
     - clk_core, lockup latch, clk_half, lockup latch, ``ring_phase``'s clk_ring register
     - against clk_half, 0 / 8.333 ns

The table gives release 2.0's chains and figures. From release 2.1 on the partitions' ``scan_out`` bits are timed against clk_ring with 0 / 15.0 ns and the top's against clk_half with 0 / 7.5 ns, and ``ring_phase``'s register ends chain 17 in place of chain 19, which then holds clk_core and clk_half segments alone.

``scan_in`` is timed against clk_core with half the core period of input delay in functional mode (4.1665 ns in release 2.0, 3.75 ns from release 2.1 on), since the first register of every chain is a clk_core register.

Spare cells
===========

Releases 2.2 and 2.3 carry groups of spare cells at both levels, so that a function fix after tape-out can be made in the metal and via layers alone. Their rules are specified in the specification's release 2.2 chapter. The 2.3 partition is an ECO on the 2.2 partition and keeps its groups where they were. The 2.3 top was laid out again and placed its own. As delivered, every spare output is open, every spare input is on a tie net of its own group, and every spare cell is placed LOCKED.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - With a register
     - Where
   * - ``ring_conc``, in each of ``u_ring0`` to ``u_ring3``
     - 60
     - 37
     - over the whole core but four tiles at the history SRAMs
   * - ``vbc_hub`` 2.3
     - 128
     - 21
     - the east column (49 groups, every one of the 21 registers), the three channels between the partitions (65) and the west strip (14)
   * - ``vbc_hub`` 2.2
     - 128
     - 23
     - the east column (48 groups, every one of the 23 registers), the channels (66) and the west strip (14)

The chip therefore holds 368 groups, 169 of them with a register in release 2.3 and 171 in release 2.2. Each group sits in three or four neighbouring rows within 20.16 um of width.

Every spare cell is named ``spare_<level>_<group>_<cell>_<k>`` and its tie nets ``spare_<level>_<group>_low_<k>`` and ``spare_<level>_<group>_high``, with ``<level>`` ``ring_conc`` or ``vbc_hub``, so a search for ``spare_`` in a level's netlist or DEF finds them all (``u_ring2/spare_ring_conc_g017_nand2_1_1`` at the top, for example). Groups are numbered from ``g000`` by tile, from the southwest corner eastwards and then northwards row by row, and a cell's place is read from the level's final DEF or from the release's hand-off manifest. ``<cell>`` is the kit's name without ``sg13g2_``, and ``<k>`` counts the cells of that type in the group.

.. list-table::
   :header-rows: 1

   * - Cell
     - In each group
     - Pins as delivered
   * - ``nand2_1``, ``nor2_1``, ``inv_1``
     - 2 each
     - every input on a low tie net, output open
   * - ``a21oi_1``, ``a22oi_1``, ``o21ai_1``, ``xor2_1``, ``mux2_1``, ``buf_4``
     - 1 each
     - every input on a low tie net, output open
   * - ``antennanp``
     - 2
     - on a low tie net
   * - ``sdfrbp_1``
     - 1, in a group with a register
     - CLK on a clk_core leaf net, D, SCD and SCE low, RESET_B on the high tie net, Q and Q_N open
   * - ``tielo``
     - 4
     - each drives a low tie net of at most eight inputs
   * - ``tiehi``
     - 1
     - drives the high tie net, which holds the register's RESET_B or, in a group of gates, nothing

The antenna diodes are physical-only cells, so ``<level>.logic.v`` leaves them out with the fill and decap cells.

A fix with spare cells
----------------------

A spare gate is put into use by moving each input that the fix needs from its low tie net onto the new net and connecting its output to the loads. Inputs that the fix does not use stay on their ties, and a constant one is taken from the group's high tie net. No cell is added or moved, so only metal and vias change. The spare gate is drive-1 (but for ``buf_4``) and cannot be resized by the fix.

An antenna diode is moved from its tie net onto a net of the fix where the fix makes a new long net, or where a new gate at the top is driven by a partition. The top's layout puts a diode beside every gate that a partition drives, and a new gate of that kind needs one as well, which a metal-only fix can only take from a group.

A spare register is clocked from a clk_core leaf net, behind no clock gate. For a register of another domain the fix moves its CLK pin from that leaf net to a leaf net of the domain that it needs, since the clk_half and clk_ring registers of the top and the clk_ring registers of the partition hang on other trees. D, RESET_B, SCD and SCE are moved off their ties as the fix needs. Both leaf nets then carry a different load, and the insertion and skew of both trees must be timed again.

A spare register is on no scan chain, and it stays off the chains when the fix uses it, so it is not scan-tested. The logic in its fan-in can no longer be observed through it, and the logic in its fan-out can no longer be controlled through it, so faults reached only through the new register are lost from scan coverage.

A spare gate put into a path adds about 0.7 ns at the slow corner, for two wire legs from the driver to the group and back to the load (up to 150 um and about 30 fF each on a drive-1 output) and the gate's own delay. A path with less setup slack cannot take a spare gate, since a metal-only fix cannot resize or buffer to recover. ``runs/reach_23.rst`` lists those paths of each 2.3 level by unit, and ``runs/reach_22.rst`` those of release 2.2.
