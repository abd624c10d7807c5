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
the clone's step table, copied while the second ECO round ran).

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

Not done
--------

At this record's commit the second ECO round runs at dd7f547, and the clock
trim, SRAM lead, finish and GDS stages, the record and release runs, the
views and the own checks of r24 have not run. ``runs/r24_c8_compact_eco.png``
(``flow/picture.py`` on the first ECO round's database of dd7f547) shows
the layout so far: ``g_ch[5]``, ``g_ch[6]`` and ``g_ch[7]`` lie in bands one
above the other across the east columns, so ``channel_bands`` is likely to
miss there; it has not been run. The gap of 0.88 ns between the first ECO round's
own extraction and sign-off's on the path into ``u_loop/_16337_`` has not
been read; in run r23 the two agreed within 0.05 ns. The flow's step table
of the clone also holds a ``flow-grt`` row of an invocation at 2e1ca0e that
was left running on the first clock tree database and was stopped at
00:11 UTC; it wrote no database.
