Run r22: C8 compact on the repaired RTL, from a clean checkout
==============================================================

Run r22 lays out C8 compact (revision B at eight channels) on the RTL of
136fded, which carries the three repairs of the deskew switch, the latched
PRN and the damped code loop. It ran in a fresh clone with an empty build
folder and an empty HOME (``env -i``) on a new machine, so every stage was
built from committed files: ``make VARIANT=c8_compact THREADS=8 gds`` at
136fded, then the first part of ``make signoff VARIANT=c8_compact`` at
5a7aca3, whose commits after 136fded change no stage input. That part held
the flow steps, the record and release runs and the own checks
(``runs/r22_steps.tsv``); the views, their checks and ``test-sram-lead`` were
left for a later invocation so that the release run could follow the record
run. The layout picture is ``runs/r22_c8_compact_final.png``.

Flow
----

The stages ran at C8's thread counts (8 up to global route, 12 for the
routing stages). Revision B's netlist has 113,416 cells (104,157 without the
logic mapper's buffers), 1,013 more than C8's before the repairs.

.. list-table::
   :header-rows: 1

   * - Figure
     - r21
     - r22
   * - placement: utilization, setup after the columns stage
     - (run record r21)
     - 70.10%, +0.618 ns
   * - clock tree: buffers, hold buffers, setup and hold after repair
     - (run record r21)
     - 4,397 buffers, 2,765 hold buffers (1.16%), +0.364 ns, +0.100 ns
   * - global route: overflow, setup after repair
     - 0, +0.217 ns
     - 0, +0.229 ns
   * - decap: cells, capacitance, holes
     - 60,604, 1.859 nF, 2,018
     - 61,837, 1.898 nF, 2,062
   * - detailed route: violations, antenna violations, diodes, time
     - 0, 0, 30, 4,264 s
     - 0, 0, 33, 2,566 s (1 antenna round)
   * - first ECO round: setup before and after, buffers, resized
     - -1.467, +0.209 ns; 270, 137
     - +0.359, +0.359 ns; 93 and 9 hold buffers, 54; 0 violations
   * - second ECO round: setup before and after, buffers, resized
     - +0.253, +0.253 ns; 13
     - +0.418, +0.418 ns; 3 and 2 hold buffers, 4; 0 violations
   * - SRAM lead stage: stages added, leads (ns)
     - 6; 1.058 to 1.143
     - 0; 1.072 to 1.270
   * - finish: fill cells, fill shapes, antenna violations
     - 118,327, 145,901, 0
     - 121,748, 152,256, 0

The first ECO round found setup met on sign-off's extraction of the detailed
route (+0.359 ns), where r21's had -1.467 ns at 7 endpoints. The lead stage
found all six macros inside the window and added nothing.

In the graph the lead stage ran again in each of the steps ``flow-lead``,
``flow-finish``, ``flow-gds`` and ``flow-picture`` (about 165 s each, the same
result): the stage had copied ``eco2.odb`` unchanged, and the copy kept that
file's time, older than its input record. 5f3f9c8 gives the copy the time of
the copy.

Record run
----------

The record run (step ``signoff-compact-record``, 4,405 s, peak 37,813 MiB of
its 38 GB budget) ended SIGNOFF FAIL: 24 passed, failed ``ir``,
``parasitics`` and ``goals``, open ``size`` (listed).

.. code-block:: text

   ERROR ir      drop/VSS: power.sources: ['TopMetal1', 2003.3, 900.0] lies on no wire of VSS
                 drop/VDD: power.sources: ['TopMetal1', 2010.14, 950.0] lies on no wire of VDD
   FAIL  goals   die_area_um2/max: 4.0616e+06 (at most 4.0517e+06)
   FAIL  parasitics  1 of 125904 loaded nets have no or partial parasitics (unrouted or open?): u_loop/net31084
                 (the same at slow, typ and fast)
   OPEN  size    104,063 cells, buffers and ties aside (at most 48000)
   PASS  slack 39 of 39 (setup +0.425 ns, hold +0.051 ns), clocks 16 of 16, electrical 19 of 19
   PASS  routing 6 of 6, lvs 12 of 12, drc 3 of 3 (main deck and extra rule sets), antenna
   PASS  bench 16 of 16, gatesim 24 of 24, coverage, mutants, equiv, rtl, crossings, power (138.0 mW)

The die and grid failures have one cause. The compact's floorplan sized its
core from the netlist's area at 61.5% starting utilization, and the repaired
netlist is larger, so the core grew from r21's 4004.16 x 1001.70 um to
4014.7 x 1001.7 um. The configuration's goal holds the outline fixed at the
first full pass, and the chip's assumed TopMetal2 feed points
(``signoff/malvern_dvc_c8_compact.sources.toml``, made from r21's grid) no
longer lie on the moved straps. 406b5c4 freezes r21's core in the flow
(``CORE_SIZE_UM``), and run r23 starts from the floorplan with it.

The partial net is a placement repair buffer's net in the loop processor
(``place31084`` and 8 loads). In the extraction the branch to one
``sg13g2_mux2_1`` select pin is cut off from the driver, while LVS and the
routing check find the net connected. The first ECO round's own extraction
check had reported the same net on ``drt.odb``, so it comes from detailed
routing. Its wire has not been read for the cause, and no reroute was tried.
The 17 figures that the run wrote to ``runs/signoff.csv`` were not
committed, so that file keeps run r21's; the release run did not start,
since it follows a passing record run.

Own checks
----------

.. code-block:: text

   check-targets FAIL, 1 item: clock_skew core_clk/g_ch[3] 0.259 ns (1.929 to 2.187), at most 0.250 ns
   core_clk 2.214 ns latest, 0.332 ns spread (5,816 free registers); channels 0.186 to 0.259 ns
   branch against free mean 0.002 to 0.138 ns; launch to capture 0.186 to 0.343 ns
   apb_clk 0.766 ns, 0.032 ns; SRAM clock lead 1.072 to 1.270 ns; hold buffers 1.32%
   check-spares pass: 131 groups, 1.022%; test-check-spares pass
   check-floorplan pass with channel_bands open (listed), test-check-floorplan pass
   test-check-targets pass, test-reset-tree pass, test-check-place-density pass, check-sdc pass
   sim4 pass, test-sim4 pass, test-strobe-pairs pass

Against r21 the routed tree is 0.458 ns earlier at its latest free register
(2.214 against 2.672 ns) and its free spread 0.165 ns smaller, on a new
placement of a slightly larger netlist. No clock setting changed between the
runs, so the difference lies in the placement, and it shows how much the
five items missed in r21 depend on it. One channel's spread misses by 9 ps.

Placement
---------

``check_floorplan`` on the placement (the script of daa8f81, which reports
listed misses open):

.. code-block:: text

   PASS channel_columns          8 guides, order kept, 0 astray
        u_ch_2                   bands under 40% (south edge of band, um: share) 0:34%
        u_ch_6                   bands under 40% (south edge of band, um: share) 0:23% 100:12% 200:23%
   FAIL channel_bands            2 short, least 12% (u_ch_6 at 100 um)

Two channels miss the column rule, where r21 had five. No attempt at it was
made in this run, and the row in ``signoff/pending`` carries the figure.

Clock trim trial
----------------

The clock trim stage (a8dd1af) was run on copies of this run's ``drt.odb`` and
``eco2.odb``, outside make and at 4 threads, before it became a stage. On
``eco2.odb`` it kept 2 of 10 edits, a split of ``g_ch[3]``'s late leaf net and
one in ``g_ch[6]``, with 0 routing and antenna violations, in 35.7 min and
8.95 GB. ``check_targets`` on its result:

.. code-block:: text

   item                      eco2 copy   after the trim
   clock_skew g_ch[3]        0.259 FAIL  0.223
   g_ch[3] latest            2.187       2.152
   g_ch[6] latest / skew     2.323/0.232 2.289/0.235
   other items               pass        unchanged, pass
   setup / hold (worst)      0.968/0.049 0.986/0.049

On stricter made-up targets (insertion 2.15 ns, spread 0.28 ns) it stopped,
as it must, on four items that its trunk edits made worse; it predicts trunk
edits with the tree's wire factor, which is the cause.

Run r23
-------

Run r23 is ``make VARIANT=c8_compact THREADS=8 gds`` in another clean clone
at 406b5c4, started at about 12:03 UTC. When the session landed it had placed
and stitched the design in run r21's core (4004.2 x 1001.7 um, starting
utilization 61.66%), and ``check_floorplan`` on that placement found four
channels short of their columns (least 0%, ``u_ch_7`` at 600 um). The
session's end stops it, and its stages stay in its build folder.

Not done
--------

The graph's first part (``runs/r22_steps.tsv``) did 34 of its 37 steps. The
record run and ``check-targets`` failed as above. The release run, ``droop``
and ``test-droop`` did not start, since they follow a passing record run, and
the views, their checks and ``test-sram-lead`` were not in this part. ``sim4``,
``test-sim4``, ``test-strobe-pairs``, the spare, floorplan, density, reset-tree
and SDC checks with their bad inputs, and the scan shift of the stitched and
the routed netlist (8 chains of 2,119 to 2,120 bits, ``apb_clk`` 0, 6 and 15 ns
after ``core_clk``) passed.
