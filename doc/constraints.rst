=============================
Othrys-VBC timing constraints
=============================

The hub is timed at two levels, the top ``vbc_hub`` and the hardened partition ``ring_conc``, and in three modes at each level. The constraints of a level and mode stand in one SDC file:

.. list-table::
   :header-rows: 1

   * - Level
     - Functional mode
     - Shift mode
     - Capture mode
   * - ``vbc_hub``
     - ``constraints/vbc_hub.func.sdc``
     - ``constraints/vbc_hub.shift.sdc``
     - ``constraints/vbc_hub.capture.sdc``
   * - ``ring_conc``
     - ``constraints/ring_conc.func.sdc``
     - ``constraints/ring_conc.shift.sdc``
     - ``constraints/ring_conc.capture.sdc``

Each file names only ports and leaf pins of the synthesized netlist, because sign-off reads the layout flat. The same file serves synthesis, the layout flow and sign-off (see `Use in the flow`_).

Clocks
======

``clock_gen`` holds one bypass mux at the root (``u_root_mux``), which selects ``clk_core`` or, with ``scan_mode`` high, ``clk_scan``. Three clock gates of one cell type (``sg13g2_slgcp_1``) follow it. The clk_core gate is always enabled. The clk_half gate is enabled at every second root edge and the clk_ring gate at every fourth, both from count zero of a two-bit counter on the root. The divided clocks are therefore single pulses of the root clock: each rises on a clk_core rising edge and is high for half a clk_core period.

.. list-table::
   :header-rows: 1

   * - Clock
     - Defined on
     - Period (ns)
     - Waveform (ns)
     - Setup / hold uncertainty (ns)
     - Mode
   * - clk_core
     - port ``clk_core``
     - 8.333
     - 0, 4.1665
     - 0.25 / 0.05
     - func
   * - clk_half
     - ``u_clock_gen.u_gate_half.u_cell/GCLK``, generated from clk_core, edges 1, 2, 5
     - 16.666
     - 0, 4.1665
     - 0.5 / 0.05
     - func
   * - clk_ring
     - ``u_clock_gen.u_gate_ring.u_cell/GCLK``, generated from clk_core, edges 1, 2, 9
     - 33.332
     - 0, 4.1665
     - 1.0 / 0.05
     - func
   * - clk_scan
     - port ``clk_scan``
     - 40
     - 0, 20
     - 1.0 / 0.05
     - shift, capture

The generated clocks take port ``clk_core`` as their source, so their latency runs from the pin through the root mux and their gate. Every path between clk_core, clk_half and clk_ring is timed as a synchronous path at the nearest pair of edges. No false path, clock group or multicycle path is set between them.

In the partition the clocks enter on ports ``clk_core`` and ``clk_ring``. Both are defined there as clocks of their own, with clk_ring's period set to exactly four clk_core periods (33.332 ns) and its high phase to half a clk_core period, as the top delivers it. A period of 33.333 ns would let the timer find a 1 ps setup relationship between the two clocks. The sign-off configuration of the partition lists the two clocks as related.

All clocks are ideal until the clock tree is built. Cell and net delays are derated by 5% early and late in every mode.

Modes
=====

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - ``scan_mode`` (top)
     - ``scan_en``
     - Purpose
   * - func
     - clk_core, clk_half, clk_ring (top); clk_core, clk_ring (partition)
     - 0
     - 0
     - normal operation
   * - shift
     - clk_scan on port ``clk_scan`` (top), on both clock ports (partition)
     - 1
     - 1
     - scan shift
   * - capture
     - clk_scan on port ``clk_scan`` (top), on both clock ports (partition)
     - 1
     - 0
     - scan capture

In shift mode ``scan_mode`` selects clk_scan at the root mux and holds all three clock gates of ``clock_gen`` open through their test enables, so clk_scan reaches every register, the enable counter included. ``scan_en`` selects the scan input of every scan flip-flop and is the test enable of the partition's own clock gate. The partition does not read ``scan_mode``, so its files leave that port free with an input delay.

Capture mode times the capture pulse between shifts. ``scan_mode`` still selects clk_scan and holds the three gates of ``clock_gen`` open, while ``scan_en`` is low, so every scan flip-flop takes its functional input and the partition's own gate follows its enable. Every path of the design is then timed from one clk_scan edge to the next, the paths between the clk_core, clk_half and clk_ring trees included. Setup has the whole 40 ns period, and the case to read is hold between the trees at the fast corner.

Top interfaces
==============

Every top-level budget is taken against an ideal division of clk_core at the ``clk_core`` pin. A port delay is set against the clock of its interface with no reference pin, so the divider and the clock tree count against the design. One figure serves as both minimum and maximum input delay. Every input, clock ports included, is driven by ``sg13g2_buf_4``, and every output carries 20 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay (ns)
     - Output delay min / max (ns)
   * - Ring, west
     - ``ring<n>_<d>_rx_*`` in, ``ring<n>_<d>_tx_*`` and ``ring_phase`` out
     - clk_ring
     - 16.7
     - 0 / 15.0
   * - Valve controller, east
     - ``vc_rec_ready``, ``vc_cmd_data``, ``vc_cmd_valid`` in, other ``vc_*`` and ``vc_phase`` out
     - clk_half
     - 7.5
     - 0 / 6.7
   * - AXI4-Lite, north
     - ``axi_*`` and ``axi_phase``
     - clk_half
     - 8.3
     - 0 / 8.3
   * - Test, func
     - ``scan_in``, ``scan_mode``, ``scan_en``, ``clk_scan`` in
     - clk_core
     - 4.1665
     -
   * - Partition chains, func
     - ``scan_out[15:0]`` out
     - clk_ring
     -
     - 0 / 16.666
   * - Top chains, func
     - ``scan_out[19:16]`` out
     - clk_half
     -
     - 0 / 8.333
   * - All ports, shift and capture
     - every port but ``clk_scan`` and ``rst_n``
     - clk_scan
     - 20
     - 0 / 20

In functional mode ``clk_scan`` reaches only the unselected input of the root mux, and in shift and capture mode ``clk_core`` does. Each is given the input delay of its mode so that no input is left without one.

Phase outputs
-------------

``ring_phase``, ``vc_phase`` and ``axi_phase`` each come from a register of their own divided clock and toggle at its every rising edge. The outside registers a phase output at the clk_core edge that follows the divided clock's edge. The interface budget alone allows the toggle to reach the pin anywhere within most of the divided clock's period, so the capture edge could move by one clk_core cycle between the slow and the fast corner. Each phase output therefore also has an output delay against clk_core, added to its interface budget:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Output delay min / max (ns)
   * - ``ring_phase``, ``vc_phase``, ``axi_phase``
     - clk_core
     - 0 / 3.5

The toggle then reaches the pin after the clk_core edge at which its divided clock rises and at least 3.5 ns before the next one, at every corner. With top sinks at up to 3.0 ns, the phase registers must be placed at their pins.

Reset
-----

``rst_n`` is asserted asynchronously and released through the two-stage synchronizer in ``reset_ctrl``, which is its only load in functional mode. In scan mode ``reset_ctrl`` passes ``rst_n`` straight to the reset of every register, the partitions' included, so that no shifting register can reset another. The port carries the input delay of its mode (4.1665 ns on clk_core, 20 ns on clk_scan), and its path is bounded by a maximum delay of one period of the mode's clock, without clock latency. It has no hold check in any mode, since it is held steady through shift and capture. Sign-off lists it as a reset crossing in functional mode, and as a crossing taken on its reason in shift and capture mode.

Partition interfaces
====================

The partition's budgets are derived from the top's floorplan and clock plan at the slow corner. The clock plan gives these arrivals after the top's ``clk_core`` pin:

.. list-table::
   :header-rows: 1

   * - Point
     - Arrival (ns)
   * - partition clock pins (``clk_core``, ``clk_ring``)
     - 1.6
   * - top sinks
     - 2.4 to 3.0
   * - top registers facing a partition
     - 2.8 to 3.0
   * - partition sinks
     - 3.0 to 3.4, mean 3.2

The top's registers that face a partition are clocked at the late end of the top's range, because every register pair between the levels must stay within the 0.6 ns skew limit and the partition's sinks reach 3.4 ns. The derivations also take a clock-to-output delay of 0.4 ns, a setup time of 0.15 ns, up to 1.2 ns of buffered route between a partition's east edge and the top's register (750 um from the farthest partition), 0.5 ns between a partition port and its boundary register, and 0.3 ns through the top's ring port buffers.

clk_core ports
--------------

Every signal between the top and a partition is launched and captured in clk_core, and registered at both ends. Its budget is set against the mean clk_core arrival at the partition's registers (M), which scales with the corner like the rest of the clock plan. After the clock tree is built the delay is given a reference pin at the register nearest that mean. The slack left by both sides' needs is shared equally.

.. list-table::
   :header-rows: 1

   * - Budget
     - Top side (ns)
     - Partition side (ns)
     - Derivation
     - Value (ns)
   * - input max
     - 1.4
     - 0.85
     - top launch at M - 0.2, plus 0.4 + 1.2. The partition needs 0.5 + 0.15, and its capture may be 0.2 before M. Spare: 8.333 - 0.25 - 1.4 - 0.85 = 5.83, half to each side.
     - 4.3
   * - input min
     -
     -
     - earliest top launch at M - 0.4, plus at least 0.2 of clock-to-output and route
     - -0.2
   * - output max
     - 1.75
     - 1.1
     - partition launch up to M + 0.2, plus 0.4 + 0.5. The top needs 1.2 + 0.15, and its capture may be 0.4 before M. Spare: 8.333 - 0.25 - 1.1 - 1.75 = 5.23, half to each side.
     - 4.4
   * - output min
     -
     -
     - the top captures no later than M - 0.2, so a change at the pin before M is already safe
     - 0.0

These budgets apply to ``rst_n``, ``tb_*``, ``cmd_*``, ``res_*`` and ``stat_*``. The partition's ``rst_n`` comes from a register of ``reset_ctrl`` and is timed as a clk_core input, with recovery and removal checks at every register that it clears, in both clock domains.

Ring ports
----------

The ring ports pass the top in buffers alone, so the partition carries the top's ring budgets, moved from the top's pin to its own. They are set against clk_ring at the partition's pin, with no reference pin.

.. list-table::
   :header-rows: 1

   * - Budget
     - Derivation
     - Value (ns)
   * - input max
     - 16.7 at the top pin plus the port buffers, less the 1.6 ns by which the partition pin lags. The lag exceeds the buffers' delay at every corner, so the top's figure is kept.
     - 16.7
   * - input min
     - 16.7 less the 1.6 ns lag, with no credit for the buffers
     - 15.1
   * - output max
     - 15.0 at the top pin, plus the 1.6 ns lag and the 0.3 ns of port buffers
     - 17.0
   * - output min
     - the partition launches at least its pin's lag after the top pin
     - 0.0

Release 2.0 partition
---------------------

The release 2.0 partition carries the budgets above unchanged, but for ``cmd_ready`` (below). Each figure that the derivation takes was checked against the 2.0 top (R15), timed flat at the slow corner on the routed layouts with the layout flow's extraction. M is 2.92 ns there, against 2.94 ns on the release 1.2 layouts read the same way.

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivation
     - Release 2.0 (R15)
   * - partition clock pins
     - 1.6 ns
     - 1.61 to 1.65 ns
   * - partition sinks (clk_core)
     - 3.0 to 3.4 ns, mean 3.2
     - 2.77 to 3.00 ns, mean 2.92
   * - top registers that launch into a partition
     - at most M - 0.2
     - 2.68 to 2.92 ns, at most M
   * - top registers that capture from a partition
     - at least M - 0.4
     - 2.67 to 2.77 ns, at least M - 0.25
   * - farthest top register from a partition's east edge
     - 750 um, 1.2 ns of buffered route
     - 992 um (``u_ring0``'s ``res_data`` into the record buffer's result queue), 0.83 ns from the partition's output buffer
   * - top's share of the input budget, largest
     - 1.4 ns
     - 3.89 ns (``tb_t0`` into ``u_ring3``), inside the 4.3 ns budget
   * - top's share of the output budget, largest
     - 1.75 ns
     - 4.56 ns (``cmd_ready`` of ``u_ring1``), against the 4.4 ns budget

The 2.0 top is 2,891 um wide against 2,922 um, and its partitions' pins and sinks arrive within 0.1 ns of release 1.2's, so the clock plan's figures still hold. The 2.0 top places the record buffer's result queue, whose registers are gated, near the column's mid-height, so the farthest register lies 992 um from the pin rather than the 569 um of release 1.2. Its route is still within the 1.2 ns taken.

Two ports do not fit the derivation's shares, in release 1.2 as in release 2.0. ``tb_t0`` and ``tb_time`` come from one register each in ``timebase`` for all four partitions, and reach ``u_ring3`` 3.89 ns after M (3.33 ns in release 1.2). That is inside the 4.3 ns input budget, so the partition's own timing covers it. ``cmd_ready`` feeds about 4 ns of ``cmd_dist`` logic before its register, so the top needs it 4.56 ns before the next edge at M (5.27 ns in release 1.2), against the 4.4 ns output budget. The partition's register brings it to the pin 1.85 ns after M, and the flat timing of the top covers the path with 1.68 ns of slack. A partition that delivered ``cmd_ready`` at its budget's limit would miss by 0.16 ns.

Completing release 2.0 at the top changed the command queue entries into gated banks whose enable and pop read ``cmd_ready``, so the top's need for ``cmd_ready`` was derived again on the top's layout, timed at the slow corner with the layout flow's extraction (R17). The worst path from each partition's ``cmd_ready`` runs through the pop into a queue's drop count or into an entry gate's enable, about 4.7 ns of ``cmd_dist`` logic, which synthesis builds within the 60% of the period that the unit's ports leave it. The top needs ``cmd_ready`` between 5.42 ns (``u_ring1``) and 6.07 ns (``u_ring2``) before the next edge at M, with M at 3.01 ns (partition pins at 1.73 ns and the partition's mean sink 1.28 ns behind them). The release 2.0 partition therefore gives ``cmd_ready`` an output budget of its own, 6.2 ns, in ``constraints/ring_conc_r2.func.sdc``, which keeps 0.13 ns against the worst need for later changes to the top. The need moved by up to 0.5 ns between the top's layouts in R17. The partition's register brings ``cmd_ready`` to its pin 0.94 to 1.09 ns after M, at least 1.04 ns inside that budget. Every other budget stays as above. On the R17 layouts ``tb_time`` reaches ``u_ring3`` 2.97 ns after M, inside the 4.3 ns input budget. The other figures of the table were not measured again on the R17 layouts.

The lag of the ring ports reaches 1.65 ns at the slow corner, so their input minimum would read 15.05 ns there. The minimum matters for hold alone, and at the fast corner the lag is 0.69 to 0.71 ns, so the ring budgets stay as well.

Other ports
-----------

The scan inputs take half the period of the mode's clock (4.1665 ns on clk_core in func, 20 ns on clk_scan in shift). In func, ``scan_out`` is timed against clk_ring with 0 / 16.666 ns, because every chain ends on clk_ring registers. In shift and capture mode every port is on clk_scan with 20 ns in and 0 / 20 ns out, ``rst_n`` included. Inputs are driven by ``sg13g2_buf_4`` and outputs carry 20 fF, as at the top.

Exceptions
==========

Every exception carries its reason in a comment beside it in the SDC. No path is declared false in full, and no multicycle path or clock group is used.

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Exception
     - Reason
   * - top, func
     - ``create_generated_clock clk_half`` on ``u_clock_gen.u_gate_half.u_cell/GCLK``
     - the divided clock is made by a clock gate inside the design
   * - top, func
     - ``create_generated_clock clk_ring`` on ``u_clock_gen.u_gate_ring.u_cell/GCLK``
     - the divided clock is made by a clock gate inside the design
   * - top, func
     - ``set_case_analysis 0`` on ``scan_mode``
     - the root mux selects clk_core and the gates follow their enables
   * - top and partition, func
     - ``set_case_analysis 0`` on ``scan_en``
     - every scan flip-flop takes its functional input (in the partition, the history writer's clock gate also follows its enable)
   * - top, shift
     - ``set_case_analysis 1`` on ``scan_mode``
     - the root mux selects clk_scan and every clock gate is held open
   * - top and partition, shift
     - ``set_case_analysis 1`` on ``scan_en``
     - every scan flip-flop takes its scan input (in the partition, the history writer's clock gate is also held open)
   * - top, capture
     - ``set_case_analysis 1`` on ``scan_mode``
     - the root mux selects clk_scan and every clock gate of ``clock_gen`` is held open
   * - top and partition, capture
     - ``set_case_analysis 0`` on ``scan_en``
     - every scan flip-flop takes its functional input (in the partition, the history writer's clock gate follows its enable)
   * - top, func
     - ``set_max_delay 8.333 -ignore_clock_latency -from rst_n``
     - asynchronous reset, released through the synchronizer; the bound keeps assertion within one clk_core period
   * - top, shift and capture
     - ``set_max_delay 40 -ignore_clock_latency -from rst_n``
     - asynchronous reset, passed straight to every register in scan mode; the bound keeps it within one clk_scan period
   * - top, func
     - ``set_false_path -hold -from rst_n``
     - the release is resynchronized, so the asynchronous input has no hold check
   * - top, shift and capture
     - ``set_false_path -hold -from rst_n``
     - rst_n is held steady through shift and capture

Use in the flow
===============

The layout flow reads the functional SDC before the clock tree, with ideal clocks, and again after it with the Tcl variable ``::clock_tree_built`` set to 1. Each file then propagates every clock. The partition's clk_core budgets call ``at_mean_arrival`` from the sign-off command's SDC procedures (``/opt/signoff/sdc.tcl``), which gives ``-clock clk_core`` before the tree and adds the reference pin after it, so synthesis reads the file with that folder allowed. The partition's timing views are written one corner at a time from the functional SDC without its ``set_driving_cell`` line, because the top times its own drivers into the partition.

Scan chains
-----------

In functional mode each ``scan_out`` is timed against the clock of the register that launches it, with half that clock's period. The chains are therefore stitched from the fastest clock to the slowest. In the partition each of the four chains holds a clk_core segment, a lockup latch and a clk_ring segment. At the top each chain holds a clk_core segment, a lockup latch and a clk_half segment, and chain 19 ends on the one clk_ring register (``ring_phase``) behind a second lockup latch. ``scan_out[19]`` is timed against clk_half with the other top chains, which is the tighter check. The partition chains cannot reach their pins within half a clk_core period, because a partition's sinks are clocked 3.2 ns after the ``clk_core`` pin and ``u_ring0`` lies about 1.5 mm from the south edge. ``scan_in`` stays on clk_core, since the first register of every chain is a clk_core register.

Release 2.1
===========

Release 2.1 is release 2.0 closed at a 7.5 ns core period (133.33 MHz). Its functional constraints stand in ``constraints/ring_conc_133.func.sdc`` and ``constraints/vbc_hub_133.func.sdc``. Each takes its periods from one variable, ``core_period``, and every figure that follows from the period is computed from it in the file. Shift and capture keep the release 2.0 files, because clk_scan stays at 40 ns and no figure of theirs follows from the core period. Port delays, uncertainties, derates and drives are release 2.0's in nanoseconds.

.. list-table::
   :header-rows: 1

   * - Clock
     - Release 2.0 (ns)
     - Release 2.1 (ns)
     - Setup uncertainty (ns)
   * - clk_core
     - 8.333
     - 7.5
     - 0.25
   * - clk_half
     - 16.666
     - 15.0
     - 0.5
   * - clk_ring
     - 33.332
     - 30.0
     - 1.0
   * - clk_scan
     - 40
     - 40
     - 1.0

Budgets at the 2.1 periods
--------------------------

Each figure below is the time left for a path at the slow corner, from the launching clock edge at its register to the capturing edge, less the capture's setup uncertainty. The 5% late derate applies to every cell and wire in it. Insertion is taken from the ``clk_core`` pin.

.. list-table::
   :header-rows: 1

   * - Path
     - Derivation
     - Time (ns)
   * - core to core
     - 7.5 - 0.25
     - 7.25, against 8.08 in release 2.0
   * - core to clk_half, core to clk_ring
     - one core period less the capture's uncertainty, less the divided tree's lag
     - 7.0 and 6.5
   * - clk_half or clk_ring to core
     - one core period less 0.25
     - 7.25
   * - history SRAM read
     - 7.25 less the macro's clock-to-output (6.38 to 6.60 ns, derated about 6.75 ns), the capture register's setup (about 0.32 ns) and the clock difference between macro and capture register
     - about 0.2 with equal clocks
   * - record SRAM read
     - 7.25 less the 256x32 macro's clock-to-output (5.13 ns) and setup
     - about 1.6
   * - AXI4-Lite in, out
     - 15.0 - 8.3, less 0.5 and the insertion to the boundary register (up to 3.0)
     - 3.2 each way
   * - valve controller in, out
     - 15.0 - 7.5 and 15.0 - 6.7, less 0.5 and up to 3.0
     - 4.0 and 4.8
   * - ring ports in, out (top)
     - 30.0 - 16.7 and 30.0 - 15.0, less 1.0 and the insertion
     - 12.3 and 14.0, less insertion
   * - phase outputs against clk_core
     - 7.5 - 0.25 - 3.5
     - 3.75 from the clk_core edge to the pin, insertion included
   * - ``rst_n`` at the top
     - input delay of half a period and a bound of one period
     - 3.75 from the pin to the synchronizer and the scan-mode muxes

The history read cannot take a register: its data is registered at the macro's pins, and a register on the address, which the bank arbitration drives, would delay every slot write by one core cycle against the 5 clk_ring cycle latency limit. The 2.1 partition therefore clocks the 64 capture registers one buffer later than the macros' tree (``flow/ring_conc_133.tcl``), since the lane stage after them has more than 1.5 ns to spare.

The phase outputs keep the outside's 3.5 ns capture figure, so that the outside captures each toggle at the clk_core edge after its divided clock's edge at every corner. With 3.75 ns from the edge to the pin, a phase register clocked at 2.5 ns has 1.25 ns for its clock-to-output and route, so each register must stand at its pin and take an early tap (``doc/spec.rst``, release 2.1).

Partition budgets of release 2.1
--------------------------------

The partition's clk_core budgets follow release 1.2's rule at the new period. The top's and the partition's needs stay as derived above in nanoseconds (top 1.4 ns in and 1.75 ns out, partition 0.85 ns in and 1.1 ns out), and the rest of the period is shared equally. The top's needs were measured again on the 2.0 top (R18 layout, the layout flow's extraction, slow corner, mean partition sink M at 3.01 ns):

.. list-table::
   :header-rows: 1

   * - Ports
     - Top's need on the 2.0 layout (ns after M)
     - Derivation at 7.5 ns
     - Budget (ns)
   * - ``tb_*``, ``cmd_valid``, ``cmd_data`` in
     - 2.97 (``tb_time`` into ``u_ring3``), 2.11 (``tb_t0``), 1.93 (``cmd_data``)
     - 1.4 + (7.5 - 0.25 - 1.4 - 0.85) / 2
     - 3.9
   * - ``rst_n``, ``res_ready`` in
     - 0.57 and 0.67
     - the top's share, 1.4
     - 1.4
   * - ``res_valid``, ``res_data``, ``stat_*`` out
     - within 1.75
     - 1.75 + (7.5 - 0.25 - 1.1 - 1.75) / 2
     - 3.95
   * - ``cmd_ready`` out
     - 5.42 to 6.07 on the 2.0 top, 4.94 to 5.56 on the 2.1 top, 4.89 to 5.61 on the 2.2 top
     - 7.5 - 0.25 - 1.1 - 0.55
     - 5.6

The top drives ``rst_n`` and ``res_ready`` from registers beside each partition (``reset_ctrl``'s partition resets and the record buffer's result queue), so these two inputs take the top's share alone and leave the rest of the period to the partition, whose paths from them are long: ``rst_n`` fans out to the recovery check of every partition register through a buffer tree of about 16 cells, and ``res_ready`` passes through the result queue's logic and a hold buffer before ``queue_owed``. At 3.9 ns ``res_ready`` missed by 0.056 ns on the first 2.1 partition. ``cmd_ready`` keeps a budget of its own for the top's queue logic, and the partition's launch keeps its 1.1 ns need and 0.55 ns more. On the 2.1 top, synthesized at 7.5 ns, the worst path from a partition's ``cmd_ready`` pin takes 4.62 ns to ``u_cmd_dist.cmd_dropped[30]``, so the top needs ``cmd_ready`` 5.56 ns before the next edge at M, with M at 3.01 ns (the partition pins at 1.78 ns and the partition's mean sink 1.23 ns behind them, the layout flow's extraction). The 2.1 partition brings ``cmd_ready`` to its pin 0.9 to 1.1 ns after M. The ring budgets, ``scan_out`` (half the clk_ring period, 15.0 ns) and the scan inputs (half the core period, 3.75 ns) are derived as in release 2.0.

Release 2.2 keeps these budgets. Its partition's clk_core sinks lie about 0.05 ns later than release 2.1's in the flat design (``u_ring1``'s mean 3.119 ns against 3.065 ns in the project's clock report), and the top's path from ``u_ring1``'s ``cmd_ready`` pin to ``u_cmd_dist.cmd_dropped[31]`` leaves the same time at the pin, so that partition's need grows to 5.607 ns with M taken from the clock report, where release 2.1's reads 5.563 ns the same way. The 5.6 ns budget is 0.007 ns short of it on the 2.2 top (``doc/spec.rst``, release 2.2).

Release 2.3 keeps these budgets too. Its ``cmd_dist`` restarts the drop count without reading ``cmd_ready``, and the first entry of each command queue takes its clock one buffer later, so the worst path from a partition's ``cmd_ready`` pin now ends at a queue entry or its gate's enable. Timed in the flat design at the slow corner with M taken as the mean of the partition's clk_core sinks in the project's clock report, the 2.3 top needs ``cmd_ready`` 4.82 to 5.05 ns before the next edge at M (``u_ring1`` to ``u_ring3``), 0.55 ns inside the 5.6 ns budget. The same session reads 5.653 ns for ``u_ring1`` on the 2.2 top (R23).
