Malvern-DVC design review
=========================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it: normal operation, limits and mode changes,
and budgets. Findings R1 to R14 come from that review and were fixed in the
plan. R15 and R16 were found while the specification was written, and R17 to
R20 by a second reading of the plan against the requirements. Each row
names the failing case, its severity, the fix and the test or run that covers
it. Bench runs are named by their plusargs (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Channel start had no seed path. The first update rewrote the NCO words
       from never-written context, so the channel could not lock.
     - serious
     - Seed registers and a start command. The channel loads its NCOs at
       ``START_COUNT`` and the next slot writes the initial contexts. A sweep
       clears every context after the core reset.
     - ``test=channel_start``: a channel started mid-traffic with Doppler and a code
       offset while another dumps in the same round, compared with the model.
       ``test=adjacent`` restarts every channel after it has run.
   * - R2
     - Two 18-bit SNR quotients on a 1-bit-per-cycle divider took about 36
       cycles, so the weight write-back collided with the next channel's
       context reads.
     - serious
     - Two radix-4 dividers with a fixed write-back cycle; the slot table shows
       every multiplier, divider and context-port cycle.
     - ``test=adjacent``: neighbouring channels dump in one round; the
       assertions in ``dvc_loop`` on the resource schedule; weights compared
       with the model in every record.
   * - R3
     - A change of *D* turns the re-timed path's carrier phase by ΔD times the
       phase step, so the combined prompt could cancel until the differential
       loop settled.
     - serious
     - The carrier NCO phase of that path is stepped by -ΔD · *F* in the cycle
       the first re-timed sample reaches the mixer.
     - ``test=deskew_step``: *D* stepped by 1, 2 and 10 samples mid-track, records
       compared with the model.
   * - R4
     - A strobe one round after the previous one reloaded a snapshot before the
       writer had read it, giving a record that mixed two epochs.
     - serious
     - Snapshots stay frozen until every channel has been read; an earlier
       strobe is ignored and counted.
     - ``test=strobe_pairs``: strobe pairs one round apart, laid out from the
       built channel count. The first strobe falls once in every cycle of a
       slot, taking the slots of the round in turn, and in every slot also in
       cycle 21 (the last whose second strobe is ignored) and cycle 22 (the
       first whose second strobe the writer takes). Every record and
       ``STROBE_COUNT`` are compared with the model after each pair, and the
       run fails unless every slot of the round has shown both outcomes and
       every slot cycle was driven. That is 44 pairs over the six slots of the
       192-cycle round at 6 channels and 46 pairs over the eight slots of the
       256-cycle round at 8 channels. Both passed in the function sign-off of
       the C8 configuration and in that of release 1.0's configuration. At 8
       channels a run that leaves out slot 5 (``+skip_slot=5``) fails the
       check. 7 and 9 channels are not run.
   * - R5
     - A toggle hand-over of the banks broke on a reset of one domain, and
       nothing stopped a read of a bank that the core was writing.
     - serious
     - Per-bank levels with a four-phase hand-over. Either reset returns both
       banks to the core and clears ``irq``. A read of an unowned bank ends
       with ``apb_pslverr``.
     - ``test=reset_banks``: core reset and then APB reset while software holds a
       bank; an assertion in ``dvc_measure`` that the core never writes a bank
       that software owns.
   * - R6
     - The bridge hung after a core reset shorter than an ``apb_clk`` period,
       and an APB reset during a write could clear the address being captured.
     - serious
     - A core-in-reset flag, set by the core reset and synchronized to
       ``apb_clk`` (R20), ends every access with ``apb_pslverr``. The bridge's
       address, data, direction and read-data registers are not reset.
     - ``test=reset_sweep``: a 3 ns ``core_rst_n`` pulse and an ``apb_rst_n``
       assertion swept over 20 phases of ``apb_clk`` during reads and writes.
   * - R7
     - Lockup latches between clock trees broke the rule that latches occur
       only inside clock gates.
     - serious
     - No lockup latches. The chain with the ``apb_clk`` registers passes from
       the core tree into the ``apb_clk`` tree.
     - ``make scan-sim``: the scan shift simulation through all 8 chains of the
       stitched netlist.
   * - R8
     - SRAM input hold (about 0.9 ns slow, 0.4 ns fast) needed about 295 delay
       cells, which the kit update bans and the ECO could not replace.
     - serious
     - SRAMs clocked about 0.7 ns ahead of their registers; delay cells and the
       largest buffer and inverter are on the don't-use list from the first
       synthesis.
     - Banned-cell count in every run record (0 so far); hold-buffer area and
       hold at the SRAM pins at both corners after the clock tree, not run yet.
       The lead needed was derived again from the Liberty tables: 1.00 to
       1.30 ns at the slow corner.
   * - R9
     - A far context macro put up to 1.6 mm of wire in the same cycle as a
       7.3 ns multiply.
     - serious
     - A second register at the loop processor; context macros beside it in the
       middle of the strip.
     - Worst paths of each class at placement in the run records; the check
       with 10% more wire capacitance has not been run yet.
   * - R10
     - The loop latencies could not be measured at the ports.
     - minor
     - Time tags in each record, predicted by the model.
     - ``test=workload`` prints the three figures, and every record's tags
       are compared with the model's. A lengthened combining pipeline has not
       been planted as a fault yet.
   * - R11
     - The measurement buffer could not be both under the hub and under a
       shorter macro with a 500 um band above it.
     - minor
     - Buffer on the south edge at the middle, band 551 um deep, APB window
       beside it.
     - The floorplan check in CI prints the band depth (645.8 um in run r02)
       and the pin window.
   * - R12
     - Starting utilization measured on the placed design counted scan flops
       and buffers.
     - minor
     - Measured on the floorplan database before scan replacement; growth is
       printed separately.
     - The floorplan check in CI prints both figures.
   * - R13
     - Zero forcing after every change of *D* blanked a full buffer for up to
       8,197 cycles.
     - minor
     - Zero forcing only while the output sample precedes the core reset.
     - ``test=deskew_ends``: *D* = 0 and 8184 right after the reset.
   * - R14
     - A dump overrun flag could never be set, since a round is shorter than
       the shortest code epoch.
     - minor
     - No overrun logic; the bound is stated in the specification.
     - None beyond the slot assertions.
   * - R15
     - After a change of *D*, reading the word of the next needed lane at once
       reads a word up to 7 cycles late; for *D* of 8182 to 8184 that read
       falls on or after the overwrite of the same address.
     - serious
     - The switch waits for the first cycle at which the new stream starts a
       word, so every read stays a lane-0 read and the address proof holds.
     - ``test=deskew_ends`` and ``test=deskew_step`` with *D* near 8184; the assertion in
       ``dvc_deskew`` that no read meets a write of its address.
   * - R16
     - A bridge write lands in the core at a cycle that depends on the phase
       of the two clocks, so a stop or a change of *D* taken at once would give
       records that no model can predict.
     - minor
     - *D* is taken at the next strobe and a stop at the next dump, so the
       outcome depends only on the write arriving before those points.
     - Every bench run compares records with the model after such writes.
   * - R17
     - A change of path A's *D* stepped the carrier phases but not the shared
       code NCO. With *D*\ :sub:`A` raised by 200 the signal sits two chips
       behind the replica, outside the code loop's pull-in, and every channel
       loses lock.
     - serious
     - The replica follows path A: after a change of *D*\ :sub:`A` each
       running channel's code NCO stands still for ΔD\ :sub:`A` cycles, or runs
       at twice its rate for \|ΔD\ :sub:`A`\| cycles, and every dump taken
       while it moves carries the retime flag. A change of *D*\ :sub:`B` leaves
       the code NCO alone.
     - ``test=code_shift``: *D*\ :sub:`A` raised by 200 and lowered again
       while every channel tracks, code state of the records against the signal
       generator, and records compared with the model.
   * - R18
     - While one path fades, the differential loop steers on noise. Its
       frequency wanders, is added to path B's word and taken back from the
       common carrier by the Costas loop, so the reported carrier drifts.
     - serious
     - A hold flag per channel with hysteresis on the smaller of the two
       weights (hold below 1024, release at 1536) keeps the differential phase
       and frequency while a path is faded. The record shows the flag.
     - ``test=fade``: each path in turn fades to noise and returns, hold bit,
       differential words and path B's frequency word checked, records compared
       with the model.
   * - R19
     - The scan step from the last ``core_clk`` register to the first
       ``apb_clk`` register holds only while both clocks reach the block almost
       in phase. With ``apb_clk`` 1.5 ns late the chain loses a bit.
     - serious
     - A retiming flop on the falling edge of ``core_clk`` at that step gives
       about half a shift period of tolerance without a latch or an extra shift
       cycle.
     - ``make scan-sim``: every chain shifts with ``apb_clk`` 0, 6 and 15 ns
       after ``core_clk``, and a netlist without the retiming flop loses a bit
       in the ``apb_clk`` chain once ``apb_clk`` is 6 ns late.
   * - R20
     - The core-in-reset flag was set asynchronously and read directly by the
       APB transfer state, ``apb_pready`` and ``apb_pslverr``, so one edge could
       see it in some of them and not in others, or leave one metastable.
     - serious
     - The flag is synchronized to ``apb_clk`` by two more registers, and only
       the synchronized copy reaches the logic. The APB-in-reset indication on
       the core side gets the same treatment.
     - ``test=reset_sweep``: core resets of 3 to 42 ns swept over ``apb_clk``
       phases against waiting bridge reads and writes, which must end once,
       with ``apb_pslverr`` unless the core had answered, and never change a
       register after the reset. This run found that a request launched in the
       two edges before the flag is seen could still be served, so the request
       to the core is held low by the unsynchronized flag. Metastability itself
       is not visible in zero-delay simulation.

Eight-channel derivative (C8)
-----------------------------

Before the derivative's first synthesis its plan (the specification's section
on the eight-channel derivative) was read against the requirements and the
specification by working 8-channel cases through the RTL, and release 1.0's
database on the updated extraction was timed for the paths that the two extra
channels load. K1 to K4 were known from a first reading of the plan and are
answered by it. C1 to C4 came from the review. Banks (144 of 256 words), the
writer's time against a strobe one round later, the register map's windows,
the context addresses, the loop schedule and the scan chains were worked
through and hold at 8 channels.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - K1
     - The channel count could not reach sign-off's bench and ``rtl`` check
       as a parameter, so an 8-channel sign-off would have run 6 channels.
     - serious
     - The define ``DVC_NUM_CHANNELS``, set in each design description.
     - GSTATUS checked against the define in every bench run; the C8 function
       sign-off.
   * - K2
     - Spare flops under ``dont_touch`` stop the tree builder (ODB-0370), and
       spares in the stitched netlist would join the scan chains.
     - serious
     - Spare cells are added in a stage of their own after stitching, with
       ``dont_touch`` on the combinational spares only.
     - ``make check-spares`` on the routed C8 database, with its planted-fault
       test.
   * - K3
     - Release 1.0's clock figures (2.3 ns insertion, 0.40 ns spread) do not
       hold on the longer strip with 10% more wire capacitance (about 2.40 and
       0.44 ns estimated).
     - moderate
     - C8 has its own targets, set per design in ``check_targets``.
     - ``make check-targets`` on the routed C8 database.
   * - K4
     - The 0.54 ns between the free registers' tree and the gated branches on
       release 1.0's worst path was judged by no target.
     - moderate
     - A cross-branch target, and gated branches delayed after the tree.
     - ``make check-targets``: the cross-branch items.
   * - C1
     - The cross-branch target compares branch means with the mean of all free
       registers, most of which sit in the channels' own columns. On release
       1.0's updated-rules database a branch that just met 0.15 ns would keep
       0.37 of the 0.54 ns between ``u_hub``'s ``bc_time`` launch (2.378 ns)
       and the earliest capture in ``g_ch[1]``, and buffers ahead of a gate
       can only delay a branch.
     - moderate
     - Balance each gated branch to the hub's launch registers, and judge per
       channel the earliest register against the latest hub register that
       drives a strip bus. A branch that comes out late is reported.
     - ``make check-targets``: the per-channel launch-to-capture item (at most
       0.48 ns), seen to fail on release 1.0's routed database in four of six
       channels (0.53 to 0.59 ns on the flow's extraction), and the planted
       fault of ``make test-check-targets``.
   * - C2
     - Four strip crossings do logic at the far end in the cycle of the wire:
       ``bus_word``/``bus_sel`` into the channel's ``bus_data`` multiplexer,
       ``bc_time`` into ``start_hit``, the OR of every channel's ``bus_data``
       into the loop multiplier's operand, and the bridge's ``reg_*`` into the
       channel windows. On the updated rules they had +0.09 to +0.54 ns in
       release 1.0, and at 8 channels each bit drives 8 loads.
     - moderate
     - The flow's repairs see them on the updated rules from placement on,
       with 0.2 ns of setup margin; their slack per channel is reported at the
       clock tree and global route.
     - The C8 strip-crossing report at global route and on the routed
       database.
   * - C3
     - Release 1.0's IR feed points end at its outline, so three VDD and three
       VSS straps at C8's east end would get no feed.
     - minor
     - C8 has its own feed points, written from its own power grid.
     - The C8 record run's ``ir`` item (not run yet); in run r14's subset
       run the ``ir`` item passed at 0.335%.
   * - C4
     - The plan put the outermost channel 1.5 mm from the hub at six channels;
       run r10's floorplan gives 1.85 mm to its centre.
     - minor
     - The specification gives the floorplan's figures.
     - The floorplan log of the first C8 pass.

Revision B of C8
----------------

Revision B (release 1.2) adds the bank masks of ``IRQ_ENABLE`` and a new
``ID`` to C8 in the metal layers alone, from the spare cells. Findings E1 to
E5 and e1 to e3 come from a review of that plan before the work started.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - C8's design description already lists twelve bench runs, the most that
       the sign-off command allows, so a thirteenth run for the masks would
       fail the ``design`` check and revision B could never pass.
     - serious
     - The mask cases join the ``banks`` run, which already checks ``irq``
       against bank ownership.
     - ``design_c8b.json`` keeps the twelve runs; the ``banks`` run of the
       patched bench (``make VARIANT=c8 test-rev-b-bench``) and revision B's
       record run.
   * - E2
     - The finishing stage fills Metal1 to Metal5 and TopMetal1 to density, so
       a new wire from a clock leaf to a spare flop runs into fill. The kit
       update ECO removes all fill and fills again, which would also change
       TopMetal1.
     - serious
     - The ECO takes the fill out of Metal1 to Metal5 only, routes, and fills
       those layers again with rules that name no other layer. TopMetal1 is
       held in the ``[frozen]`` table, and metal fill is not a base layer.
     - The ECO stage's fill figures; the ``frozen`` check (TopMetal1) and the
       ``routing`` and ``drc`` checks of revision B's record run.
   * - E3
     - ``set_max_fanout 8`` holds clock and reset nets too. The APB reset
       tree's leaves carry 7 or 8 loads and the ``apb_clk`` leaves up to 8, so
       a spare flop on a full leaf makes 9, and no buffer can be added.
     - serious
     - Each new flop takes a clock leaf and a reset leaf of at most 7 loads,
       the reset leaf from the synchronized tree (never the ``apb_rst_n`` pin
       net) and one flop per leaf. The stage reports fanout, clock-pin slew
       and fast-corner hold on its own extraction and stops before routing on
       a broken limit.
     - The ECO stage's report before routing and ``make VARIANT=c8
       rev-b-report`` on the routed wires; the ``electrical`` and ``clocks``
       checks of revision B's record run.
   * - E4
     - Comparing the ECO with the start database of the same rebuild would
       pass even if the clean rebuild differed from run r15's database, while
       revision B no longer fitted release 1.1's masks.
     - serious
     - Per-layer digests of run r15's ``final.gds`` are committed as release
       1.1's reference, and both the rebuilt release 1.1 and revision B are
       compared with them.
     - ``make VARIANT=c8 check-gds-layers`` (every layer of the rebuild) and
       ``check-rev-b-layers`` (base layers of revision B), each seen to fail on
       a copy with one cell moved (``test-check-gds-layers``,
       ``test-check-rev-b-layers``).
   * - E5
     - The reroute also routes every clock trunk with a non-default rule, so
       the ``core_clk`` trunks move, while C8 keeps 3 ps of spread margin in
       ``g_ch[7]`` and 0.065 ns of hold at fast.
     - medium
     - The trunks are routed again, and revision B's own checks compare
       ``check-targets``' clock, spread, cross-branch and SRAM lead items with
       run r15's figures.
     - ``make VARIANT=c8 check-rev-b-targets``, seen to fail on a log with one
       insertion moved (``test-check-rev-b-targets``); the ``slack`` check of
       revision B's record run.
   * - e1
     - The hold from ``apb_pwdata`` into the mask flops has only its own wire
       and gate delay against the flop's hold, 50 ps of uncertainty and the
       stub's clock lateness.
     - minor
     - Budgeted before routing (0.05 ns at fast); a spare ``sg13g2_buf_4`` is
       the only delay to hand.
     - The ECO stage's hold of the new paths before routing and on the routed
       wires.
   * - e2
     - Every run checks ``ID`` first, so the patched bench fails on revision A
       at ``ID``, which shows nothing about the masks.
     - minor
     - The mask cases are seen to fail on a copy of revision B without its
       mask term, at a mask step.
     - ``make VARIANT=c8 test-rev-b-bench`` with ``eco/rev_b_no_mask.patch``.
   * - e3
     - The plan's reason for leaving the new flops unscanned, that stitching
       would move flops, was wrong: stitching is also a metal-only rewiring.
     - minor
     - The reason is the chain length (one chain two flops longer than the
       rest) and the released chains. The faults that the two flops leave
       untested are listed.
     - The specification's section on revision B; ``make VARIANT=c8
       scan-sim-rev-b`` on the 8 released chains.

Run r18 (release 1.2, commit 467d75f) ran every test and run named in the
last column as steps of ``make signoff VARIANT=c8`` on release 1.1's rebuilt
database, and each passed: the bench test with the copy without the mask
term (e2), the ECO stage and its report (E2, E3, e1), the GDS layer checks
and their bad copies (E4), ``check-rev-b-targets`` and its test (E5), the
scan shift (e3), and revision B's record run (E1 to E3, E5; SIGNOFF PASS,
30 passed) and release run (SIGNOFF PASS, 31 passed). The figures are in
the run record of r18. Those ECO steps left the build with the repaired RTL
of 136fded, since they read release 1.1's database; their make fragments in
``eco/make/`` run at commit 0e37678, and ``test-rev-b-bench`` stays in C8's
graph.

C8 compact
----------

C8 compact (release 1.3) lays revision B out afresh in at most 85% of C8's
die area. Its plan was read against the requirements and release 1.2's
repository by recomputing the outline, the free rows, the density at each
stage, the columns, the pin windows, the scan chains, the decap and the IR
feed. F1 is a fault; f1 and f2 are minor points. The pin windows, the
chains of 2,114, the static drop, the spare reach and a record run's memory
were found within budget.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - At 61.5% starting utilization the rows left after the macros and halos
       are about 3.055 mm2, and scan replacement before placement makes the
       movable cells about 1.885 mm2 (61.7%). C8's placement density of 0.60
       covers only 1.833 mm2, so global placement would stop (GPL-0302).
     - serious
     - The compact layout has its own density target of 0.70 in its own
       settings, with its reason. C8 keeps 0.60, so release 1.1 rebuilds
       unchanged.
     - ``check_floorplan``'s ``place_density`` item (the setting equals the
       design's own target and lies above the placed cells' share of the free
       rows), in ``make VARIANT=c8_compact check-floorplan``; it fails C8's
       0.60 on the compact's placed design (``test-check-place-density``).
   * - f1
     - The plan kept the hub at C8's 758 um and gave columns of about 405 um,
       but the floorplan script gives the hub its share of the free area by
       cell area (about 700 um here) and each column equal free area (about
       326 to 527 um wide). The north macro row spans 2.74 mm, not 2.9.
     - minor
     - The plan's figures are the script's; the column rule stays.
     - The floorplan stage's guide table and ``check_floorplan``'s
       ``channel_columns`` and ``channel_bands`` items; the compact
       placement of runs r20 and r21 fails ``channel_bands`` in five
       channels, which stays open.
   * - f2
     - Decap in every second gap falls from 51,139 cells (1.815 nF) to about
       29,500 (1.05 nF) in 1.0 mm2 of gaps, and the charge-sharing droop
       rises from 278 to about 346 mV. The plan only said the figure would be
       compared, so any result passed.
     - minor
     - A decap stage of the compact layout's own fills every gap with
       ``sg13g2_decap_8`` and ``sg13g2_decap_4`` and opens a hole as wide as
       the ECO's ``sg13g2_buf_8`` in every 32 places, which keeps at least
       C8's 1.815 nF, and
       its droop estimate must not exceed C8's 278 mV.
     - The decap stage, which stops under 1.815 nF; the ``droop`` step of ``make signoff
       VARIANT=c8_compact`` on the record run, with ``DROOP_MAX_MV`` of 278,
       seen to fail with each decap cell at half its capacitance
       (``test-droop``); both run on C8's record export of run r17 (278 mV,
       and 362 mV at half capacitance). Run r21: 1.859 nF kept and 269 mV
       on its record run.
