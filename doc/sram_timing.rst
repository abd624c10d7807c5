Malvern-DVC SRAM timing
=======================

``malvern_dvc`` holds six single-cycle SRAM macros from the kit: two
RM_IHPSG13_2P_1024x32_c2_bm_bist deskew buffers (port A writes, port B reads,
both on ``core_clk``), three RM_IHPSG13_1P_256x32_c2_bm_bist loop contexts on
``core_clk``, and one RM_IHPSG13_2P_512x32_c2_bm_bist measurement buffer,
written on ``core_clk`` and read on ``apb_clk``. Every input is driven from a
register and every read port feeds a register at the macro pins. The macros
need their clock earlier than those registers, and this note derives by how
much from the kit's Liberty.

Liberty figures
---------------

The figures come from each cell's Liberty at slow_1p08V_125C, typ_1p20V_25C and
fast_1p32V_m55C, interpolated bilinearly as the timer does. Ports A and B carry
identical tables, and ADDR, WEN, REN and MEN are identical in all three cells.
BIST ports and pins tied to a constant are not timed.

The macros measure slew from 30% to 70% with a slew derate of 0.5, the cells
from 20% to 80%, and the timer converts at the macro pin, so a cell's slew is
looked up 4/3 as large. Slews here are in the macro's terms. The clock windows
end at the tree's 150 ps limit at typical, scaled by the sg13g2_buf_4 and
sg13g2_buf_8 slew ratios, and the data windows start at a sg13g2_dfrbpq_1
output driving 5 fF. They are 0.05 to 0.30 ns (clock) and 0.05 to 0.40 ns
(data) at slow, 0.035 to 0.20 and 0.035 to 0.27 ns at typical, and 0.025 to
0.14 and 0.025 to 0.18 ns at fast. Clock to DOUT is taken over clock slews of
0.1 to 0.5 ns and loads of 5 to 30 fF. The Liberty gives no minimum period,
only a minimum high pulse, so the one-cycle read sets the usable period.

========================  ============  ============  ============
Clock to DOUT, ns         slow          typ           fast
========================  ============  ============  ============
2P_1024x32 (deskew)       7.35 to 7.62  4.40 to 4.59  2.71 to 2.83
1P_256x32 (contexts)      5.06 to 5.35  3.02 to 3.21  1.87 to 1.99
2P_512x32 (measurement)   6.49 to 6.76  3.87 to 4.07  2.38 to 2.50
Minimum clock high        0.40          0.21          0.12
========================  ============  ============  ============

Setup and hold are the largest values over the slew windows. Hold is largest at
the fastest data edge and falls steeply with data slew (2P DIN at slow goes from
1.05 ns at 0.05 ns to 0.73 ns at 0.4 ns). On ADDR and DIN the capture window is
narrow (0.11 ns for ADDR at small slews at slow) and sits about 0.8 ns after the
clock pin. The 512x32 differs from the 1024x32 by 5 ps at most.

=================  =====  =====  =====  =====  =====  =====
Pin, ns            Setup                Hold
-----------------  -------------------  -------------------
\                  slow   typ    fast   slow   typ    fast
=================  =====  =====  =====  =====  =====  =====
ADDR               -0.28  -0.13  -0.05  1.08   0.66   0.43
DIN, BM (2P)       -0.52  -0.26  -0.13  1.07   0.65   0.41
DIN, BM (1P)       -0.40  -0.19  -0.09  0.95   0.57   0.37
WEN                0.74   0.49   0.33   0.60   0.39   0.27
REN                0.43   0.29   0.21   0.64   0.41   0.28
MEN                0.75   0.50   0.34   0.60   0.40   0.27
=================  =====  =====  =====  =====  =====  =====

The macros' fast view is at -55 C and the cells' at -40 C, and the kit has no
-40 C view of the macros, so at fast the macro is timed 15 C colder than its
logic. It is expected slightly slower at -40 C, so the view understates its hold
and clock to DOUT. The latter only makes read-register hold pessimistic, but
the input hold is optimistic, so 5% of it is added at fast (an estimate, as the
kit gives no temperature sweep).

Clock advance on core_clk
-------------------------

A register on the macro's own leaf fails hold by 0.87 ns at slow, so each
``core_clk`` macro is clocked from an earlier point of the tree. The arrival
difference between the macro clock pins and their registers is the clock
advance *A*. It covers hold without delay cells and gives the read the same.

Timing uses the sign-off settings: 5% early and late derates on cells and
nets, common path pessimism removed, and 0.05 ns hold uncertainty. Only the
branches below the split are derated. The macro branch is taken as one buffer
and its net (0.20, 0.14 and 0.10 ns at slow, typical and fast, est.) and the
register branch as that plus *A*. The net from register to macro pin gets no
credit, and the least clock to Q is read at 5 fF and the smallest flop clock
slew. Hold at a macro pin then needs

  0.95 *A* ≥ hold + temperature allowance + 0.05 + 0.1 × macro branch - 0.95 × clock to Q

==================================================  =======  =======  =======
Term, ns                                            slow     typ      fast
==================================================  =======  =======  =======
Hold, ADDR (binds at every corner)                  1.076    0.664    0.434
Temperature allowance (est.)                        0        0        0.022
Hold uncertainty                                    0.050    0.050    0.050
Derate on the macro branch (est.)                   0.020    0.014    0.010
Least clock to Q, sg13g2_dfrbpq_1, times 0.95       -0.261   -0.163   -0.111
*A* needed, sum divided by 0.95                     0.93     0.60     0.43
*A* needed with sg13g2_sdfrbpq_1 instead            0.90     0.57     0.41
Tree delay relative to slow (est.)                  1        0.70     0.50
*A* needed, as a slow-corner advance                0.93     0.85     0.85
Target for the tree                                 1.00     0.70     0.50
                                                    to 1.30  to 0.90  to 0.65
Hold slack at the target minimum                    0.06     0.10     0.07
==================================================  =======  =======  =======

The tree ratio is that of sg13g2_buf_4 and sg13g2_buf_8 delays (0.67 to 0.73 at
typical, 0.47 to 0.54 at fast), and wire in the advance only raises it, so the
slow corner binds and the typical and fast targets are estimates. The first
estimate of about 0.7 ns (Malvern-DVC architecture, section Clock tree) fails
ADDR hold at slow by 0.22 ns, so the advance is raised to 1.00 to 1.30 ns at
slow. The 0.3 ns span leaves room for the tree's 0.2 ns skew target.

Paths into the macro lose 1.05 *A* of the cycle and the read gains 0.95 *A*.
Below, at slow, are the latest arrival at each macro pin after the launching
edge, net of the 0.3 ns setup uncertainty (9.18 ns at a flop D pin), and the
slack of each read into a sg13g2_dfrbpq_1 at the macro (0.05 ns net, est.). Every input comes from a register at the macro
(about 0.5 ns of clock to Q and net), so even the enables keep 6.8 ns of slack.

==============================  =======  =======  =======
Slow corner, ns                 *A* = 0  1.00     1.30
==============================  =======  =======  =======
Latest arrival, ADDR            9.76     8.69     8.37
Latest arrival, DIN, BM (2P)    10.00    8.93     8.61
Latest arrival, DIN, BM (1P)    9.88     8.81     8.49
Latest arrival, REN             9.05     7.98     7.66
Latest arrival, WEN, MEN        8.73     7.66     7.34
Read slack, deskew (8.05)       1.12     2.05     2.34
Read slack, contexts (5.67)     3.51     4.44     4.72
==============================  =======  =======  =======

The figure after each read is its derated clock to DOUT and net. At fast the shortest
clock to DOUT (1.87 ns) leaves read-register hold safe. The same advance serves
``shift`` and port A of the measurement buffer.

Measurement buffer read port
----------------------------

A measurement read has one wait state and ``apb_prdata`` from a flop. Counting
``apb_clk`` rising edges from the start of the setup phase, the master samples
at edge 3, so the flop loads at edge 2 and the macro must deliver before it.
``apb_paddr`` settles 10 ns after edge 0, at the falling edge.

==========================  ======================================  ======================================
\                           0.7 ns advance on B_CLK                 Falling-edge read
==========================  ======================================  ======================================
B_CLK                       ``apb_clk``, tapped early               ``apb_clk`` through an inverter in the wrapper
Port B inputs from          APB pins through the decode             APB input registers loaded at edge 1
Hold at B_ADDR, slow        0.5 ns of buffers on 11 paths           met by half a period (about 9 ns)
Read, slow                  20.7 ns, slack 12.6 ns                  10 ns, slack 1.9 ns
Wait states                 1 (2 with registered inputs)            1
==========================  ======================================  ======================================

With the advance, the inputs must come unregistered from the pins, whose 0 ns
minimum input delay needs buffers on B_ADDR[8:0], B_REN and B_MEN. Registered
inputs add a wait state and are still 0.22 ns short at slow. Falling-edge flops
before a rising-edge B_CLK could load only at edge 0.5, as the address settles,
or at edge 1.5, a cycle late.

Port B is clocked on the falling edge, so the macro's own input registers become
the falling-edge registers. The decode has 10 ns less 0.6 ns uncertainty and
0.75 ns MEN setup. Each 1% of ``apb_clk`` duty-cycle error takes 0.2 ns from
the 1.9 ns read slack and the inverter about 0.1 ns (est.), so about 0.8 ns
remain at 45/55 and the SDC must carry the clock's real waveform. Ports A and B
share no timing arcs, and the bank hand-over keeps them apart.

Estimates and checks
--------------------

Every macro has its own three views, so no SRAM figure rests on typical data
alone. Figures marked (est.) rest on the assumptions instead. All numbers come
from the Liberty tables and none has been checked on a built tree yet. That
check is the hold slack at every SRAM input pin at slow, typical and fast after
clock tree synthesis, with the advance at each macro clock pin in the window.
