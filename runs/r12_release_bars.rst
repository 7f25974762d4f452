.. ---------------------------------------------------------------------------
.. r12_release_bars.rst    Benches, exceptions, proofs and views for release
.. ---------------------------------------------------------------------------

=====================================================================
Runs 18 to 24: benches, exceptions, proofs and views for the release
=====================================================================

The locked limits of RTL freeze hold the outlines as goals of the
specification (3,380 um2 for the tile, 109,100 um2 for the top) and set the
tile's planned size to 9,400 cells; the project's own outline goals were
dropped, since the locked ones now hold the same outlines. These runs
closed what a release counts beyond SIGNOFF PASS. The RTL is unchanged.

Run 18: the tile's own bench
============================

A release counts only the design's own bench. Through the block's bench
(at ``dut.u_tile_0``) the tile caught 13 of its 20 control mutants, one
under the bar. ``tb/ffe_tile_tb.sv`` became the tile's design bench, with
a new ``workload`` run that copies the activity of tile 0 under the
block's workload, measured on the block's bench: 5,292 cycles, reset from
cycle 7 to 186, 27 window toggles a cycle, the broadcast held between
commits and changed by 8 of 170 commit strobes, and the ring's fixed taps.
The earlier random traffic stays as two seeded runs. The two benches'
port activity and the tile's power are set side by side in the following
table (``--only bench,power``, commit f31018d).

.. table:: Tile activity and power, block workload against the tile's own

   ====================  ===========================  ===================
   Figure                Block bench at ``u_tile_0``  Tile bench
   ====================  ===========================  ===================
   ``win_data`` toggles  27.01 a cycle                26.95 a cycle
   ``coef_data``         0.074 a cycle                0.068 a cycle
   ``coef_commit``       0.064 a cycle                0.067 a cycle
   ``dac_data``          32.62 a cycle                32.36 a cycle
   Power at TT           5.639 mW (run 16)            5.553 mW (-1.5%)
   ====================  ===========================  ===================

With this bench alone the tile catches 30 of 30 mutants and 20 of 20
control mutants, with 100% of lines and branches, and every run passes on
both netlists from all four starts. A scratch tile with the registered
commit stuck at 0 failed the workload run with 31,270 errors. The block's
bench keeps its eleven runs; the tile's three runs drive only the tile's
ports, so ``counters``, which tests a register of the block, has no place
in them.

Run 19: the block's bench under 40 s
====================================

The block's runs took 44.7 s together by sign-off's own measure, over the
40 s that it allows for gate-level and mutant runs. The checking model that
predicts each output word took about a quarter of that. It now works from
the nonzero taps, builds the slots directly and repeats its last prediction
for repeated words. Outside the workload the ring master offers a word on
the ring edge it is already at, which removes an idle ring cycle between
accesses that the design never observes, and the ``training`` and ``ring``
runs, which commit no tap set, send zero PCS words that are still checked.
The workload's stimulus is unchanged input for input. The runs' times are
given in the following table (commit 61ba08d).

.. table:: Block bench run times (s)

   ==============  ======  =====
   Run             Before  After
   ==============  ======  =====
   ``workload``    0.65    0.49
   ``training``    3.37    1.86
   ``ring``        3.77    2.49
   ``reset_main``  2.82    1.98
   ``counters``    29.60   20.73
   Others          4.46    3.22
   Total           44.67   30.77
   ==============  ======  =====

Coverage stays at 688 of 691 lines and 254 of 258 branches, and mutants at
29 of 30 and 20 of 20 control. Survivor 10 remains: the test enable of
``u_tile_7.g_active[3].u_gate`` held at 1. Under any legal input sequence a
tile's coefficient input changes only on the edge before the tile loads it,
so the held enable reloads the same value and no port changes. The one
sequence found that shows it raises ``scan_mode`` on the cycle after the
distributed reset first reaches the logic, with ``rst_n`` already released.
On that sequence the unmutated design itself keeps the old tap set in every
tile while the ACTIVE registers read the preset, which the specification
rules out for mission mode, so no port-level test can tell the two apart
without failing the good design. That behaviour of a switch into test mode
during a reset is listed as a weakness.

Run 20: exceptions of the top
=============================

An own script (``tests/exception_audit.tcl``) counts, on the routed top,
the endpoints that each exception covers, by kind. Its counts on the layout
of run 15 with the constraints of run 17 add up to sign-off's 5,146
excepted endpoints. They are given in the following table.

.. table:: Endpoints under each exception, run 15 layout

   ===============================  =====  ==============================  ==============================
   Exception                        Mode   Before                          After (commit 38a02fd)
   ===============================  =====  ==============================  ==============================
   Bridge, ring to main (max, hold) both   50 (1 sync, 49 bridge)          50
   Bridge, main to ring (max, hold) both   35 (1 sync, 34 bridge)          35
   ``rst_n`` bound                  func   2 (1 sync, 1 held gate input)   2
   ``ring_rst_n`` bound             func   2 (1 sync, 1 held gate input)   2
   Reset hold cut                   func   4                               4
   ``rst_n`` bound                  shift  2,295 (2,205 registers, 49      1 (first stage)
                                           bridge, 32 ICG, 8 tile resets)
   ``ring_rst_n`` bound             shift  104                             1 (first stage)
   Reset hold cut                   shift  2,399                           2 (first stages)
   Total                                   5,146                           352
   ===============================  =====  ==============================  ==============================

No exception covered a path launched and captured by one clock. The bridge
bounds reach exactly the two toggle synchronizers and the 83 registers that
take the held words. The reset bounds, whose reason is the synchronizers,
reached in shift mode every reset register through the synchronizers'
bypass, without a hold check. In shift mode they now end at the first
stages, and the reset ports are timed from the scan inputs' test budget (a
fifth of the period on each side). Timed by sign-off on the layout of run
15, setup and hold were unchanged in both modes (+47.7 ps setup at SS,
+6.1 ps hold at FF), so the bypass paths hold by more than the worst end.

Narrowing functional mode as well was tried first. Synthesis reads the
functional constraints, and the rebuilt top (22,170 cells against 22,294)
closed at +21.2 ps setup and -11.9 ps mission hold at FF (a 68 ps clock
spread across two coefficient registers), so it was not kept. Functional
mode keeps its commands in the same order, its reset bounds now in
``ffe_top_resets.sdc``, and the rebuild gave the netlists and DEFs of run
15 byte for byte. The audit fails on a constraint that names a missing pin
(seen with a renamed first stage): timing alone would only warn and let the
bound widen again.

Run 21: equivalence of the top
==============================

Sign-off's netlist check left 16 registers on random cycles: bits 3 to 10
of the coefficient block's two partial sums of the pending taps'
magnitudes (``shadow_low_q``, ``shadow_high_q``). The RTL adds the eight
magnitudes of each half as a chain of 13-bit additions. Synthesis builds
each as one reordered 11-bit sum, a tree of up to 99 full-adder cells and a
final adder, which holds no net equal to an RTL partial sum, so a
register-by-register comparison cannot split the cone (32 to 64 register
bits from bit 3 up). The equivalence checker proves the whole routed top
against its RTL (``make equiv-top``) in 14 s, with the tiles and SRAMs
compared at their pins: 1,200 outputs and 6,634 box pins, ``scan_en`` and
``scan_mode`` at 0, both clocks listed. A copy with one inverter in the
cone of ``shadow_high_q[5]`` swapped for a buffer fails the target. Sign-off's
own check is unchanged and still notes the 16 registers.

Run 22: shared stage scripts and dated GDS
==========================================

The stage scripts now share their libraries, preamble, final writes and
timing summary, and the content stamp macro stands once. A rebuild at 8
threads gave netlists, DEFs, databases, the tile's views and every flow
report byte for byte equal to run 15. KLayout dates the GDS library and
each structure, so ``flow/gds_time.py`` sets those dates to zero after the
stream; two streams of one DEF are now equal, and each GDS equals run 15's
once its dates are zeroed. The script fails on a file that is not a whole
GDS (text, cut, empty, bad record, bytes after the end).

Runs 23 and 24: the tile's release bars and the record
======================================================

``signoff run signoff/ffe_tile.toml --release`` on the rebuilt layout
(run 23) passed 28 checks and failed only ``record``: "2 recorded figures
were not measured: bench_latency_cycles, bench_symbols_per_cycle", which
the block's bench had measured for the tile. A whole tile run with
``--record`` (run 24, SIGNOFF PASS) wrote the tile's figures again, with
power 5.553 mW. A partial top run (``--only
constrained,exceptions,sdc,slack,clocks --record``) recorded the top's
exception figures under the new shift constraints: 14 exceptions over
both modes, 352 excepted endpoints (from 5,146) and 42,206 timed
endpoints, with setup +47.7 ps and hold +6.1 ps as in run 17. Its ``sdc``
check failed once::

    fail input_delay/shift: ring_rst_n: [0, 2] ns against the mean clock
    arrival at SS (min at most 0, max at least 4); rst_n: no [[timing.port]]
    gives input_ns

The configuration had no budget for the reset ports in shift mode, and
``ring_rst_n`` fell under the ring ports' 4 ns. Both reset ports now take
the scan inputs' 20% of the period in shift mode, and the ring budget
names the ring's data ports alone; the early check of the synthesized top
then passed.

Hand-off views
==============

``make handoff`` built every view of both levels in 3 minutes on the layout
of run 15. ``make check-views`` then passed at both levels, with the
figures of the following table.

.. table:: Timing views against flat timing (view minus flat, worst)

   ========  ======  =============  =============  ================
   Level     Corner  Setup          Hold           Ports compared
   ========  ======  =============  =============  ================
   ffe_tile  SS      -0.5 ps        -0.2 ps        1,692 slacks
   ffe_tile  TT      -0.4 ps        -0.3 ps        1,692 slacks
   ffe_tile  FF      -0.4 ps        -0.2 ps        1,692 slacks
   ffe_top   SS      -1.4 ps        +1.7 ps        2,948 slacks
   ffe_top   TT      -2.5 ps        +1.7 ps        2,948 slacks
   ffe_top   FF      -2.7 ps        +1.9 ps        2,948 slacks
   ========  ======  =============  =============  ================

The first tile comparison failed by up to 17 ps: the hand-off parasitics
were extracted from the DEF with coupling, while the Liberty had been
written on the router's own extraction. The parasitics are now written
from the database as the slow view's session extracts it. The block's two
reset ports are left out of the comparison, with their reason printed,
because their bound to the synchronizer without clock latency has no form
in a timing view (in an earlier set of constraints the view read them
373 ps more optimistic than flat timing). Only the ``func`` mode is
compared. Each check failed once on a damaged copy: a LEF pin moved by
2 nm or dropped, a stub port renamed, narrowed or turned round, a setup arc
raised by 20 ps, a serializer bit missing, moved or swapped in the DEF, and
a port left out of the comparison that does not exist.
