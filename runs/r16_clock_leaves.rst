.. ---------------------------------------------------------------------------
.. r16_clock_leaves.rst    Release 1.1: the clock slew of the top mended
.. ---------------------------------------------------------------------------

======================================================
Runs 42 to 49: the top's clock leaves, and release 1.1
======================================================

Release run 38 left the top with two failing items: four register clock
pins at up to 81.6 ps of slew at TT against sign-off's 60 ps, and the
listed die-area goal. The runs below find why the four pins were slow,
mend them in the flow, record the new figures and build release 1.1 again
from a clean clone. The RTL, the tile and the top's floorplan are those of
run 38; every layout run is at 8 threads.

The cause
=========

All four pins hang on one leaf of the main clock, ``clknet_leaf_90_clk``.
Read from the databases of run 36 (the layout of run 38), its registers
moved after the tree was built:

.. table:: Leaf ``clknet_leaf_90_clk`` through the stages of run 36 (um)

   ======================================  ==============  ==============  ==============
   Cell                                    Placement       Clock tree      Global route
   ======================================  ==============  ==============  ==============
   ``clkbuf_leaf_90_clk`` (BUFx24)         .               (268.6, 108.8)  (287.6, 111.5)
   ``u_feeder.select_q[96]``               (228.4, 173.6)  (221.1, 159.8)  (222.1, 178.5)
   ``u_feeder.feed_north_q[80]``           (231.1, 173.6)  (220.8, 147.2)  (221.2, 177.7)
   ``u_feeder.feed_north_q[83]``           (233.7, 173.6)  (221.1, 127.4)  (221.6, 175.0)
   ``u_feeder.look_north_q[84]``           (235.3, 173.6)  (222.5, 112.9)  (221.6, 145.3)
   ======================================  ==============  ==============  ==============

The edge padding along the tiles' input edges makes the legalizer move
these registers by 20 to 50 um at each legalization: from the north band
into the column channel between tiles 2 and 4 before the tree was built,
and back into the north band once the repairs on global routes had added
their buffers. The leaf's buffer drifted 19 um east in the central channel
meanwhile, so that three of its registers stood 130 um and one 100 um from
it. On the parasitics of run 37 (the same layout), no register of another
leaf read over 60 ps at SS.

Run 42: the clock tree held in place (not kept)
===============================================

Every clocked standard cell held FIRM around the legalizations after the
tree was built (and the tree's buffers too at the global-route stage), with
its edge padding taken off, in a study folder. The repair buffers then
found no room near their nets: the global-route stage read 16,695 tracks of
derated overflow (50 against the full capacity, so the stage stopped),
setup -130.2 ps with TNS -943.8 ps and hold +3.3 ps on the repaired global
routes, against 736 tracks and -16.6 ps in run 36.

Trials on run 36's global routes
================================

In a scratch session on run 36's global-route database, routed again in
full:

- With a reach of 15 um, three of the pins moved to ``clknet_leaf_92_clk``,
  and the leaf's buffer was moved to the middle of its other registers'
  bounding box: that point lies over tile 4, and the legalizer put the
  buffer in the next free channel, 25 um off, where 11 pins of the leaf
  read 60.8 to 98.7 ps at the worst corner.
- Moving each pin over 55 ps (at the worst corner) to the nearest leaf
  of the same root whose buffer was within 45 um and nearer than its own:
  four pins moved to ``clknet_leaf_92_clk`` (buffers 10.4 to 43.1 um away),
  and the worst clocked pins left were two clock gates at 53.9 and
  52.7 ps, under the 60 ps that sign-off allows at TT. Setup read +13.7 ps
  and hold +3.5 ps there.

Run 43: the move before the full global route (not kept)
========================================================

The move of the trial in the global-route stage, after its last setup
repair and before its last full global route: the same four pins moved,
but the full route from scratch came out elsewhere, with 1,948 tracks of
derated overflow and 5 against the full capacity, and the stage stopped
(setup -5.2 ps, hold +1.4 ps on those routes).

Run 44: the move at the start of the route stage
=================================================

``flow/top/clock_leaves.tcl`` (commit 1959176) does the move at the start
of the route stage, on the saved global routes, and routes only the nets
that change again (incremental global route with the same layer derating);
the global-route stage and its figures stay those of run 36. Its report::

    Clock leaves: 324, clocked pins over 55 ps: 7
      u_feeder.select_q\[96\]$_DFF_P_/CLK       77.2 ps on clknet_leaf_90_clk: moved to clknet_leaf_92_clk, its buffer 10.5 um away
      u_feeder.feed_north_q\[80\]$_DFF_P_/CLK   77.2 ps on clknet_leaf_90_clk: moved to clknet_leaf_92_clk, its buffer 10.4 um away
      u_feeder.feed_north_q\[83\]$_DFF_P_/CLK   76.9 ps on clknet_leaf_90_clk: moved to clknet_leaf_92_clk, its buffer 13.5 um away
      u_feeder.look_north_q\[84\]$_DFF_P_/CLK   73.6 ps on clknet_leaf_90_clk: moved to clknet_leaf_92_clk, its buffer 43.1 um away
      u_feeder.look_north_q\[86\]$_DFF_P_/CLK   59.8 ps on clknet_leaf_90_clk: no nearer leaf of clk within reach
      u_feeder.feed_north_q\[86\]$_DFF_P_/CLK   59.1 ps on clknet_leaf_90_clk: no nearer leaf of clk within reach
      u_feeder.look_north_q\[88\]$_DFF_P_/CLK   55.7 ps on clknet_leaf_90_clk: no nearer leaf of clk within reach
    clock leaves: worst slack max -9.77, worst slack min 3.76

The three pins left on the leaf stand within 40 um of its buffer, and with
the far registers gone their slew falls under the bar (run 45). Setup on
the global routes went from -16.6 to -9.8 ps with the two rerouted nets.
The rest of the flow is unchanged: detailed routing with 0 violations, the
routed clock repair, the routed repair and the hold ECO. The flow's final
figures against run 36:

.. table:: Flow figures of runs 36 and 44

   ==========================  ===========  ===========
   Figure                      Run 36       Run 44
   ==========================  ===========  ===========
   Setup at SS                 +14.3 ps     +24.6 ps
   Hold at FF, mission mode    +9.1 ps      +9.1 ps
   Hold at SS / TT             +30.8/16.7   +31.0/16.6
   Cells added by the ECO      1,026        1,018
   Router violations           0            0
   Design area                 45,217 um2   45,219 um2
   ==========================  ===========  ===========

Run 45: sign-off groups with the new record
===========================================

``signoff run signoff/ffe_top.toml --only
size,placement,routing,power,slack,constrained,exceptions,clocks --record
-j 11`` on run 44's layout (working folder, 23:09 to 00:22). Excerpt::

    PASS  size         2 of 2 items passed, 94 s
    PASS  placement    4 of 4 items passed, 1644 s
    PASS  power        4 of 4 items passed, 2317 s
    PASS  slack        36 of 36 items passed, 2694 s
    FAIL  clocks       16 of 17 items passed, 3771 s
            fail pending/slew/*/TT: nothing fails under the pending row ffe_top:clocks:slew/*/TT: remove the row
    PASS  constrained  19 of 19 items passed, 3771 s
    PASS  exceptions   3 of 3 items passed, 3771 s
    PASS  routing      6 of 6 items passed, 4378 s
    N/A   record       13 figures were written to runs/signoff.csv, not compared

The clock slew at register pins is 38.0 ps at TT at its worst
(``u_coef.g_broadcast[10].terms_north_q[9]``), 0 of 6,650 pins over
60 ps; the only failure was the pending row, which was then removed
(commit 0e69226). Other figures: setup +29.8 ps at SS (run 37: +21.7),
hold +8.95 ps at FF, the port registers of ``clk`` within 27.4, 26.6 and
25.5 ps of their mean at SS, TT and FF (limit 44.4), 96.17 mW, 68,032
placed cells, cell area 8,006.5 um2, wire length 1,355,806 um, 0 router
violations. Commit 0e69226 holds the new figures in ``runs/signoff.csv``
and the picture that ``make doc-images`` drew from this layout.

The own checks on run 44's layout in the working folder (``make handoff``
then ``make checks``, 23:34 to 00:03) all passed: SLVT 0% at both levels,
scan flush tile 5 and top 35 passed, four-state reset 24 passed, skew
through the hierarchy 91.3, 74.4 and 65.1 ps at SS, TT and FF (limit 100;
run 38: 89.9, 73.4, 64.2), flat timing setup +35.4 ps at SS, hold +24.0 ps
at SS and +5.8 ps at FF, equivalence EQUIVALENT, both floorplan checks,
view checks (top within -4.3 and +1.1 ps of flat timing) and the pad grid.

Run 46: the release run
=======================

A clean clone of commit 0e69226, with ``build/`` a link to an empty folder,
ran ``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=11`` from 00:23:20.
Once the top's sign-off had started, ``make handoff``, ``make doc-images``
and ``make checks`` ran beside it in the same clone. The steps are given in
the following table.

.. table:: Steps of run 46

   ==============================================  =========  ==================  ====================================
   Step                                            Started    Wall time           Result
   ==============================================  =========  ==================  ====================================
   ``make signoff`` (``--release``, -j11)          00:23:20   2 h 17 min 5 s      exit 2 (the top's verdict)
   - tile layout and stubs, tile sign-off          00:23      9 min               SIGNOFF PASS
   - tile views, top layout, pin order, stubs      00:32      9 min               built
   - top sign-off                                  00:41      1 h 58 min          SIGNOFF FAIL (goals)
   ``make handoff``                                00:42:00   1 min 55 s          exit 0, 33 files in the manifest
   ``make doc-images``                             00:43:55   45 s                exit 0, the committed picture
   ``make checks``                                 00:44:40   33 min 21 s         exit 0, every check passed
   ==============================================  =========  ==================  ====================================

The rebuild
-----------

The tile's netlist, DEF, GDS, abstract and timing views equal release 1.0's
byte for byte, and the top's DEF and GDS equal run 44's, built in the
working folder from commit 1959176's flow. ``make doc-images`` drew the
picture that commit 0e69226 holds, byte for byte. Checksums::

    e43372c2...  build/synth/ffe_tile/synth.v
    10391561...  build/tile/final.v
    7e93bd25...  build/tile/final.def
    cf1e1964...  build/tile/final.gds
    5b2f56b4...  build/tile/views/ffe_tile.lef
    6c68adc4...  build/tile/views/ffe_tile_SS.lib
    80431a64...  build/tile/views/ffe_tile_TT.lib
    4c981c62...  build/tile/views/ffe_tile_FF.lib
    26513041...  build/top/synth/ffe_top.v
    01f283dc...  build/top/final.v
    2bad5e21...  build/top/final.def
    ec27a104...  build/top/final.gds
    07de7423...  doc/images/ffe_top.png

Own checks
----------

``make checks`` passed (exit 0) with the figures that the working folder
had given on run 44's layout: SLVT 0.00% at both levels; scan flush tile 5
and top 35 passed, 0 failed; four-state reset check 24 passed; skew through
the hierarchy over 18,556 registers 91.3 ps at SS, 74.4 at TT and 65.1 at
FF (limit 100), earliest ``u_capture.data_q[473]``, latest
``u_coef.g_broadcast[10].terms_north_q[9]``; flat timing setup +35.4 ps at
SS, hold +24.0 ps at SS and +5.8 ps at FF (at least +3.0); ``make
equiv-top`` EQUIVALENT; both floorplan checks FLOORPLAN PASS, 0 misses;
view checks, tile within -0.5 ps and top within -4.3 and +1.1 ps of flat
timing; pad grid, 32 VDD and 32 VSS pads as committed.

Sign-off
--------

The tile's run with the release bars (excerpt)::

    PASS  drc          3 of 3 items passed, 483 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS ffe_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

The top's run with the release bars (excerpt)::

    PASS  rebuilt      2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 90 s
    PASS  equiv        6 of 6 items passed, 140 s
    PASS  bench        15 of 15 items passed, 216 s
    PASS  gatesim      22 of 22 items passed, 431 s
    PASS  crossings    6 of 6 items passed, 665 s
    PASS  rtl          7 of 7 items passed, 795 s
    PASS  mutants      2 of 2 items passed, 797 s
            note: survivor 10 (all): rtl/ffe_clock_gate.sv:11: u_capture.g_memory[0].u_sram.u_gate.test_enable stuck at 1 at pin SE of u_tile_7.g_active[3].u_gate.u_cell
    PASS  grid         7 of 7 items passed, 861 s
    PASS  lvs          7 of 7 items passed, 1440 s
    PASS  drc          3 of 3 items passed, 3635 s
            note: the deck ran on 194 of the die's 968 windows; --seed draws others
    PASS  slack        36 of 36 items passed, 4295 s
    PASS  power        4 of 4 items passed, 5138 s
    PASS  exceptions   3 of 3 items passed, 5712 s
    PASS  clocks       16 of 16 items passed, 5712 s
    PASS  sdc          21 of 21 items passed, 5715 s
    PASS  ir           2 of 2 items passed, 6579 s
    PASS  routing      6 of 6 items passed, 7094 s
    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 96132 (at most 86700) [open: 96,132 um2 (438.48 x 219.24 um) against the goal of 86,700, ...]
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL ffe_top (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, faults

Only the listed die-area goal failed; the release bars let nothing stand
open, so the top is not signed off and release 1.1 gets no tag. Its
figures equal run 45's: setup +29.8 ps at SS, hold +9.0 ps at FF in both
modes, clock slew 38.0 ps at TT, the port registers of ``clk`` within
27.4 ps of their mean at SS, IR drop 1.327% on VDD (9.29 mV, at capture
SRAM 0) and 1.152% on VSS (8.06 mV, in the north band), 96.17 mW, 97,294
cells at all levels and 68,032 placed at the top, 0 router and DRC
violations, mutants 29 of 30 and 20 of 20.

Run 47: CI
==========

A clean clone of commit 0e69226, its ``build/`` a link to an empty folder,
ran ``.ci/run`` with an empty home directory from 00:23:28, beside run 46:
11 passed, 0 failed, in 19 min 0 s (1,140.1 s).

Runs 48 and 49: DRC with two more seeds
=======================================

Runs 48 and 49 ran the ``drc`` check alone with ``--seed 1`` and ``--seed
2`` (-j4 each, in the working folder on run 44's GDS, whose checksum equals
run 46's; run 48 from 00:29 to 02:20, run 49 from 01:42 to 03:27, each in
its own folder). Both passed::

    run 48:  PASS  drc          3 of 3 items passed, 6649 s
                     note: the deck ran on 194 of the die's 968 windows; --seed draws others
                     note: 201787 markers lie in 14 rules that stock blocks break too, and are not judged
    run 49:  PASS  drc          3 of 3 items passed, 6288 s
                     note: the deck ran on 194 of the die's 968 windows; --seed draws others
                     note: 195890 markers lie in 14 rules that stock blocks break too, and are not judged

``flow/top/drc_windows.py`` named the squares of the die that the windows
of runs 46, 48 and 49 stand on::

    die 438.48 x 219.24 um: 44 x 22 = 968 windows of 10 um
    run46: 194 windows on 191 distinct squares, in 36 of 44 columns and 22 of 22 rows
    run48: 194 windows on 192 distinct squares, in 41 of 44 columns and 22 of 22 rows
    run49: 194 windows on 190 distinct squares, in 41 of 44 columns and 22 of 22 rows
    all runs: 328 distinct squares (33.9% of the die), 171 drawn by more than one run

The three runs together covered 328 of the 968 squares with no violation;
640 squares were never checked by the deck on this layout.
