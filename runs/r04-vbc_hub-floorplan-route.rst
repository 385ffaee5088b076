==================================================
R04: the top's floorplan, clock tree and routing
==================================================

The top was replanned after R02 left it congested, then given its own clock tree and routed on the partition's final views. Commits ``2130b6b`` (floorplan and clock tree) and ``6208cf9`` (routing).

.. image:: images/vbc_hub_final.png
   :width: 600

Floorplan
=========

The congestion report of R02 showed the record SRAMs as the cause. Each facing pair opened 372 pins, 216 of them tied test and mask pins, into one 30.24 um channel, while the logic those pins serve lay west of the stack, so every wire ran along the channel on Metal3 and Metal5 with about 140 tracks for 372 nets. The four SRAMs now stand in one stack against the east edge above the keep-out, each turned so that its long pin edge faces west into the column. Soft placement blockages keep the top's cells out of the channels between partitions, each ring port is placed facing the partition pin it feeds, and the column's width follows from the top's cell area at 45% utilization (571.9 um). The register file's status read still missed by 1.254 ns across 2.2 mm of partition edges, and was split into two clk_core stages in the RTL (commit ``a6eab70``).

.. list-table::
   :header-rows: 1

   * - Top, placed, slow corner
     - R02 (``43acf2e``)
     - After (``2130b6b``)
   * - global-routing overflow
     - 13,576 tracks, 2.8% of the die over 100%, worst 220%
     - none, worst cell 98%
   * - wire length
     - 3.07 m
     - 2.42 m
   * - clk_core WNS
     - -2.559 ns (41 endpoints)
     - -1.254 ns (3 endpoints), +0.433 ns after ``a6eab70``
   * - clk_ring WNS
     - -1.721 ns
     - +2.838 ns

Clock tree
==========

The stock tree put the top's registers at 5.5 ns of insertion, matching the partitions' internal delay. The top's own tree (``flow/cts_vbc_hub.tcl``) drives the eight partition clock pins from one buffer per clock gate through a tap between each pair of partitions, and builds the top's registers in four groups with their own insertion targets, the partition-facing registers latest. Two later faults were found by sign-off: trunk nets named like their buffers lost their parasitics, and extraction put the bulk of the top's sinks at 2.29 ns, under the 2.4 ns floor. Both were fixed in the tree stage.

.. list-table::
   :header-rows: 1

   * - Insertion from the ``clk_core`` pin, slow corner, extracted (ns)
     - Plan
     - Built
   * - partition clock pins, clk_core / clk_ring
     - 1.6
     - 1.484 to 1.487 / 1.438 to 1.443
   * - top clk_core registers
     - 2.4 to 3.0
     - 2.494 to 2.567
   * - top registers facing the partitions
     - late
     - 2.625 to 2.689
   * - top clk_half registers
     - 2.4 to 3.0
     - 2.523 to 2.565

Routing
=======

Sign-off's first timing run on the routed top failed one electrical item:

.. code-block:: text

   fail port_buffers: 3 ports meet logic with no buffer or pad between: axi_araddr[3], vc_cmd_data[62], vc_cmd_data[63]

Timing-driven placement had put a buffer of its own behind these inputs, the flow took it for a port buffer, and repair after the tree removed it. Such ports now get a held port buffer. Because the partition's abstract carries no antenna values, an antenna diode stands beside each partition input and each gate that a partition drives (1,615 in all), and the strict antenna deck found no marker in the final GDS. Raising the routing hold margin from 0.15 to 0.2 ns added 3,639 hold buffers and was reverted.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slow / fast (ns)
     - Hold slow / fast (ns)
     - Overflow
     - Router DRC
     - Cell area (um2)
   * - place, ideal clocks
     - +0.433
     -
     - none
     -
     -
   * - clock tree
     - +0.222 / +2.561
     - +0.230 / +0.101
     -
     -
     - 471,321
   * - global route
     - +0.575 / +2.855
     - +0.357 / +0.150
     - none
     -
     - 482,828
   * - route, extracted
     - +0.462 / +2.919
     - +0.212 / +0.066
     -
     - 0
     - 482,828
   * - sign-off
     - +0.707 / +2.963
     - +0.307 / +0.065
     -
     - 0
     - 482,828

Not checked: metal density. TopMetal2 covers 16% of the top, under the kit's 25% minimum, and the kit's density rules run only on request, so fill is left to the chip.
