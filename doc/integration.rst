.. ---------------------------------------------------------------------------
.. integration.rst    Integration notes for the chip team
.. ---------------------------------------------------------------------------

=================================
Tradewind-FFE Integration Notes
=================================

1 Design and outline
====================

Tradewind-FFE is the transmit feed-forward equalizer and link-training
controller of one 224G PAM4 lane, built on ASAP7. On every cycle of the
888 ps main clock it takes 96 PAM4 symbols from the PCS and delivers 96 DAC
codes in the serializer's slot order, nine cycles later. The block
``ffe_top`` holds eight hardened ``ffe_tile`` partitions and six SRAMs, and
is delivered as a hard macro.

Each figure below names the run that made it. Release 1.4 (commit
a02cb13, run 105) keeps the outline of release 1.1 (438.48 x 219.24 um
against 467.1 x 233.55 um at release 1.0) and the flow and tile of release
1.2, with the RTL of commit 64935bd. Its layout is release 1.3's with 74
cells more from the second round of the hold ECO, which leaves the clock
trees, floorplan and pins as they were. Its floorplan, pins, macro
placements, supply straps and M7 columns are those of release 1.1, whose
figures name runs 36, 37, 44 and 46. The figures of the top's timing,
clocks, IR drop and power name the runs on release 1.4's layout: the top
of run 101, recorded by its sign-off checks in run 102 and signed off in
run 105, with the own checks of run 103. The tile is the tile release of
runs 61 to 64 (its whole sign-off again in runs 69, 88, 95 and 105).
Release 1.3's figures (commit 0b274de, runs 93 to 96) are given beside
them where they changed.

The outlines of both levels are given in the following table. The origin of
each is its lower left corner at (0, 0).

.. table:: Outlines

   ==================  ================================  ================================
   Figure              ``ffe_top``                       ``ffe_tile``
   ==================  ================================  ================================
   Die                 438.48 x 219.24 um                57.51 x 57.51 um
   Die area            96,131.9 um2                      3,307.4 um2
   Core                437.40 x 218.16 um, inset 0.54    56.43 x 56.43 um, inset 0.54
   Signal layers       M1 to M7 (routes on M2 to M7)     M1 to M6 (routes on M2 to M6)
   Supply layers       M1 and M2 rails, M5 to M9 straps  M1 and M2 rails, M5 and M6 straps
   Supply pins         M9                                M6
   Signal pin layers   M4, M5, M6, M7                    M3, M5
   Run                 36, layout; 37, sign-off checks    16 (29dabad), sign-off
   ==================  ================================  ================================

The block is drawn with the PCS on its north edge and the serializer on its
south edge, and the pin edges of section 2 and the M7 columns of section 4
hold for the block placed as drawn (R0). The tiles stand in four columns of
two in the middle of the block. The north row is placed as drawn, with its
inputs facing the north band. The south row is mirrored about the x axis, so
that its inputs face the south band and the DAC codes of both rows face the
channel between the rows. The SRAMs stand in the west and east bands with
their pins facing the array: capture SRAMs 0 and 1 flush with the west edge
from the south, pattern SRAM 0 in the north-west corner of the west band,
capture SRAM 2 in the south-east corner and pattern SRAMs 2 and 1 below the
north-east corner. The placements, from the routed layout of run 36, are
given in the following table.

.. table:: Placed macros

   ==========================================  ==================  ===================  ===========
   Instance                                    Master              Lower left (um)      Orientation
   ==========================================  ==================  ===================  ===========
   ``u_tile_0``                                ``ffe_tile``        (89.424, 115.02)     R0
   ``u_tile_1``                                ``ffe_tile``        (89.424, 45.63)      MX
   ``u_tile_2``                                ``ffe_tile``        (156.816, 115.02)    R0
   ``u_tile_3``                                ``ffe_tile``        (156.816, 45.63)     MX
   ``u_tile_4``                                ``ffe_tile``        (224.208, 115.02)    R0
   ``u_tile_5``                                ``ffe_tile``        (224.208, 45.63)     MX
   ``u_tile_6``                                ``ffe_tile``        (291.6, 115.02)      R0
   ``u_tile_7``                                ``ffe_tile``        (291.6, 45.63)       MX
   ``u_capture.g_memory[0].u_sram.u_sram``     fakeram7_256x256    (0.54, 0.576)        MY
   ``u_capture.g_memory[1].u_sram.u_sram``     fakeram7_256x256    (0.54, 86.736)       MY
   ``u_pattern.g_memory[0].u_sram.u_sram``     fakeram_256x64      (62.694, 176.688)    MY
   ``u_capture.g_memory[2].u_sram.u_sram``     fakeram7_256x256    (404.676, 0.576)     R0
   ``u_pattern.g_memory[1].u_sram.u_sram``     fakeram_256x64      (421.2, 132.528)     R0
   ``u_pattern.g_memory[2].u_sram.u_sram``     fakeram_256x64      (421.2, 176.688)     R0
   ==========================================  ==================  ===================  ===========

The capture SRAM (fakeram7_256x256) measures 33.25 x 84 um and the pattern
SRAM (fakeram_256x64) 16.72 x 42 um.

The tile's abstract obstructs M1 to M6 over its whole outline and gives its
signal pins and its M6 supply straps as ports, so the block routes over the
tiles on M7 alone. The block's abstract obstructs M1 to M6 over the whole
outline and gives its M7, M8 and M9 shapes one by one, so that the M7
columns and the M8 and M9 gaps of section 4 stay open to the chip's router.
Its supply ports are the M9 straps.

2 Pins
======

Every signal pin lies on the die edge. The pins of the block, counted per
edge from the routed layout of run 36, are given in the following table.
The east edge has no pin.

.. table:: Pins of ffe_top by edge

   ======  =====  ======================  ==================================================
   Edge    Pins   Layers                  Ports
   ======  =====  ======================  ==================================================
   North   193    M5                      ``pcs_data[191:0]``, ``pcs_frame``
   South   1,153  M5 (843), M7 (310)      ``ser_data[1151:0]``, ``clk``
   West    134    M4 (102), M6 (32)       Scan, resets, ring and training ports
   East    0
   ======  =====  ======================  ==================================================

The PCS pins run in symbol order from ``pcs_data[0]`` at x = 90.108 um in
the west to ``pcs_data[191]`` at x = 348.444 um in the east, all on M5.
``pcs_frame`` sits at the middle of the edge (x = 219.276 um), between
``pcs_data[95]`` and ``pcs_data[96]``.

The serializer pins run in bit order from ``ser_data[0]`` at x = 89.58 um
to ``ser_data[1151]`` at x = 349.008 um, so slot 0 is at the west end. Slot
s occupies ``ser_data[12s+11:12s]`` (Tradewind-FFE Interface
Specification, section 2).
Each pin takes the first free track on M5 or M7 at or past its share of
the edge, so the two layers mix along it, and neighbouring pins stand as
close as 0.044 um apart. The layer and position of every bit are given in
the serializer pin order view, ``doc/views/ser_pin_order.csv``, which
``make handoff`` also writes beside the block's other views. The clock
pin ``clk`` is on M7 at the middle of the south edge (x = 219.344 um), with
1 um kept clear of serializer pins on each side.

The west pins stand in the window above capture SRAM 1, from y = 171.8 um
to 217.6 um, on M4 and M6. Their order from south to north is
given in the following table (run 36).

.. table:: West edge, south to north

   ==========================================================  ==================
   Ports                                                       y (um)
   ==========================================================  ==================
   ``scan_in[0]`` to ``scan_in[16]``                           171.996 to 177.468
   ``scan_out[0]`` to ``scan_out[16]``                         177.804 to 183.276
   ``scan_en``, ``scan_mode``                                  183.612, 183.996
   ``rst_n``                                                   184.332
   ``ring_rst_n``, ``ring_out_ready``, ``ring_out_valid``      184.656 to 185.340
   ``ring_out_data[0]`` to ``ring_out_data[31]``               185.676 to 196.284
   ``ring_clk``                                                196.620
   ``ring_in_ready``, ``ring_in_valid``                        196.956, 197.292
   ``ring_in_data[0]`` to ``ring_in_data[31]``                 197.628 to 208.236
   ``trn_sts_valid``, ``trn_sts_data[0]`` to ``[11]``          208.572 to 212.688
   ``trn_req_ready``, ``trn_req_valid``                        213.008, 213.372
   ``trn_req_data[0]`` to ``trn_req_data[11]``                 213.708 to 217.452
   ==========================================================  ==================

The tile's pins, counted from its routed layout of run 15, are given in the
following table. The window and coefficient pins are spread over the north
edge in bit order, the clock and controls sit at its middle (x = 28.7 to
29.0 um), and each scan chain's ports sit at one end, chain 0 in the west
and chain 1 in the east. The DAC codes run in slot order from west to east.

.. table:: Pins of ffe_tile by edge

   ======  =====  ======================  ==================================================
   Edge    Pins   Layers                  Ports
   ======  =====  ======================  ==================================================
   North   703    M3 (351), M5 (352)      ``win_data[53:0]``, ``coef_data[639:0]``,
                                          ``coef_commit``, ``clk``, ``rst``, ``scan_en``,
                                          ``scan_mode``, ``scan_in[1:0]``, ``scan_out[1:0]``
   South   144    M5                      ``dac_data[143:0]``
   ======  =====  ======================  ==================================================

3 Supplies and IR drop
======================

The block's supply ports are ``VDD`` and ``VSS``. Each is a set of M9 straps
that run north to south over the whole height of the block, as the
following table gives (routed layout of run 36).

.. table:: Supply pins of ffe_top

   ======  =====  ======  ==========  ========================================
   Port    Layer  Straps  Width (um)  x of the straps (um)
   ======  =====  ======  ==========  ========================================
   VDD     M9     44      1.6         7.54 + 10k, from 7.54 to 437.54
   VSS     M9     44      1.6         2.54 + 10k, from 2.54 to 432.54
   ======  =====  ======  ==========  ========================================

Below them, M8 straps of the same width and pitch run east to west (VDD at
y = 7.54 + 10k um, VSS at y = 2.54 + 10k um). M7 straps in pairs reach the
tiles' M6 supply pins and the bands' M5 and M6 straps, and M5 straps land on
the SRAMs' M4 rails. The tile's supply pins are 21 M6 straps for each rail,
0.288 um wide on a 2.7 um pitch, running east to west.

The block's IR figure assumes supply pads of 16 um on a 50 um grid for each
rail, with the VSS grid offset from the VDD grid by half a pitch in both
directions, placed at the phase of that grid against the block that gives
the fewest pads over it, and of those the fewest source points: a pad
counts where its square lies inside the die, and feeds the M9 straps of its
rail that lie wholly under it, at the pad's middle and 6 um either side of
it. ``flow/top/pad_grid.py`` derives the grid from the top's outline and
straps and writes it into the sign-off configuration (``make pad-grid``;
``make checks`` fails if the two differ). The grid of release 1.1 is given
in the following table; release 1.0's outline had 45 VDD and 36 VSS pads.

.. table:: Pad grid of the IR figure

   ======  ======================================  =====  =============
   Rail    Pad centres (um)                        Pads   Source points
   ======  ======================================  =====  =============
   VDD     x = 55.5 + 50i (i = 0 to 7),            32     96
           y = 50 + 50j (j = 0 to 3)
   VSS     x = 30.5 + 50i (i = 0 to 7),            32     96
           y = 25 + 50j (j = 0 to 3)
   ======  ======================================  =====  =============

The 2% static IR drop is split as 0.4% in the tile and 1.6% at the top,
because the top carries the whole block's current through its M9 to M7
stack. The drop is computed with ideal supplies at the source points above
for the top and at the tile's M6 pins for the tile. The shares and the
measured drops are given in the following table, at a supply of 0.7 V.

.. table:: Static IR drop

   ============  =====  ==========================  ================================  =============
   Level         Share  VDD                         VSS                               Run
   ============  =====  ==========================  ================================  =============
   ``ffe_tile``  0.4%   0.107% (0.75 mV)            0.109% (0.76 mV)                  69 (tile release
                                                                                      of run 63)
   ``ffe_top``   1.6%   1.316% (9.21 mV), at        1.041% (7.29 mV), at capture      102 (on run 101's
                        capture SRAM 0              SRAM 2                            layout; the same
                                                                                      in run 94)
   ============  =====  ==========================  ================================  =============

The worst figures of the two levels add up to 1.42% on VDD, against 2%
(1.44% at release 1.1, with 1.327% and 1.152% at the top in run 46). A
pad plan other than the grid above changes the top's figure, which must
then be computed again. The drop around the SRAMs rests on their stated
power (section 10) and is an estimate. At release 1.0, with 45 and 36 pads
over the larger outline, the top read 0.771% and 0.918% (run 25).

4 Routing over the block
========================

4.1 M7 tracks kept for the chip
-------------------------------

One third of the M7 tracks over the block is kept free for the chip's lane
clock and front-end routes. The floorplan sets routing blockages of 64
tracks in every 192 (4.096 um in every 12.288 um at the M7 pitch of 64 nm)
over the full height of the block, counted from its west edge. Column k
spans x = 12.288k to 12.288k + 4.096 um for k = 0 to 35; the east edge cuts
none. M7 runs north to south, and so do the
chip's routes in these columns.

No wire, strap or pin of the block lies in these columns (routed layout of
run 36; the M7 wires of run 44 read again from its DEF; on release 1.2's
layout, run 68, a one-off read of its DEF found none of its 20,161 M7
wire segments and 38,788 M6 to M7 vias in a column). The block's M7 straps stand in pairs, VSS and VDD 0.544 um wide and
1 um apart, in the middle of the free part of every second period. The
block's own M7 wires, its M7 serializer pins and ``clk`` lie between the
columns. The hand-off abstract gives the columns no obstruction, and
``make check-views`` fails on any M7 shape of the abstract inside one.

4.2 M8 and M9
-------------

The block routes no signal above M7 (routing checks of runs 37, 46, 70
and 74). M8 and M9
hold only its supply straps, which cover the whole outline at 1.6 um wide,
with VDD and VSS alternating every 5 um, and leave gaps of 3.4 um between
neighbouring straps. The floorplan keeps no M8 or M9 track for the chip and
sets no blockage there. The chip can route M8 (east to west) and M9 (north
to south) in these gaps, at the layer's spacing from the straps, where its
pads and its vias to the straps leave room. It must not route over the
straps, which are the block's supply pins.

The block's extraction holds no wire above its own. Its timing was signed
off with nothing over it but its straps, so the coupling of chip routes in
the M7 columns or the M8 and M9 gaps onto the block's M6 and M7 wires must
be accounted for at the chip.

5 Clocks
========

The main clock ``clk`` enters on M7 at the middle of the south edge
(x = 219.344 um). Its tree rises through the central channel to the middle
of the tile array, feeds the tiles by an H-tree and the north and south
bands by spines, and drives each tile's ``clk`` pin ahead of the top's
registers by about the tile's own insertion delay. The ring clock
``ring_clk`` enters on M4 on the west edge (y = 196.62 um) and clocks the
196 ring-clock flops in the west band. The SRAM clocks are gated off while
an SRAM is idle.

The insertion delay of each clock, as the mean arrival at its port
registers, and the spread of the port registers about that mean are given
in the following table (sign-off checks of run 102, on the release 1.4
layout, the same as release 1.3's in run 94). The block has 1,375 main-clock and 102 ring-clock port registers
in functional mode. At release 1.2 (run 70) the main clock's mean was
363.1, 279.6 and 232.2 ps, with the port registers within 16.6, 13.5 and
13.0 ps.

.. table:: Insertion delay and port registers

   ======================  =============  ===============  =============  ===============
   Corner                  ``clk`` mean   Port registers   ``ring_clk``   Port registers
                                          within           mean           within
   ======================  =============  ===============  =============  ===============
   SS (0.63 V, 100 C)      358.3 ps       10.3 ps          152.0 ps       1.7 ps
   TT (0.7 V, 25 C)        271.7 ps       9.6 ps           116.8 ps       1.6 ps
   FF (0.77 V, 0 C)        222.7 ps       9.9 ps           96.3 ps        1.6 ps
   ======================  =============  ===============  =============  ===============

The sign-off bar for the port registers is 5% of the period, 44.4 ps for
``clk``, and the specification's target is 30 ps (Tradewind-FFE
Specification, section 12). The clock slew at the register pins is at most
33.5 ps at TT, against sign-off's 60 ps (runs 94 and 102; 25.6 ps at release 1.2,
run 70, and 38.0 ps at release 1.1, run 45). The route stage first moves
any register whose clock pin reads over 55 ps on the global routes to a
nearer leaf of the same root. On release 1.1's layout it moved four feed
registers that the repairs after the tree had put 100 to 130 um from their
leaf buffer (runs 37 and 44); release 1.2 repairs long wires before the
tree, and no clocked pin reads over 55 ps on its global routes (run 68).

The skew through the hierarchy is measured by the project's own check
(``make check-skew``), which times every main-clock register of the block,
the tiles' registers included, with the parasitics of both levels. Its
figures on the layout of release 1.4 (run 103, the same as release 1.3's in
run 96) are given in the following
table, against a limit of 100 ps. The earliest clock pin is capture SRAM
1's at SS and a tile register (``u_tile_6``) at TT and FF, and the latest
a capture write-word register (``u_capture.write_word_q[7]``) at every
corner. The spread was 38.4 ps at SS at release 1.2 (run 71) and 91.3 ps
at release 1.1 (run 46).

.. table:: Clock skew through the hierarchy

   ======  =========  ==============  ============  ===========
   Corner  Registers  Earliest (ps)   Latest (ps)   Spread (ps)
   ======  =========  ==============  ============  ===========
   SS      18,561     336.4           360.2         23.9
   TT      18,561     248.0           272.9         24.9
   FF      18,561     194.4           222.3         27.9
   ======  =========  ==============  ============  ===========

Inside the tile, the mean arrival at its port registers from its ``clk`` pin
is 159.9 ps at SS, 115.8 ps at TT and 90.6 ps at FF, with the port registers
within 4.8, 2.7 and 3.2 ps of it (sign-off of run 69, the tile release of
run 63; 160.0, 115.9 and 90.6 ps at release 1.1).

Both clocks carry 27 ps of setup and 8 ps of hold uncertainty, and every
cell and net delay carries a derate of 5%, early and late.

6 Port budgets
==============

6.1 Budgets
-----------

The port budgets are the block's sign-off limits. Each is the time left to
the chip outside the pin, counted from the mean clock arrival at the block's
port registers at the corner timed (section 5). An input budget is the
latest arrival of the data at the pin after that clock edge. An output
budget is the time that the chip takes from the pin to its capturing
register, before the next such edge. Every minimum (hold) delay is 0, and
the same budgets hold in shift mode. The budgets are given in the following
table.

.. table:: Port budgets

   =========================================================  ======  ============  ========  ========  ======
   Ports                                                      Edge    Clock         Input     Output    Load
   =========================================================  ======  ============  ========  ========  ======
   ``pcs_data``, ``pcs_frame``                                North   ``clk``       445 ps    .         .
   ``ser_data``                                               South   ``clk``       .         355 ps    5 fF
   ``trn_req_valid``, ``trn_req_data``                        West    ``clk``       490 ps    .         .
   ``trn_req_ready``, ``trn_sts_valid``, ``trn_sts_data``     West    ``clk``       .         445 ps    10 fF
   ``ring_in_valid``, ``ring_in_data``, ``ring_out_ready``    West    ``ring_clk``  4 ns      .         .
   ``ring_in_ready``, ``ring_out_valid``, ``ring_out_data``   West    ``ring_clk``  .         4 ns      10 fF
   ``scan_in[15:0]``, ``scan_out[15:0]``                      West    ``clk``       20%       20%       5 fF
   ``scan_in[16]``, ``scan_out[16]``                          West    ``ring_clk``  20%       20%       5 fF
   =========================================================  ======  ============  ========  ========  ======

The scan budgets are a fifth of the chain clock's period, 2 ns in shift
mode. In the block's timing every input is driven by a BUFx2_ASAP7_75t_R.
Inside the block, a PCS input path has about 340 ps, a training input about
300 ps and a ``ser_data`` output about 450 ps (Tradewind-FFE Specification,
section 12).

In functional mode the resets and the scan controls have no budget. The
wire from ``rst_n`` to its synchronizer's first stage is bounded to one
main-clock period (888 ps), and that from ``ring_rst_n`` to one ring-clock
period (10 ns), both without clock latency and without a hold check. In
shift mode ``scan_mode`` opens the bypass of the synchronizers, so both
reset ports reach every reset register within one cycle, and they are timed
like the scan inputs, a fifth of the shift period on each side of their own
clock. ``scan_en`` and ``scan_mode`` are held constant in
each timing mode, so they must be steady before the clocks run in that mode.

6.2 How the hand-off SDC's numbers are derived
----------------------------------------------

The hand-off constraints (``build/handoff/LEVEL/LEVEL_MODE_CORNER.sdc``)
give every budget as a plain number against the block's clock port, for
each mode and corner. They are written by ``flow/handoff/sdc.tcl`` from the
routed database, with that corner's libraries and the hand-off parasitics,
and with the clocks propagated. The mean clock arrival at the registers of
each clock, early and late, is taken over the block's own registers, with
the tiles and SRAMs left out. Each input budget is then written with the
late mean added to its maximum and the early mean to its minimum, and each
output budget with the early mean subtracted from its maximum and the late
mean from its minimum. Every line keeps the budget of section 6.1 as a
comment, and each file lists the means that it used. Sign-off's own
reference pins lie within 0.7 ps of these means. The outputs come out 8 to
15 ps tighter at the block (3 to 8 ps at the tile) than signed off, because
a plain number against the port takes none of the credit for the clock path
that the port registers share.

7 Resets
========

Each domain has its own reset, ``rst_n`` for ``clk`` and ``ring_rst_n`` for
``ring_clk``. Both are active low and asynchronous at the pin, and each is
synchronized to its own clock by three stages for both assertion and
release. Four more register stages carry it to the logic, whose registers
are reset synchronously. A reset must be held for at least four cycles of
its own running clock. The full sequence is given in the Tradewind-FFE
Interface Specification, section 7, and is summarized here with r the edge
on which the synchronizer output rises and q the edge on which it falls.

The ports behave as the following table gives.

.. table:: Ports around a reset

   ===================================  ==========================================================
   Port                                 Behaviour
   ===================================  ==========================================================
   ``trn_req_ready``                    0 from edge r+1, 1 again from edge q+5
   ``trn_sts_valid``, ``trn_sts_data``  A request taken on edge r+1 gets its status on edge r+4
   ``ser_data``                         Not defined from edge r+6 until edge q+15, at most 19
                                        cycles after ``rst_n`` rises, then computed from the
                                        preset taps until the first commit
   ``ring_in_ready``                    0 from edge r+1, 1 again from edge q+5 of the ring clock
   ``ring_out_valid``                   0 while the ring node is reset, which discards a packet
                                        that it holds
   Ring responses                       RESET for an access that meets a main reset and for the
                                        first access that reaches the main domain after it
   ===================================  ==========================================================

The logic takes its reset values on edge r+5 and runs from edge q+5. The
first cycle after ``trn_req_ready`` rises accepts a request normally, and
the first ring packet after ``ring_in_ready`` rises is taken normally. The
first ring access that reaches the main domain after a main reset is
answered RESET and not executed, so that the ring master learns of the
reset and writes its settings again. The next access is executed normally.
A main reset leaves the ring node running, and a ring reset leaves the main
domain running. The ring master must restart after a ring reset, which it
shares.

With ``scan_mode`` at 1 both synchronizers pass their reset pin straight
through (section 8).

8 Scan
======

Scan is full and uses the ASAP7 scan flop. The block has 17 chains, and
none mixes clock domains. Chain i of chains 0 to 15 runs on ``clk``. It
enters chain i mod 2 of the tile ``u_tile_j``, with j = floor(i/2), passes
that chain's 756 flops, and then runs through 403 or 404 of the top's
own main-clock flops near that tile to ``scan_out[i]``. Chain 16 holds the
196 ring-clock flops between ``scan_in[16]`` and ``scan_out[16]``. No chain
ends on a synchronizer's first stage. The chain ports stand on the west edge
in index order (section 2).

The scan controls are given in the following table.

.. table:: Scan controls

   ==============  ==============================================================
   Port            Function
   ==============  ==============================================================
   ``scan_en``     1 shifts every chain, and is the test enable of every clock gate
   ``scan_mode``   1 in test, so that the reset pins pass the synchronizers
   ``scan_in``     Chain inputs, 0 to 15 on ``clk``, 16 on ``ring_clk``
   ``scan_out``    Chain outputs
   ==============  ==============================================================

In shift mode both clocks run at 100 MHz with ``scan_en`` and ``scan_mode``
at 1. In functional mode both are 0.

The ASAP7 scan flop (SDFH) has only an inverted output, QN, so every flop
inverts the chain. A chain of an odd number of flops delivers its input
inverted at ``scan_out``, and one of an even number delivers it as shifted
in. The chains of the routed layout of release 1.2, traced by ``make
scan-top`` in run 74, are given in the following table; the stitch by
location gave release 1.1 another split of the same counts.

.. table:: Scan chains

   ================================  ============  ======  ============
   Chains                            Clock         Flops   ``scan_out``
   ================================  ============  ======  ============
   0, 1, 2, 3, 5, 6, 7, 9, 11, 14    ``clk``       1,159   Inverted
   4, 8, 10, 12, 13, 15              ``clk``       1,160   As shifted
   16                                ``ring_clk``  196     As shifted
   ================================  ============  ======  ============

The chains hold no lock-up latches, and the block has no latch (structure
checks of runs 46, 74, 94 and 102). Every step of a chain, the step from a
tile's last flop to the top's first included, is a timed path whose hold
the block's repair meets with the scan controls free. The worst hold in
shift mode is +10.8 ps at FF and the worst setup +5,475.1 ps at SS (run 102;
+4.3 ps of hold at release 1.3, run 94). The routed block shifts a
pattern through all 17 chains before and after one capture cycle (``make
scan-top`` in run 103, 35 passed and 0 failed).

9 SRAM timing model
===================

The six SRAMs are the kit's fakeram_256x64, three pattern memories, and
fakeram7_256x256, three capture memories. Their Liberty has one typical
view, which the block uses at every corner. To stand for the missing slow
and fast views, the block's constraints derate the SRAMs' cell delays by
10% (early 0.90, late 1.10), against 5% for every other cell and net.

Every figure that rests on these views is an estimate. That covers the slack
of the paths into and out of the SRAMs at each corner, the arrival at their
clock pins, their power (section 10) and the IR drop around them
(section 3).

The block's GDS holds no layout for the SRAMs. Its fakeram_256x64 and
fakeram7_256x256 cells are empty (GDS of runs 46 and 74), and the block's
DRC and LVS took them as their LEF pins (runs 46 and 74). The chip must supply the
memories' layout for these cells and time the block again with their real
views.

10 Power
========

The block takes 87.27 mW at TT in the ``workload`` run of its testbench
(4,700 ns, ``clk`` at 888 ps and ``ring_clk`` at 10 ns, functional mode),
sign-off checks of run 102 on the release 1.4 layout (87.275 mW, against
87.272 mW at release 1.3 in run 94); the specification
holds it to at most 90.0 mW (section 12). Its parts are given in the
following table, with release 1.1's (run 46) and release 1.2's (run 70)
beside them.

.. table:: Power at the workload, TT

   ====================  ===========  ===========  ===========  ==============================================
   Part                  Release 1.1  Release 1.2  Release 1.4  Basis
                         (mW)         (mW)         (mW)
   ====================  ===========  ===========  ===========  ==============================================
   Eight tiles           44.42        43.06        43.06        8 x the tile's own run (5.553, 5.383 and
                                                                5.383 mW)
   Six SRAMs             24.77        24.78        24.78        24.0 as the specification counts them (2 mW a
                                                                pattern SRAM, 6 mW a capture SRAM) and their
                                                                Liberty leakage
   Top's own cells       26.97        20.14        19.44        Clock 4.42, 4.25 and 3.74, sequential 8.52,
                                                                8.68 and 8.66, combinational 14.03, 7.21 and
                                                                7.03
   Total                 96.17        87.98        87.27
   ====================  ===========  ===========  ===========  ==============================================

The top's own cells take 6.83 mW less than at release 1.1. On the smaller
outline of release 1.1 the repair on the derated global routes buffered
6,344 long wires with 15,866 buffers (runs 32 and 36), most of them the
router's crosstalk cures on nets into and over the tiles (run 53). Release
1.2's flow leaves those cures out, repairs long wires on derated global
routes before the clock tree and only setup and hold after it, pads hold
with regular-Vt buffers and delay cells, keeps the active wires to M4 to
M7, and moves cells off the critical paths to regular Vt at both levels
with the clock network, clock gates and port paths kept at low Vt (runs 54
to 64). The tile takes 5.383 mW against 5.553.

The 67.84 mW of the tiles and SRAMs is an estimate. Each tile counts with
the power of its own sign-off run, whose ``workload`` run copies the
activity of tile 0 under the block's workload, rather than with its
activity in the block; with that activity the eight tiles take 44.04 mW by
the flow's power report (run 76), 2% more. The SRAMs count with the
specification's figures and their Liberty leakage, although their clocks
are off in this workload. The switching activity comes from a simulation
without cell delays, so glitch power is left out.

The workload is light: taps c(+4) to c(+11) stay 0 and the codes stay
within about 100 to 156. A second basis (``make power-second``) trains all
16 taps to a long-reach shape with every tap non-zero, drives random PAM4
data and full-swing codes, and leaves capture and pattern off
(``tb/ffe_power_tb.sv``). Both bases are computed by the flow's power
report on gate-level activity of the routed netlists, each level's
parasitics extracted from its DEF, with the SRAMs at the same estimate; on
the workload it gives the block 96.19 mW at release 1.1 against sign-off's
96.17 (run 52), and 88.07 mW at release 1.2 against sign-off's 87.98 (run
76). The two bases are given in the following table.

.. table:: Power on two bases, TT (mW)

   ===========================  ===========  ===========  ===========  ===========
   Part                         Release 1.1  Release 1.1  Release 1.2  Release 1.2
                                workload     second       workload     second
   ===========================  ===========  ===========  ===========  ===========
   Top's own cells              26.88        29.72        20.09        21.43
   Tiles                        44.54        56.73        43.20        55.62
   SRAMs (estimate, leakage)    24.78        24.77        24.78        24.77
   Block                        96.19        111.22       88.07        101.83
   ===========================  ===========  ===========  ===========  ===========

On the workload the tiles count eight times the tile's own run, and on the
second basis each tile with its activity in the block. The top's own cells
split by cell class as given in the following table (workload basis;
release 1.1 in run 52, release 1.2 in run 76).

.. table:: Top's own cells by cell class, workload, TT (mW)

   ============  ===============  ===============
   Class         Release 1.1      Release 1.2
   ============  ===============  ===============
   registers     8.51             8.68
   clock tree    4.39             4.23
   clock gates   0.02             0.02
   repeaters     10.11 (40,152)   3.93 (10,133)
   hold buffers  1.29 (4,979)     0.24 (1,946)
   other logic   2.56             3.00
   ============  ===============  ===============

Of release 1.1's repeaters, 23,606 stood on the rarely switching
coefficient copies and 8,456 on the transpose. By net class, the feeder's
registers and its 192-bit word to the south copy take 9.5 mW at release
1.1 and 6.8 mW at release 1.2, the transpose 5.2 and 2.0 mW, the output
registers 3.0 and 3.0 mW, the coefficient copies 1.1 mW at release 1.2.
On the second basis the top's own cells take 21.43 mW at release 1.2, the
transpose 3.0 mW of it and the repeaters 5.1 mW. In the tile's own run the
adder tree takes 2.49 mW of 5.40 at release 1.2 (2.56 of 5.57 at release
1.1), the term select 1.4 and leakage 0.009 mW, with 6,647 of its cells at
regular Vt.

What limits the power now is the tiles' filter work (43.06 mW, of which
the adder tree and the term select are most) and the SRAMs' estimate
(24.78 mW); of the top's own 20.14 mW, the registers (8.7 mW, of which the
1,152 output registers and the feeder's registers take new data every
cycle) and the clock tree (4.2 mW) are most. The repeaters of the active
wires are sized by the stock slew and length repairs, not for their
activity.

11 Views and rebuilding
=======================

The hand-off views are built by ``make handoff`` into ``build/handoff/ffe_tile``
and ``build/handoff/ffe_top``, with a manifest of their checksums
(``build/handoff/manifest.csv``). Each level has its GDS, abstract LEF,
Liberty at SS, TT and FF, netlist, SPEF at each corner and SDC for each
mode and corner. ASAP7 has one set of extraction rules, so the three SPEFs of a level
are equal. The SPEFs are the router's extraction, which reads the top's
hold and setup ends 1.7 ps apart from sign-off's OpenRCX extraction on
average and up to 19 ps apart (run 100). The top's hold ECO repairs
against OpenRCX's reading, so the chip's own timing of the block should
extract it again with its own tool or allow for that spread. The serializer pin order and the black-box stubs of both levels
are committed in ``doc/views``. ``make check-views`` checks the abstracts
against the layouts, the stubs against the RTL's ports and the Liberty
against flat timing of the layout.

Every view is rebuilt from a clean checkout with ``build/`` empty
(``make clean`` empties it), by the following commands in turn:

- ``make`` builds both levels to GDS and writes the tile's abstract and
  Liberty.
- ``make handoff`` writes the hand-off views.
- ``make check-views`` checks them.
- ``make signoff`` runs the whole sign-off of the tile and then of the top.
  Each level's target first builds every file that its configuration
  reads, so that it also runs from an empty folder: the tile's layout and
  view stubs for the tile, and the tile's views, the top's layout, the
  serializer pin order and the stubs for the top (runs 38 and 46).

Every layout stage runs at ``FLOW_THREADS`` threads (8 unless set). The
count is one of the stage's inputs, because the router repeats its result
exactly only at a fixed count, so a target called at another count builds
the layout again. ``SIGNOFF_JOBS`` (8 unless set) gives the sign-off's
cores. One ``make`` runs at a time in one build folder. The tools and
their versions are named in the README, section 6.

Two builds from an empty folder at 8 threads gave the same netlists, DEFs,
tile abstract and tile Liberty byte for byte (run 15, commit 29dabad). The
GDS of each level is written with its dates set to zero, so that a rebuild
equals it byte for byte too (run 22). The release run (run 25, commit
87db60f) built both levels again from an empty folder, with the netlists,
DEFs and tile views of run 15 byte for byte, in 15 minutes of wall time,
then wrote every hand-off view in 2 minutes. The tile's whole sign-off took 6 minutes at 11 jobs and
the top's 2 hours 12 minutes (run 25). The release run of release 1.1 (run
38, commit 747a3bb) began with ``make signoff`` in an empty folder; the
tile's netlist, DEF, GDS and views equalled release 1.0's byte for byte and
the top's netlist, DEF and GDS equalled run 36's. ``make signoff`` took 2 hours 46 minutes at 11 jobs, the tile's build
and sign-off 12 minutes of it and the top's sign-off 2 hours 20 minutes;
``make handoff`` took 3 minutes. The second release run of release 1.1
(run 46, commit 0e69226, with the clock-leaf move) did the same: the tile
again equalled release 1.0's and the top's DEF and GDS equalled run 44's,
built in the working folder. ``make signoff`` took 2 hours 17 minutes at
11 jobs, the tile's build and sign-off 9 minutes of it and the top's
sign-off 1 hour 58 minutes; ``make handoff`` took 2 minutes. The release
run that signed release 1.1 off (run 50, commit a43fded, the same layout
under the limits that hold the release 1.1 outline) gave the same files
byte for byte: ``make signoff`` took 2 hours 12 minutes at 11 jobs, the
tile's build and sign-off 11 minutes of it and the top's sign-off 1 hour
51 minutes, and ``make handoff`` 2 minutes. The release run of release 1.2
(run 74, commit 57ef754) did the same on a new machine: the tile's
netlist, DEF and GDS equalled those of the tile release of runs 61 to 65,
and the top's those of run 68, byte for byte. ``make signoff`` took 1 hour
15 minutes at 10 jobs, the tile's build and sign-off 5 minutes of it, the
top's build 12 minutes and its sign-off 58; ``make handoff`` took 43
seconds. The release run of release 1.3 (run 95, commit 0b274de) gave the
tile of release 1.2 and the top of run 93 byte for byte; ``make signoff``
took 2 hours 15 minutes at 10 jobs, the tile's build and sign-off 14 minutes of it and
the top's build 27. The release run of release 1.4 (run 105, commit a02cb13) gave
the tile of release 1.2 and the top of run 101 byte for byte; ``make
signoff`` took 2 hours 12 minutes at 10 jobs, the tile's build and sign-off
9 minutes of it, the top's build 35 and its sign-off 1 hour 28 minutes.
