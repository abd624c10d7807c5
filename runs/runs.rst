Malvern-DVC runs
================

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
     - Cells
     - Banned cells
     - Hold-buffer area
   * - r01
     - before 83a47b0 (8 channels)
     - placement
     - -1.545
     - -192.4
     - -0.270
     - not routed
     - not routed
     - 1.783
     - 99,417
     - 0
     - no hold repair yet
   * - r02
     - ff62fe7
     - placement
     - -0.148
     - -0.376
     - -0.276
     - not routed
     - not routed
     - 1.454
     - 82,264
     - 0
     - no hold repair yet
   * - r03
     - 8ba8766
     - placement
     - -0.025
     - -0.025
     - -0.275
     - not routed
     - not routed
     - 1.452
     - 81,975
     - 0
     - no hold repair yet

   * - r04
     - 79c247b RTL, ff62fe7 flow, r02 placement
     - global route
     - -0.976
     - -78.2
     - +0.035
     - 0
     - not routed
     - 1.538
     - 86,471
     - 0
     - 1,502 um2 (0.10%)
   * - r05
     - 8046650 RTL, 63df0b3 and 51c9de6 flow
     - GDS and full sign-off
     - -0.704 (sign-off, func, slow)
     - see record
     - -0.150 (sign-off, func, slow; scan inputs)
     - 0
     - router 0; kit decks in the record
     - 1.608 at global route
     - 238,805 with 144,387 fillers
     - 0
     - 11,257 um2 (0.70%)
   * - r06
     - 8046650 RTL, 39f176d, 3e0b171 and dc798b1 flow
     - GDS and full sign-off
     - +0.147 (sign-off, func, slow)
     - 0
     - +0.066 (sign-off, func, fast)
     - 0
     - router 0; kit decks in the record
     - 1.696 at global route
     - 260,961 with 154,543 fillers
     - 0
     - 43,611 um2 (2.56%)
   * - r07
     - 8046650 RTL, 21d6ff0 flow
     - GDS and full sign-off
     - +0.339 (sign-off, func, slow)
     - 0
     - +0.045 (sign-off, func, fast)
     - 0
     - router 0; kit decks pass
     - 1.660 at global route
     - 329,956 with 228,079 fillers and decaps
     - 0
     - 10,023 um2 (0.60%)
   * - r08
     - 8046650 RTL, 4fc5ed2 flow, r07's routed database
     - GDS; sign-off stopped
     - passes (sign-off, first checks)
     - 0
     - -0.018 (sign-off, func, fast; trunk net open)
     - 0
     - not run
     - as r07
     - 329,954 with 228,064 fillers and decaps
     - 0
     - 10,052 um2 (0.60%)
   * - r09
     - 8046650 RTL, a604abc flow, r07's routed database
     - GDS and full sign-off
     - +0.286 (sign-off, func, slow)
     - 0
     - +0.051 (sign-off, func, fast)
     - 0
     - router 0; kit decks pass
     - as r07
     - 329,953 with 228,064 fillers and decaps
     - 0
     - 10,052 um2 (0.60%)
   * - r10
     - 8046650 RTL, ab9faa2 flow, from an empty build folder
     - GDS, sign-off record and release
     - +0.643 (sign-off, func, slow)
     - 0
     - +0.052 (sign-off, func, fast)
     - 0
     - router 0; main deck passes (release)
     - 1.677
     - 102,080 with fillers and decaps aside
     - 0
     - 10,023 um2 (0.60%)
   * - r11
     - kit update ECO (3f0bab3) on r10
     - GDS, sign-off record and release, updated rules
     - +0.091 (sign-off, func, slow)
     - 0
     - +0.046 (sign-off, func, fast)
     - 0
     - router 0
     - as r10
     - 102,082 with fillers and decaps aside
     - 0
     - as r10, 2 buffers added
   * - r12
     - 5080ce3, make signoff from a clean clone
     - both databases, both record runs, the frozen release run, views, own checks
     - +0.643 (sign-off, func, slow)
     - 0
     - +0.052 (sign-off, func, fast)
     - 0
     - router 0; main deck and extra rule sets pass (both record runs)
     - as r10
     - 102,080 and 102,082, as r10 and r11
     - 0
     - as r10
   * - r13
     - e21fbca, make signoff from a clean clone, to its end
     - both databases, all four sign-off runs, views, own checks
     - +0.643 (sign-off, func, slow); +0.091 on the updated rules
     - 0
     - +0.052 (sign-off, func, fast); +0.046 on the updated rules
     - 0
     - router 0; main deck and extra rule sets pass (both record runs)
     - as r10
     - 102,080 and 102,082, as r10 and r11
     - 0
     - as r10
   * - r14
     - a0187a1 (C8, 8 channels, updated kit)
     - routed, own checks, views, a sign-off subset run; no record run
     - +0.860 (sign-off, func, slow)
     - 0
     - +0.066 (sign-off, func, fast)
     - 0
     - router 0
     - 2.153 at global route
     - 126,956 standard cells at the spare check
     - 0
     - 1.17%
   * - r15
     - 84f02f9 (C8, r14's database with the SRAM clock lead stage)
     - signed off: record run SIGNOFF PASS, own checks, views
     - +0.859 (sign-off, func, slow)
     - 0
     - +0.065 (sign-off, func, fast)
     - 0
     - 0 (sign-off ``drc``, main deck and extra rule sets)
     - 2.166 (sign-off)
     - 126,958 standard cells at the spare check
     - 0
     - 1.17%
   * - r16
     - bfc7306 (C8 revision B, trial on r15's database)
     - metal-only ECO routed; own checks and sign-off subsets (equiv, frozen,
       slack) pass; no full sign-off run
     - +0.493 (sign-off subset, func, slow)
     - 0
     - +0.065 (sign-off subset, func, fast)
     - 0
     - not run
     - as r15 (no cell added or moved)
     - as r15; 21 spares taken
     - 0
     - as r15
   * - r17
     - b94eee6 to d2188a4 (C8 from a clean checkout; release 1.1.1 at d9121ea)
     - signed off: record and release runs SIGNOFF PASS, own checks, views;
       GDS equal to r15's on every layer
     - +0.859 (sign-off, func, slow)
     - 0
     - +0.065 (sign-off, func, fast)
     - 0
     - 0 (sign-off ``drc``, main deck and extra rule sets)
     - as r15
     - as r15
     - 0
     - 1.17%
   * - r18
     - ee700bc to 467d75f (C8 revision B in r17's build folder; release 1.2 at 467d75f)
     - signed off: record and release runs SIGNOFF PASS, own checks, views;
       base layers and TopMetal1 equal to r15's
     - +0.493 (sign-off, func, slow)
     - 0
     - +0.065 (sign-off, func, fast)
     - 0
     - 0 (sign-off ``drc``, main deck and extra rule sets)
     - 2.166 (sign-off, as r15: no cell added or moved)
     - as r15; 21 spares taken
     - 0
     - 1.17%
   * - r19
     - 7aea8b2 to 9c13130 (C8 compact trial)
     - detailed route, 0 violations; the first ECO round stopped (271 buffers found no place)
     - +0.228 (global route, slow)
     - 0
     - +0.100 (global route, fast)
     - 0
     - 0 (detailed route)
     - 1.988 (placement)
     - 115,167 (placement)
     - 0
     - 1.29% (tree stage)
   * - r20
     - cc091aa (C8 compact, g_ch[6] and g_ch[7] placed again)
     - detailed route, 0 violations and 0 antenna violations with a third antenna round; the first ECO round stopped (7 buffers found no place)
     - +0.217 (global route, slow)
     - 0
     - +0.054 (global route, fast)
     - 0
     - 0 (detailed route)
     - as r19 (placement, before the columns stage)
     - as r19 (placement, before the columns stage)
     - 0
     - 1.55% (tree stage)
   * - r21
     - 657629c, then 8570e19 from placement (C8 compact, ``make signoff VARIANT=c8_compact`` from a clean checkout)
     - GDS; record run SIGNOFF PASS (28 passed); ``check-targets`` fails 5 clock items and ``check-floorplan`` its ``channel_bands`` item
     - +0.254 (sign-off, func, slow)
     - 0
     - +0.052 (sign-off, shift, fast)
     - 0 (global route)
     - 0 (sign-off ``drc``, main deck and extra rule sets)
     - 2.190 (sign-off)
     - 128,844 at the spare check
     - 0
     - 1.80%
   * - r22
     - 136fded, graph steps at 5a7aca3 (C8 compact on the repaired RTL, a clean checkout)
     - GDS; record run SIGNOFF FAIL (24 passed; ``goals`` and ``ir``: the outline grew with the netlist; ``parasitics``: one net); ``check-targets`` fails 1 clock item
     - +0.425 (sign-off, slow)
     - 0
     - +0.051 (sign-off)
     - 0 (global route)
     - 0 (sign-off ``drc``, main deck and extra rule sets)
     - 2.176 (sign-off)
     - 128,193 at the spare check
     - 0
     - 1.32%
   * - r23
     - 406b5c4 to placement, 1535566 to 8ec1e14 from detailed routing, graph at c0bd0ef (C8 compact on the repaired RTL in r21's core, a clean checkout)
     - GDS; record run SIGNOFF OPEN (26 passed; ``size`` and ``parasitics`` listed); ``check-targets`` fails 2 clock items
     - +0.251 (sign-off, slow)
     - 0
     - +0.027 (sign-off)
     - 0 (global route)
     - 0 (sign-off ``drc``, main deck and extra rule sets)
     - 2.193 (sign-off)
     - 131,473 placed (sign-off)
     - 0
     - 1.59%
   * - r24
     - RTL of 18fe40c; placement at 031a5fb, decap at 0e157f2, ECO rounds to the GDS at da24ea4 (C8 compact with the code loop's normalizer, a clean checkout)
     - GDS; record run SIGNOFF OPEN (27 passed; ``size`` listed); ``check-targets`` fails 1 clock item and the starting utilization, ``droop`` 299 mV
     - +0.094 (sign-off, slow)
     - 0
     - +0.050 (sign-off)
     - 0 (global route)
     - 0 (sign-off ``drc``, main deck and extra rule sets)
     - 2.283 (sign-off)
     - 137,584 (check-spares)
     - 0
     - 1.60%
   * - r25
     - r24's databases through the second ECO round (rebuilt byte-identical at cd0a534), clock trim with register stages, lead, finish and GDS at 36951a0
     - GDS; record run SIGNOFF OPEN (27 passed; ``size`` listed); ``check-targets`` fails the starting utilization only, ``droop`` 299 mV
     - +0.105 (sign-off, slow)
     - 0
     - +0.065 (sign-off)
     - 0 (global route)
     - 0 (sign-off ``drc``, main deck and extra rule sets)
     - 2.283 (sign-off)
     - 137,590 (check-spares)
     - 0
     - 1.60%
   * - r26
     - 13cb537, then 4331334 through antenna protection and b7b3e03 from detailed routing (release 1.0's graph, six channels on the repaired RTL, clean checkouts)
     - at 13cb537 detailed routing failed (1 antenna violation after two rounds); at b7b3e03 GDS, record run stopped by hand; ``slack`` subset PASS; ``check-targets`` fails 3 items
     - +0.779 (sign-off ``slack`` subset, slow)
     - 0
     - +0.051 (sign-off ``slack`` subset)
     - 0 (global route)
     - 0 (detailed route and both ECO rounds)
     - not read
     - 89,362 logic cells (sign-off ``size``)
     - 0
     - 0.61%
   * - r27
     - 9f77b5a (kit update ECO in the graph), then bd7ae21 to dc415be (clock sink and SRAM lead stages), release 1.0's graph in run r26's clone
     - GDS and kit update ECO; record run SIGNOFF OPEN (27 passed, ``size`` open, ``clocks`` 16 of 16, ``drc`` clean); ``check-targets`` fails 2 items
     - +0.779 (sign-off record run, slow)
     - 0
     - +0.050 (sign-off record run, fast)
     - 0 (global route)
     - 0 (detailed route, ECO rounds, sink and lead stages, kit update ECO)
     - not read
     - 89,362 logic cells (sign-off ``size``)
     - 0
     - 0.61%

Timing is at the slow corner with 5% OCV, with ideal clocks up to placement,
hold at the fast corner; from r05 on the figures are the sign-off command's,
on extracted parasitics at every corner. The records r01 to r13 give the
causes and the fixes. Runs r10 and r11 are timed on
their own extraction rules: r11 on the kit update's.

Bench trials that decided something have records of their own beside the
runs: ``runs/code_loop_rates.rst`` (the code loop at 2,046-cycle epochs,
before its discriminator was normalized) and ``runs/code_loop_levels.rst``
(the normalized code loop at two signal levels).
