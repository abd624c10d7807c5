Run r04: first clock tree and global route
==========================================

The clock tree and global routing stages (``make cts``, ``make grt``,
``flow/cts.tcl`` and ``flow/grt.tcl``) were run once on the placed database of
run r02 in ``build/flow`` (RTL of 79c247b, flow of ff62fe7), to see where the
next stage stands. They were not run on run r03's placement. Timing is at the
slow corner with 5% OCV, hold at the fast corner, 8 threads.

Clock tree
----------

Clusters of 8 (the kit's fanout limit), 50 um diameter, buffers 100 um apart,
sg13g2_buf_2, buf_4 and buf_8 with a buf_8 root, and a double width and spacing
rule on the 311 nets above the leaves. The core_clk pins of the six SRAMs are
taken off the tree before it is built; each then gets one sg13g2_buf_4 beside
its pins, fed from the tree net whose arrival gives the lead, and a second pass
re-taps any lead that drifted in legalization.

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
   * - core_clk insertion, mean at slow / fast (ns)
     - 2.915 / 1.335
   * - core_clk spread of register arrivals, slow / fast (ns)
     - 0.527 / 0.355
   * - apb_clk insertion, mean at slow / fast (ns)
     - 0.703 / 0.306
   * - SRAM clock lead at slow, against the mean of their registers (ns)
     - 1.057 to 1.227 (window 1.00 to 1.30)
   * - setup WNS / TNS after repair (ns)
     - -0.009 / -0.013
   * - hold WNS at fast / slow after repair (ns)
     - +0.001 / +0.127
   * - hold buffers
     - 207, 1,502 um2, 0.10% of 1.538 mm2 of cells
   * - cells, banned cells
     - 86,471, 0

The core_clk insertion and spread miss the plan's own targets (2 ns and
200 ps); the channel clock gates and the balancing put the registers late.
``u_measure/u_ram/u_macro/B_CLK``, driven by the wrapper's inverter, is at
0.61 ns of slew against its 0.60 ns limit.

Two tool problems were worked round in the scripts: reading the SDC in the
session that built the tree crashed OpenSTA in ``set_driving_cell``, so the
stage runs as two sessions; and ``insert_buffer`` stopped with EST-0104, so the
SRAM clock buffers are created in the database directly.

Global route
------------

Signals and clock on Metal2 to Metal5, adjustments 0.65 on Metal2, 0.5 on
Metal3 and 0.15 above. Overflow 0; usage Metal2 56.7%, Metal3 51.0%, Metal4
20.1%, Metal5 20.4%; 6.66 m of wire. Setup WNS -0.976 ns, TNS -78.2 ns, worst
path from ``g_ch[0].u_ch/_15881_`` into the C/A generator with about 8 ns of
logic; hold +0.035 ns at fast. SRAM read setup +0.871 ns, SRAM input hold
+0.129 ns at fast.

Detailed routing was not started, since setup at global route is far from met.
Next: cut the core_clk insertion and spread, repair timing at global route or
shorten the C/A generator path, and protect the SRAM inputs against antenna
faults before detailed routing.
