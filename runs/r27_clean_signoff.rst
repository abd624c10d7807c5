Run r27: release 1.0's graph with the kit update ECO, and the clock fixes
========================================================================

Run r27 is ``make signoff-graph`` of release 1.0 (the six-channel RTL with
the four repairs) in run r26's clone, resumed at each commit below with
``env -i``, an empty HOME and ``STEP_MEMORY_GB`` 34, then 46 from eb03235 so
that the kit update ECO and the record run could run side by side (their
budgets are 14 and 32 GB; their peaks in run r13 were 11.4 and 29.4 GB).
Every figure below is this run's.

At 9f77b5a: the kit update ECO back in the graph
-------------------------------------------------

9f77b5a puts the kit update ECO, its record and release runs, its views and
its own checks back into release 1.0's graph, on the database that the graph
builds. The flow stages were up to date from run r26
(``runs/r27_steps_9f77b5a.tsv``).

* The kit update ECO timed the start on sign-off's extraction with the
  updated rules at +0.440 ns of setup (slow) and +0.045 ns of hold (fast),
  with no slew or capacitance miss. It buffered five nets that came within
  5% of a limit (``sg13g2_buf_8``), routed them and the trunks again with no
  violation, and took 2,726 s.
* ``check-targets`` failed the same three items as in run r26; its test,
  ``check-floorplan``, ``test-check-floorplan``, ``check-sdc``, ``scan-sim``,
  ``scan-sim-routed``, the views and both view checks passed.
* The record run failed ``clocks`` on two pins, and ``size`` was open
  (89,362 cells, listed); the other 23 checks that had reported passed::

      FAIL  clocks       14 of 16 items passed, 948 s
              fail slew/func/typ_1p20V_25C: 201.78 ps (at most 150), g_ch[0].u_ch/_17911_/CLK; 2 of 13502 pins over

  It was stopped by hand after 3,794 s in the kit's extra DRC rule sets,
  since the database was to change.

The two pins are the clock pins of two ``g_ch[0]`` registers that the tree
builder hung on ``clknet_7_58__leaf_core_clk_regs``, an upper tree net whose
``sg13g2_buf_8`` lies 700 um away, beside four leaf buffers; its output read
0.110 ns of slew and the far pins 0.202 ns at typical, on sign-off's SPEF as
on the flow's own extraction.

At bd7ae21 and eb03235: two stages after the ECO rounds
--------------------------------------------------------

bd7ae21 adds the clock sink stage (``flow/clock_sinks.tcl``) and C8's SRAM
clock lead stage to release 1.0's flow, after the second ECO round. Both
stages ran first in a scratch folder at the same code on this clone's
``eco2.odb``, with the stages' thread count of 12, and their databases,
input records, logs and metrics were copied into the clone, where make took
them as up to date. The finish, GDS and picture ran in the graph at eb03235
(``runs/r27_steps_eb03235.tsv``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - clock sinks
     - 13,511 register and macro clock pins; 2 over 0.135 ns at typical (0.2018 and 0.2012 ns), both moved to ``clknet_leaf_193_core_clk_regs`` (its driver 64 and 109 um away); 2 nets and 10 trunk nets routed again, 0 violations, 0 antenna violations; worst slew after 0.0932 ns; setup +1.018 ns and hold +0.043 ns on the flow's extraction before and after; 1,234 s
   * - SRAM clock lead
     - ``u_deskew_b`` read 1.303 ns on the routed wires; one ``sg13g2_buf_2`` stage kept (predicted 1.175 ns), 1.176 ns on the new wires; 0 violations; 1,266 s
   * - ``test-clock-sinks``
     - both planted cases stopped with their own messages: no leaf within 0 um, and 13,511 pins over 0.001 ns on the stage's wires
   * - ``check-targets``
     - 2 failed: the starting utilization 53.88% (listed) and ``g_ch[2]``'s branch spread 0.331 ns (1.865 to 2.196 ns) against 0.25; ``u_deskew_b``'s lead 1.176 ns now passes; ``core_clk`` 2.238 ns latest, spread 0.363 ns; ``g_ch[0]`` 0.248 ns
   * - ``check-floorplan``
     - pass, with the starting utilization open; channel bands least 68%

The kit update ECO ran again on the new database: +0.440 ns of setup and
+0.044 ns of hold before it, five ``sg13g2_buf_8`` added, 0 violations, 1,839
s. Its configuration's divisor became the new start's count, 109,970
(582d9d5), and the clone took that commit while the graph ran. The steps of
the same graph that read the configuration then found the ECO's start
record older than it and began the ECO again: ``check-kit-eco`` and
``scan-sim-eco`` failed after 5 and 2 s, both makes writing the start's
sign-off folder at once, and ``test-check-kit-eco`` rebuilt the ECO inside
its own step.

Record run at eb03235
---------------------

The record run started after the picture, beside the kit update ECO. Every
check that reported passed but ``size``, which is open and listed:

::

    OPEN  size         1 of 2 items passed, 30 s
    PASS  clocks       16 of 16 items passed, 1052 s
    PASS  slack        39 of 39 items passed, 469 s
    PASS  lvs          12 of 12 items passed, 2104 s
    PASS  routing      6 of 6 items passed, 2788 s
    PASS  ir           2 of 2 items passed, 2980 s
    PASS  mutants      2 of 2 items passed, 3424 s

with ``design``, ``bench`` (16 of 16), ``placement``, ``structure``,
``antenna``, ``crossings``, ``equiv``, ``grid``, ``parasitics``,
``electrical`` (19 of 19), ``corners``, ``exceptions``, ``constrained``,
``sdc``, ``coverage``, ``power``, ``macros`` and ``gatesim`` (24 of 24)
passing as well. The timing reports of the run give +0.779 ns of setup at
slow and +0.050 ns of hold at fast (func; shift +10.963 and +0.050 ns), and
the IR reports 0.23% and 0.25%. ``drc`` passed (3 of 3, 8,345 s) and
``goals`` 5 of 5, and the run ended::

    SIGNOFF OPEN malvern_dvc (not signed off): 27 passed; open: size; not applicable: lock, frozen, rebuilt, levels, faults, record

The frozen release run had started when the graph was stopped by hand for
the session's landing.

Beside it, the graph ran ``test-clock-sinks`` (303 s), ``test-sram-lead``
(446 s), ``check-targets`` and its test, ``check-floorplan``,
``scan-sim-routed``, both sets of views and their checks, all passing but
``check-targets`` (above). ``check-kit-eco`` and ``scan-sim-eco`` ran again
by hand after their fixes and passed: 5 of 109,970 instances added, none
removed, resized or moved, the divisor equal to the start's count, 0 of
28,012 ``VDD`` and 28,893 ``VSS`` grid shapes changed; all 8 chains of the
ECO's routed netlist shift at the three clock offsets. ``scan-sim-eco``'s
rule had stood in ``kit_eco.mk``, which make reads before ``scan.mk``, so its
target was ``/eco.v``; dc415be puts it back in ``scan.mk``.

What was not run
----------------

* Release 1.0's release run was stopped by hand at its start.
* The kit update ECO's record and release runs did not run.
* ``scan-sim`` and ``check-sdc`` ran at 9f77b5a, not again on the new
  database; their inputs there are the stitched netlist and the constraints,
  which the new stages do not change.
* C8's flow ran in its own clone to the end of detailed routing at b7b3e03
  (0 violations; antenna violations 26, 2, then 0 after three rounds; 7,420
  s) and was stopped by hand at the start of its first ECO round, to free
  memory for the clock sink stage's trial. C8 has no clock sink stage, and
  its record run did not run.
* C8 compact's graph did not run.
* Revision B is rebuilt by no graph (``signoff/pending``).
* Weakness seen on the first database's sign-off SPEF and not judged: the
  clock gates of ``g_ch[1]`` and ``g_ch[2]`` on ``clknet_1_0_1_core_clk``,
  with six antenna diodes on that net, read 0.309 and 0.331 ns of slew at
  typical. Sign-off's clock-pin item does not count clock gates, and the
  clock sink stage does not move them.
