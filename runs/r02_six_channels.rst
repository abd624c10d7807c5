Run r02: 6 channels, registered dump bus, through placement
===========================================================

This run is the trial netlist of record. It was made by ``bash .ci/run`` in a
clean clone of commit ff62fe7, with an empty home folder and 8 threads; a
second placement in the working tree gave the same figures to the last digit.
The RTL has ``NUM_CHANNELS`` = 6 and the dump bus registered at the channel end
(run r01 gives the reasons), and synthesis maps adders to a parallel-prefix
structure.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r01 (8 channels)
     - r02 (6 channels)
   * - cells after synthesis (without ABC buffers)
     - 93,604 (86,102)
     - 80,493 (72,746)
   * - cell area after synthesis (without buffers)
     - 1.508 (1.445) mm2
     - 1.255 (1.193) mm2
   * - flops
     - 15,729
     - 12,914
   * - core outline
     - 4188.5 x 1047.1 um
     - 3955.7 x 986.6 um, 4.009:1
   * - starting utilization (floorplan, before scan)
     - 52.0%
     - 52.0%
   * - setup WNS / TNS, slow corner, 5% OCV (ns)
     - -1.545 / -192.4
     - -0.148 / -0.376
   * - hold WNS at fast, ideal clocks (ns)
     - -0.270
     - -0.276
   * - placed cells, cell area
     - 99,417, 1.783 mm2
     - 82,264, 1.454 mm2
   * - utilization placed
     - 59.5%
     - 58.5%
   * - banned cells
     - 0
     - 0
   * - placement time (8 threads)
     - 880 s
     - 608 s

Worst setup slack of each class at placement (ns): core register to register
-0.148, SRAM reads +0.603, SRAM inputs +8.127, inputs +3.594, outputs +9.803,
core to APB +7.333, APB to core +8.580, APB registers +16.121, reset releases
+9.483. The worst path, from ``u_loop/_12866_`` to ``u_loop/_12610_``, is a
carry chain inside the loop processor: 36 sg13g2_nand2_2 stages from about
4.8 ns to 8.2 ns, arriving at 9.294 ns against 9.145 ns required. It starts
at ``cycle_count[3]``, the slot-cycle counter whose decode selects the operands
of the shared loop filter adder, and ends at ``code_write_data[28]``, the code
context's write data (*G*'). The chain looks like a ripple carry that the
parallel-prefix map did not reach; this was not traced further. It is within
the 5% bar (-0.49 ns) for this stage. Run r03 takes the decode out of this
path. The hold
misses are all at the ``A_DIN`` pins of the deskew SRAMs, which the SRAM clock
lead is to cover once the clock tree is built.

Checks
------

``make ci`` in the clean clone passed: the bench (12 runs), coverage and
mutants through ``signoff run --only lock,design,bench,coverage,mutants``
(``lock`` was N/A there, since the clone had no locked folder beside it),
``check_sdc`` in both modes, ``check_floorplan`` on the floorplan and placed
databases (and its rejection of ``tests/cases/floorplan_bad.def``), and
``signoff run --early`` on the placed database (exceptions, constrained and
sdc passed; 25,816 scan pins are undriven until the chains are stitched).

Not run
-------

Clock tree, routing, extraction, hold repair, power, IR drop, DRC, LVS and the
full ``signoff run``. Overflow, DRC count and hold-buffer area have no figure
yet.
