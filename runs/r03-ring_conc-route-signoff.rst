======================================================
R03: partition from placement to GDS, and its sign-off
======================================================

The partition was taken from placement through its clock trees, routing, fill and GDS, and then signed off whole. Seven flow runs were made between commits ``2130b6b`` and ``6208cf9``. A full flow run from synthesis to views takes about 40 s on eight threads.

.. image:: images/ring_conc_final.png
   :width: 600

Cause and fix
=============

Sign-off could not read the first routed DEF:

.. code-block:: text

   [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
   [ERROR ODB-0421] DEF parser returns an error!

Sign-off reads the layout with the flow platform's technology LEF, whose generated via rules and TopMetal1 pitch differ from the kit's cell-library LEF that the flow had used. The flow now takes both LEFs from the platform.

Fast-corner hold then read +0.0016 ns at sign-off against +0.37 ns in the flow. The input port buffers that the flow inserts carried the port's brackets in their names (``cmd_data[14]_port_buffer3278``), so sign-off could not attach their nets' parasitics and timed each with its pin loads alone (2.8 fF for 177 fF). The buffers are now named in word characters, and the path reads +0.10 ns.

The two partition clock trees were 0.37 ns apart (clk_core 1.31 ns, clk_ring 0.94 ns at the slow corner), which left the crossing pairs near the 0.6 ns limit. The clock-tree stage now delays the earlier tree at its root until the two mean arrivals meet within 50 ps. Repair had also shrunk the 210 output port buffers to ``sg13g2_buf_1`` for the constraints' 20 fF load, and they are now held at ``sg13g2_buf_4`` for the top's long wires.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run 4
     - Run 7 (signed off)
   * - setup slack, func, slow (ns)
     - +0.426
     - +0.355
   * - hold slack, func, fast (ns)
     - +0.0016
     - +0.126
   * - largest spread within a clock (ns)
     - 0.456
     - 0.167
   * - port-register skew (ns)
     - 0.316
     - 0.074
   * - clock latency (ns)
     - 1.310
     - 1.395
   * - cell area (um2)
     - 500,584
     - 500,424

Sign-off
========

``signoff run signoff/ring_conc.toml`` at commit ``2847fc4`` (the layout of run 7, rebuilt from a clean build and found identical):

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  bench        15 of 15 items passed
   PASS  crossings    2 of 2 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   figures: synth_cells=21612 cell_area_um2=5.0042e+05 power_mw=21.141 setup_slack_ns=0.35546 hold_slack_ns=0.1259
   SIGNOFF PASS ring_conc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The first whole run failed only ``structure`` (the unread ``scan_mode`` input and three stale allowed constant outputs) and ``record``. The configuration was corrected and the figures recorded in ``runs/signoff.csv``.

Not checked here: metal density (the kit's density rules run only on request, and the block carries no fill).
