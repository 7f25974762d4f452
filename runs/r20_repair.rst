.. ---------------------------------------------------------------------------
.. r20_repair.rst    Runs 81 to 97: RTL repair, new top, release 1.3
.. ---------------------------------------------------------------------------

==================================================
Runs 81 to 97: RTL repair, new top, release 1.3
==================================================

These runs repair three rules that the updated top testbench checks, open
the chip's M7 columns in the top's abstract, make the top's placement and
clock-tree stages stop on the faults that CI must catch, and take the
repaired top through a new layout to sign-off. They ran on a new machine
whose cache folder started empty. Every layout stage ran at 8 threads. The
times of day are UTC.

Runs 82 to 84: the top bench before and after the repair
========================================================

The testbench and golden training vectors were copied again from the
locked set (commit 2d2836f). Run 82 ran the sign-off groups lock, design
and bench on a clean work tree of that commit, the RTL of release 1.2
(-j4, 1 min 29 s of bench). Four of the eleven runs failed::

    OPEN  bench        11 of 15 items passed, 89 s
      fail run/test=prbs: word 2281, the first word of the new set, is not PRBS13Q word 0:
           FRAME_COMMIT and SOURCE took effect on different words
      fail run/test=pattern: output word 3634 (launched at edge 3643) differs from the model
      fail run/test=training: training status 061, expected 063 (request taken at edge 7714)
      fail run/test=ring: training status 8c9, expected 8cb (request taken at edge 26077)

The reference model's vector test failed on golden case 42 (status 0x061
against 0x063). The causes are those that the commit of the repair
(64935bd) gives: the PAT_LEN write case loaded the register whatever the
source, the commit strobe took CTRL.FRAME_COMMIT as it stood two edges after
the word's SOURCE and PRECODE, and the engine gave PRESET ahead of every
check. Run 83 ran the same groups on the repaired RTL: bench 15 of 15 (the
pending row of the bench was then the only miss). Run 84 added coverage and
mutants (-j4, 10 min 35 s)::

    PASS  bench        15 of 15 items passed, 145 s
    PASS  coverage     (lines 99.57%, branches 98.51%)
    PASS  mutants      (29 of 30; control mutants 20 of 20)
            note: survivor 10 (all): rtl/ffe_clock_gate.sv:11: ... test_enable stuck at 1

The survivor is mutant 10 of release 1.2. ``make model-test`` passed 35
tests, the generator wrote the locked vectors byte for byte, and run 90
(``--only gatesim`` on run 87's netlist, -j3, 6 min 27 s) passed every run
of the bench at gate level.

Run 85: the stage checks on bad inputs
======================================

The top's placement stage now reads its constraints with the stopping
reader and checks macros and supply pins before placing, and constraints
and supplies before it writes; the clock-tree stage no longer catches
``check_constrained`` (commit 8108892). In folders of their own, one fault
each, every run stopped with make exit code 2 and wrote no DEF:

.. table:: Stops of the placement and clock-tree stages, run 85

   ================================================  ==========================================================
   Fault                                             Message
   ================================================  ==========================================================
   A false path to a pin that does not exist         ``[WARNING STA-0363] pin 'u_bridge.no_such_register/D'
                                                     not found`` (3 s)
   Output delays of ``ser_data`` removed             ``check_setup is not clean`` (1,152 output ports missing
                                                     set_output_delay)
   Bound of ``rst_n`` removed                        ``check_setup is not clean (input ports missing
                                                     set_input_delay: rst_n)``, at placement and clock tree
   Capture SRAM 2 moved onto tile 4                  ``macros: u_tile_4 overlaps u_capture.g_memory[2]...``
   Pattern SRAM 1 raised 1.2 um                      ``macros: ... lies inside the halo of ...``
   Capture SRAM 0 raised 10 nm                       ``macros: ... /rd_out[0] is off the M4 tracks``
   VDD pin of capture SRAM 1 disconnected            ``supplies: 1 supply pins are unconnected``
   ================================================  ==========================================================

On the good inputs both stages pass, and the top's place and clock-tree
DEFs and the tile's place DEF came out byte for byte as before. The setup
check passes the two reset inputs and their synchronizers' first stages
only where set_max_delay bounds every path through them, and names them.
The early sign-off of the top on its placed DEF gave SIGNOFF PARTIAL with
lock, placement, exceptions, constrained and sdc passed (131 s, 42,226
endpoints). Not run on a bad input: a macro outside the core or unplaced,
and the tile's stage with a bad constraint (it calls the same procedure).

Run 86: the chip's M7 columns in the abstract
=============================================

The abstract writer gives the floorplan's 36 M7 column obstructions as
shapes fused with the wires beside them, so the hand-off abstract closed
every column. The hand-off session now takes the full-height M7
obstructions out of its in-memory block before writing (commit 0e88b8a),
and the view check fails on any M7 shape of the abstract inside a column::

    before:  36 M7 columns from the DEF's blockages, 147.456 um wide in all;
             2026 M7 shapes in the abstract, 2802 overlaps
             check_views: abstract: FAIL, 2802 faults
    after:   36 M7 columns ..., 2993 M7 shapes in the abstract, 0 overlaps
             check_views: abstract: pass

The check also failed on the tile's LEF given ``--columns M7`` (no columns
found), on one M7 rectangle added inside column 5 and on a POLYGON under
OBS. The tile's abstract and every other view came out byte for byte as
before.

Runs 81, 87 and 92: the new layout
==================================

Run 81 (``make all handoff`` on the new machine, 29 min 23 s) began on
release 1.2's commit while the RTL repair was being written; its top
synthesis read the repaired RTL, and its top layout equals run 87's byte
for byte. Runs 85 and 86 compared their scripts on it. Run 87 built the
top of commit 64935bd in a clean clone with the tile copied from run 81
(28 min 41 s):

.. table:: The top's flow figures, release 1.2 (run 68) against run 87

   ==============================  ================  ================
   Figure                          Run 68            Run 87
   ==============================  ================  ================
   Global route, setup at SS (ps)  .                 +26.1
   After the ECO, setup SS (ps)    +19.6             +17.7
   After the ECO, hold FF (ps)     +11.1             +11.1
   Hold cells added by the ECO     202               157
   Cells after the ECO             .                 43,724
   Router violations               0                 0
   ==============================  ================  ================

Run 92 (``make all`` at commit 0e88b8a in the working folder) gave the
same netlists, DEFs and GDS as run 87 (top ``6e15b2e0``, ``d3b46a50``,
``611d7de8``; tile ``7b49da94``, ``4cca3309``, ``976bf0b7``, release 1.2's
tile).

Runs 88 to 91: sign-off of run 87's top
=======================================

Run 88 ran the tile's whole sign-off with the release bars (-j6, 11 min
54 s): SIGNOFF PASS, 29 passed. Run 89 ran the top's record groups on run
87's layout with ``--record`` (-j7). Every group that finished passed but
one::

    FAIL  electrical   12 of 13 items passed, 2946 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: trn_req_valid

The placement stage's port buffers stand behind every input, but the setup
repair of placement (and of the clock tree) removes buffers, and it had
removed the one behind ``trn_req_valid``, whose two loads are AND gates of
the training engine with 129 ps of setup slack at SS. At release 1.2 a
repair buffer stood there by chance. Run 89 was stopped before routing,
levels and goals finished; its figures were not kept. Run 91 ran DRC alone
with ``--seed 1`` on run 87's GDS (-j4).

Runs 93 and 94: the port buffer, and the record
===============================================

The ECO stage now puts a buffer behind every input port, clocks and scan
controls aside, that drives a cell other than a buffer, beside its pin,
before the hold repair places and routes the new cells (commit d675317).
Run 93 reran the ECO and finish stages on run 87's routed database (3 min
57 s): one buffer, ``port_buffer18603``, behind ``trn_req_valid``, both nets
routed, and the same hold and setup readings as run 87 (FF +11.1 ps, setup
+17.7 ps at SS, 157 hold cells). The top's netlist, DEF and GDS are
``2994713f``, ``e86c058d`` and ``96e2fa85``.

Run 94 ran the same groups as run 89 on run 93's layout with
``--record`` (-j10, 02:22 to 03:52), with run 88's tile sign-off under
``build/signoff/tile``. Twenty groups passed, the goals 3 of 3, and
``electrical`` 13 of 13 with every input behind a buffer. Excerpt::

    PASS  power        4 of 4 items passed, 1387 s
    PASS  ir           2 of 2 items passed, 3467 s
    PASS  electrical   13 of 13 items passed, 3813 s
    PASS  slack        36 of 36 items passed, 3818 s
    PASS  clocks       16 of 16 items passed, 4546 s
    PASS  routing      6 of 6 items passed, 5423 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL ffe_top (not signed off): 20 passed; not applicable: record; not run: ...

Commit 0b274de holds the 16 figures that it wrote. Against release 1.2:

.. table:: The top's sign-off figures, release 1.2 (run 70) against run 94

   ==============================  ================  ================
   Figure                          Run 70            Run 94
   ==============================  ================  ================
   Power at TT, workload (mW)      87.977            87.272
   Top's own cells (mW)            20.14             19.44
   Setup at SS (ps)                +14.3             +3.2
   Hold at FF (ps)                 +9.3              +4.3
   Clock slew at TT (ps)           25.6              33.5
   Port registers, clk, SS (ps)    16.6              10.3
   IR drop, VDD / VSS              1.316% / 1.042%   1.316% / 1.041%
   Cell area of own cells (um2)    4,786.0           4,762.1
   Wire length (m)                 1.239             1.245
   Synthesized cells               22,205            23,174
   ==============================  ================  ================

Two readings fall under what the flow read. The worst hold, +4.3 ps at
FF, runs from ``u_capture.count_q[5]`` (clock at 204.0 ps) into
``u_capture.write_word_q[5]``, whose clock comes through the capture data
clock gate and its own subtree at 254.0 ps; the flow's ECO read that end
at +11.4 ps with the capture clock about 8 ps earlier. That is under the
+6.1 ps that the specification keeps at FF (section 12). The worst setup,
+3.2 ps at SS, is the capture read-back from ``u_capture.cap_rd_data[24]``
into ``u_regs.command_result[24]``, where the flow read +17.7 ps; the next
path reads +20.3 ps. The cause of the gap between the two readings, 2 to
3 ps on release 1.2's layout and about 7 ps of hold here, was not found.
Both pass sign-off's bar of 0 ps; neither margin was repaired in this
round, since a new ECO would need a new record and release run.

Run 95: release 1.3
===================

A clean clone of commit 0b274de, its ``build/`` a link to an empty folder,
ran ``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=10`` from 03:54
(2 h 15 min). The build gave the tile's netlist, DEF and GDS of release 1.2
(``7b49da94``, ``4cca3309``, ``976bf0b7``) and the top's of run 93
(``2994713f``, ``e86c058d``, ``96e2fa85``) byte for byte. The tile's build
and whole sign-off took 14 minutes, the top's build 27 and its whole
sign-off TOP2 h 15 min.

The tile's run with the release bars (excerpt)::

    PASS  gatesim      6 of 6 items passed, 390 s
    PASS  mutants      2 of 2 items passed, 547 s
    PASS  drc          3 of 3 items passed, 572 s
    PASS  clocks       10 of 10 items passed, 606 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS ffe_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

The top's run with the release bars (excerpt)::

    PASS  crossings    6 of 6 items passed, 558 s
    PASS  mutants      2 of 2 items passed, 636 s
    PASS  lvs          7 of 7 items passed, 1248 s
    PASS  drc          3 of 3 items passed, 2725 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram_256x64
            note: the deck ran on 194 of the die's 968 windows; --seed draws others
            note: 207638 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  power        4 of 4 items passed, 3102 s
    PASS  slack        36 of 36 items passed, 3848 s
            note: paths that touch fakeram7_256x256, fakeram_256x64 are estimates: the timing views are typical only
            note: timed by the project's Liberty views as given, not flat: ffe_tile
    PASS  ir           2 of 2 items passed, 4248 s
    PASS  clocks       16 of 16 items passed, 5348 s
    PASS  routing      6 of 6 items passed, 5691 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=87.272 period_ns=0.888 setup_slack_ns=0.003234 hold_slack_ns=0.004322 timed_endpoints=42 ...
    SIGNOFF PASS ffe_top: 31 passed; not applicable: frozen, antenna, faults

Both levels pass with the release bars, so release 1.3 is signed off and
commit 0b274de carries the tag ``release-1.3``. Every figure of the top's
run equals run 94's (the RTL simulation's time aside), with the record 18
of 18, and the tile's equal runs 63, 64 and 88. The block's bench catches
29 of 30 mutants (survivor 10) and 20 of 20 control mutants. Sign-off's
DRC deck drew 194 windows of release 1.3's GDS with 0 violations.
``flow/top/drc_windows.py`` named the squares that runs 91 and 95 drew::

    run91: 194 windows on 182 distinct squares, in 39 of 44 columns and 22 of 22 rows
    run95: 194 windows on 186 distinct squares, in 35 of 44 columns and 21 of 22 rows
    all runs: 251 distinct squares (25.9% of the die), 117 drawn by more than one run

Run 95 drew 186 squares of release 1.3's GDS, and run 91 65 more on the
GDS before the port buffer; the other 717 were not checked by a deck on
the new layout.

Run 96: own checks and hand-off views
=====================================

In the clone of run 93, on the same layout, ``make handoff``, ``make
check-views`` and ``make doc-images`` passed (33 files in the manifest),
and then each target of ``make checks`` passed (exit 0 each, 03:23 to 03:53
beside run 94): SLVT share 0.00% at both levels; scan flush tile 5 and
top 35 passed, 0 failed; four-state reset check 24 passed, 0 failed; skew
through the hierarchy over 18,561 registers 23.9 ps at SS, 24.9 at TT and
27.9 at FF (limit 100), the latest clock pin ``u_capture.write_word_q[7]``
at every corner; flat timing setup +12.0 ps at SS, hold +22.5 ps at SS and
+2.8 ps at FF (the specification keeps +3.0); ``make equiv-top``
EQUIVALENT; both floorplan checks FLOORPLAN PASS, 0 misses; the pad grid
as committed (32 VDD and 32 VSS pads). The view checks passed with the
tile's Liberty within -0.5 ps of flat timing and the top's within -5.1 ps
(``ring_out_ready``, setup at SS) and +2.5 ps, and the top's abstract with
0 of its 2,992 M7 shapes in a column. The picture of the top is committed
with this record.

Run 97: CI
==========

A clean clone of commit 0b274de, its ``build/`` a link to an empty folder,
ran ``.ci/run`` with an empty home directory from 04:35, beside run 95's
top sign-off: 11 passed, 0 failed, in 19 min 30 s (1,170 s). The top's
placement with its stage checks took 265 s and the top's early sign-off on
the placed DEF 93 s (lock, placement, exceptions, constrained and sdc
passed).
