Run r10: rebuild from an empty build folder, ECO without repair_design
=====================================================================

This machine's build cache was empty, so the whole flow ran again from
synthesis on 12 threads (routing stages pinned to 12). Three changes to the
ECO rounds went in along the way, each found by the run itself.

First build (flow of 4284490 and 92a87ee)
-----------------------------------------

The ECO rounds now size up every driver whose load reaches half of its
capacitance limit on sign-off's SPEF, since run r09's last pin (an
``sg13g2_buf_1`` at 314.4 fF) had sat below the 10% buffer margin before the
last round. The first try of the first round stopped in legalization::

    [INFO DPL-0034] Detailed placement failed on the following 19 instances:
    [ERROR DPL-0036] Detailed placement failed.

All 19 were registers sized from ``sg13g2_sdfrbpq_1`` to ``sg13g2_sdfrbpq_2``
among locked neighbours, so registers now take the buffer instead (92a87ee).
The first round then sized 179 drivers and buffered 137 nets, and both
rounds routed clean. The full sign-off run of that database was stopped after
its timing checks, which showed the cause of r09's miss at a larger scale::

    OPEN  electrical   11 of 19 items passed, 321 s
            fail slew/func/slow_1p08V_125C: 6 pins over; worst place27218/A 2.822 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 2 pins over; worst fanout31539/X 448.8 fF (at most 300)
            note: antenna diodes count as capacitance, and not as fanout
    FAIL  slack        38 of 39 items passed, 325 s
            fail setup/func/slow_1p08V_125C: -0.064615 ns (at least 0), u_loop/_14083_/Q to g_ch[1].u_ch/_17802_/D

``fanout31539`` is an ``sg13g2_buf_1`` that the second round's
``repair_design`` added. Its net runs about 2 mm along the south edge, from
x = 1372 to 3334 um, with 0.44 pF of wire and an antenna diode among its five
loads. ``repair_design`` counts antenna diodes as fanout, which sign-off does
not, so each round's antenna repair gave it fanout violations to mend (9 in
the first round and 10 in the second), and it built their buffer trees on
wire-load estimates (EST-0027). Nothing extracted those new nets before
sign-off. In r09, ``fanout31536`` came about the same way.

Second build (flow of ab9faa2)
------------------------------

The ECO rounds no longer run ``repair_design``. The selections on sign-off's
SPEF (a buffer for every net within 10% of a slew or capacitance limit, a
larger size for every driver loaded to half of its limit) now run with
``scan_en``'s case analysis off, so that they also cover the scan enable
tree, which ``repair_design`` covered before. The rounds ran again from
``drt.odb``.

The first round found the same 54 nets within 10% of a limit as before and
263 drivers loaded to half of their limit. It buffered 137 nets, sized up 183
drivers and rerouted 1,154 nets with 0 route violations after two antenna
rounds (1,488 s). The second round, on sign-off's extraction of that result,
found 1 net and 27 drivers (17 buffers, 11 sizes, 67 nets, 1,206 s). The flow's
own extraction gave setup +0.639 ns and hold +0.051 ns after it.

.. list-table:: Stage wall times, 12 threads (routing pinned to 12)
   :header-rows: 1

   * - Stage
     - Wall time (s)
   * - synthesis, floorplan, scan replacement, power grid
     - 47, 4, 2, 3
   * - placement
     - 363
   * - scan stitching and port buffers
     - 43
   * - clock tree
     - 346
   * - global route
     - 182
   * - antenna protection
     - 100
   * - decap and detailed route
     - 1,635
   * - first ECO round (second build)
     - 1,488
   * - second ECO round (second build)
     - 1,206
   * - fillers, metal fill, GDS
     - 135, about 20

Each ECO round is preceded by sign-off's own extraction of its input (about
two minutes), so the flow takes about 95 minutes from an empty folder. These
times are longer than r09's (drt 1,157 s) because trial runs shared the
machine. The stages ran by make one after another from an empty build folder,
not as ``make signoff``, which was not run from a clean clone.

Sign-off of the second build
----------------------------

To have a release verdict within the session, the record was written by a run
of every check but DRC (``--record --only``, 1,169 s, 7 jobs), and the full
``signoff run --release`` followed it. The record run::

    PASS  parasitics   3 of 3 items passed, 285 s
    FAIL  electrical   19 of 20 items passed, 286 s
            fail pending/*: nothing fails under the pending row malvern_dvc:electrical: remove the row
    PASS  slack        39 of 39 items passed, 292 s
    PASS  routing      6 of 6 items passed, 671 s
    PASS  ir           2 of 2 items passed, 1056 s
    PASS  lvs          12 of 12 items passed, 1107 s

The one failure is the pending row itself, which was then removed. Every
slew, capacitance and fanout item passes at every corner in both modes.

The full ``signoff run --release`` (1,602 s, 7 jobs) then passed every
check::

    PASS  electrical   19 of 19 items passed, 331 s
    PASS  slack        39 of 39 items passed, 335 s
    PASS  ir           2 of 2 items passed, 1157 s
    PASS  lvs          12 of 12 items passed, 1185 s
    PASS  drc          3 of 3 items passed, 1299 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS malvern_dvc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release runs the kit's main deck only. The kit's extra rule sets, which
passed on r09, are run by the plain full run. That run (5 jobs, started
after the release) passed them too, with DRC taking 5,133 s, and gave
``SIGNOFF PASS malvern_dvc: 30 passed``.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - r09
     - r10
   * - setup, func, slow (ns)
     - +0.286
     - +0.643
   * - hold, slow / typ / fast (ns)
     - +0.115 / +0.083 / +0.051
     - +0.129 / +0.086 / +0.052
   * - pins over capacitance at slow
     - 1 (``fanout31536/X``, 314.4 fF)
     - 0 (worst an SRAM output, 56.5 fF against 64)
   * - worst slew at slow
     - 0.470 ns (SRAM pin, limit 0.595)
     - 0.531 ns (``u_deskew_b`` ``A_DIN[20]``, limit 0.595)
   * - IR drop VDD / VSS
     - 0.173% / 0.227%
     - 0.173% / 0.227%
   * - power (workload, typ)
     - 106.3 mW
     - 106.4 mW
   * - cells (buffers and ties aside)
     - 82,412
     - 82,412

Setup is 0.36 ns better than in r09 because the second round no longer adds
weak fanout trees on long nets.

Own checks on r10
-----------------

``make check-targets`` passed all 27 targets: ``core_clk`` 2.246 ns latest
with 0.381 ns spread among the free registers and 0.166 to 0.215 ns in the
channels, ``apb_clk`` 0.691 ns and 0.012 ns, SRAM clock leads 1.078 to
1.191 ns, 1,381 hold buffers (0.60% of cell area). ``make
test-check-targets`` failed all eight planted items, now including
``clock_insertion core_clk`` (3.554 ns) and ``clock_skew core_clk``
(1.688 ns) from 16 weak buffers ahead of one register leaf. ``make
scan-sim-routed`` shifted all 8 chains of 1,653 flops through the routed
netlist of the second build (its first run here had kept the first build's
netlist, and was run again) with ``apb_clk`` 0, 6 and 15 ns late. The frozen views passed both
checks: every Liberty figure within 0.8 ps of flat timing at each corner, and
115 LEF pins equal to the database's.
