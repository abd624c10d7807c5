Run r24: C8 compact with the code loop's normalizer
===================================================

Run r24 lays out C8 compact (revision B at eight channels) on the RTL of
18fe40c, which adds the code loop's normalizer to the three repairs of run
r23, in run r21's frozen core, in a fresh clone with an empty HOME
(``env -i``). The flow was started at 18fe40c and resumed after each fault
below at the commit that mended it: the spare stage at cacea66 (and
2e1ca0e, whose revision B patch applies again), the placement at 031a5fb,
the decap stage at 0e157f2 and the ECO rounds at 9328678, dd7f547 and da24ea4 (six attempts at the first round failed between 907e210 and da24ea4, below).
A stage reruns only when its inputs' content changes, so each stage's
figures are those of the commit at which it last ran (``runs/r24_steps_flow.tsv``,
the clone's step table, copied after the flow reached its picture; the
final database is drawn in ``runs/r24_c8_compact_final.png``, and
``runs/r24_c8_compact_eco.png`` shows dd7f547's first ECO round).

Netlist
-------

The normalizer adds two prompt squarers (``dvc_loop_multiplier``, 24,794 um2
each), a third radix-4 divider (16,093 um2) and 14,808 um2 of shifters and
limits to the loop logic. Revision B's synthesis grows from 104,157 to
111,245 cells without buffers and from 1.637 to 1.711 mm2, and sign-off's
size check counts 111,147 logic cells (r23: 104,063).

Faults on the way
-----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Seen
     - Cause
     - Mend
   * - spares
     - four spare flops of groups 117, 118, 123 and 124 without a site (DPL-0036)
     - 72.46% of the rows after placement (r23: 70.34%), the existing cells locked
     - cacea66: on that failure the existing cells are legalized with the spares (242 moved)
   * - clock tree
     - setup -2.045 ns before repair, -4.260 ns (TNS -132.9 ns) after the 3,844 hold buffers were legalized, cells moved up to 289 um
     - ``g_ch[5]`` fixed in ``g_ch[6]``'s column while ``g_ch[6]`` and ``g_ch[7]`` were placed again, so the east 600 um held 0.80 of the row area (bins up to 1.00; r23 0.60 to 0.68)
     - 031a5fb: ``g_ch[5]`` is placed again with them; the east 1,000 um then hold 0.59 to 0.68
   * - decap
     - 1.651 nF, under C8's 1.815 nF, and the stage stopped
     - the normalizer's logic takes the gaps of the frozen core, even with a hole every 64 places
     - 0e157f2: a shortfall listed in ``signoff/pending`` (``c8_compact_decap``) lets the stage go on
   * - first ECO round
     - six of its 714 touched cells (loop logic) without a site (DPL-0036)
     - decap in every gap around the loop logic
     - 9328678: the decap beside the touched cells is taken out (3,474 cells) and the cells placed again
   * - second ECO round
     - setup -0.950 ns at ``u_loop/_16337_/D`` on sign-off's extraction of the first round's database, -0.890 ns after the round
     - taken at first to be 9328678's placement, which put ``u_loop/_16337_``, one of the six, 113 um away (the round's own figure read -0.039 ns); the attempt at dd7f547 (next row) shows it was not the cause
     - dd7f547: only the cells around the ones that the placer names are freed (20 um, two rows either side: 75 decap cells out, 34 logic cells moved, 10.1 um at most); the ECO rounds run again
   * - second ECO round, again
     - setup -0.919 ns at the same ``u_loop/_16337_/D`` on sign-off's extraction, while the first round's own extraction read -0.039 ns
     - the first round's legalization used the placer's default search (500 sites, 100 rows): 137 of its resized cells moved more than 20 um, up to 603 um. ``u_loop/_16053_`` moved 171 um and its net grew from 0.004 to 0.047 pF, and the path into ``u_loop/_16337_/D``, at +0.063 ns on sign-off's extraction of ``drt.odb``, read -0.919 ns. The round's own -0.039 ns came from extraction read straight into the timer, which left ``u_loop/_02969_`` (0.10 pF in sign-off's SPEF) with no wire capacitance
     - 907e210: the touched cells move at most 10 um and one row, and the round's own timing reads its extraction through a SPEF file
   * - first ECO round, restarts
     - at 907e210, EST-0104 at the repair's first endpoint; at 8a2619b, an escaped name (``g_ch\[4\].u_ch/...``) not found; at 1a5521a, 617 of 714 cells without a site within 10 um, then 175 and 146 with the logic cells within 20 and 40 um freed; at e785df7, the placer refused a move of 5.0 um (STA-0574); at ceed227, revision B's patch no longer applied exactly after the bench change of 13b082e; at 105f80a, 18 cells without a site after the decap within 20, 40 and 80 um was taken out
     - a placement estimate made before the SPEF files; the block's escapes; freed logic cells competing for the same gaps; a move in whole microns only; the patch's hunk offsets; gaps among locked logic narrower than a resized flop
     - 8a2619b: no placement estimate; 1a5521a: escaped names first; e785df7: decap only, in windows of 20, 40 and 80 um; ceed227: whole microns; 105f80a: the patch rebuilt; da24ea4: a resized cell still without a site goes back to its former size, and a new one is placed by the default search with its move reported

Flow
----

.. list-table::
   :header-rows: 1

   * - Figure
     - r23
     - r24
   * - placement: utilization, setup after the columns stage
     - 70.34%, +0.245 ns
     - 72.46%, -0.460 ns
   * - clock tree: buffers, hold buffers, setup and hold after repair
     - 4,746, 3,257 (1.36%), +0.245, +0.060 ns
     - 4,590, 2,716 (1.09%), +0.176, -0.102 ns (hold repair stopped at its setup margin)
   * - global route: overflow, setup and hold after repair
     - 0, +0.150 ns
     - 0, -0.004 and +0.064 ns (1,112 hold buffers)
   * - decap: cells, capacitance
     - 60,284, 1.822 nF (a hole every 32 places)
     - 55,562, 1.651 nF (every 64 places, 897 holes)
   * - detailed route: violations, antenna violations, diodes, time
     - 0, 0, 32, 2,829 s
     - 0, 0, 45, 2,930 s (1 antenna round)
   * - first ECO round: setup and hold before and after
     - -0.328 / -0.025 before, +0.209 / +0.050 ns after
     - at 9328678: -0.990 / -0.192 before, -0.039 / +0.050 ns after; 321 buffers, 137 resized, 3,474 decap cells out, 2 antenna rounds, 0 violations
   * - first ECO round at dd7f547
     - (as above)
     - -0.990 / -0.192 before, -0.039 / +0.050 ns after on its own extraction; 321 buffers, 137 resized, 75 decap cells out, 34 cells moved, 2 antenna rounds, 0 violations
   * - first ECO round at da24ea4
     - (as above)
     - -0.990 / -0.192 before; 321 buffers, 137 resized, 617 of 714 touched cells without a site within 10 um, then 189, 75 and 18 after the decap within 20, 40 and 80 um was taken out (5,130 cells); 4 resized cells back at their former size and 14 new cells placed by the default search, 32.5 to 162.1 um from the repair's place; 2 antenna rounds, 0 violations; +0.501 / +0.029 ns after on the flow's own extraction (unscaled)
   * - second ECO round
     - +0.251 / +0.053 ns
     - at 9328678: -0.950 / +0.050 before, -0.890 / +0.050 ns after; 27 buffers, 20 resized, 0 violations. At dd7f547: -0.919 ns before. At da24ea4: +0.064 / +0.047 ns before on sign-off's extraction of the first round's database; 9 buffers, 14 resized, 163 decap cells out, 1 resized cell back at its former size, 1 antenna round, 0 violations; +0.514 / +0.036 ns after on the flow's own extraction
   * - clock trim
     - (r23's figures in its record)
     - at da24ea4: shortfall 0.149 ns before, 0.077 ns after (0.085 predicted); 4 edits of 15 trials, largest move of a placed cell 77.6 um; setup +0.504, hold +0.034 ns after; 2 antenna rounds, 0 violations; 2,394 s
   * - SRAM lead
     - 1.021 to 1.282 ns
     - at da24ea4: 1.158 to 1.289 ns, 1 stage (``u_deskew_a``); setup +0.504, hold +0.035 ns after; 0 violations; 945 s
   * - decap after the ECO rounds
     - (no ECO decap removal)
     - 50,269 cells, 1.495 nF (33,798 sg13g2_decap_8 at 35.5 fF, 16,471 sg13g2_decap_4 at 17.9 fF, from ``final.def``)

Each ECO round's check of its input with sign-off's extraction found no net
with partial parasitics in ``drt.odb`` (r23: ``spare_g078_lo``).

Record run
----------

The record run (step ``signoff-compact-record`` at da24ea4, in the own
checks' step table ``build/c8_compact/steps_own``, 3,992 s, peak 36,070 MiB
of its 38 GB budget) ended SIGNOFF OPEN: 27 passed, open ``size``, listed.
It waited 1,722 s for ``test-sram-lead``'s memory budget (below). No release
run was made: nothing may be open at a release, and size stays open.

.. code-block:: text

   OPEN  size        111,147 cells, buffers and ties aside (at most 48000)
   PASS  parasitics  0 of 135,304 loaded nets have no or partial parasitics (3 corners)
   PASS  slack 39 of 39: setup +0.094 ns (u_loop/_17277_ to u_loop/_17047_/D), hold +0.050 ns at fast
   PASS  ir  VDD 0.262%, VSS 0.222% (at most 3)
   PASS  goals 6 of 6: die 4,050,927 um2; update interval 32, sample latency 20, combining 6 cycles
   PASS  drc 862 rules, routing 0 opens and 0 shorts, lvs 12 of 12, antenna, electrical 19 of 19
   PASS  bench 16 of 16 (bench_cycles 342,570), gatesim 24 of 24, coverage 98.75% and 97.52%,
         mutants 27 of 30 and 19 of 20, equiv, rtl, crossings, power 143.3 mW

Own checks
----------

The own checks ran at da24ea4 in a step table of their own
(``runs/r24_steps_own.tsv``), before the pending rows were brought to r24's
figures (8ca3821), so their rows then still gave r23's text; only
``check-floorplan`` reads its rows, by name.

.. code-block:: text

   check-targets FAIL, 2 items: starting_utilization 63.51% (61.5% +-0.5),
         clock_skew g_ch[4] 0.307 ns (2.035 to 2.342; at most 0.250)
   core_clk 2.496 ns latest, 0.371 ns spread; branches against the free mean 0.003 to 0.120 ns
   launch to capture 0.264 to 0.413 ns; SRAM leads 1.158 to 1.289 ns; apb_clk 0.960, 0.022 ns
   outline 3.997:1, hold buffers 1.60%, banned cells 0, pins 10 N and 103 S
   check-spares pass: 131 groups, 0.952%, farthest register 194.7 um; test-check-spares pass
   check-floorplan FAIL: starting_utilization 63.51%; channel_columns (order changed, 1 astray:
         u_ch_7's centre west of u_ch_6's, u_ch_0's outside its column); channel_bands open
         (8 short, least 0%)
   scan-sim-routed pass: 8 chains of 2,213 to 2,214, apb_clk 0, 6 and 15 ns after core_clk
   views-c8-compact pass; check-views-c8-compact pass: every Liberty figure within 1.3 ps of flat
         timing at slow, typical and fast (limit 10 ps), the LEF's 115 pins equal to the database's
   test-sram-lead FAIL (stopped by hand): its below case was inserting and routing a stage
   droop FAIL: 299 mV with the decap (1.4947 nF) and the quiet nets, over 278 mV; test-droop pass
   test-check-targets, test-reset-tree, test-check-floorplan, test-check-place-density,
   check-sdc, scan-sim, sim4, test-sim4, test-strobe-pairs pass

With the rows of 8ca3821 in place, ``make VARIANT=c8_compact
check-floorplan`` on the same database (run by hand in the clone at
da24ea4, with that commit's ``signoff/pending`` copied in) reports 0 failed
and 3 open: ``starting_utilization``, ``channel_columns`` and
``channel_bands``.

``test-sram-lead``'s below case asks for a window of 1.10 to 1.30 ns and must
stop with "below the window: it needs an earlier tap". On the second ECO
round's database no macro leads below 1.10 ns (1.172 to 1.329 ns), so the
stage found only ``u_deskew_a`` above the window, kept one stage for it and
went on to route, as the real stage does. The run was stopped by hand after
1,722 s, in that routing, since its 12 GB budget held the record run back;
its no_stage case did not run. The test's bad input depends on the layout,
and on this one it is not bad.

The starting utilization follows the netlist in the frozen core: 63.51%
against r23's 61.66%, with the normalizer's 0.08 mm2 of logic. Placing
``g_ch[5]`` again with ``g_ch[6]`` and ``g_ch[7]`` (031a5fb) mended the clock
tree stage's setup (-4.260 ns) but changed the column order.

Not done
--------

* Release 1.3 is not named: the record run is OPEN on size, which keeps
  every record run of this design OPEN at best, and no release run was made.
* The clock tree (``g_ch[4]``), the droop estimate (299 mV, with 1.495 nF of
  decap left after the ECO rounds), the starting utilization (63.51% in the
  frozen core) and the channel columns miss and are listed. Each needs the
  flow again from an earlier stage: a larger core or less logic for the
  utilization and the decap, a new placement for the columns.
* ``test-sram-lead``'s below case is not bad on this layout, and its
  no_stage case did not run.
* The integration notes' pin table and clock arrivals were not rebuilt on
  r24's record run; they still give r23's.
* 14 new cells of the first ECO round were placed by the placer's default
  search, 32.5 to 162.1 um from the repair's place; their paths pass sign-off
  but the moves are not judged by a check.
* The flow's step table of the clone also holds a ``flow-grt`` row of an
  invocation at 2e1ca0e that was left running on the first clock tree
  database and was stopped at 00:11 UTC; it wrote no database. The flow's
  own extraction (unscaled) reads +0.5 ns after each ECO round where
  sign-off's reads +0.064 ns on the first round's database; the gap is not
  read.

Later
-----

Run r25 (run record r25) continues from this run's second ECO round: it
shows the cause of the +0.5 ns gap above (the SPEF read unscaled; scaled,
the round's figure equals sign-off's), reruns the clock trim with delay
stages for lone early registers, which meets every clock item, runs
``test-sram-lead`` with windows that are bad on any layout, and rebuilds the
integration notes' pins and clocks.
