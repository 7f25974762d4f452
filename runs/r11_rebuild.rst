.. ---------------------------------------------------------------------------
.. r11_rebuild.rst    Clean rebuild on a replaced machine and whole sign-off
.. ---------------------------------------------------------------------------

==================================================================
Runs 14 to 17: clean rebuild on a replaced machine, and sign-off
==================================================================

The build machine was replaced between runs 13 and 14, and its build
folder was lost. These runs rebuilt every result from the committed files
on the new machine, with the same tool versions (``tools/README.rst``), and
signed both levels off again through the new ``make signoff`` targets.

Run 14: CI from a clean clone
=============================

``.ci/run`` ran in a fresh clone of commit df33977 with an empty home
directory and an empty build folder, at ``FLOW_THREADS=4``. Its last lines::

    ==== top-floorplan passed in 91 s
    11 passed, 0 failed

The same check at commit 475c09c, after these runs' records, also gave
11 passed and 0 failed. The top bench's runs took 41 s in all, and the function check noted that
over 40 s slows the gate-level and mutant checks; it passed.

Run 15: both levels to GDS, twice
=================================

``make`` (then ``make final-top``; the default target now builds both
levels to GDS and writes the tile's views) ran twice from an empty build
folder at 8 threads on commits df33977 and 29dabad, which differ only in
the Makefile's targets. The top took about 15 minutes of wall time, of
which detailed routing was 10.5. Both builds gave the same files, byte for
byte::

    e43372c2...  build/synth/ffe_tile/synth.v
    10391561...  build/tile/final.v
    7e93bd25...  build/tile/final.def
    5b2f56b4...  build/tile/views/ffe_tile.lef
    6c68adc4...  build/tile/views/ffe_tile_SS.lib
    80431a64...  build/tile/views/ffe_tile_TT.lib
    4c981c62...  build/tile/views/ffe_tile_FF.lib
    26513041...  build/top/synth/ffe_top.v
    e0d5ec47...  build/top/final.v
    f742c44a...  build/top/final.def

The flow's figures equal those of run 11: the ECO summary reads hold SS
14.0, TT 8.9, FF 2.7 ps before and 13.0, 10.9, 8.2 ps after, with 35 cells
added and setup +45.2 ps at SS, and the design area is 42,469 um2.
``make doc-images`` drew both pictures in ``doc/images`` byte for byte as
committed.

The project's own checks ran on this build and gave the figures of run 11:

.. table:: Own checks on the rebuilt layout

   ===================  ==========================================================
   Check                Result
   ===================  ==========================================================
   ``check-vt``         tile SLVT 0.00% of 11,874 cells, within 28%
   ``scan-tile``        2 chains of 756 flops, shift and capture: 5 passed, 0 failed
   ``scan-top``         17 chains (1,159 or 1,160 flops, and 196): 35 passed, 0 failed
   ``check-skew``       spread 49.7 ps SS, 45.0 TT, 45.8 FF over 18,556 registers
   ``check-flat``       setup +43.0 ps SS; hold +10.6 ps SS, +3.0 ps FF
   ===================  ==========================================================

The skew check had not been recorded failing before. Run on the same
layout with its limit lowered to 40 ps (``make check-skew
SKEW_LIMIT_PS=40``), it failed at every corner, as it should::

    SS: 18556 registers, spread 49.7 ps (limit 40 ps), 0 without arrival: FAIL
    TT: 18556 registers, spread 45.0 ps (limit 40 ps), 0 without arrival: FAIL
    FF: 18556 registers, spread 45.8 ps (limit 40 ps), 0 without arrival: FAIL
    check_skew: FAIL

A first start of the sign-off was abandoned. The own checks had been
started beside it with ``FLOW_THREADS=4``; since the thread count is one of
every stage's inputs, they built the tile again at four threads while the
tile's sign-off read it, and the top's sign-off target then built the
layout again at eight. Both makes were stopped, the build folder was
emptied, and run 15's second build was made with nothing beside it. The
README now says that a target called at another thread count builds the
layout again.

Run 16: tile sign-off
=====================

``make signoff-tile SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` on commit
29dabad (``signoff run signoff/ffe_tile.toml -j 6 --record --out
build/signoff/tile``), 19 minutes. Excerpt (notes left out but two)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 33 s
    PASS  structure    6 of 6 items passed, 36 s
    PASS  design       14 of 14 items passed, 55 s
    PASS  lvs          7 of 7 items passed, 128 s
    PASS  equiv        5 of 5 items passed, 243 s
    PASS  placement    4 of 4 items passed, 244 s
    PASS  grid         7 of 7 items passed, 257 s
    PASS  crossings    2 of 2 items passed, 296 s
    PASS  electrical   13 of 13 items passed, 341 s
    PASS  parasitics   3 of 3 items passed, 342 s
    PASS  corners      11 of 11 items passed, 342 s
    PASS  slack        30 of 30 items passed, 342 s
    PASS  routing      6 of 6 items passed, 521 s
    PASS  rtl          5 of 5 items passed, 524 s
    PASS  bench        13 of 13 items passed, 707 s
    PASS  coverage     3 of 3 items passed, 870 s
    PASS  exceptions   3 of 3 items passed, 890 s
    PASS  constrained  19 of 19 items passed, 890 s
    PASS  clocks       10 of 10 items passed, 890 s
    PASS  sdc          20 of 20 items passed, 891 s
    PASS  power        3 of 3 items passed, 919 s
    PASS  ir           2 of 2 items passed, 980 s
    PASS  gatesim      20 of 20 items passed, 999 s
    PASS  drc          3 of 3 items passed, 1115 s
    PASS  mutants      2 of 2 items passed, 1132 s
            note: all: 100.0% by the design's own bench alone, which is what binds at a release
            note: control: 65.0% by the design's own bench alone, which is what binds at a release
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS ffe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its figures equal run 9's (setup +40.8 ps, hold +4.9 ps, 5.64 mW, die area
3,307.4 um2), and ``runs/signoff.csv`` is unchanged by its record.

The second note is a weakness for a release, which counts only the
design's own bench, the top's: 7 of the tile's 20 control mutants are
caught by the tile's own bench (``ffe_tile_tb``) alone, so the top's bench
catches 13, one short of the 14 that the bars ask for (mutants 90, 91, 96,
99, 103, 105 and 107 of ``build/signoff/tile/mutants/mutants.csv``). Four
of them (90, 91, 103, 105: commit_q, load or rst_used held at 1 into the
tap-set load) make the tap set load on every cycle; at the top the tile's
coefficient input changes only after a commit, so the tap set loads the
same values, which the top's ports cannot show, while the tile's own bench
drives that input freely. The other three change the reset's path into the
load (99, rst_used inverted there) or the reset select of test mode (96 and
107, scan_mode stuck at 1 or at 0), which the top's bench does not show.
This run is no release, and the item is listed in the README.

A scratch partial run (``--only design,bench,coverage,mutants -j 3``, a
configuration under ``build/scratch`` that names ``ffe_tile_tb`` as the
tile's own bench with seeds 1 and 2 and no other bench) caught 30 of 30
mutants and 20 of 20 control mutants, with lines and branches at 100%.
The tile's configuration was not changed: which bench a release of the
tile counts as its own is left to the release.

Run 17: top sign-off
====================

``make signoff-top SIGNOFF_JOBS=11 SIGNOFF_ARGS=--record`` on commit
29dabad (``signoff run signoff/ffe_top.toml -j 11 --record --out
build/signoff/top``), on the layout of run 15, in both modes with
``signoff/pending`` empty; 2 hours 16 minutes, most of it in the routing,
IR and LVS checks. Excerpt (notes left out but four)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 109 s
    PASS  structure    6 of 6 items passed, 115 s
    PASS  design       14 of 14 items passed, 117 s
    PASS  coverage     3 of 3 items passed, 153 s
    PASS  equiv        6 of 6 items passed, 167 s
    PASS  bench        15 of 15 items passed, 230 s
            note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
    PASS  gatesim      22 of 22 items passed, 479 s
    PASS  placement    4 of 4 items passed, 610 s
    PASS  rtl          7 of 7 items passed, 937 s
            note: not a full proof: 16 of 27790 compare points rest on 20000 random cycles (u_coef.shadow_high_q[10], u_coef.shadow_high_q[3], u_coef.shadow_high_q[4] and 13 more)
    PASS  mutants      2 of 2 items passed, 992 s
            note: survivor 10 (all): rtl/ffe_clock_gate.sv:11: u_capture.g_memory[0].u_sram.u_gate.test_enable stuck at 1 at pin SE of u_tile_7.g_active[3].u_gate.u_cell
    PASS  lvs          7 of 7 items passed, 3531 s
    PASS  power        4 of 4 items passed, 3890 s
    PASS  grid         7 of 7 items passed, 4160 s
    PASS  crossings    6 of 6 items passed, 4217 s
    PASS  drc          3 of 3 items passed, 4249 s
            note: the deck ran on 226 of the die's 1128 windows; --seed draws others
    PASS  parasitics   3 of 3 items passed, 5567 s
    PASS  electrical   13 of 13 items passed, 5568 s
    PASS  slack        36 of 36 items passed, 5568 s
    PASS  corners      11 of 11 items passed, 5568 s
    PASS  ir           2 of 2 items passed, 6826 s
    PASS  exceptions   3 of 3 items passed, 7291 s
    PASS  clocks       16 of 16 items passed, 7291 s
    PASS  constrained  19 of 19 items passed, 7291 s
    PASS  sdc          21 of 21 items passed, 7294 s
    PASS  macros       15 of 15 items passed, 7482 s
    PASS  routing      6 of 6 items passed, 8160 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS ffe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures equal run 12's, and ``runs/signoff.csv`` is unchanged by its
record: setup +47.7 ps at SS, hold +6.1 ps, IR drop 0.782% on VDD and
0.918% on VSS from the 270 and 216 source points under the bump pads, main
clock port registers within 14.4 ps of their mean at SS (11.8 TT, 14.1
FF), 90.7 mW, 29 of 30 mutants and 20 of 20 control mutants caught, and
the three goals (die area, 96 symbols a cycle, latency 9 cycles) met.

Two notes are weaknesses that this run shows and that are listed in the
README. The survivor is mutant 10 of runs 8 and 12 (the record of run 12
gives why the bench cannot see it). The check of the netlist against the
RTL is not a full proof: the next states of 16 of its 6,656 registers
(16 of 27,790 compare points), those of the partial sum over the upper
half of the pending taps' magnitudes in the coefficient unit
(``u_coef.shadow_high_q``), rest on 64 random runs of 20,000 cycles, which
found no difference. The record of run 12 left its notes out, so it does
not say whether run 12 gave the same note.
