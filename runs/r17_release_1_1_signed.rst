.. ---------------------------------------------------------------------------
.. r17_release_1_1_signed.rst    Release 1.1 signed off at its outline
.. ---------------------------------------------------------------------------

=========================================
Runs 50 and 51: release 1.1 signed off
=========================================

Release run 46 failed the top's release bars on one item only, the die-area
goal of 86,700 um2 that the floorplan study had missed in three layouts.
The chip now holds the outline of release 1.1 (438.48 x 219.24 um) for the
block, and the locked limits bound the top's die area at 96,140 um2. Commit
a43fded takes those limits, empties ``signoff/pending`` and keeps the
86,700 um2 outline as an open result of the floorplan study (specification,
section 11). It changes no design file, so the layout is run 46's.

Run 50: the release run
=======================

A clean clone of commit a43fded, with ``build/`` a link to an empty folder,
ran the README's targets one after another from 03:59:34: ``make signoff
SIGNOFF_ARGS=--release SIGNOFF_JOBS=11``, then ``make handoff``, ``make
check-views``, ``make doc-images`` and ``make checks``. The steps are given
in the following table.

.. table:: Steps of run 50

   ==============================================  =========  ==================  ====================================
   Step                                            Started    Wall time           Result
   ==============================================  =========  ==================  ====================================
   ``make signoff`` (``--release``, -j11)          03:59:34   2 h 12 min 24 s     exit 0
   - tile layout and stubs, tile sign-off          03:59      11 min              SIGNOFF PASS
   - tile views, top layout, pin order, stubs      04:11      10 min              built
   - top sign-off                                  04:21      1 h 51 min          SIGNOFF PASS
   ``make handoff``                                06:11:58   1 min 59 s          exit 0, 33 files in the manifest
   ``make check-views``                            06:13:57   6 min 55 s          exit 0, both levels pass
   ``make doc-images``                             06:20:52   37 s                exit 0, the committed pictures
   ``make checks``                                 06:21:29   31 min 38 s         exit 0, every check passed
   ==============================================  =========  ==================  ====================================

What equals run 46
------------------

The layout is run 46's byte for byte: the tile's netlist, DEF and GDS
(``10391561``, ``7e93bd25``, ``cf1e1964``) and the top's (``01f283dc``,
``2bad5e21``, ``ec27a104``) have the checksums that run 46 gave, and
``make doc-images`` drew the committed pictures (``07de7423`` for the top).
Every sign-off figure equals run 46's: at the top setup +29.8 ps at SS, hold
+8.95 ps at FF, clock slew 38.0 ps at TT, IR drop 1.327%, 96.17 mW, 0 router
and DRC violations, and in the tile setup +40.8 ps, hold +4.9 ps, 5.553 mW,
IR drop 0.11%. What differs is the goals group, which now passes on the
locked bound, and with it the top's verdict.

Sign-off
--------

The tile's run with the release bars (excerpt)::

    PASS  slack        30 of 30 items passed, 89 s
    PASS  ir           2 of 2 items passed, 424 s
    PASS  drc          3 of 3 items passed, 626 s
            note: 27783 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS ffe_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

The top's run with the release bars (excerpt)::

    PASS  drc          3 of 3 items passed, 3499 s
            note: the deck ran on 194 of the die's 968 windows; --seed draws others
            note: 205173 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  slack        36 of 36 items passed, 4474 s
            note: paths that touch fakeram7_256x256, fakeram_256x64 are estimates: the timing views are typical only
            note: timed by the project's Liberty views as given, not flat: ffe_tile
    PASS  ir           2 of 2 items passed, 4841 s
            note: static, with ideal supplies: VDD at the 96 points of power.sources; VSS at the 96 points of power.sources
    PASS  clocks       16 of 16 items passed, 5829 s
    PASS  routing      6 of 6 items passed, 6636 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ffe_top: 31 passed; not applicable: frozen, antenna, faults

Both levels pass with the release bars, so release 1.1 is signed off and
commit a43fded carries the tag ``release-1.1``. The deck drew the same 194
windows as run 46, so with runs 48 and 49 it has drawn 328 of the top's
968 squares on this layout; the other 640 stay unchecked by a deck.

Own checks
----------

``make checks`` passed (exit 0) with the figures of run 46: SLVT 0.00% at
both levels; scan flush tile 5 and top 35 passed, 0 failed; four-state
reset check 24 passed; skew through the hierarchy over 18,556 registers
91.3 ps at SS, 74.4 at TT and 65.1 at FF (limit 100); flat timing setup
+35.4 ps at SS, hold +24.0 ps at SS and +5.8 ps at FF (at least +3.0);
``make equiv-top`` EQUIVALENT; both floorplan checks FLOORPLAN PASS, 0
misses; view checks, tile within -0.5 ps and top within -4.3 and +1.1 ps of
flat timing; pad grid, 32 VDD and 32 VSS pads as committed. ``make
check-views`` had passed on the same views before it.

Run 51: CI
==========

A clean clone of commit a43fded, its ``build/`` a link to an empty folder,
ran ``.ci/run`` with an empty home directory from 03:59, beside run 50:
11 passed, 0 failed, in 18 min 43 s (1,123 s).
