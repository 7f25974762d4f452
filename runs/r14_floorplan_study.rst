.. ---------------------------------------------------------------------------
.. r14_floorplan_study.rst    Release 1.1: the floorplan study of the top
.. ---------------------------------------------------------------------------

==================================================
Runs 28 to 36: the floorplan study of release 1.1
==================================================

Release 1.1 recovers the top's empty area. Its goal outline is 86,700 um2
or less: the 2:1 rectangle of the tile array with bands of 35 and 45 um,
416.3 x 208.2 um. Each run below took the top from synthesis (unchanged
since release 1.0) through floorplan, placement, clock tree and the global
route with repair (``make groute-top``), in a build folder of its own, with
the bands set by ``TOP_BANDS`` and the transpose share by
``TOP_TRANSPOSE_SHARE``, at 8 threads. The tile is the release 1.0 tile.

How the runs were judged
========================

The global route derates M2 to M6 by a quarter, as the tile's does
(review finding DR-13), and the overflow counts gcell edges against that
derated capacity; no run had an edge short of its full capacity. A band's
utilization is the top's own cells over the band's rows outside the SRAMs
and their halos; its track usage is the wires that cross its busiest
upright cut on M2, M4 and M6, over the free tracks there
(``flow/top/band_tracks.tcl``). Setup is at SS with the scan flops, clock
gates, derates and uncertainty of the functional constraints, after
placement and on the repaired global routes. The rule (review finding
DR-14): take the smallest outline with no overflow and WNS of at least 0
with TNS 0 on repaired global routes.

Results
=======

The table is the output of ``flow/top/study_summary.py`` on the runs'
folders (die in um, area in um2, bands in um, usage and utilization in %,
overflow in tracks, slack in ps).

.. code-block:: text

   run    die (um)              um2    N/S band       util N/S/W/E %  tracks N/S %  derated N/S %       overflow M2/M3/M4/M5/M6/M7 = total  placed WNS/TNS  groute WNS/TNS
   28     416.34 x 208.17     86669 42.12/38.07 27.1/23.7/ 5.2/ 1.6   71.9/ 82.7   95.9/ 110.3          6890/82/11226/27/6921/0 = 25146   24.0/0.0       28.0/0.0
   29     416.34 x 208.17     86669 39.42/40.77 28.5/22.3/ 4.9/ 1.4   75.4/ 83.8  100.5/ 111.8         7107/127/11778/51/7020/0 = 26083   61.1/0.0      -33.7/-548.6
   30     467.10 x 233.55    109091 46.17/59.40 21.7/12.4/ 1.2/ 0.5   59.8/ 47.5   79.7/  63.3                  32/138/46/66/17/0 = 299   36.7/0.0        7.8/0.0
   31     416.34 x 208.17     86669 39.96/40.23 27.5/22.9/ 8.2/ 1.1   81.0/ 75.3  108.0/ 100.4       2534/4097/2782/2266/2079/0 = 13758   52.1/0.0       -1.5/-1.5
   32     438.48 x 219.24     96132 46.17/45.09 24.6/20.0/ 4.1/ 1.6   64.2/ 64.6   85.6/  86.2                64/305/105/209/53/0 = 736   31.5/0.0      -16.6/-16.6
   33     428.22 x 214.11     91686 44.01/42.12 26.8/21.6/ 3.7/ 1.6   73.4/ 74.7   97.9/  99.7            1389/68/3058/27/1383/0 = 5925   33.4/0.0       13.8/0.0
   34     440.64 x 220.32     97082 46.71/45.63 25.5/20.3/ 3.0/ 1.7   70.8/ 66.6   94.4/  88.8         1276/3229/1552/1504/770/0 = 8331   60.5/0.0      -17.2/-58.9
   35     440.64 x 220.32     97082 46.71/45.63 25.0/19.6/ 2.9/ 1.5   70.5/ 71.5   94.0/  95.3             689/100/1652/40/634/0 = 3115   68.0/0.0      -60.9/-514.8
   36     438.48 x 219.24     96132 46.17/45.09 24.6/20.0/ 4.1/ 1.6   64.2/ 64.6   85.6/  86.2                64/305/105/209/53/0 = 736   31.5/0.0      -16.6/-16.6

The overflow by region (horizontal/vertical, from each run's
``groute_overflow.rpt``) is given in the following table.

.. table:: Overflow by region

   ===  ==========  ==========  ===========  ==============  =============  ===============
   Run  North       South       Row channel  Column chan.    Over the rows  West and east
   ===  ==========  ==========  ===========  ==============  =============  ===============
   28   3,379/15    19,271/78   0/1          0/13            0/2            0/0
   29   6,968/18    15,800/92   35/0         9/68            38/0           2/0
   30   20/0        70/159      1/0          3/44            1/1            0/0
   31   3,791/67    920/327     2,590/339    21/5,595        73/35          0/0
   32   1/0         5/39        214/1        1/434           1/40           0/0
   33   2,996/62    2,832/15    2/0          0/16            0/2            0/0
   34   485/202     906/496     2,163/154    11/3,817        33/64          0/0
   35   1,531/15    1,383/90    40/0         3/32            18/3           0/0
   ===  ==========  ==========  ===========  ==============  =============  ===============

The placement pictures are ``doc/images/study/place_*.png`` (a for run 28,
b0 for 29, r for 30, b2 for 31, c1 for 32, c2 for 33, d1 for 34, d2 for
35), drawn by ``flow/top/picture.tcl`` from each run's placed DEF.

The runs
========

Run 28, the goal outline with the bands as the wire counts first gave (north
42.12, south 38.07 um), SRAMs as in the specification's new arrangement
(capture SRAMs 0 and 1 at the west edge, pattern SRAM 0 in the north-west
corner, capture SRAM 2 and pattern SRAMs 1 and 2 in the east), no
transpose buffers. Both bands overflowed, the south most (110% of its
derated tracks at its busiest cut, x = 133 um). The wires across that cut
were read by their drivers, traced back through buffers: 653 from the south
broadcast, 380 transpose wires from the tiles' DAC pins, 336 capture write
data into the two west SRAMs, 43 of the feeder's select. Across the north's
busiest cut (x = 243 um): 735 from the north broadcast, 72 PCS registers,
65 pattern write data, 58 pending set, and the feeder's logic. Setup held
(+28.0 ps).

Run 29, the goal outline with the height moved between the bands in the
ratio of run 28's busiest-cut wires (north 39.42, south 40.77 um). The
overflow stayed (26,083): the bands' wires grew where the bands shrank, and
setup fell to -33.7 ps.

Run 30, the release 1.0 outline with the same arrangement, for reference.
It also overflowed its derated tracks, by 299, at the mouths of the column
channels into the south band (x = 160 to 171 um, just under the south row).

Run 31, the goal outline with both kinds of relief: all three pattern SRAMs
stacked from the north-west corner, so that no pattern write data cross the
north band, and buffers in the row channel (``flow/top/transpose.tcl``,
half of its derated tracks) that take the east-west run of the longest
transpose wires out of the south band. The south band fell to 920, but the
pattern read data now crowded the west half of the north band, and the row
channel and the column channels overflowed with the moved wires (2,590 and
5,595). 13,758 in all: the goal's 80 um of bands carry the wires of neither
arrangement.

Runs 32 to 35, outlines between the goal and release 1.0, with pattern
SRAMs 1 and 2 back in the east and transpose buffers only where the
register lies under a tile, so that their wires come down over the south
row on M7 rather than through a column channel. With 46.17 and 45.09 um
(run 32) both bands stayed under 90% of their derated tracks (1 and 44 of
overflow); what overflowed were the crossings of the row channel with the
column channels (x = 140 to 150, 210 to 220 and 280 to 290 um). Run 33
(44.01 and 42.12 um) overflowed in both bands again. Runs 34 and 35 (two
rows more in each band than run 32, transpose shares of 0.25 and 0.15)
overflowed more than run 32, in the row channel or the bands: over this
range the routes are not monotonic in the outline.

Run 36 is ``make`` of the committed flow, whose floorplan defaults are run
32's: its global route equals run 32's figure for figure.

The choice
==========

No outline of the study meets the rule, release 1.0's own included. The
goal outline missed it in three well-founded layouts (runs 28, 29 and 31),
by 13,800 to 26,100 tracks in the bands. The outline of release 1.1 is run
32's, 438.48 x 219.24 um (96,132 um2, 11.9% under release 1.0 and 10.9%
over the goal): the smallest of the study whose bands stay under 90% of
their derated tracks. It misses the rule by 736 tracks at the row and
column channel crossings and by -16.6 ps on one path on the repaired global
routes (the capture read-back from capture SRAM 2 in the east to
``u_capture.cap_rd_data``, through the read-lane select of fan-out 27).
Both were closed in the routed layout (run 36): the detailed router ended
with 0 violations, and setup at SS reads +14.3 ps after the hold ECO. The
die-area goal stays open in ``signoff/pending`` with this figure.

The repair on these derated global routes buffered 6,344 long wires with
15,866 buffers (2,635 at release 1.0), so the top has about 77,200 cells
against 50,600.

What limits the outline
=======================

The east-west wiring of the bands and the row channel. Every cut of each
band carries a 640-bit broadcast and its repeaters, and the south band the
transpose and the capture data as well; with M2 to M6 derated, a band
overflows once its busiest cut nears 90% of its derated tracks. The row
channel, at its 12 um limit, can take only part of the transpose, and where
it meets the column channels it crowds first.
