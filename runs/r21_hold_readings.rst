.. ---------------------------------------------------------------------------
.. r21_hold_readings.rst    Runs 98 to 106: hold ECO against the checks' readings
.. ---------------------------------------------------------------------------

==================================================================
Runs 98 to 106: hold ECO against the checks' readings, release 1.4
==================================================================

Release 1.3's top held neither hold margin that the specification keeps
(section 12): sign-off read +4.3 ps at FF against +6.1 ps, and flat timing
+2.8 ps against +3.0 ps, where the flow's ECO, working to 11 ps, had read
+11.4 ps on the same end. These runs find where the readings part, repair
the ECO there, and take the repaired top to sign-off as release 1.4. Every
layout stage ran at 8 threads on the machine of release 1.3, whose cache
still held release 1.3's build. The times of day are UTC.

Runs 98 and 99: the two bars on release 1.3's layout
====================================================

The locked limits of the top, copied again by content, hold the sign-off
margin as a goal (``hold_slack_ns`` at least 0.0061 ns), and the flat
timing check now fails a hold reading under +3.0 ps (commit 04138be). In a
build folder copied from release run 95's, whose layout ``make all`` gave
byte for byte again, run 98 ran ``signoff run signoff/ffe_top.toml --only
slack,goals`` (the other goals' figures are not measured by those groups
and show as errors)::

    fail hold_slack_ns: 0.004322 (at least 0.0061) [open: release 1.3's layout holds +4.3 ps at FF, ...]
    figures: period_ns=0.888 setup_slack_ns=0.003234 hold_slack_ns=0.004322
    SIGNOFF FAIL ffe_top (not signed off): 1 passed; failed: goals; not run: ...

Run 99 ran ``make check-flat`` on the same layout; it exits 2::

    setup SS: worst slack    11.99 ps (at least 0.0)  pass
    hold  SS: worst slack    22.50 ps (at least 3.0)  pass
    hold  FF: worst slack     2.83 ps (at least 3.0)  FAIL
    check_flat_timing: FAIL

Run 100: where the readings part
================================

The worst end, ``u_capture.count_q[5]`` into ``u_capture.write_word_q[5]``,
was timed at FF in a router session on release 1.3's final database, first
on the router's own extraction and then on sign-off's SPEF read into the
same session. The timer gives sign-off's slack from sign-off's parasitics,
so the timers agree and the extractions part:

.. table:: The worst hold end at FF, run 100

   ============================  ==============  ==============  =========
   Parasitics                    Launch clock    Capture clock   Slack
   ============================  ==============  ==============  =========
   Router's extraction           202.25 ps       245.66 ps       +11.43 ps
   Sign-off's SPEF, same timer   203.99 ps       253.99 ps       +4.31 ps
   Sign-off (run 95)             204.0 ps        254.0 ps        +4.32 ps
   ============================  ==============  ==============  =========

The capture clock runs through the capture data gate
(``u_capture.u_data_gate``) and five more stages, whose wires read 6.8 ps
longer in sign-off's SPEF, against 1.7 ps on the launch side past the
common point. The nets carry the same totals in both: on
``clknet_2_0_0__08806_`` the router gives 3,184 ohm and 30.5 fF, sign-off
3,201 ohm and 31.2 fF. The Elmore delay to its sink
``clkbuf_3_1__f__08806_`` is 20.7 ps in the router's network and 22.2 ps
in sign-off's, and to the two other sinks 0.8 and 1.1 ps shorter, so the
two extractions spread the same capacitance differently along the wire.
Giving the database's cut layers the platform's via resistance changed
nothing in the router's reading (it takes resistance from the rules).

OpenRCX, as sign-off runs it, with the platform's via resistance
(``flow/extract_spef.tcl`` with ``SPEF_CUTS=platform``), and a timer session
with one corner loaded gave sign-off's slack on all 21,108 hold ends of the
top at FF, to the report's last digit. Against it, the router's reading of
an end was 1.70 ps higher on average (median 1.27 ps, at most 19.4 ps
higher and 34.1 ps lower); 36 ends lay under 11 ps and three under 6.1 ps
in sign-off's reading, every one at 11 ps or more in the router's. Flat
timing read the top's ends 1.0 ps under sign-off on average; 93 of them
lay under 11 ps in one reading or the other. A uniform margin that covers
19 ps would pad thousands of ends, so the ECO repairs each end against the
checks' readings instead.

Run 101: the second ECO round
=============================

The first ECO round is unchanged and gives release 1.3's ECO database byte
for byte; it now also writes its DEF and netlist. The readings stage
(``flow/top/eco_reading.tcl``) times them as sign-off does and as the flat
check does, and the second round (``flow/top/eco_mend.tcl``) gives every
register whose end one of those readings puts under 11 ps the difference
from the router's reading as extra hold uncertainty, checks that the
router then reads those ends exactly as the lower of the two, and repairs
hold to 11 ps again in both modes (commit 593de4a). Ends whose setup the
sign-off reading puts under 60 ps get their setup difference the same way.
The stage log::

    eco_mend: 186 hold ends and 9 setup ends on 97 instances
    eco_mend: adjusted reading over the lower reading by at most 0.00 ps
    eco_mend before, adjusted: hold SS 20.3, TT 13.1, FF 2.8 ps; setup SS 3.2 ps; 43724 cells
    eco_mend after, adjusted: hold SS 26.4, TT 18.9, FF 11.1 ps; setup SS 3.2 ps; 43798 cells

The round added 74 cells, and the finish stage found 0 router violations,
0 wiring faults and 0 antenna violations. A second run of the stage gave
the same database byte for byte. The top's netlist, DEF and GDS are
``8d7b55f4``, ``64c9148e`` and ``bc9a1b69``; the tile is release 1.2's.
The readings of the mended layout (``make eco-after-top``), against those
of release 1.3's:

.. table:: Worst top end in each reading, release 1.3 against run 101

   ======================================  ==============  ==============
   Reading                                 Release 1.3     Run 101
   ======================================  ==============  ==============
   Router, hold at FF (after the ECO)      +11.1 ps        +11.3 ps
   As sign-off reads, hold at FF           +4.32 ps        +10.75 ps
   As flat timing reads, hold at FF        +2.83 ps        +10.40 ps
   As sign-off reads, setup at SS          +3.23 ps        +3.24 ps
   ======================================  ==============  ==============

Run 102: the record
===================

Run 102 ran the top's record groups, as in run 94, on run 101's layout
(``--only bench,size,equiv,structure,placement,grid,routing,power,ir,
parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions,
levels,goals,macros --record -j 11``, 09:37 to 10:57), with release run
95's tile sign-off under ``build/signoff/tile``. Nineteen groups passed;
``goals`` passed 4 of its 5 items and failed the fifth only because the
pending row was still listed. Excerpt::

    PASS  slack        36 of 36 items passed, 2468 s
    PASS  clocks       16 of 16 items passed, 3272 s
    PASS  power        4 of 4 items passed, 3483 s
    PASS  ir           2 of 2 items passed, 4294 s
    PASS  routing      6 of 6 items passed, 4810 s
    FAIL  goals        4 of 5 items passed, 0 s
            fail pending/hold_slack_ns: nothing fails under the pending row ffe_top:goals:hold_slack_ns: remove the row
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=4766.4 wire_length_um=1.2446e+06 power_mw=87.275 period_ns=0.888
             setup_slack_ns=0.003237 hold_slack_ns=0.010753 ...

Commit a02cb13 holds the figures and drops the pending row. The worst hold
at FF, +10.75 ps in both modes, is ``u_slot_map.ser_data[195]`` into
``u_capture.data_q[131]``, the end that the ECO's reading of the mended
layout named at +10.75 ps. Every clock figure (insertion delay, port
registers, clock slew), the IR drop and the power of the top's own cells
equal release 1.3's to the digits that the documents give:

.. table:: The top's sign-off figures, release 1.3 (run 94) against run 102

   ==============================  ================  ================
   Figure                          Run 94            Run 102
   ==============================  ================  ================
   Hold at FF (ps)                 +4.3              +10.8
   Setup at SS (ps)                +3.2              +3.2
   Power at TT, workload (mW)      87.272            87.275
   Clock slew at TT (ps)           33.5              33.5
   Port registers, clk, SS (ps)    10.3              10.3
   IR drop, VDD / VSS              1.316% / 1.041%   1.316% / 1.041%
   Cell area of own cells (um2)    4,762.1           4,766.4
   Wire length (m)                 1.2446            1.2446
   ==============================  ================  ================

Run 103: hand-off views and own checks
======================================

In the working folder, on run 101's layout, ``make handoff`` (33 files),
``make checks`` and ``make doc-images`` passed (09:38 to 10:20, beside run
102): SLVT share 0.00% at both levels; scan flush tile 5 and top 35
passed, 0 failed; four-state reset check 24 passed; skew through the
hierarchy 23.9 ps at SS, 24.9 at TT and 27.9 at FF; ``make equiv-top``
EQUIVALENT; both floorplan checks and the pad grid passed; the view checks
passed, with 0 of the top abstract's 2,992 M7 shapes in a column. Flat
timing::

    setup SS: worst slack    12.00 ps (at least 0.0)  pass
    hold  SS: worst slack    23.80 ps (at least 3.0)  pass
    hold  FF: worst slack     5.73 ps (at least 3.0)  pass

The worst flat hold end lies inside every tile
(``u_tile_2/g_active[1].terms_q[1]``, scan input, from
``g_active[0].terms_q[23]``), a tile path that the top does not touch; the
top's own ends read +10.40 ps at FF. The picture of the top is committed
with this record.

Run 104: the new checks on bad inputs
=====================================

The second round's check of its uncertainties was run on a copy of the
stage that assumes 6 ps for the clocks' hold uncertainty instead of 8 ps.
It stopped before the repair, exit 1::

    eco_mend: adjusted reading over the lower reading by at most 2.00 ps
    Error: eco_mend_bad.tcl, 179 eco_mend: the adjusted reading lies over the others; the clocks' uncertainties are not 8 and 27 ps

``flow/top/eco_summary.py`` exited 1 on a copy of the tables with a line
that it does not read, with an empty table and with a table missing::

    eco_summary: sumfault/after_flat_hold_FF_func.tsv:7508: line not understood: 'u_x/D 1.0'
    eco_summary: sumfault/after_alone_setup_SS_free.tsv: no end
    eco_summary: sumfault/after_alone_setup_SS_free.tsv is missing

The table writers of ``flow/top/hold_ends.tcl`` stop on a report line or a
slack that they do not read; that stop was not tried on a bad input.

Run 105: release 1.4
====================

A clean clone of commit a02cb13, its ``build/`` a link to an empty folder,
ran ``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=10`` from 10:58
(2 h 12 min). The build gave the tile's netlist, DEF and GDS of release 1.2
(``7b49da94``, ``4cca3309``, ``976bf0b7``) and the top's of run 101
(``8d7b55f4``, ``64c9148e``, ``bc9a1b69``) byte for byte. The tile's build
and whole sign-off took 9 minutes, the top's build 35 (the readings between
the ECO rounds 14 of them) and its whole sign-off 1 h 28 min. Excerpts::

    SIGNOFF PASS ffe_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

    PASS  drc          3 of 3 items passed, 2924 s
    PASS  ir           2 of 2 items passed, 4597 s
    PASS  routing      6 of 6 items passed, 5300 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=87.275 period_ns=0.888 setup_slack_ns=0.003237 hold_slack_ns=0.010753 ...
    SIGNOFF PASS ffe_top: 31 passed; not applicable: frozen, antenna, faults

Both levels pass with the release bars, so release 1.4 is signed off and
commit a02cb13 carries the tag ``release-1.4``. The top's figures equal
run 102's, the hold goal included. ``flow/top/drc_windows.py`` found that
the deck drew the same 186 squares of the 968 as run 95 did on release
1.3's GDS; the other 782 were not checked by a deck on this layout.

Run 106: CI
===========

A clean clone of commit a02cb13, its ``build/`` a link to an empty folder,
ran ``.ci/run`` with an empty home directory from 10:58, beside run 105:
11 passed, 0 failed, in 16 min 50 s.
