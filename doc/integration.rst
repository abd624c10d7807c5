Malvern-DVC integration notes
=============================

``malvern_dvc`` is a flat hard block on IHP SG13G2 that sits as a strip
between the front end to the north and the navigation processor to the south.
It takes ``core_clk`` (102.3 MHz) and the samples on its north edge, and
``apb_clk`` (50 MHz), APB, the resets and scan on its south edge. It routes
its signals on Metal1 to Metal5 and carries its supplies as TopMetal1 straps,
so the chip reaches it from TopMetal2. This note gives the chip integrator
what is needed to place, feed, clock and test it.

Unless a figure names another source, it comes from run r10, whose routed
database is ``build/flow/final.odb``. Run r10 built the frozen RTL (8046650)
from an empty build folder, and its database is that of its second build,
with the flow of ab9faa2. Against run r09 only the ECO rounds changed: they
size up every driver loaded to half its capacitance limit (a register gets a
buffer beside it instead), and they no longer run ``repair_design``.
Sign-off figures of run r10 come from the release run of ``signoff run`` on
that database, which gives SIGNOFF PASS, and agree with its record run. Run r11
is the kit update ECO on run r10's database, into ``build/eco/final.odb``,
signed off with its own configuration (``signoff/malvern_dvc_eco.toml``).
That configuration holds the ECO to run r10's logic, placement, pins and
outline, and lets it add buffers and change sizes only.

Outline and pins
----------------

The outline has been frozen since RTL freeze, and runs r06 to r10 share the
floorplan. The core sits 4.80 um inside the die on the short edges and
3.78 um (one row) on the long ones. Every signal pin is a Metal2 shape on a
long edge, at least four Metal2 tracks (1.92 um) from its neighbour. The
north pins lie in the 60 um gap between the ``u_ctx_carrier`` and
``u_ctx_power`` macros, right above the input registers, and the south pins
lie in one window east of the measurement buffer. The short edges carry no
pin. The tables below are generated from the routed database by
``make integration-pins`` (the script ``scripts/integration/pin_table.tcl``).
Positions are the centres of the pin shapes in block coordinates, with the
origin at the lower left corner of the die.

.. include:: integration_pins.rst

Routing over the block
----------------------

Signals and clocks use Metal1 to Metal5. The router works on Metal2 to
Metal5, and Metal1 carries the cells' pins and the row rails. The sign-off
limits name Metal5 as the top signal layer and TopMetal1 as the top supply
layer, and the sign-off routing check of run r10 passes (6 of 6 items: no
net above Metal5 or TopMetal1, no open, short or rule marker). The macros' own
obstructions reach Metal4, and Metal5 stripes 2 um wide every 20 um run over
every macro to join its supply to the straps.

TopMetal1 belongs to the block. It carries the supply straps, one every
50 um, and metal fill between them, so the chip must not route on TopMetal1
over the block. TopMetal2 carries no wire and no fill of the block (see the
table of supply wires and fill above) and is left to the chip's supply
straps, long signals and fill. Run r07 still filled TopMetal2; from run r08
on, the finishing stage leaves it out of the kit's fill rules.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal (1.08 V
at the slow corner). Their pins are the TopMetal1 straps in the supply table
above, 3 um wide and running the core's height. There are 40 ``VDD`` straps
every 100 um from x = 74.8 um and 41 ``VSS`` straps every 100 um from
x = 24.8 um, so the rails alternate every 50 um. A short ``VDD`` piece at x = 2032.94 um in the north pin gap is a pin too. The
straps join the Metal1 rails of every row, and over the SRAMs the Metal5
stripes that cross the macros' Metal4 supply pins.

The chip feeds the block from its own TopMetal2 straps, which run east to
west across ours with a via at every crossing. Their positions are not
given yet, so the block was analysed with one strap a rail every 100 um:
``VDD`` at y = 50 um plus multiples of 100 um and ``VSS`` at multiples of
100 um, measured from the block's lower edge. That gives 401 ``VDD`` and 410
``VSS`` feed points (written by ``make ir-sources``). If the chip's straps
end up elsewhere or wider apart, the sign-off IR check must be run again with
the real crossings.

The sign-off ``ir`` check of run r10 passes with these feed points. It
takes the power of the functional workload at the typical corner, 106.4 mW
for the whole block (sign-off ``power``, run r10).

.. list-table:: Static IR drop, run r10 sign-off
   :header-rows: 1

   * - Rail
     - Worst drop (mV)
     - Worst drop (% of 1.2 V)
     - Average drop (mV)
     - Limit
   * - ``VDD``
     - 2.08
     - 0.17
     - 0.31
     - 3%
   * - ``VSS``
     - 2.72
     - 0.23
     - 0.30
     - 3%

Before detailed routing the flow places ``sg13g2_decap_8`` cells in every
second free gap. The routed database of run r10 holds 46,888 of them, 1.665 nF
at the typical corner (35.5 fF each, from the kit's transistor models). The
block takes 0.867 nC from the supply in a core cycle at run r10's 106.4 mW,
much of it soon after each ``core_clk`` edge. Drawn from the block's own decap
and quiet nets alone, that charge would drop the rails by about 265 mV (the
specification's power grid section gives the estimate and its assumptions),
so the chip's grid, decap and package must supply most of it within the
cycle. Only static drop was analysed. The chip's dynamic analysis needs the
block's current through the cycle, which the hand-off does not include.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - ``func``
     - ``shift``
     - Setup / hold uncertainty
   * - ``core_clk``
     - north edge
     - 9.775 ns (102.3 MHz)
     - 40 ns, in phase with ``apb_clk``
     - 0.3 / 0.05 ns
   * - ``apb_clk``
     - south edge
     - 20 ns (50 MHz), asynchronous to ``core_clk``
     - 40 ns, in phase with ``core_clk``
     - 0.6 / 0.05 ns

In ``func`` the two clocks are unrelated, and every crossing inside the block
is a synchronizer or data held under one, so the chip may draw them from any
sources. In ``shift`` the tester drives both pins from one 25 MHz source.
Each clock pin drives the inputs of two ``sg13g2_buf_8`` at the roots of the
block's own tree and nothing else.

.. list-table:: Load on the clock pins, run r10 (fF)
   :header-rows: 1

   * - Pin
     - Slow
     - Typical
     - Fast
   * - ``core_clk``
     - 112.0 (wire 95.6)
     - 102.8 (wire 85.4)
     - 93.9 (wire 75.1)
   * - ``apb_clk``
     - 61.7 (wire 45.3)
     - 57.8 (wire 40.4)
     - 54.4 (wire 35.6)

The block's trees are balanced from its pins, and the chip's tree should take
each clock pin as a sink whose insertion delay is the mean arrival at the
block's registers. The port budgets below count from that mean arrival too.
The loads above and the arrivals below were measured by
``make integration-clocks`` (``scripts/integration/clock_insertion.tcl``) on
run r10's routed database with sign-off's extraction of each corner
(``make integration-parasitics``), one corner per OpenROAD session.
They are nominal: the 5% OCV derate of the constraints is taken off, and the
chip applies its own.

.. list-table:: Clock arrival at the block's registers, run r10 (ns)
   :header-rows: 1

   * - Clock, corner
     - Registers
     - Earliest
     - Mean
     - Latest
   * - ``core_clk``, slow
     - 13,116
     - 1.720
     - 2.062
     - 2.353
   * - ``core_clk``, typical
     - 13,116
     - 1.082
     - 1.281
     - 1.453
   * - ``core_clk``, fast
     - 13,116
     - 0.708
     - 0.834
     - 0.941
   * - ``apb_clk``, slow
     - 108
     - 0.697
     - 0.702
     - 0.710
   * - ``apb_clk``, typical
     - 108
     - 0.434
     - 0.438
     - 0.444
   * - ``apb_clk``, fast
     - 108
     - 0.282
     - 0.286
     - 0.290

The one falling-edge register, the scan retiming flop, sees the falling edge
of ``core_clk`` 2.207, 1.369 and 0.899 ns late at slow, typical and fast.

The ``core_clk`` SRAM clock pins are tapped earlier from the tree, because
the macros' input hold is longer than a register's clock-to-output, and the
measurement buffer's read port is clocked on the falling edge of ``apb_clk``
through an inverter. None of this is visible at the pins. The BIST clock
pins of the macros are tied off and see no clock.

.. list-table:: Clock arrival at the SRAM clock pins, run r10 (ns)
   :header-rows: 1

   * - Macro, pins
     - Clock edge
     - Slow
     - Typical
     - Fast
   * - ``u_deskew_a``, A_CLK and B_CLK
     - ``core_clk`` rising
     - 1.038 to 1.039
     - 0.681 to 0.682
     - 0.470 to 0.471
   * - ``u_deskew_b``, A_CLK and B_CLK
     - ``core_clk`` rising
     - 1.065
     - 0.666
     - 0.440
   * - ``u_loop/u_ctx_carrier``, A_CLK
     - ``core_clk`` rising
     - 1.009
     - 0.628
     - 0.410
   * - ``u_loop/u_ctx_code``, A_CLK
     - ``core_clk`` rising
     - 0.978
     - 0.610
     - 0.399
   * - ``u_loop/u_ctx_power``, A_CLK
     - ``core_clk`` rising
     - 0.984
     - 0.612
     - 0.399
   * - ``u_measure``, A_CLK
     - ``core_clk`` rising
     - 1.086
     - 0.665
     - 0.427
   * - ``u_measure``, B_CLK
     - ``apb_clk`` falling
     - 0.630
     - 0.395
     - 0.261

Port timing
-----------

Every input and output is timed against the clock of its interface, with the
outside share of the period given as an input or output delay counted from
the mean register arrival above. The constraints assume an ``sg13g2_buf_4``
driving every input and 20 fF on every port. Every port but the two clocks
has a buffer beside its pin. The samples and the strobe go straight to input
registers next to the north pins, and every APB output and ``irq`` comes
from a flop. The sign-off slack check of run r10 passes in both modes at all
three corners (39 of 39 items), port paths included. Its tightest output
paths are ``scan_out[0]`` for setup (3.419 ns of slack in ``func`` at slow)
and ``irq`` for hold (0.184 ns at fast).

.. list-table:: Port budgets from the constraints (ns)
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, ``func``
     - Outside, ``shift``
   * - ``smp_a[3:0]``, ``smp_b[3:0]``
     - ``core_clk``
     - input 0.0 to 3.9
     - input 0.0 to 3.9
   * - ``epoch_strobe``
     - ``core_clk``
     - input 0.0 to 5.4
     - input 0.0 to 5.4
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
       ``apb_pwdata[31:0]``
     - ``apb_clk``
     - input 0.0 to 10.0
     - input 0.0 to 10.0
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``, ``irq``
     - ``apb_clk``
     - output 0.0 to 9.0
     - output 0.0 to 9.0
   * - ``scan_in[7:0]``
     - ``core_clk``
     - input 0.0 to 3.9
     - input 0.0 to 16.0
   * - ``scan_out[7:0]`` but ``scan_out[4]``
     - ``core_clk``
     - output 0.0 to 3.9
     - output 0.0 to 16.0
   * - ``scan_out[4]``
     - ``apb_clk``
     - output 0.0 to 3.9
     - output 0.0 to 16.0
   * - ``core_rst_n``, ``apb_rst_n``
     - own domain
     - asynchronous, at most 9.775 inside
     - asynchronous, at most 40.0 inside

For example, an input delay of 0.0 to 3.9 ns on ``smp_a`` means that the
chip's launch and wiring may take up to 3.9 ns after the block's mean
``core_clk`` arrival, and that the pin may change right at that arrival
without breaking hold. An output delay of 0.0 to 9.0 ns on ``apb_prdata``
leaves the chip 9.0 ns before the next ``apb_clk`` edge behind the pin, and
asks no hold of it beyond the edge itself. The reset pins are bounded only
inside the block, from pin to every reset synchronizer, and have no hold
check. ``scan_en`` and ``test_mode`` are static in both modes and carry no
budget.

The budgets count from the mean arrival, so they hold only while the port
registers see their clock near that mean. The sign-off ``clocks`` check
measures how far each port register lies from it, and in run r10 every one
is inside the limit at every corner. The ``core_clk`` register furthest from
the mean is the first flop of chain 7 (behind ``scan_in[7]``), which sees
the clock 0.257 ns early at slow.

.. list-table:: Port registers' distance from the mean clock arrival, run r10 sign-off (ns)
   :header-rows: 1

   * - Clock
     - Port registers
     - Slow
     - Typical
     - Fast
     - Limit, ``func`` / ``shift``
   * - ``core_clk``
     - 24
     - 0.257
     - 0.147
     - 0.087
     - 0.5 / 1.2
   * - ``apb_clk``
     - 97
     - 0.008
     - 0.006
     - 0.005
     - 0.6 / 1.2

Resets
------

``core_rst_n`` and ``apb_rst_n`` are active low and reset their own domain.
Each is asserted asynchronously and released through a two-stage
synchronizer on its own clock, so the clock must run for the release to take
effect, and a pulse of any width is seen. The specification defines each
reset alone, so the block needs no order between them. While the core is in reset the APB side answers every access but
``ID`` and ``GSTATUS`` with ``apb_pslverr``, and ``GSTATUS`` bit 0 shows the
core-in-reset flag, which clears at the fourth ``apb_clk`` edge after the
core's own reset ends. This order at power-up is therefore suggested:

#. Hold both resets low while both clocks start.
#. Release ``apb_rst_n`` and ``core_rst_n``, in either order.
#. Software polls ``GSTATUS`` until bit 0 is 0, then programs the core
   registers. The loop processor clears its contexts for 256 ``core_clk``
   cycles after the core reset and then starts its slots on its own.

Either reset may also be pulsed alone later. The specification's section
"Resets" lists what each keeps. With ``test_mode`` at 1 the synchronizers are
bypassed, so the tester drives every register's reset from the pins.

Scan
----

The flow replaces every flop with a scan flop and stitches them into 8 chains
of equal length, without lockup latches. The SRAMs are not on the chains. In
run r10 every chain holds 1,653 flops. Chains 0 to 3 and 5 to 7 hold
``core_clk`` registers only. Chain 4 holds 1,545 ``core_clk`` registers
followed by the 108 ``apb_clk`` registers, so ``scan_out[4]`` is launched by
``apb_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - In shift
     - In functional mode
   * - ``scan_en``
     - 1: every scan flop takes its scan input, and every channel's clock
       gate is open
     - 0
   * - ``test_mode``
     - 1: the reset synchronizers are bypassed
     - 0
   * - ``scan_in[7:0]``
     - chain inputs, one a chain
     - not selected
   * - ``scan_out[7:0]``
     - chain outputs
     - follow the chain's last flop, a functional register

Shift runs at 25 MHz with both clock pins driven from one source. In the chip
the two clocks may come from different trees, and ``apb_clk`` may then
arrive later than ``core_clk``. The step from the last ``core_clk`` register
of chain 4 to its first ``apb_clk`` register therefore passes through one
retiming flop (``scan_retime``) clocked on the falling edge of ``core_clk``.
It holds the bit from half a period after launch to the next falling edge, so
``apb_clk`` may arrive up to about half a shift period (20 ns) late, less a
clock-to-output and a setup time, without adding a shift cycle. The chain
therefore still takes 1,653 shift cycles. In run r10 the retiming flop sits
between ``u_deskew_b/_1125_`` and ``u_apb/_881_``, 631 um apart. The shift
simulation (``scripts/scan_sim``, as ``make scan-sim-routed`` runs it) on the
netlist of run r10's routed database, with its clock trees, hold buffers and
ECO cells, shifted every chain with ``apb_clk`` 0, 6 and 15 ns late, and so
did the netlist of run r11. The shift budgets of 16 ns at each end are 40% of the shift
period, for the tester channel and the chip's pad path.

SRAM pins tied off
------------------

The SRAM wrappers in the RTL tie every macro pin that the design does not
use, so none of them reaches a port. In particular the macros' built-in self-test is not
reachable from the chip.

.. list-table::
   :header-rows: 1

   * - Pins
     - Tied to
     - Macros
   * - ``A_BIST_*``, ``B_BIST_*`` (clock, enables, address, data, masks)
     - 0
     - all six
   * - ``A_DLY``, ``B_DLY``
     - 1
     - all six
   * - ``A_BM``, ``B_BM`` (bit masks)
     - all ones
     - all six
   * - ``A_REN`` of the write port, ``B_WEN`` and ``B_DIN`` of the read port
     - 0
     - the three two-port macros
   * - ``A_DOUT`` of the write port
     - unconnected
     - the three two-port macros

The single-port context macros have only the A pins.

Kit update ECO database
-----------------------

Run r11 took the kit's late update on run r10's database. On the updated
extraction rules run r10 already met setup (+0.091 ns at slow) and hold
(+0.046 ns at fast) and had no slew or capacitance miss, so the ECO added
two ``sg13g2_buf_8`` beside drivers near a limit, resized nothing, and routed
13 nets again, 9 of them on the clock trunk. It took out 10 filler and decap
cells for the new buffers, which leaves 46,885 ``sg13g2_decap_8``
(``build/eco/kit_eco.log``). The pin table generated from
``build/eco/final.odb`` equals the one above in every pin, outline box and
supply shape, and differs only in the fill counts. The shift simulation of
its netlist is given under Scan. Its release run of
``signoff/malvern_dvc_eco.toml`` gives SIGNOFF PASS on the updated rules,
with setup +0.091 ns at slow, hold +0.046 ns at fast, the IR drop at 0.175%
on ``VDD`` and 0.232% on ``VSS``, and 107.4 mW. The ECO left the clock tree's
cells in place, so the clock arrivals above are given for run r10 only.

Views
-----

The hand-off views of a routed database are built by ``make views``, each
database into a folder of its own. The views in ``build/views/frozen`` were
built from run r10's ``final.odb`` and ``final.gds``, and their own checks
(``make check-views``) pass: every Liberty figure lies within 0.8 ps of flat
timing at slow, typical and fast (limit 10 ps), and the LEF's 115 pins equal
the database's. The views in ``build/views/eco`` were built from run
r11's database, whose SPEF comes from the ECO's sign-off configuration with
the updated rules, and pass the same checks: within 0.9 ps at every corner,
and 115 LEF pins equal.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
   * - GDS
     - ``malvern_dvc.gds``
     - the flow's stream-out, copied
   * - Verilog netlist, without and with supply pins
     - ``malvern_dvc.v``, ``malvern_dvc_pg.v``
     - ``write_verilog``, ``write_verilog -include_pwr_gnd``
   * - LEF abstract with pins, obstructions and the TopMetal1 supply pins
     - ``malvern_dvc.lef``
     - ``write_abstract_lef``
   * - Liberty timing models at slow, typical and fast
     - ``malvern_dvc_<corner>.lib``
     - ``write_timing_model``, one corner and its SPEF per session
   * - SPEF at slow, typical and fast
     - ``malvern_dvc_<corner>.spef``
     - sign-off's own extraction
   * - SDC for the chip, standing alone, per mode
     - ``malvern_dvc_func.sdc``, ``malvern_dvc_shift.sdc``
     - ``write_sdc`` from the block's constraints

The SDC files give the clocks and port budgets as numbers and source no file
of the sign-off installation.

Eight-channel derivative (C8)
-----------------------------

C8 is release 1.0's RTL at 8 channels (``DVC_NUM_CHANNELS`` = 8), built on
the kit as its update left it by ``make VARIANT=c8`` into
``build/c8/flow`` and signed off with ``signoff/malvern_dvc_c8.toml``. It has
release 1.0's ports, clocks, modes, port budgets, resets, scan interface and
SRAM tie-offs, so the sections above hold for it except where this section
gives its own figures. Unless a figure names another source, it comes from
run r15 (``runs/r15_c8_closure.rst``): run r14's routed database with the
SRAM clock lead stage after its ECO rounds, and the record run of
``signoff run`` on it.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 4367.04 x 1096.20 um (4,787,149 um2) and the core 4357.44 x
1088.64 um, again 4.80 um inside the die on the short edges and 3.78 um on
the long ones. The pins keep their edges, order, layer and shape: the 10
north pins lie between x = 2175.36 and 2211.84 um in the gap between the
``u_ctx_carrier`` and ``u_ctx_power`` macros, and the 103 south pins between
x = 2526.72 and 2722.56 um. The tables are generated from run r15's routed
database by ``make VARIANT=c8 integration-pins``.

.. include:: integration_pins_c8.rst

Routing over the block is as for release 1.0: signals on Metal1 to Metal5,
supply straps and fill on TopMetal1, nothing on TopMetal2. The sign-off
routing check of run r15's record run passes (6 of 6 items).

Supply
~~~~~~

``VDD`` has 43 TopMetal1 straps every 100 um from x = 74.8 um, ``VSS`` 44
from x = 24.8 um, and a short ``VSS`` piece at x = 2185.70 um in the north
pin gap is a pin too. With the chip's TopMetal2 straps assumed as for release
1.0 (one a rail every 100 um), the block is fed at 473 ``VDD`` and 441
``VSS`` crossings (``signoff/malvern_dvc_c8.sources.toml``). The sign-off
``power`` check of the record run gives 133.9 mW at the typical corner for
the functional workload, and its ``ir`` check passes:

.. list-table:: Static IR drop, run r15 record run
   :header-rows: 1

   * - Rail
     - Worst drop (mV)
     - Worst drop (% of 1.2 V)
     - Average drop (mV)
     - Limit
   * - ``VDD``
     - 4.03
     - 0.34
     - 0.32
     - 3%
   * - ``VSS``
     - 2.28
     - 0.19
     - 0.31
     - 3%

The routed database holds 51,139 ``sg13g2_decap_8``, 1.815 nF at the typical
corner (35.5 fF each). At 133.9 mW the block takes 1.091 nC from the
supply in a core cycle. Drawn from the block's own decap and quiet nets
alone, that charge would drop the rails by about 278 mV (265 mV for release
1.0), by the charge-sharing estimate of the specification's power grid
section on run r15's record run, so the chip's grid, decap and package must
supply most of it within the cycle. Only static drop was analysed.

Clocks
~~~~~~

The clock pins keep their periods, modes and uncertainties. Each still drives
the inputs of two ``sg13g2_buf_8`` and nothing else. The loads and arrivals
below were measured by ``make VARIANT=c8 integration-clocks`` on run r15's
routed database with the record run's extraction of each corner, one corner a
session, nominal (OCV derates off).

.. list-table:: Load on the clock pins, run r15 (fF)
   :header-rows: 1

   * - Pin
     - Slow
     - Typical
     - Fast
   * - ``core_clk``
     - 136.3 (wire 119.9)
     - 124.5 (wire 107.1)
     - 113.0 (wire 94.2)
   * - ``apb_clk``
     - 72.4 (wire 56.0)
     - 67.4 (wire 50.0)
     - 62.8 (wire 44.0)

.. list-table:: Clock arrival at the block's registers, run r15 (ns)
   :header-rows: 1

   * - Clock, corner
     - Registers
     - Earliest
     - Mean
     - Latest
   * - ``core_clk``, slow
     - 16,802
     - 2.072
     - 2.354
     - 2.552
   * - ``core_clk``, typical
     - 16,802
     - 1.281
     - 1.457
     - 1.602
   * - ``core_clk``, fast
     - 16,802
     - 0.835
     - 0.945
     - 1.057
   * - ``apb_clk``, slow
     - 108
     - 0.736
     - 0.752
     - 0.768
   * - ``apb_clk``, typical
     - 108
     - 0.457
     - 0.467
     - 0.479
   * - ``apb_clk``, fast
     - 108
     - 0.296
     - 0.302
     - 0.311

The falling-edge retiming flop of chain 4 sees the falling edge of
``core_clk`` 2.322, 1.444 and 0.951 ns late at slow, typical and fast. The SRAM clock pins
are tapped from earlier points of the tree as in release 1.0;
``u_deskew_a``'s pins have two more ``sg13g2_buf_2`` stages from the SRAM
clock lead stage (specification, C8 clock tree).

.. list-table:: Clock arrival at the SRAM clock pins, run r15 (ns)
   :header-rows: 1

   * - Macro, pins
     - Clock edge
     - Slow
     - Typical
     - Fast
   * - ``u_deskew_a``, A_CLK and B_CLK
     - ``core_clk`` rising
     - 1.219 to 1.220
     - 0.775
     - 0.524
   * - ``u_deskew_b``, A_CLK and B_CLK
     - ``core_clk`` rising
     - 1.225
     - 0.752
     - 0.487
   * - ``u_loop/u_ctx_carrier``, A_CLK
     - ``core_clk`` rising
     - 1.245
     - 0.770
     - 0.501
   * - ``u_loop/u_ctx_code``, A_CLK
     - ``core_clk`` rising
     - 1.231
     - 0.754
     - 0.487
   * - ``u_loop/u_ctx_power``, A_CLK
     - ``core_clk`` rising
     - 1.173
     - 0.723
     - 0.467
   * - ``u_measure``, A_CLK
     - ``core_clk`` rising
     - 1.203
     - 0.744
     - 0.484
   * - ``u_measure``, B_CLK
     - ``apb_clk`` falling
     - 0.655
     - 0.409
     - 0.267

The port budgets count from the mean arrivals above, as for release 1.0. In
the record run's ``clocks`` check the ``core_clk`` port register furthest
from the mean sees the clock 0.084 ns early at slow (``u_loop/_13239_``), and
the ``apb_clk`` one 0.017 ns late (limits 0.5 and 0.6 ns in ``func``). Its
``slack`` check passes in both modes at all three corners (39 of 39 items);
the tightest output paths are ``scan_out[0]`` for setup (3.342 ns in
``func`` at slow) and ``irq`` for hold (0.206 ns at fast).

Spare cells
~~~~~~~~~~~

C8 carries 134 groups of ten spare cells (1,340 cells, 1.055% of the
standard-cell instances), at least 10 in every channel column and 21 in the
hub; no register lies more than 201.9 um from a group (``make VARIANT=c8
check-spares`` on run r15's database). Each group holds two
``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, two ``sg13g2_inv_2``, one
``sg13g2_mux2_1``, one ``sg13g2_a21o_1``, one ``sg13g2_buf_4`` and one
``sg13g2_sdfrbpq_1``, with one ``sg13g2_tielo`` on every input and one
``sg13g2_tiehi`` on the flop's reset. Names start with ``spare_gNNN_``, the tie
nets are ``spare_gNNN_lo`` and ``spare_gNNN_hi``, and the block property
``spare_groups`` holds the count. The combinational spares are
``dont_touch``, which a metal-only fix must clear before connecting one
(ODB-0369). The spares are in no scan chain. The specification's spare cell
section gives the plan and the check.

Views
~~~~~

``make VARIANT=c8 views-set`` builds the same views as for release 1.0 into
``build/views/c8``, from run r15's ``final.odb`` and ``final.gds`` with
sign-off's extraction on the updated rules. Their checks (``make VARIANT=c8
check-views-liberty check-views-lef``) pass: every Liberty figure lies within
0.7 ps of flat timing at slow, typical and fast (limit 10 ps), and the LEF's
115 pins equal the database's.

Revision B of C8 (release 1.2)
------------------------------

Revision B is C8 with two changes that software sees, made in the metal
layers alone on release 1.1's database (specification, section on revision
B of C8). Its outline, pins, pin order, placement, base layers, TopMetal1 and
power grid are release 1.1's, so the integration above holds for it
unchanged, apart from the registers below.

.. list-table::
   :header-rows: 1

   * - Register
     - Release 1.1 (revision A)
     - Release 1.2 (revision B)
   * - ``ID`` (0x000)
     - 0x4456_4301
     - 0x4456_4302
   * - ``IRQ_ENABLE`` (0x008)
     - [0] interrupt enable
     - [0] interrupt enable, [1] mask bank 0, [2] mask bank 1, each reset
       to 0 by ``apb_rst_n`` and read back

``irq`` is high while ``IRQ_ENABLE[0]`` is set and software owns a bank whose
mask bit is clear. Software that never sets the mask bits sees revision A
apart from ``ID``, and tells the two apart by ``ID``. On the chip's masks,
Metal1 to Metal5 and Via1 to Via4 change. The two mask flops are outside the
scan chains, which stay eight chains as released, so the chip's test program
is release 1.1's; the faults that they leave untested are listed in the
specification.

Revision B's hand-off views are made by the same targets as C8's from its own
database (``make VARIANT=c8 views-set VIEWS_RUN=build/c8b/flow
VIEWS_CONFIG=signoff/malvern_dvc_c8b.toml VIEWS_DIR=build/views/c8b``). At
0e37678, the last commit whose graph holds revision B's ECO, ``make signoff
VARIANT=c8`` made and checked them as its steps ``views-c8b`` and
``check-views-c8b``. In run r18 (release 1.2) they passed their checks:
every Liberty figure lies within 0.7 ps of flat timing at slow, typical and
fast (limit 10 ps), and the LEF's 115 pins equal the database's.

Against release 1.1's views made by the same graph (step ``views-c8``), the
LEF's pins and outline are the same and only its obstructions differ, since
the rerouted wires changed them. In the Liberty tables, compared arc by arc
(``scripts/compare_liberty.py``, each corner's pair of views, with and without
``apb_clk`` as the related clock, run for run r18's record and not a make
target), the setup of APB inputs through the new decode and mask logic grows:
by up to 0.949 ns at slow (``apb_pwrite``, to 2.384 ns), and the worst APB
input setup from 3.052 to 3.542 ns at slow (``apb_paddr[11]``), 1.132 to
1.251 ns at fast, against the 10.0 ns that the port budgets leave inside
the block in a 20 ns cycle. The worst APB hold requirement (0.085 ns at
slow, ``apb_pwdata[18]``) and the worst clock-to-output (3.041 ns at slow,
``apb_prdata[24]``) move by less than 2 ps, and no clock-to-output arc moves
by more than 30 ps. The whole block's slack at sign-off is +0.493 ns setup
(func, slow, the measurement SRAM's read into ``apb_prdata[0]``) and
+0.065 ns hold (fast), and its power 133.9 mW on the workload at typical,
as release 1.1's (run r18's record run).

C8 compact (release 1.3)
------------------------

C8 compact is revision B laid out afresh in a smaller strip (specification,
section C8 compact), by ``make VARIANT=c8_compact`` into
``build/c8_compact`` with ``signoff/malvern_dvc_c8_compact.toml``. Its
ports, pin edges and order, clocks, modes, port budgets, resets, scan
interface, SRAM tie-offs and registers are revision B's, so the sections
above hold for it except where this section gives its own figures. Unless a
figure names another source, it comes from run r25 (run record r25): run
r24's layout of the RTL of 18fe40c, which holds the repaired epoch strobe,
``PRN`` write and code loop with its normalizer, through its second ECO
round, then the clock trim stage of 36951a0 and the stages after it, and that
run's record run, which ends SIGNOFF OPEN with every check passed but
``size`` (listed in ``signoff/pending``). Runs r21 and r23 laid out the
earlier RTL in the same core, so the die and pins are r21's. The pin table,
clock loads and arrivals below were made on run r25's routed database by
``make VARIANT=c8_compact integration-pins INTEGRATION_RUN=r25`` and ``make
VARIANT=c8_compact integration-clocks``, the second on the record run's
extraction. The one tie net whose parasitics sign-off's extraction leaves
partial (``signoff/pending``) is let through by the clock script, since it
carries a constant.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 4013.76 x 1009.26 um (4,050,927 um2, 85% of C8's) and the core
4004.16 x 1001.70 um, again 4.80 um inside the die on the short edges and
3.78 um on the long ones. Every pin keeps its edge, order, direction, layer
and shape, and lies 176.64 um west of its place in C8: the 10 north pins
between x = 1998.72 and 2035.20 um in the gap between the ``u_ctx_carrier``
and ``u_ctx_power`` macros (now on the edge at y = 1009.26 um), and the 103
south pins between x = 2350.08 and 2545.92 um. The tables are generated
from run r25's routed database; against runs r23 and r24, only the counts
of fill shapes on Metal2 to Metal5 differ.

.. include:: integration_pins_c8_compact.rst

Routing over the block is as for release 1.0: signals on Metal1 to Metal5,
supply straps and fill on TopMetal1, nothing on TopMetal2. The sign-off
routing check of run r25's record run passes (6 of 6 items: 0 of 135,313
signal nets open, no short, no rule marker).

Supply
~~~~~~

``VDD`` has 40 TopMetal1 straps every 100 um from x = 74.8 um and ``VSS`` 40
from x = 24.8 um, each with a short piece in the north pin gap (x = 2010.14
and 2003.30 um) that is a pin too. With the chip's TopMetal2 straps assumed
as before (one a rail every 100 um), the block is fed at 401 ``VDD`` and 402
``VSS`` crossings (``signoff/malvern_dvc_c8_compact.sources.toml``).
The sign-off ``power`` check of run r25's record run gives 143.3 mW at the
typical corner for the functional workload, and its ``ir`` check passes:

.. list-table:: Static IR drop, run r25 record run
   :header-rows: 1

   * - Rail
     - Worst drop (mV)
     - Worst drop (% of 1.2 V)
     - Limit
   * - ``VDD``
     - 3.14
     - 0.26
     - 3%
   * - ``VSS``
     - 2.69
     - 0.22
     - 3%

The routed database holds 33,798 ``sg13g2_decap_8`` and 16,471
``sg13g2_decap_4``, 1.495 nF at the typical corner (35.5 and 17.9 fF each),
under C8's 1.815 nF: the code loop's normalizer takes gaps that the decap
stage would fill (it places 1.651 nF), and the ECO rounds take out more
around the cells that they place (run records r24 and r25). At 143.3 mW the block
takes 1.167 nC from the supply in a core cycle. Drawn from the block's own
decap and quiet nets alone, that charge would drop the rails by about
299 mV (C8 278 mV), by the same charge-sharing estimate on run r25's record
run (the ``droop`` step, a listed miss in ``signoff/pending``), so the chip's
grid, decap and package must supply most of it within the cycle. Only
static drop was analysed.

Clocks
~~~~~~

The clock pins keep their periods, modes and uncertainties, and each drives
the inputs of two ``sg13g2_buf_8`` and nothing else. The loads and arrivals
below were measured on run r25's routed database with the record run's
extraction of each corner, one corner a session, nominal (OCV derates off).
The ``apb_clk`` pin load is 252.0 fF at slow against C8's 72.4 fF, most of
it the wire from the pin to the two buffers (run r23: 86.2 fF; run r21:
254.1 fF).

.. list-table:: Load on the clock pins, run r25 (fF)
   :header-rows: 1

   * - Pin
     - Slow
     - Typical
     - Fast
   * - ``core_clk``
     - 88.2 (wire 71.8)
     - 81.5 (wire 64.1)
     - 75.2 (wire 56.4)
   * - ``apb_clk``
     - 252.0 (wire 235.6)
     - 227.7 (wire 210.3)
     - 203.9 (wire 185.1)

.. list-table:: Clock arrival at the block's registers, run r25 (ns)
   :header-rows: 1

   * - Clock, corner
     - Registers
     - Earliest
     - Mean
     - Latest
   * - ``core_clk``, slow
     - 17,089
     - 2.225
     - 2.445
     - 2.619
   * - ``core_clk``, typical
     - 17,089
     - 1.371
     - 1.520
     - 1.623
   * - ``core_clk``, fast
     - 17,089
     - 0.880
     - 0.991
     - 1.054
   * - ``apb_clk``, slow
     - 110
     - 0.981
     - 0.993
     - 1.005
   * - ``apb_clk``, typical
     - 110
     - 0.586
     - 0.595
     - 0.602
   * - ``apb_clk``, fast
     - 110
     - 0.367
     - 0.373
     - 0.378

The ``core_clk`` mean lies 0.091 ns later than C8's at slow (run r23:
0.046 ns earlier), and its registers spread over 0.393 ns against C8's
0.480 ns (run r24: 0.509 ns); by ``check-targets``' own extraction every
clock tree target of the specification is met (run record r25). The port budgets count from the mean arrivals above, as for
release 1.0. The falling-edge retiming flop of chain 4 sees the falling
edge of ``core_clk`` 2.527, 1.559 and 1.012 ns late at slow, typical and
fast. ``apb_clk`` reaches 110 registers, the two mask flops of revision B
included; ``core_clk`` reaches 242 more than in run r23, whose RTL had no normalizer.

.. list-table:: Clock arrival at the SRAM clock pins, run r25 (ns)
   :header-rows: 1

   * - Macro, pins
     - Clock edge
     - Slow
     - Typical
     - Fast
   * - ``u_deskew_a``, A_CLK and B_CLK
     - ``core_clk`` rising
     - 1.227
     - 0.765
     - 0.497
   * - ``u_deskew_b``, A_CLK and B_CLK
     - ``core_clk`` rising
     - 1.265
     - 0.768 to 0.769
     - 0.495
   * - ``u_loop/u_ctx_carrier``, A_CLK
     - ``core_clk`` rising
     - 1.314
     - 0.784
     - 0.496
   * - ``u_loop/u_ctx_code``, A_CLK
     - ``core_clk`` rising
     - 1.183
     - 0.731
     - 0.470
   * - ``u_loop/u_ctx_power``, A_CLK
     - ``core_clk`` rising
     - 1.231
     - 0.737
     - 0.460
   * - ``u_measure``, A_CLK
     - ``core_clk`` rising
     - 1.256
     - 0.763
     - 0.481
   * - ``u_measure``, B_CLK
     - ``apb_clk`` falling
     - 0.716
     - 0.443
     - 0.297

Spare cells
~~~~~~~~~~~

C8 compact carries 131 groups of ten spare cells of C8's kinds and names
(1,310 cells, 0.952% of the 137,590 cells of the finished database), at
least 12 groups in every channel column, 26 in the hub and 4 under each
deskew macro; no register lies more than 194.7 um from a group (``make
VARIANT=c8_compact check-spares`` on run r25's database).

Views
~~~~~

``make signoff VARIANT=c8_compact`` builds the same views as for C8 into
``build/views/c8_compact`` (step ``views-c8-compact``), from the routed
``final.odb`` and ``final.gds`` with sign-off's extraction on the updated
rules, one corner a session, and checks them (step
``check-views-c8-compact``). For run r25 every Liberty figure lies within
1.3 ps of flat timing at slow, typical and fast (limit 10 ps), and the LEF's
115 pins equal the database's. The comparison with revision B's views below
was made for run r21.

Against revision B's views (release 1.2, step ``views-c8b`` of run r18), the
LEF keeps its pins and names with the new outline. In the Liberty tables,
compared arc by arc (``scripts/compare_liberty.py``, each corner's pair of
views, with and without ``apb_clk`` as the related clock, run for run r21's
record and not a make target), the ``core_clk`` tree path grows from 2.281 to
2.624 ns at slow (0.975 to 1.069 ns at fast), since the tree is later. The
inputs timed by ``core_clk`` need their data held longer: the worst hold
requirement rises from 1.400 to 1.577 ns at slow (``scan_in[7]``) and from
0.612 to 0.686 ns at fast, and the samples' by up to 0.559 ns at slow
(``smp_a[1]``). The worst clock-to-output moves from 5.475 to 5.489 ns at
slow (``scan_out[0]``), by up to 0.619 ns on one port (``scan_out[2]``). The
APB side is faster: the worst input setup falls from 3.542 ns
(``apb_paddr[11]``) to 2.777 ns (``apb_paddr[2]``) at slow and from 1.251 to
1.051 ns at fast, the worst clock-to-output from 3.041 to 2.619 ns at slow,
and the worst hold requirement moves from 0.085 to 0.070 ns at slow and
0.041 to 0.049 ns at fast. The port budgets inside the block are met at
sign-off (run r21's record run, ``slack`` 39 of 39).

Open items
----------

* The chip's TopMetal2 strap positions are assumed. The IR figures hold only
  for straps at the assumed pitch and offsets, and the check must be run
  again with the real crossings.
* The ``core_clk`` registers' arrivals spread over 0.633 ns at slow across
  all branches on sign-off's extraction, and the latest lies at 2.353 ns,
  against the plan's 200 ps and 2 ns. The specification now sets 2.3 ns and
  a spread of 0.40 ns within a branch, on the flow's own extraction, where
  run r10 gives 2.246 ns and 0.381 ns (``make check-targets``).
* Capture (``scan_en`` 0 with ``test_mode`` 1) has no timing mode of its own.
  The functional mode times the same paths with the reset synchronizers in
  place.
* C8: run r17 rebuilt it by ``make signoff VARIANT=c8`` from a clean
  checkout, with a GDS equal to run r15's on every layer and the same
  sign-off figures (release 1.1.1). The assumed TopMetal2 straps apply to it
  as well, and its own charge-sharing estimate (278 mV, run r15) is in the
  specification's power grid section.
* The kit's extra DRC rule sets have not been run on run r11, since a
  release of this size runs only the main deck. They pass on run r10.
