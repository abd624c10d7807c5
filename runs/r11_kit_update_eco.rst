Run r11: kit update ECO on run r10
==================================

Run r11 takes the kit's late update on run r10's frozen database by the
scripted ECO stage (``make kit-eco``, ``eco/`` of 3f0bab3, 8 threads). The
update raises the capacitance per unit length by 10% on Metal1 to Metal5 in
sign-off's extraction rules and in the placement-stage RC, and bans every
delay cell and the largest buffer and inverter. Its sign-off configuration is
``signoff/malvern_dvc_eco.toml`` of 41a6e55.

Timed on sign-off's extraction with the updated rules, the frozen database
already met every limit. The margins that the frozen flow keeps for the update
(0.15 ns of setup in its ECO, slew and capacitance repaired 15% below the
limits, drivers sized up at half of their limit) absorbed it, so the ECO made
no timing edit. It buffered the two nets that came within 5% of a limit: the
measurement SRAM's read data ``meas_rd_data[13]`` (an SRAM output at 56.5 fF
against 64 before the update) and ``u_deskew_b/history[20]`` (an SRAM data
input at 0.531 ns of slew against 0.595). It routed those and the clock trunk
again (13 nets), with no route or antenna violation, and gave back the fillers
and decap cells that the two buffers did not need (10 spacers removed). The
stage took 685 s, with sign-off's extraction of the start before it.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10, original rules
     - r10, updated rules
     - r11, updated rules
   * - setup, func, slow (ns)
     - +0.643
     - +0.091
     - +0.091
   * - hold, slow / typ / fast (ns)
     - +0.129 / +0.086 / +0.052
     - +0.106 / +0.070 / +0.046
     - +0.107 / +0.071 / +0.046
   * - slew misses
     - 0
     - 0
     - 0
   * - capacitance misses
     - 0
     - 0
     - 0
   * - worst slew at slow (ns, limit 0.595)
     - 0.531
     - not recorded
     - 0.548
   * - IR drop VDD / VSS
     - 0.173% / 0.227%
     - not run
     - 0.175% / 0.232%
   * - power (mW)
     - 106.4
     - not run
     - 107.4

The figures for the updated rules before the ECO come from the ECO's own
timing on sign-off's SPEF (``build/eco/kit_eco.json``), and the others from
sign-off.

.. list-table:: Changed instances against r10's 102,080 (fillers, decap and fill aside)
   :header-rows: 1

   * - Kind
     - Count
   * - added
     - 2 (``kit_eco_buffer_0``, ``kit_eco_buffer_1``, ``sg13g2_buf_8``)
   * - removed
     - 0
   * - resized
     - 0
   * - moved
     - 0
   * - share
     - 0.002% (at most 5%)

``make check-kit-eco`` passed: 0 banned cells against the update's list, the
share above, the goal's divisor equal to the start's count, and 0 of 28,012
``VDD`` and 28,893 ``VSS`` grid shapes changed. ``make test-check-kit-eco``
failed each of its four bad copies on its own item (a delay cell, 5.89% of the
cells moved one site, a shortened strap, a divisor of 1,020,801).

A trial on r10's first build, which had missed 0.65 ns of setup on the updated
rules, first stopped after three sizing rounds with one resized cell that no
longer fitted in place. The rounds now go up to six and keep the last round's
misfits at their old size. That trial converged in four rounds (3 cells added,
9 resized). The ECO no longer runs ``repair_design``, for the reason given in
run record r10.

Sign-off
--------

As for r10, a run of every check but DRC wrote the record (``--record
--only``, 1,346 s, 6 jobs), and the full ``signoff run --release`` followed::

    PASS  electrical   19 of 19 items passed, 225 s
    PASS  slack        39 of 39 items passed, 232 s
    PASS  frozen       5 of 5 items passed, 503 s
    PASS  routing      6 of 6 items passed, 771 s
    PASS  ir           2 of 2 items passed, 1120 s
    PASS  lvs          12 of 12 items passed, 1192 s
    PASS  goals        6 of 6 items passed, 0 s

The release run (1,790 s, 7 jobs) passed every check::

    PASS  electrical   19 of 19 items passed, 405 s
    PASS  slack        39 of 39 items passed, 430 s
    PASS  frozen       5 of 5 items passed, 602 s
    PASS  ir           2 of 2 items passed, 1327 s
    PASS  lvs          12 of 12 items passed, 1530 s
    PASS  drc          3 of 3 items passed, 1571 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS malvern_dvc_eco: 31 passed; not applicable: rebuilt, levels, faults

The ECO database's views passed both own checks (every Liberty figure within
0.9 ps of flat timing at each corner on sign-off's extraction with the updated
rules, 115 LEF pins equal), and its routed netlist shifted all 8 chains with
``apb_clk`` 0, 6 and 15 ns late (``make scan-sim-eco``). Not run: the kit's
extra DRC rule sets, which a release leaves out, and a plain full run of this
configuration.

.. image:: r11_eco_final.png
