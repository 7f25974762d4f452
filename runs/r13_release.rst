.. ---------------------------------------------------------------------------
.. r13_release.rst    Release 1.0: the release run and CI
.. ---------------------------------------------------------------------------

=================================================
Runs 25 to 27: release 1.0, its CI and its record
=================================================

Release 1.0 is commit 87db60f. Run 25 built and signed it off from a clean
clone with an empty build folder; run 26 ran CI on a second clean clone of
the same commit with an empty home directory. Both ran side by side on one
machine with 15 cores, and neither changed a committed file.

Run 25: the release run
=======================

The clone's ``build/`` was a link to an empty folder. The steps, their
results and their wall times are given in the following table. The own
checks ran beside the tile's and then the top's sign-off rather than before
them (``make release`` runs them in turn), to keep the run within the
session; they read only the layouts and views that ``make`` and
``make handoff`` had built, at the same thread count.

.. table:: Steps of run 25

   ============================================  =========  ==================  ===================================
   Step                                          Started    Wall time           Result
   ============================================  =========  ==================  ===================================
   ``make`` (both levels to GDS, tile views)     10:37      14 min 49 s         exit 0
   ``make handoff``                              10:52      1 min 42 s          exit 0, 33 files in the manifest
   ``make doc-images``                           10:53      28 s                exit 0; ``git status`` clean
   ``make checks``                               10:54      25 min 43 s         exit 0, every check passed
   ``make signoff-tile`` (``--release``, -j11)   10:54      6 min 1 s           SIGNOFF PASS
   ``make signoff-top`` (``--release``, -j11)    11:00      2 h 11 min 46 s     SIGNOFF PASS
   ============================================  =========  ==================  ===================================

The rebuild
-----------

``make`` gave every netlist, DEF and tile view of run 15 byte for byte,
and the GDS of both levels equal to run 22's, whose dates are zeroed. The
pictures that ``make doc-images`` drew equal the committed ones (``git
status --porcelain`` printed nothing). Checksums::

    e43372c2...  build/synth/ffe_tile/synth.v
    10391561...  build/tile/final.v
    7e93bd25...  build/tile/final.def
    cf1e1964...  build/tile/final.gds
    5b2f56b4...  build/tile/views/ffe_tile.lef
    6c68adc4...  build/tile/views/ffe_tile_SS.lib
    80431a64...  build/tile/views/ffe_tile_TT.lib
    4c981c62...  build/tile/views/ffe_tile_FF.lib
    26513041...  build/top/synth/ffe_top.v
    e0d5ec47...  build/top/final.v
    f742c44a...  build/top/final.def
    f0d472f9...  build/top/final.gds

Own checks
----------

``make checks`` ran every own check on the release layouts and views, with
the figures of runs 15 and 24, as given in the following table.

.. table:: Own checks of run 25

   ==========================  ==================================================================
   Check                       Result
   ==========================  ==================================================================
   ``check-vt``                SLVT 0.00% of the tile's and of the top's own cells, within 28%
   ``scan-tile``               2 chains of 756 flops, shift and capture: 5 passed, 0 failed
   ``scan-top``                16 chains of 1,159 or 1,160 flops and one of 196: 35 passed,
                               0 failed
   ``fourstate``               24 passed, 0 failed
   ``check-skew``              spread 49.7 ps SS, 45.0 TT, 45.8 FF over 18,556 registers
                               (limit 100 ps)
   ``check-flat``              setup +43.0 ps SS; hold +10.6 ps SS, +3.0 ps FF
   ``equiv-top``               EQUIVALENT, 12.2 s
   ``check-floorplan``         FLOORPLAN PASS, 0 misses; 57% placed against 58% within 4 points
   ``check-floorplan-top``     FLOORPLAN PASS, 0 misses
   ``check-views``             both levels pass: abstracts, stubs, and timing views within
                               -0.5/-0.3 ps (tile, 1,692 slacks) and -2.7/+1.9 ps (top,
                               2,948 slacks) of flat timing at every corner
   ==========================  ==================================================================

Tile sign-off
-------------

``signoff run signoff/ffe_tile.toml -j 11 --release --out
build/signoff/tile``. Excerpt (notes left out but three)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  placement    4 of 4 items passed, 11 s
    PASS  size         2 of 2 items passed, 24 s
            note: the design has 9377 of the 19000 cells planned
    PASS  structure    6 of 6 items passed, 25 s
    PASS  design       14 of 14 items passed, 28 s
    PASS  grid         7 of 7 items passed, 39 s
    PASS  crossings    2 of 2 items passed, 55 s
    PASS  parasitics   3 of 3 items passed, 68 s
    PASS  electrical   13 of 13 items passed, 69 s
    PASS  slack        30 of 30 items passed, 69 s
    PASS  corners      11 of 11 items passed, 69 s
    PASS  equiv        5 of 5 items passed, 70 s
    PASS  bench        6 of 6 items passed, 75 s
    PASS  coverage     3 of 3 items passed, 79 s
    PASS  routing      6 of 6 items passed, 94 s
    PASS  lvs          7 of 7 items passed, 109 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  rtl          5 of 5 items passed, 112 s
    PASS  gatesim      6 of 6 items passed, 179 s
    PASS  power        3 of 3 items passed, 226 s
    PASS  exceptions   3 of 3 items passed, 284 s
    PASS  clocks       10 of 10 items passed, 284 s
    PASS  constrained  19 of 19 items passed, 284 s
    PASS  sdc          20 of 20 items passed, 285 s
    PASS  ir           2 of 2 items passed, 297 s
    PASS  mutants      2 of 2 items passed, 297 s
    PASS  drc          3 of 3 items passed, 357 s
            note: 27783 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS ffe_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

Its figures: setup +40.8 ps at SS, hold +4.9 ps at FF in both modes, port
registers within 4.7 ps of their mean, IR drop 0.110%, 5.553 mW at TT, 0
router and DRC violations, 9,377 cells, die area 3,307.4 um2, and 100% of
mutants, control mutants, lines and branches by its own bench.

Top sign-off
------------

``signoff run signoff/ffe_top.toml -j 11 --release --out
build/signoff/top``, in both modes with ``signoff/pending`` empty. Excerpt
(notes left out but seven)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 75 s
    PASS  structure    6 of 6 items passed, 78 s
    PASS  design       14 of 14 items passed, 98 s
    PASS  equiv        6 of 6 items passed, 117 s
    PASS  coverage     3 of 3 items passed, 131 s
    PASS  bench        15 of 15 items passed, 157 s
    PASS  gatesim      22 of 22 items passed, 322 s
    PASS  rtl          7 of 7 items passed, 442 s
            note: not a full proof: 16 of 27790 compare points rest on 20000 random cycles (u_coef.shadow_high_q[10], u_coef.shadow_high_q[3], u_coef.shadow_high_q[4] and 13 more)
    PASS  mutants      2 of 2 items passed, 572 s
            note: survivor 10 (all): rtl/ffe_clock_gate.sv:11: u_capture.g_memory[0].u_sram.u_gate.test_enable stuck at 1 at pin SE of u_tile_7.g_active[3].u_gate.u_cell
    PASS  crossings    6 of 6 items passed, 1596 s
    PASS  power        4 of 4 items passed, 2605 s
            note: each ffe_tile counts with the 5.553 mW of its own run
            note: the power of fakeram7_256x256, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  grid         7 of 7 items passed, 2805 s
    PASS  lvs          7 of 7 items passed, 3265 s
            note: traced to their pins, and not checked inside: ffe_tile
    PASS  drc          3 of 3 items passed, 4365 s
            note: the deck ran on 226 of the die's 1128 windows; --seed draws others
    PASS  electrical   13 of 13 items passed, 4708 s
    PASS  parasitics   3 of 3 items passed, 4716 s
    PASS  corners      11 of 11 items passed, 4717 s
    PASS  slack        36 of 36 items passed, 4718 s
            note: paths that touch fakeram7_256x256, fakeram_256x64 are estimates: the timing views are typical only
    PASS  placement    4 of 4 items passed, 4733 s
    PASS  exceptions   3 of 3 items passed, 5732 s
    PASS  clocks       16 of 16 items passed, 5732 s
    PASS  constrained  19 of 19 items passed, 5733 s
    PASS  sdc          21 of 21 items passed, 5736 s
    PASS  macros       15 of 15 items passed, 5901 s
    PASS  ir           2 of 2 items passed, 6665 s
    PASS  routing      6 of 6 items passed, 7881 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ffe_top: 31 passed; not applicable: frozen, antenna, faults

Its figures: setup +47.7 ps at SS and hold +6.1 ps at FF, as in runs 17
and 24; main-clock port registers within 14.4 ps of their mean at SS
(11.8 TT, 14.1 FF; at most 44.4); IR drop 0.771% on VDD and 0.918% on VSS
(at most 1.6%); 0 router and DRC violations; 22,278 cells of the top's own
and 97,294 over both levels; 14 exceptions over 352 endpoints of 42,206
timed; 29 of 30 mutants and 20 of 20 control mutants, 99.6% of lines and
98.4% of branches; the three goals met (die area 109,091 um2, 96 symbols a
cycle, latency 9 cycles). Power is 89.99 mW, against the 90.68 mW recorded
in runs 17 and 24 (``record`` allows 1.81): each tile now counts with the
5.553 mW of its own bench's workload run instead of 5.639 mW.

Run 26: CI at the release commit
================================

``.ci/run`` in a fresh clone of commit 87db60f, with ``HOME`` an empty
folder and ``build/`` a link to an empty folder, from 10:37 to 10:55. Its
function checks at the top took 702 s, its mutant runs most of it. The
last lines::

    ==== top-early passed in 39 s
    ==== floorplan passed in 1 s
    ==== top-floorplan passed in 82 s
    11 passed, 0 failed

The early sign-off of the synthesized top passed ``sdc`` (21 of 21 items)
with the reset ports' shift budget that run 24 had found missing.

The same check in a fresh clone of commit dd0bf7f, which adds only the
release's records, integration notes and README to 87db60f, also gave
11 passed, 0 failed.

Run 27: the top's power recorded
================================

``signoff run signoff/ffe_top.toml --only power --record -j 8`` in the
release clone, on the layout of run 25 and the tile's sign-off of run 25,
11 minutes::

    PASS  power        4 of 4 items passed, 688 s
            note: each ffe_tile counts with the 5.553 mW of its own run
    N/A   record       1 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL ffe_top (not signed off): 1 passed; not applicable: record; not run: ...

It changed one line of ``runs/signoff.csv``, the top's ``power_mw`` from
90.6843 to 89.9946. The release commit keeps the earlier figure.

Not checked or left open
========================

What this run did not check, or left open:

- ``make release`` runs the own checks before the sign-offs; here they ran
  beside them, on the same built files, and nothing was rebuilt while they
  ran.
- The release run met the top's recorded power of 90.68 mW within the
  record's 2%; run 27 recorded the measured 89.99 mW afterwards (below).
- Sign-off's ``rtl`` check still rests 16 of 27,790 compare points of the
  top on 20,000 random cycles; ``make equiv-top`` proves them (run 21 and
  again here).
- Survivor 10 of the top's mutants stays, with the reason given in run 19.
- The top's DRC ran on 226 of 1,128 windows, as sign-off draws them;
  other windows were not run.
- The SRAMs are black boxes for DRC and LVS, with typical-only timing and
  the specification's power; the tiles are traced to their pins in the
  top's LVS and timed by their Liberty views there, and flat timing
  (``check-flat``) covers paths inside them.
- The view checks compare ``func`` mode only and leave out the reset ports.
- The block is about 97,000 cells, not the 194,000 first estimated.
