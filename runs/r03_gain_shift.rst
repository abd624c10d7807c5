Run r03: loop filter shift chosen a cycle ahead
===============================================

Run r02's worst path started at the loop processor's slot-cycle counter. The
counter's decode picked the loop gain field, which set a 32-bit barrel shift of
the loop error, and the shifted term went through the shared filter adder into
the code context's write data, all in one cycle. The gain shift is now a
register loaded with the field of the next slot cycle (commit 8ba8766,
``rtl/dvc_loop.v``), so the shifter starts from a register. The
update arithmetic and its cycles are unchanged, and the 12 bench runs pass.

The run used ``BUILD_DIR=build/flow-r03 THREADS=8 make place`` in the working
tree with that RTL, while another 8-thread job shared the machine. ``bash
.ci/run`` in a clean clone of 18f55c3 (the record's commit, same RTL and flow)
gave the same figures and passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r03
   * - cells after synthesis (without ABC buffers)
     - 80,493 (72,746)
     - 80,348 (72,630)
   * - core outline, starting utilization
     - 3955.7 x 986.6 um, 52.0%
     - 3955.7 x 986.6 um, 52.0%
   * - setup WNS / TNS, slow corner, 5% OCV (ns)
     - -0.148 / -0.376
     - -0.025 / -0.025
   * - hold WNS at fast, ideal clocks (ns)
     - -0.276
     - -0.275
   * - placed cells, cell area
     - 82,264, 1.454 mm2
     - 81,975, 1.452 mm2
   * - utilization placed
     - 58.5%
     - 58.4%
   * - banned cells
     - 0
     - 0

Slack of the other classes moved by at most 0.05 ns, except core to APB
(+7.333 to +6.284 ns), which stays far from its bound. The one failing
endpoint now is ``carrier_write_data[14]``, from ``cycle_count[1]``: the same
kind of path through the operand selection of the filter adder. A registered
one-hot slot cycle would remove that decode too; it is left for the runs after
the clock tree, where the slack moves anyway.

``r03_placed.png`` (``make picture``) shows the placed design: channels in
blue shades in their columns, the loop processor red under the context macros,
the measurement writer purple, the APB block dark grey beside the measurement
buffer, deskew logic green under its macro, macros grey.
