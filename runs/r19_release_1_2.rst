.. ---------------------------------------------------------------------------
.. r19_release_1_2.rst    Runs 65 to 79: the new top signed off, release 1.2
.. ---------------------------------------------------------------------------

=====================================================
Runs 65 to 79: the new top signed off, release 1.2
=====================================================

These runs take the layout of run 61 (run record "Runs 52 to 62: where the
power goes, and fixes", which also gives runs 63 and 64) to sign-off and
release. They ran on a new machine of the same kind, whose cache folder
started empty. Every layout stage ran at 8 threads. The times of day are
UTC.

Run 65: the layout rebuilt on the new machine
=============================================

``make all handoff-pin-order handoff-stubs`` at commit ec367d2 built both
levels from the empty folder in 12 min 38 s of wall time. The tile's
netlist, DEF and GDS (``7b49da94``, ``4cca3309``, ``976bf0b7``) and the
top's (``cf83ab16``, ``317c370a``, ``f80525e2``) equal runs 61 and 62 byte
for byte (first eight hex digits of each SHA-256).

Run 66: the first record of the new top
=======================================

Run 66 ran the top's sign-off groups size, equiv, structure, placement,
grid, routing, power, ir, parasitics, corners, slack, clocks, electrical,
sdc, constrained, exceptions, goals and macros with ``--record`` on run 65's
top (-j9, 39 min 37 s). Seventeen groups passed and goals failed, because
the bench, which gives two of its three figures, was not in the run. Two
of its figures could not stand:

- Power read 44.906 mW: the top's own cells and the SRAMs, without the
  tiles. Sign-off counts each tile with the power of the tile's own whole
  run under ``build/signoff``, and on the new machine there was none yet.
  The figures that run 66 wrote into ``runs/signoff.csv`` were not kept.
- Hold read +5.95 ps at FF in both modes, from ``u_slot_map.ser_data[291]``
  to ``u_capture.data_q[195]``, where the flow had read +8.22 ps after its
  ECO at 8 ps: sign-off's capture clock on that register arrives 5 ps later
  than the flow's. That is under the +6.1 ps that the specification keeps at
  FF (section 12).

Its other figures met every kept bar: setup +23.7 ps at SS, clock slew
25.6 ps at TT, IR drop 1.288%, skew of the top's own registers 36.6 ps.
Beside it, run 67 ran sign-off's DRC alone with ``--seed 1`` on the same
GDS (-j5, 31 min): 0 violations on 194 windows (201,396 markers in the rules
that stock blocks break too). That GDS is not the release's.

Run 68: the hold ECO at 11 ps
=============================

Commit 8ba5e31 raises the ECO's hold margin from 8 to 11 ps, so that a
gap of 3 ps between the flow's and sign-off's extraction leaves sign-off
above +8 ps. ``make final-top`` reran only the ECO and final stages (3 min):
the ECO added 202 hold cells (49 at 8 ps) and reads +11.1 ps at FF, +17.7
at TT and +28.7 at SS, with setup +19.6 ps at SS unchanged. The top's
netlist, DEF and GDS are ``58a69e09``, ``e7e2d12d`` and ``fcbe137e``.

Run 69 ran the tile's whole sign-off with the release bars on this machine
(``signoff run signoff/ffe_tile.toml --release -j 6 --out
build/signoff/tile``, 5 min 17 s): SIGNOFF PASS, 29 passed, record 15 of 15,
with run 64's figures (5.3829 mW, setup +26.7 ps, hold +4.7 ps).

Run 70: the record of the new top
=================================

Run 70 ran the same groups as run 66 with bench and levels added
(``--only bench,size,equiv,structure,placement,grid,routing,power,ir,
parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions,
levels,goals,macros --record -j 10``, 14:36 to 15:18), on run 68's top with
run 69's tile sign-off under ``build/signoff/tile``. Twenty groups passed,
``levels`` found the tile's run PASS, and the goals passed 3 of 3. Excerpt::

    PASS  bench        15 of 15 items passed, 88 s
    PASS  power        4 of 4 items passed, 1197 s
    PASS  slack        36 of 36 items passed, 1530 s
            note: timed by the project's Liberty views as given, not flat: ffe_tile
    PASS  ir           2 of 2 items passed, 1702 s
    PASS  clocks       16 of 16 items passed, 2097 s
    PASS  routing      6 of 6 items passed, 2478 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL ffe_top (not signed off): 20 passed; not applicable: record; not run: lock, design, coverage, mutants, gatesim, rtl, crossings, frozen, antenna, drc, lvs, rebuilt, faults

Commit 57ef754 holds the 16 figures that it wrote. Against release 1.1
(run 46 and run 50):

.. table:: The top's sign-off figures, release 1.1 against run 70

   ==============================  ================  ================
   Figure                          Release 1.1       Run 70
   ==============================  ================  ================
   Power at TT, workload (mW)      96.169            87.977
   Top's own cells (mW)            26.97             20.14
   Setup at SS (ps)                +29.8             +14.3
   Hold at FF (ps)                 +8.95             +9.30
   Clock slew at TT (ps)           38.0              25.6
   Port registers, clk, SS (ps)    27.4              16.6
   IR drop, VDD / VSS              1.327% / 1.152%   1.316% / 1.042%
   Cell area of own cells (um2)    8,006.5           4,786.0
   Wire length (m)                 1.356             1.239
   ==============================  ================  ================

The worst setup path runs from the port ``trn_req_valid`` into
``u_training.trn_req_ready`` (+14.3 ps at SS): the port's input budget takes
490 ps of the 888 ps period, and the ECO's hold repair at
11 ps resized the buffer behind that port (``rebuffer8628``) from BUFx2 to
the delay cell HB1xp67, 107 ps at SS in flat timing. In run 66 that path was not among the
worst; the worst there, a capture read path from ``u_capture.read_lane_q[2]``
to ``u_capture.cap_rd_data[4]`` at +23.7 ps, reads the same in run 70. The
worst hold is now +9.3 ps at FF. The figures that the power splits into are clock
4.25 mW, sequential 8.68 and combinational 7.21 for the top's own cells
(20.14 mW), and 67.84 mW for the tiles (8 x 5.383) and SRAMs together.

Run 71: the own checks on run 68's layout
=========================================

In the working folder, on run 68's layout, ``make checks`` (14:37 to
14:46) passed every check up to the view checks: SLVT share 0.00% at both
levels; scan flush tile 5 and top 35 passed, 0 failed; four-state reset
check 24 passed, 0 failed; skew through the hierarchy over 18,556
registers 38.4 ps at SS, 30.4 at TT and 30.2 at FF (limit 100), as in run
61; flat timing setup +13.6 ps at SS (into ``u_training.trn_req_ready``
from ``trn_req_valid``, the path of run 70), hold +23.8 ps at SS and +5.3 ps
at FF (at least +3.0; run 61 +5.3); ``make equiv-top`` EQUIVALENT; both
floorplan checks FLOORPLAN PASS, 0 misses. ``make check-views`` then failed,
as it should, because the hand-off views were not built: ``make checks``
does not build them, and the README's release order runs ``make handoff``
first. The pad-grid check after it did not run. ``make handoff`` (33
files) and ``make check-views`` then passed: the tile's Liberty within
-0.5 ps of flat timing, the top's within -1.9 and +1.6 ps, abstracts and
stubs equal. The release run below runs all of them in the README's order.

Runs 72 and 73: DRC with two more seeds
=======================================

Sign-off's DRC deck runs on a sample of the die's windows of 10 um. Runs 72
and 73 ran the ``drc`` check alone on run 68's GDS, which the release run
built again byte for byte, in the working folder, each with its own
``--out``: run 72 with ``--seed 1`` (-j5, 14:36 to 15:08) and run 73 with
``--seed 2`` (-j5, 15:09 to 15:44). Both passed::

    run 72:  PASS  drc          3 of 3 items passed, 1908 s
                     note: the deck ran on 194 of the die's 968 windows; --seed draws others
                     note: 201406 markers lie in 14 rules that stock blocks break too, and are not judged
    run 73:  PASS  drc          3 of 3 items passed, 2055 s
                     note: the deck ran on 194 of the die's 968 windows; --seed draws others
                     note: 201477 markers lie in 14 rules that stock blocks break too, and are not judged

Run 74: release 1.2
===================

A clean clone of commit 57ef754, its ``build/`` a link to an empty folder,
ran the README's targets one after another from 15:19: ``make signoff
SIGNOFF_ARGS=--release SIGNOFF_JOBS=10`` (1 h 15 min 25 s), then ``make
handoff``, ``make check-views``, ``make doc-images`` and ``make checks``.
The build gave the tile's netlist, DEF and GDS of run 65 (``7b49da94``,
``4cca3309``, ``976bf0b7``) and the top's of run 68 (``58a69e09``,
``e7e2d12d``, ``fcbe137e``) byte for byte. The tile's build and whole
sign-off took 5 minutes, the top's build 12 and its whole sign-off 58.

The tile's run with the release bars (excerpt)::

    PASS  slack        30 of 30 items passed, 75 s
    PASS  power        3 of 3 items passed, 104 s
    PASS  ir           2 of 2 items passed, 146 s
    PASS  mutants      2 of 2 items passed, 211 s
    PASS  clocks       10 of 10 items passed, 211 s
    PASS  drc          3 of 3 items passed, 228 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS ffe_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

The top's run with the release bars (excerpt)::

    PASS  mutants      2 of 2 items passed, 370 s
    PASS  slack        36 of 36 items passed, 1122 s
            note: paths that touch fakeram7_256x256, fakeram_256x64 are estimates: the timing views are typical only
            note: timed by the project's Liberty views as given, not flat: ffe_tile
    PASS  power        4 of 4 items passed, 1518 s
    PASS  ir           2 of 2 items passed, 1998 s
    PASS  lvs          7 of 7 items passed, 2309 s
    PASS  clocks       16 of 16 items passed, 2536 s
    PASS  crossings    6 of 6 items passed, 2655 s
    PASS  routing      6 of 6 items passed, 3344 s
    PASS  drc          3 of 3 items passed, 3475 s
            note: the deck ran on 194 of the die's 968 windows; --seed draws others
            note: 208554 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=87.977 period_ns=0.888 setup_slack_ns=0.014342 hold_slack_ns=0.009295 ...
    SIGNOFF PASS ffe_top: 31 passed; not applicable: frozen, antenna, faults

Both levels pass with the release bars, so release 1.2 is signed off and
commit 57ef754 carries the tag ``release-1.2``. Every figure of the top's
run equals run 70's (the RTL simulation's time aside), and the tile's
equal runs 63, 64 and 69. The block's bench catches 29 of 30 mutants (the
survivor is mutant 10, the test enable of ``u_tile_7.g_active[3].u_gate``
held at 1, as at release 1.1) and 20 of 20 control mutants; the tile's
catches 30 of 30 and 20 of 20. Items of the top: IR drop 1.316% at capture
SRAM 0 (VDD) and 1.042% at capture SRAM 2 (VSS), clock slew 25.6 ps at TT,
port registers within 16.6 ps at SS, 0 of 38,003 signal nets open, 0 nets
above M7, 0 router violations, lines 688 of 691 and branches 254 of 258
covered.

Own checks
----------

``make handoff`` wrote 33 files (43 s). ``make check-views`` passed (3 min
2 s): both abstracts and stubs, the tile's Liberty within -0.5 ps and the
top's within -1.9 and +1.6 ps of flat timing at the three corners. ``make
doc-images`` (17 s) drew the tile's picture equal to the committed one and
a new picture of the top, which is committed with this record. ``make
checks`` passed (exit 0, 12 min 31 s) with run 71's figures: SLVT share
0.00% at both levels; scan flush tile 5 and top 35 passed, 0 failed;
four-state reset check 24 passed; skew through the hierarchy over 18,556
registers 38.4 ps at SS, 30.4 at TT and 30.2 at FF (limit 100); flat
timing setup +13.6 ps at SS, hold +23.8 ps at SS and +5.3 ps at FF (at
least +3.0); ``make equiv-top`` EQUIVALENT; both floorplan checks
FLOORPLAN PASS, 0 misses; view checks as above; pad grid, 32 VDD and 32 VSS
pads as committed.

Run 75: CI
==========

A clean clone of commit 57ef754, its ``build/`` a link to an empty folder,
ran ``.ci/run`` with an empty home directory from 15:46, beside run 74:
11 passed, 0 failed, in 10 min 16 s (615 s).

Run 76: power on both bases, release 1.2's layout
=================================================

``make power-workload`` and ``make power-second`` ran in the working folder
on run 68's layout (15:46 to 15:50, 4 min 32 s for both): gate-level
activity of the routed netlists from the benches' workload runs and from
``tb/ffe_power_tb.sv``, and the timer's power per instance with each level's
parasitics extracted from its DEF. The block reads 88.07 mW on the
workload (sign-off: 87.98, run 70) and 101.83 mW on the second basis
(release 1.1: 96.19 and 111.22, run 52). Excerpt of the workload's
breakdown::

    Part                       Count    Internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)
    Top's own cells            34,492   11.240         8.829           0.024         20.093
    Tiles in context           94,992   22.505         21.468          0.072         44.044
    8 x tile's own run         94,992   22.414         20.713          0.072         43.199
    SRAM estimate              6        0.000          0.000           0.000         24.000
    SRAM Liberty power                  0.002          0.001           0.773         0.776
    Block, 8 x tile's own run  129,490  33.656         29.542          0.869         88.067

By cell class the top's own cells take (workload, mW): registers 8.68,
clock tree 4.23, clock gates 0.02, repeaters 3.93 (10,133 cells), hold
buffers 0.24 (1,946 cells; 1,793 in run 61) and other logic 3.00. By net
class: feeder 6.78, clock 4.25, outputs 3.00, transpose 2.02, feed windows
1.23, coefficient copies 1.07, capture write data 0.20, ring and bridge
0.16 and other 1.39. On the second basis the top's own cells take 21.43 mW
(transpose 3.00, repeaters 5.11) and the tiles in context 55.62 mW. The
ECO at 11 ps added 153 hold cells over run 61 and 0.02 mW.

Runs 77 to 79: DRC with three more seeds
========================================

With cores free beside the release run and its own checks, runs 77, 78 and 79 ran the
``drc`` check alone on the same GDS in the working folder with seeds 3, 4
and 5 (-j4 each; 15:48 to 16:35, 15:56 to 16:41 and 16:40 to 17:21).
All passed with 0 violations::

    run 77:  PASS  drc          3 of 3 items passed, 2795 s
                     note: 207149 markers lie in 14 rules that stock blocks break too, and are not judged
    run 78:  PASS  drc          3 of 3 items passed, 2662 s
                     note: 201877 markers lie in 14 rules that stock blocks break too, and are not judged
    run 79:  PASS  drc          3 of 3 items passed, 2443 s
                     note: 205935 markers lie in 14 rules that stock blocks break too, and are not judged

``flow/top/drc_windows.py`` named the square of the die that each window
stands on, from the window's outline in its GDS::

    die 438.48 x 219.24 um: 44 x 22 = 968 windows of 10 um
    run72: 194 windows on 186 distinct squares, in 39 of 44 columns and 22 of 22 rows
    run73: 194 windows on 190 distinct squares, in 38 of 44 columns and 22 of 22 rows
    run74: 194 windows on 190 distinct squares, in 36 of 44 columns and 21 of 22 rows
    run77: 194 windows on 181 distinct squares, in 37 of 44 columns and 21 of 22 rows
    run78: 194 windows on 188 distinct squares, in 36 of 44 columns and 19 of 22 rows
    run79: 194 windows on 188 distinct squares, in 36 of 44 columns and 22 of 22 rows
    all runs: 411 distinct squares (42.5% of the die), 258 drawn by more than one run

On release 1.2's layout the six runs drew 411 of the 968 squares
with no violation; the other 557 were not checked by a deck. The seeds
draw overlapping samples, so each further seed adds fewer new squares.

What limits the power now
=========================

Of release 1.2's 87.98 mW at sign-off, 43.06 are the tiles (8 x 5.383)
and 24.78 the SRAMs' estimate; the top's own cells take 20.14. In the tile
the adder tree (2.49 mW of 5.40 by the flow's report) and the term select
(1.40) do the filter's work. At the top the registers (8.68 mW; the 1,152
output registers and the feeder's registers take new data every cycle) and
the clock tree (4.25 mW) are most of the rest; the repeaters (3.93 mW) now
serve timing and slew on the feeder's word to the south copy and the
transpose, and are sized by the stock slew and length repairs, not for
their activity; the router's power-aware pricing was not tried. The routed
top's worst setup path is the port path of run 70 (+14.3 ps), and its
global route overflows the derated tracks by 15 with every band layer under
90% of its derated tracks (run 68, as run 61).

Not checked in these runs
=========================

- Crosstalk noise: the router's crosstalk cures are left out and nothing
  checks crosstalk; the slew limits of the constraints and Liberty stand.
- DRC: sign-off's deck drew the windows that runs 72, 73, 74, 77 and 78
  give; the other squares of the die were not checked by a deck.
- The SRAMs' power is the specification's estimate and their timing a
  typical view with a derate.
- Glitch power is left out of both bases, as in sign-off.
