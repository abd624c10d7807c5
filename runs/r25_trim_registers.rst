Run r25: C8 compact with the clock trim's register stages
==========================================================

Run r25 is run r24 (C8 compact on the RTL of 18fe40c, run r21's frozen
core) with two flow changes after its detailed routing, made in r24's clone
(``env -i``, empty HOME) from the stage databases that r24 left there:

* cd0a534: each ECO round's own after-figure reads its SPEF with the
  capacitance scaled by corner, as sign-off scales its extraction (C_UNIT
  1.12 at slow, 1.00 at typical, 0.88 at fast). The rounds' repairs read
  sign-off's SPEF as before.
* 36951a0: the clock trim stage gives each early register that hangs alone
  on a tree net beside later loads a delay stage in front of its clock pin,
  every such register of one clock item in one candidate, tried first in
  that item's turn.

The flow ran at cd0a534 (both ECO rounds) and at 36951a0 (second ECO round
again, after the first invocation was stopped in it, then trim, lead,
finish, GDS and picture); the stages before the ECO rounds were up to date
(``runs/r25_steps_flow.tsv``). The own checks and the record run ran at
36951a0 in a step table of their own (``runs/r25_steps_own.tsv``). The
final database is drawn in ``runs/r25_c8_compact_final.png``; at this scale
it looks as r24's.

ECO rounds
----------

Both rounds wrote databases byte-identical to r24's (``eco.odb`` and
``eco2.odb``, by MD5). Their own after-figures now read:

.. list-table::
   :header-rows: 1

   * - Round
     - Sign-off's extraction of the input
     - Own after-figure, r24 (unscaled)
     - Own after-figure, r25 (scaled)
   * - first
     - -0.990 / -0.192 ns (``drt.odb``)
     - +0.501 / +0.029 ns
     - +0.064 / +0.047 ns
   * - second
     - +0.064 / +0.047 ns (``eco.odb``)
     - +0.514 / +0.036 ns
     - +0.105 / +0.047 ns

Before the change the cause was shown in three scratch sessions on r24's
``eco.odb``: the round's SPEF read unscaled at every corner gives
+0.501 / +0.029 ns, the same file with C_UNIT 1.12, 1.00 and 0.88 gives
+0.064 / +0.047 ns, and sign-off's SPEF of that database gives
+0.064 / +0.047 ns. The scaled copy is written by ``scale_spef`` in
``flow/eco.tcl``, which stops on a SPEF whose header has no ``*C_UNIT 1 PF``
line; it was run once by hand on a header without the line and on a copy
already scaled, and stopped on both.

Clock trim
----------

In r24 the stage stopped after 4 edits with 0.077 ns of shortfall:
``g_ch[4]``'s five earliest registers (2.035 to 2.118 ns at slow on the
flow's extraction, the rest of the branch 2.149 to 2.342 ns) each hang alone
on a tree net one level above the leaves, beside four buffers. They root no
early subtree, so the stage had no candidate for them ("5 early registers,
80 and 0 candidates" in its last round). Their slacks were read by hand on
the record run's extraction of r24, worst of the three corners: setup into
them 2.961 to 4.772 ns, from them 5.079 to 7.494 ns, hold into them 0.260 to
0.432 ns and from them 0.070 to 0.215 ns; for the two registers that r25
also delays (``g_ch[0].u_ch/_18478_`` and ``g_ch[5].u_ch/u_phase_step/_2109_``)
at least 3.950, 6.623, 0.305 and 0.091 ns. A buffer's delay in front of
their clocks (about 0.1 ns at slow) takes from the hold slack into them and
from the setup slack out of them, and both have room for it.

Two attempts in plan-only mode (``TRIM_PLAN_ONLY=1``, on r24's ``eco2.odb``)
preceded 36951a0. With one candidate per register, placed after the 80
splits of its item, none was tried; placed first, each register was tried
alone, and two registers at the same arrival (2.1175 and 2.1176 ns) never
lowered the item one at a time. With every lone early register of an item in
one candidate, the stage keeps 9 edits in 5 rounds (5 trials):

.. code-block:: text

   round 1: shortfall 0.149 ns -> 0.064 ns: a sg13g2_buf_2 before each of g_ch[4]'s
            _17417_, _18170_, _18187_, u_phase_step/_2110_ and u_phase_step/_2125_
   round 2: -> 0.060 ns: before g_ch[0].u_ch/_18478_
   round 3: -> 0.053 ns: before g_ch[5].u_ch/u_phase_step/_2109_
   round 4: -> 0.001 ns: before clock_balance_g_ch6_0
   round 5: -> 0.000 ns: before clock_balance_g_ch1_0

Legalization moved two of the buffers about 45 um from their registers'
clock pins (``clock_trim_4`` and ``clock_trim_5``, beside
``u_phase_step``). On the stage's own extraction of its routed database
every clock item passes (shortfall 0.000 ns, ``g_ch[4]`` 0.195 ns), with
2 antenna rounds and 0 violations, in 2,581 s. The stage's setup and hold
figures (+0.514 and +0.052 ns) are still read unscaled.

SRAM lead
---------

The lead stage added one ``sg13g2_buf_2`` stage to ``u_deskew_a`` (1.330 ns
before) and one to ``u_ctx_carrier`` (1.302 ns before), in 1,047 s with
0 violations. Decap is as in r24: 33,798 ``sg13g2_decap_8`` and 16,471
``sg13g2_decap_4``, 1.495 nF.

Own checks
----------

.. code-block:: text

   check-targets FAIL, 1 item: starting_utilization 63.51% (61.5% +-0.5); every clock item passes:
         core_clk 2.495 ns latest, 0.370 ns spread; branches 0.156 to 0.222 ns (g_ch[4] 0.195,
         2.168 to 2.363); branch against the free mean 0.002 to 0.104 ns; launch to capture
         0.214 to 0.323 ns; SRAM leads 1.159 to 1.282 ns; apb_clk 0.960, 0.022 ns
   check-floorplan pass: 0 failed, 3 open (starting_utilization, channel_columns, channel_bands)
   check-spares, test-check-spares, test-check-targets, test-check-floorplan,
   test-check-place-density, scan-sim pass

The SRAM lead test (``test-sram-lead``, on 7a7ebdf's windows) and the
remaining own checks:

.. code-block:: text

   test-sram-lead pass: on trim.odb the below case (4.00 to 4.20 ns) stops with "u_deskew_a
         leads by 1.330 ns, below the window" and the no_stage case (0.00 to 0.10 ns, no stage)
         with "no stage count brings its lead nearer", both before routing (644 s)
   scan-sim-routed pass: 8 chains of 2,213 to 2,214; check-spares pass: 131 groups, 1,310 cells,
         0.952% of 137,590, farthest register 194.7 um
   views-c8-compact pass; check-views-c8-compact pass: every Liberty figure within 1.3 ps of flat
         timing at slow, typical and fast (limit 10 ps), the LEF's 115 pins equal to the database's
   droop FAIL: 299 mV with the decap (1.4947 nF) and the quiet nets, over 278 mV; test-droop pass
   check-sdc, sim4, test-sim4, test-strobe-pairs, test-reset-tree pass

Record run
----------

The record run (step ``signoff-compact-record`` at 36951a0, 4,230 s after
710 s of waiting for its 38 GB budget, peak 31,883 MiB) ended SIGNOFF OPEN:
27 passed, open ``size``, listed. No release run was made.

.. code-block:: text

   OPEN  size        111,147 cells, buffers and ties aside (at most 48000)
   PASS  parasitics  0 of 135,310 loaded nets have no or partial parasitics (3 corners)
   PASS  slack 39 of 39: setup +0.105 ns (u_loop/_17277_ to u_loop/_17047_/D); hold +0.133,
         +0.085 and +0.065 ns at slow, typical and fast (r24: +0.094; +0.119, +0.074, +0.050)
   PASS  ir  VDD 0.261%, VSS 0.224% (at most 3)
   PASS  goals 6 of 6: die 4,050,927 um2; update interval 32, sample latency 20, combining 6 cycles
   PASS  drc 862 rules, routing 0 opens of 135,313 nets and 0 shorts, lvs, antenna, electrical
   PASS  bench 16 of 16 (bench_cycles 342,570), gatesim, coverage 98.75% and 97.52%,
         mutants 27 of 30 and 19 of 20, equiv, rtl, crossings, power 143.3 mW

The integration notes' pin table and clock loads and arrivals were made on
r25's database and the record run's extraction (``make VARIANT=c8_compact
integration-pins INTEGRATION_RUN=r25`` and ``integration-clocks``).

Not done
--------

* Release 1.3 is not named: the record run is OPEN on size, which keeps
  every record run of this design OPEN at best, and no release run was made.
* The starting utilization (63.51% in the frozen core), the decap (1.495 nF)
  and the droop estimate, and the channel columns miss and are listed. Each
  needs the flow again from an earlier stage.
* The trim and lead stages read their extraction unscaled at every corner,
  for their clock items (as ``check-targets`` does) and for their slack
  guard, which is therefore about 0.45 ns optimistic for setup at slow on
  this layout. r25's trim edits were judged safe by their registers' slacks
  on sign-off's extraction, read by hand, and the record run judges the
  result.
* The 14 new cells of the first ECO round placed up to 162.1 um from the
  repair's place are not judged by a check (as in r24).
