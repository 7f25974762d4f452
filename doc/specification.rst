.. ---------------------------------------------------------------------------
.. specification.rst    Function, timing and floorplan of the block
.. ---------------------------------------------------------------------------

==============================
Tradewind-FFE Specification
==============================

1 Design
========

Tradewind-FFE is the transmit feed-forward equalizer and link-training
controller of one 224G PAM4 lane. On every cycle of the 888 ps main clock it
takes 96 symbols from the PCS and delivers 96 DAC codes to the serializer,
which is 106.25 GBd with margin. It never stalls. The block is built on ASAP7
in two levels: the hardened partition ``ffe_tile``, placed eight times, and the
top level ``ffe_top``. The top holds the feeder, the coefficient broadcast, the
training engine, the register ring node, the output transpose and six SRAM
macros. The ports, the ring protocol and the registers are given in the
Tradewind-FFE Interface Specification.

The sizes are given in the following table. The tap count TAPS is set once
from the first synthesis (section 10).

.. table:: Levels

   ============  ==========================  ==================  ==========================================
   Level         Instances                   Cells (estimate)    Macros
   ============  ==========================  ==================  ==========================================
   ``ffe_tile``  8, ``u_tile_0`` to ``_7``   22,000 each         none
   ``ffe_top``   1                           18,000 of its own   3 fakeram_256x64, 3 fakeram7_256x256
   Block                                     194,000             6 SRAMs
   ============  ==========================  ==================  ==========================================

2 Function
==========

2.1 Symbol sources
------------------

CTRL.SOURCE selects one of four sources for each word of 96 symbols. The
result is a level index per symbol (0, 1, 2, 3 for the levels -3, -1, +1,
+3).

*PCS.* Each PCS symbol b = {b1, b0} is Gray mapped to the index
g = 0, 1, 3, 2 for b = 0, 1, 2, 3, that is 00 to 0, 01 to 1, 11 to 2 and 10 to
3. With CTRL.PRECODE at 1 the 1/(1+D) precoder then gives
y(n) = (g(n) - y(n-1)) mod 4, carried from symbol 95 of one word to symbol 0
of the next. With CTRL.PRECODE at 0 the precoder memory is held at 0, so the
first precoded symbol after the precoder is enabled uses y(-1) = 0. The
precoder sits ahead of the source select, so its memory follows the PCS
words whatever the source is.

*PRBS13Q and PRBS31Q.* The bit sequence p(n) follows
p(n) = p(n-1) xor p(n-2) xor p(n-12) xor p(n-13) for PRBS13 (polynomial
1 + x + x^2 + x^12 + x^13) and p(n) = p(n-28) xor p(n-31) for PRBS31 (polynomial
1 + x^28 + x^31), the polynomials of IEEE 802.3, clause 120.5.11.2. The
generator starts from all ones (p(-1) to p(-13), or p(-31), equal to 1) on the
word in which the source changes to it, from any other source including the
other PRBS. Symbol i of word w takes the bit pair
{p(192w+2i), p(192w+2i+1)}, first bit as the most significant, and is Gray
mapped as above. The patterns are never precoded.

*User pattern.* The three pattern memories hold up to 256 words of 192 bits,
as level indices, and word w is sent as written. The sequencer sends words 0
to PAT_LEN in turn and starts again at word 0. It starts at word 0 on the
word in which the source changes to the pattern.

2.2 Filter
----------

The taps are c(k) for k = -4 to TAPS-5, signed 8-bit, with four pre-cursors,
the main tap c(0) and TAPS-5 post-cursors. Output symbol n of the word
stream is

   s(n) = sum over k of c(k) v(n-k)

where v is the level of input symbol n-k. The top computes the terms -3c,
-c, +c and +3c of every tap as 10-bit values and broadcasts them, 40 bits a
tap. The term of tap index j (c(j-4)) for level index L lies on bits
40j+10L+9 to 40j+10L of the broadcast. Each tile selects one term per tap and symbol
and adds the TAPS terms in a pipelined carry-save adder tree and a final
carry-propagate adder, to a 14-bit sum. The tree has no feedback, which is the
feed-forward adder-tree structure of the FPGA separable-convolution
accelerator paper, section on the accumulator design (its Figures 8 and 9).

The sum is shifted right by four with round-half-up, q = floor((s + 8) / 16),
saturated to -128 to 127, and converted to the offset-binary code q + 128.
The code's three upper bits drive seven thermometer lines, and its five lower
bits drive binary segments.

Tile t computes output symbols 12t to 12t+11. Its window is the TAPS+11
input symbols 12t-(TAPS-5) to 12t+15. Tile 0 therefore uses the last TAPS-5
symbols of the previous word and tile 7 the first four of the next, so output
word j is formed only once input word j+1 has arrived.

3 Pipeline and latency
======================

Every unit boundary is registered, and every tile port is registered inside
the tile. Edge e counts from the edge that samples PCS word j at the input
register.

.. table:: Pipeline

   ====  ===================================================================  ===========================
   Edge  Register                                                             Place
   ====  ===================================================================  ===========================
   0     Input register (``pcs_data``, ``pcs_frame``)                         North band, at the pins
   1     Gray map and precoder, PRBS words, pattern word                      North band
   2     Source select; commit strobe for word j                              North band
   3     Feed registers (north and south copies); committed set copies        North and south bands
   4     Look-ahead (word j, tail of word j-1); broadcast register on commit  North and south bands; tile
   5     Tile window register; active set loads on a commit                   Tile, input edge
   6     Term select and first carry-save levels                              Tile
   7     Last carry-save levels and carry-propagate adder                     Tile
   8     Round, saturate, encode; tile output register                        Tile, output edge
   9     Output register in slot order (``ser_data``)                         South band, at the pins
   ====  ===================================================================  ===========================

The latency from the edge that samples PCS word j to the edge that launches
output word j is 9 cycles, against the limit of 12. The window of word j is
formed at edge 5 from the look-ahead register (word j), the tail register
(the last TAPS-5 symbols of word j-1) and the first four symbols of word j+1,
which reach the feed register on edge 4.

The feed registers of edge 3, the look-ahead registers of edge 4, the commit
strobe and the broadcast register exist twice: a north copy feeds tiles 0,
2, 4 and 6 and a south copy feeds tiles 1, 3, 5 and 7 (section 11). Both feed
copies take the source-select register, so the crossing of the array to the
south band is a register-to-register path of a whole cycle. Only the north
copy has a tail register, because only tile 0's window reaches into the
previous word. The two copies load the same values on the same edges, so
every tile sees the same words and the same commits.

4 Tap sets and commit
=====================

Three tap sets exist. The pending set holds the taps as training and the
ring have last changed them. The broadcast register in the top holds the
terms of the set last committed, and each tile's active set is a copy of it.

The commit strobe for word j is registered on edge 2 when word j carries
``pcs_frame`` and CTRL.FRAME_COMMIT is 1, or when a ring COMMIT is waiting.
CTRL.FRAME_COMMIT is taken with word j on edge 0, as SOURCE and PRECODE are,
so a CTRL write judges every frame wholly under the old or wholly under the
new setting.
On edge 3 the north and south copies of the committed set (8 bits a tap) take
the pending set as it stands before that edge, and the north and south copies
of the strobe are registered. On edge 4 each broadcast register takes the
terms of its copy of the committed set, and each tile registers its strobe.
On edge 5 each tile's active set loads its broadcast while its window
register takes the window of word j. So output word j is the first word of
the new set in every tile, no output word mixes two sets, and no multicycle
path is involved. A training write that lands on edge 3 commits at the next
commit. Each band computes its own terms from its own copy of the committed
set, so only 128 bits of taps cross the array.

The active set sits behind a clock gate whose enable is the registered strobe
or the tile's reset. The main reset loads the preset into the pending set, the
broadcast register and every active set. The preset is c(0) = 96 and every
other tap 0, which sends the levels as codes 110, 122, 134 and 146 before any
training.

5 Training engine
=================

The engine takes one request at a time from the ``trn_req`` port (formats in
the Interface Specification, section 3). A request is taken on edge a. On
edge a+1 the engine reads the pending set and forms the candidate. On edge
a+2 it evaluates the candidate against the range and the limits. On edge a+3
it writes an accepted candidate to the pending set and raises
``trn_sts_valid`` for one cycle. ``trn_req_ready`` is 0 from edge a until the
status edge, so the next request can be taken on edge a+4.

The checks use two figures, each computed for the current pending set and
for the candidate:

- swing S = sum of \|c(k)\| over all taps, 13 bits unsigned,
- eye E = c(0) - 3 sum over k not 0 of \|c(k)\|, 14 bits signed.

E is the half-opening of the PAM4 eye in tap units. At 16 taps E reaches
-128 - 3 * 15 * 128 = -5,888, so 14 bits hold it where 13 would wrap.

A candidate is refused with RANGE when a tap would leave -128 to 127. It is
refused with SWING when S_cur <= SWING_MAX < S_new, or when
S_cur > SWING_MAX and S_new > S_cur. It is refused with EYE when
E_new < EYE_MIN <= E_cur, or when E_cur < EYE_MIN and E_new < E_cur. A
limit that the current set already breaks therefore refuses only steps that
move further past it. Where every step that leaves one broken limit breaks
the other, every request that changes a tap is refused until the ring changes
a limit.

A request with PRESET set takes the preset as its candidate and ignores its
commands, so RESERVED and RANGE never apply to it. SWING and EYE judge it as
they judge a step. The engine forms the preset's S and E changes from the
pending set's magnitudes beside those of the set, so a preset takes the same
four edges.

A ring APPLY copies the shadow's ring taps, c(-4) and c(+2) to c(TAPS-5), and
both limits into the pending set and the limits in force in one cycle. A ring
PRESET loads the preset into c(-3) to c(+1). Both act only while the engine
is idle, between two evaluations, and APPLY never changes c(-3) to c(+1).
The ring cannot write a trained tap.

6 Register ring and bridge
==========================

The ring node runs on ``ring_clk`` and handles packets as the Interface
Specification, section 4, describes. An access for this node crosses to the
main clock by a toggle handshake. The ring side owns a request toggle and
holds the access (operation, address, write data) stable while the toggle is
raised. The main side owns an acknowledge toggle and holds the response
(status, read data) stable while the toggle is returned. Each toggle passes a
two-flop synchronizer, and the held words are taken only after their
synchronized toggle has changed.

The request toggle, the held access, the acknowledge toggle, the response
register and the synchronizer flops on both sides are never reset, and their
power-up values are arbitrary. A ring reset therefore cannot create or repeat
a transfer, and a request already raised always completes on the main side.

The main side answers whenever its synchronized request toggle differs from
its acknowledge toggle. Out of reset it executes the access and then writes
the response register and copies the toggle in one cycle. While the main
domain is in reset (edges r+5 to q+4 of the Interface Specification,
section 7) it executes nothing, and writes the status RESET into the response
register and copies the toggle in one cycle. A completion that finds the
toggles equal does nothing, so one request is never answered twice. The
response register changes only on a cycle in which the acknowledge toggle
changes, so a response already returned is never altered under the ring side.
A main reset of four cycles, shorter than one ring cycle, is handled the same
way, whether the ring side sees it or not.

An access that is executed and answered before the main reset reaches the
bridge is answered OK, and the reset then clears its effect. A main reset also clears the shadow and the registers, which the ring would
otherwise not learn of. The main side therefore sets a flag on every main
reset and answers the first access after the reset with
RESET, without executing it, and then clears the flag. The ring may see RESET
twice for one reset (once for an access that met it, once for the first access
after it), and each RESET tells it to write its settings again.

7 Capture
=========

Three capture memories of 256 words by 256 bits record the codes of 256
consecutive output words, 768 bits a word. Capture memory k records slots
32k to 32k+31, so each holds the south band's slots nearest to it. A capture
is started by CAPTURE_NOW or CAPTURE_AT_COMMIT, with the first word that the
Interface Specification, section 5, gives. The ring reads the words back by
CAP_ADDR and CAP_DATA once the capture is done.

8 Clocks, resets and modes
==========================

The main clock ``clk`` has a period of 888 ps, the whole picosecond at or
above 1.125 GHz. The ring clock ``ring_clk`` runs at 100 MHz and is
asynchronous to ``clk``. The only crossing is the ring bridge.

Each domain has its own reset, ``rst_n`` for ``clk`` and ``ring_rst_n`` for
``ring_clk``. Every register that needs a reset is reset synchronously,
because the ASAP7 scan flop has no asynchronous reset. The datapath pipeline
has no reset. The reset sequence is given in the Interface Specification,
section 7.

The two timing modes are ``func`` and ``shift``. In ``shift`` both clocks run
at 100 MHz and ``scan_en`` is 1. Scan is full, and no chain mixes clock
domains: two chains in each tile, 16 chains at the top that each pass through
one tile chain, and one chain in the ring domain. Clock gates are ASAP7 ICG
cells behind the wrapper ``ffe_clock_gate``, with the test enable on
``scan_en``. The clock of each SRAM is gated off while the SRAM is idle.
``scan_mode`` bypasses the reset synchronizers during test. The reset pin
enters that bypass only through one kept AND with ``scan_mode``, so that with
``scan_mode`` at 0 no gate after a synchronizer reads the pin.

Each main-clock top chain enters its tile chain at ``scan_in[i]`` and then
runs through about 403 of the top's own main-clock flops near that tile to
``scan_out[i]``; the ring chain holds the 196 ring-clock flops. The chains
are stitched by location after the first global placement, and none ends on
a synchronizer's first stage.

9 Units
=======

The RTL has one module per file. SRAMs, clock gates, reset synchronizers and
data synchronizers sit behind wrapper modules.

.. table:: Units

   ======================  =====  ======================================================================
   Unit                    Level  Function
   ======================  =====  ======================================================================
   ``ffe_tile_select``     tile   Selects one of four broadcast terms per tap and symbol
   ``ffe_tile_sum``        tile   Pipelined carry-save adder tree and final adder, 12 sums
   ``ffe_tile_quant``      tile   Round, saturate, offset binary, thermometer and binary split
   ``ffe_feeder``          top    Input register, Gray map, precoder, source select, look-ahead, windows
   ``ffe_prbs``            top    PRBS13Q and PRBS31Q, 192 bits a cycle
   ``ffe_pattern``         top    User-pattern sequencer over the three pattern SRAMs
   ``ffe_coef``            top    Pending tap set, term precompute, broadcast and commit
   ``ffe_training``        top    Request check against range and both limits, status
   ``ffe_ring_node``       top    Register ring node in the ring clock domain
   ``ffe_ring_bridge``     top    Toggle handshake into the main clock domain
   ``ffe_regs``            top    Configuration and status registers in the main clock domain
   ``ffe_capture``         top    Capture control, code encoder and read-back of the capture SRAMs
   ``ffe_slot_map``        top    Output registers in serializer slot order
   ======================  =====  ======================================================================

10 Sizing
=========

TAPS is set from the first synthesis so that the tile comes nearest its
estimate of 22,000 cells, within the accepted range of 10 to 16. The
following table gives the tile's synthesized size at each value tried (ASAP7
LVT at SS, 888 ps, registers kept, first synthesis of the tile RTL).

.. table:: Tile size against TAPS

   ====  ======  =========  ==========
   TAPS  Cells   Registers  Area (um2)
   ====  ======  =========  ==========
   10    6,621   1,212      1,056
   12    7,314   1,332      1,211
   14    8,520   1,404      1,371
   16    9,380   1,512      1,533
   ====  ======  =========  ==========

Every value leaves the tile well under its estimate, because the multiplexed
coefficients need no multiplier and the adder tree is small at 10-bit terms.
TAPS is therefore 16, the largest accepted value and the nearest to the
estimate. Each tap adds about 460 cells. The window is then 27 symbols, the
broadcast 640 bits, and the whole block about half its planned 194,000 cells.
No logic is added to reach a size.

11 Floorplan
============

The tile is square, sized for 58% utilization. Utilization is the area of
the placed cells, taps and scan included, over the core area, read after
placement and before the clock tree; the tree and the routed repair then
add about two points. At TAPS = 16 the tile synthesizes to 1,533 um2, and scan, the clock
tree and repair add about 20%, so the core is 1,533 x 1.2 / 0.58 = 3,172 um2
and the tile is 57.51 um on a side with its margin. The plan's 74 um came
from the 22,000-cell estimate. The tile routes on M1 to M6, with supply
straps on M5 and M6 and supply pins on M6. Its window, coefficient and
commit pins lie on the north edge and its DAC codes on the south edge, in
order from west to east.

The top is a 2:1 rectangle routed on M1 to M7, with M8 and M9 for supplies.
Its height is the tile array with its north and south bands, each a whole
number of rows, and its width is twice that, with the array in the middle.
No SRAM stack is taller than that: capture SRAMs 0 and 1 stand flush with
the west edge from the south, with the west pin window above them; pattern
SRAM 0 stands in the north-west corner of the west band with its pins 10 um
from the array; capture SRAM 2 stands in the south-east corner and pattern
SRAMs 2 and 1 below the north-east corner. The west and east bands are
about 89 um wide around these columns. The figures below are derived in the
floorplan script from the tile's abstract and the bands' heights.

.. table:: Top floorplan

   ============  ===========  ==========================================================================
   Region        Size (um)    Contents
   ============  ===========  ==========================================================================
   Tile array    260 x 127    Four columns of two tiles, channels of 10 um between columns and 12 um
                              between rows; column c holds tile 2c (north, R0) and tile 2c+1 (south,
                              mirrored about the x axis)
   North band    260 x 46.2   PCS input flops in symbol order at the edge, feeder under them, north
                              coefficient broadcast at the centre
   South band    260 x 45.1   South copy of the feeder's select, look-ahead and tail registers and of
                              the broadcast, transpose, ``ser_data`` flops in slot order at the edge,
                              capture encoders, clock entry
   Row channel   260 x 11.9   The DAC codes of both rows, and the east-west run of part of the
                              transpose through buffers at the slots' x
   West band     about 89     Training, ring node, bridge, registers, scan ports; capture SRAMs 0 and 1
                              and pattern SRAM 0, pins facing east
   East band     about 89     Capture SRAM 2 and pattern SRAMs 1 and 2, pins facing west
   Die           438.5 x      96,132 um2
                 219.2
   ============  ===========  ==========================================================================

A band's placed utilization is the area of the top's own standard cells
whose middle lies in the band over the band's row area, which leaves out the
SRAMs and their 1.08 um halos, read after placement. A band's horizontal
track usage is the number of wires that cross the busiest upright cut of
the band on the repaired global route, on M2, M4 and M6, over the tracks of
those layers at the cut that are clear of supply straps, blockages and
macros.

The bands' heights follow from their east-west wires. M2, M4 and M6 give
about 55.9 horizontal tracks a micrometre in a band, and the global route
derates them by a quarter, as in the tile, to 41.9. Every cut of the north
band carries the north broadcast (640 bits and its repeaters, 626 to 735
wires), the pending set, the PCS registers' and the feeder's wires and the
pattern data, 1,520 to 1,730 wires at its busiest cut; every cut of the
south band the south broadcast (436 to 653), up to 580 transpose wires, the
capture write data of the two west SRAMs (up to 440) and capture SRAM 2's
read data (up to 190), 1,660 to 1,910 wires before part of the transpose
moves into the row channel. The row channel has about 660 horizontal tracks
and already carries 150 to 240 codes of itself; a quarter of its derated
tracks (123 wires at any cut) takes the longest transpose wires. A band
whose busiest cut reaches about 90% of its derated tracks overflows at many
gcells: 1,700 wires need a north band of about 46 um, and the south band's
1,630 with that relief about 45 um.

The goal outline of release 1.1 (86,700 um2, bands of 35.1 and 45.1 um as
the plan first sized them, 80.2 um in all) was laid out with the bands as
derived, with the split that its own track usage gave, and with all pattern
SRAMs in the west and half the row channel taken by the transpose (runs 28,
29 and 31 of the floorplan study). Each overflowed its derated tracks by
13,800 to 26,100 across both bands, so the goal cannot carry the bands'
wiring, and the outline is the one of the table above (run 32), the smallest
of the study whose bands stay under 90% of their derated tracks. The
release 1.0 outline itself (run 30) overflowed its derated tracks by 299, at
the mouths of the column channels. With all pattern SRAMs in the west, their
read data crowded the west half of the north band more than their write
data had crowded all of it (run 31), so pattern SRAMs 1 and 2 stay east.

M7 runs vertically and is the only signal layer over the tiles, so all
east-west wiring of the top lies in the bands. One third of the M7 tracks
over the whole block is kept free for the chip's lane clock and front-end
routes by routing blockages in the floorplan.

Each tile has 703 inputs at TAPS = 16. Over a 57.51 um tile M7 has 898
tracks, about 560 once the chip's third and the supply straps are taken, so
the south row cannot be fed across the north row: the first trial route of
that floorplan overflowed by 10,236 in the channel between the rows. The
south row is therefore mirrored about the x axis, so that its inputs face the
south band, and it is fed from a south copy of the feeder's last registers
and of the coefficient broadcast. Only the selected word (192 bits), the
pending set (128 bits) and the commit and frame strobes cross the array to
reach that copy. The outputs of both rows then cross the south row on M7,
288 wires a column. The transpose spreads every tile's outputs across the
full width of the south band, about 580 wires across its centre line.

The clock enters at the centre of the south edge, rises through the central
channel to the middle of the array, and feeds the tiles by an H-tree and the
north and south bands by spines. The top's grid has M7 straps over the tiles
to reach their M6 pins, M8 and M9 straps above, and M5 straps over the SRAMs'
M4 supply rails. Its supply pins are the M9 straps, fed at points along the
straps under a 16 um pad on a 50 um grid for each rail.

The outlines are held as goals of the specification: each level's limits
bound ``die_area_um2``, at 3,380 um2 for the tile (the square that 58%
gives, rounded) and at 96,140 um2 for the top, the outline of release 1.1
(438.48 x 219.24 um) that the chip holds for the block from that release
on. The plan's first cut for the top, 86,700 um2, stays open as a result of
the floorplan study rather than a sign-off goal: its best figure is
96,132 um2 (release runs 46 and 50), three layouts of it missed (runs 28, 29 and
31), and the bands' east-west wiring limits the height, namely a 640-bit
coefficient copy in each band and, in the south band, the transpose and the
capture write data, with the RTL frozen.

.. table:: Outlines

   ============  =================  ==========  ===========  ===============================
   Level         Die (um)           Die (um2)   Core (um2)   From
   ============  =================  ==========  ===========  ===============================
   ``ffe_tile``  57.51 x 57.51      3,307.4     3,184.3      runs 6 and 9, sign-off
   ``ffe_top``   467.1 x 233.55     109,091.2   108,335.7    release 1.0 (runs 8 and 12)
   ``ffe_top``   438.48 x 219.24    96,131.9    95,423.2     release 1.1 (run 32 and later)
   ============  =================  ==========  ===========  ===============================

12 Budgets
==========

Every main-clock port register sits at its pin and is clocked within 30 ps of
the mean arrival of the port registers at every corner. With 5% derate,
27 ps setup uncertainty, about 25 ps of setup and that 30 ps allowance, the
inside of a PCS input path has about 340 ps, a training input about 300 ps
and a ``ser_data`` output about 450 ps. The tile's ports leave 60% of the
period (533 ps) outside the tile on both sides.

The south feed register takes the source-select register across the tile
array in the cycle from edge 2 to edge 3, about 150 to 250 um with no logic
on the way. With 888 ps, 27 ps uncertainty, 25 ps setup, 5% derate, 50 ps
clock to output and 100 ps of skew, about 640 ps remain for that wire,
against about 250 ps for a repeated M7 wire of 250 um. The pending set
(128 bits) crosses to the south copy of the committed set in the same way.
The first placement showed why the crossing needs a register of its own:
the precoder's last step and the source select take about 610 ps, which
left no time for the wire. The pattern word is registered in the north band
at edge 1, one read ahead, so that no SRAM read reaches the select.

The 2% static IR drop is split as 0.4% in the tile and 1.6% at the top,
because the top carries the whole block's current through its M9 to M7
stack. Each pattern SRAM counts 2 mW and each capture SRAM 6 mW, and their
clocks are off in the mission-mode workload. Clock skew across the
hierarchy, tile registers included, is at most 100 ps, and SLVT cells are at
most 28% of the cells at each level.

Hold repair works to a margin above the 8 ps hold uncertainty, because the
router's extraction, sign-off's and the flat timing of both levels read the
same hold end a few picoseconds apart. The tile is repaired to 5 ps after
the clock tree and after routing, since a tile register's hold reads 4 to
6 ps worse in flat timing than in the tile alone. The top is routed with a
2 ps margin and then brought to 11 ps by a hold ECO of two rounds on the
routed database. The first round repairs on the router's own extraction.
The second reads every end of the top as sign-off reads it (one corner in
the session, OpenRCX with the platform's via resistance) and as the flat
timing check reads it. Where either reading puts an end under 11 ps, the
difference from the router's reading is added to that end's hold
uncertainty in the repair, so that the end is repaired to 11 ps as the
checks time it. The margins kept at sign-off are +6.1 ps at FF at the top
and +3.0 ps in flat timing, and no later change may take either lower. The
released layout reads +10.8 ps at FF at sign-off and +5.7 ps in
flat timing, on a tile register, with the top's own ends at +10.4 ps (runs
105 and 103).

The block takes at most 90.0 mW at TT on the sign-off workload, each tile
counted with its own run and the SRAMs as above. The released layout takes
87.27 mW (run 105).

13 RTL freeze
=============

The RTL is frozen at commit 64935bd. A later RTL change needs a reason from
a report, a review or a failing test, named in its commit.
