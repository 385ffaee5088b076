======================================================
R05: flat clocks, crossings and the project's own checks
======================================================

The project's own checks were run on the final layouts of both levels at commit ``2847fc4`` (``make project-checks``, 7 minutes on three threads). The clock report reads both levels' final netlists and parasitics flat, each partition's through its instance, one session for each mode and corner.

Flat clock tree, slow corner
============================

.. list-table::
   :header-rows: 1

   * - Clock
     - Level
     - Sinks
     - Earliest (ns)
     - Latest (ns)
     - Spread (ns)
     - Insertion limit (ns)
   * - clk_core
     - partitions
     - 14,756
     - 2.842
     - 3.010
     - 0.168
     - 5.1
   * - clk_ring
     - partitions
     - 3,764
     - 2.923
     - 2.997
     - 0.074
     - 5.1
   * - clk_core
     - top
     - 3,880
     - 2.661
     - 2.875
     - 0.213
     - 3.0
   * - clk_half
     - top
     - 512
     - 2.680
     - 2.728
     - 0.047
     - 3.0

Arrivals are late arrivals with the 5% derate and the clock port's driver, so they read about 0.1 to 0.2 ns later than sign-off's clock latency. The worst register-pair skew over 255,105 clk_core pairs is 0.204 ns, and over the 30,378 pairs between clk_core and a divided clock 0.197 ns (``u_reset_ctrl.part_rst_reg[3]`` to ``u_ring3/u_cmd.sent_count[11]``), against 0.6 ns.

Crossing report, summary
========================

.. code-block:: text

   clocks                level    pairs  skew slow  setup slow  hold slow  skew fast  setup fast  hold fast
   clk_core to clk_half  vbc_hub   2792     -0.176       2.622      0.450     -0.075       3.222      0.150
   clk_core to clk_ring  u_ring3   3925      0.197       1.939      0.309      0.094       2.646      0.077
   clk_half to clk_core  vbc_hub  10717      0.193       1.210      0.739      0.083       5.219      0.255
   clk_ring to clk_core  u_ring2    292     -0.106       1.762      0.427     -0.048       5.509      0.137

Flat timing across the hierarchy: setup +0.462 ns and hold +0.212 ns at slow, setup +2.639 ns and hold +0.066 ns at fast, in func; shift mode no worse.

Other checks
============

.. code-block:: text

   FLOORPLAN CHECK PASS: ring_conc
   FLOORPLAN CHECK PASS: vbc_hub
   SCAN SHIFT PASS: 4 chains
   SCAN SHIFT PASS: 20 chains
   RESET KNOWN PASS: every control output known for 200 cycles after a 4-cycle reset
   clock_slew: PASS, vbc_hub func slow, every clock tree pin within its limit
   tm2_spacing: PASS, 0 wide-line spacing violations (space under 5.0 um over more than 50.0 um)
   CLOCK ALIGNMENT PASS: 78 root cycles, clk_half on every second and clk_ring on every fourth root edge from the first running edge, in the root edge's time step
   Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 8

Running the scan and floorplan checks on the final layouts for the first time found two faults in the checks, not in the design: repair had turned scan-enable buffers into inverter pairs, which the floorplan check took for a broken tree, and hold-delay cells and antenna diodes stood between the top's scan ports and the partitions. Both checks now follow them (commit ``2847fc4``).

Not checked here: the flat sessions read the flow's single nominal extraction at both corners, where sign-off extracts with maximum and minimum RC, so sign-off's own slack figures (R03, R04) are the ones signed off. The SDC sets no clock-path slew limit, so clock slew is held to the Liberty limits.
