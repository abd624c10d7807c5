Run r01: first synthesis and placement, 8 channels
==================================================

The first full RTL was synthesized and placed with ``NUM_CHANNELS`` = 8, the
plan's value, to count cells and find the long paths. The RTL was the working
state just before commit 83a47b0 (the same units, with the parameter at 8 and
the dump bus combinational between the loop processor's select registers and
its capture registers). The flow scripts were those committed later in
ff62fe7, with the delay script of ABC and no parallel-prefix adder map.

Cell count
----------

Synthesis gave 93,604 cells (86,102 without ABC's buffers) and 1.508 mm2 of
cell area, where the plan expected 32,000 cells and 0.82 mm2. Each channel took
about 8,500 cells and 142,000 um2, nearly three times the plan's 3,000 cells.
The storage the specification asks for explains it: about 1,690 flops a channel
(accumulators and dump registers 576, snapshot 122, status words and NCO
shadows 288, seeds 133, phase step multipliers 132), and the kit has no enable
flop or full adder, so each loaded register costs a multiplexer.

``NUM_CHANNELS`` was therefore set to 6, the lowest value of the accepted range
and the one nearest 32,000 cells. No function was cut.

Timing
------

Placement with 5% OCV at the slow corner and ideal clocks:

.. list-table::
   :header-rows: 1

   * - Figure
     - r01
   * - setup WNS / TNS (ns)
     - -1.545 / -192.4
   * - hold WNS at fast (ns)
     - -0.270
   * - placed cells, cell area
     - 99,417, 1.783 mm2
   * - utilization placed
     - 59.5%
   * - banned cells
     - 0

The worst path ran from the loop processor's bus select register through the
word decode and multiplexer of a channel, the OR across the band and the
scaling in front of the loop processor's capture register::

  u_loop/_12326_/CLK (sg13g2_sdfrbpq_1)                      0.000
  g_ch[3].u_ch/_09314_/Y (sg13g2_inv_1)      slew 1.266      1.998
  g_ch[3].u_ch/_09592_/Y (sg13g2_nand3_1)    slew 1.577      3.773
  ...
  u_loop/_08643_/Y (sg13g2_o21ai_1)                          8.703
  endpoint u_loop/u_multiplier_1 operand register

A second placement of the same netlist reported -2.103 ns from another
``u_loop`` register; its path was not read in detail.

Fix
---

The plan asks for the band buses to be registered at both ends. Each channel
now registers its bus word on the free-running clock, and the loop processor
selects one cycle earlier, with the prompt of the next slot's channel selected
before its flags are known (commit 79c247b). The observable slot cycles and the
combining latency are unchanged. Run r02 gives the result.
