.. ---------------------------------------------------------------------------
.. r10_top_signoff_pass.rst    Whole sign-off of the top passes
.. ---------------------------------------------------------------------------

=================================
Run 12: top sign-off passes
=================================

The whole sign-off ran on the routed top of run 11 (RTL of commit 896a9ba,
flow of commit eae4ef8, tile of run 9) as ``signoff run
signoff/ffe_top.toml -j 8 --out build/signoff/top_full_2 --record``, in
both modes, ``func`` and ``shift``, with ``signoff/pending`` empty. It took
2 hours 12 minutes, most of it in the routing check. The verdict is SIGNOFF
PASS. The items that run 8 left open now pass: the reset crossing, the
constant ``scan_out[16]`` and the unread ``scan_in[16]``. A first start of
this run was stopped after its structure check failed on the pending rows
of those items, which no longer failed; the rows were then removed. Excerpt
of the report (notes left out)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 105 s
    PASS  structure    6 of 6 items passed, 109 s
    PASS  design       14 of 14 items passed, 145 s
    PASS  coverage     3 of 3 items passed, 161 s
    PASS  equiv        6 of 6 items passed, 188 s
    PASS  bench        14 of 14 items passed, 206 s
    PASS  gatesim      20 of 20 items passed, 348 s
    PASS  rtl          7 of 7 items passed, 482 s
    PASS  mutants      2 of 2 items passed, 654 s
    PASS  crossings    6 of 6 items passed, 740 s
    PASS  placement    4 of 4 items passed, 1729 s
    PASS  grid         7 of 7 items passed, 2064 s
    PASS  lvs          7 of 7 items passed, 3448 s
    PASS  electrical   13 of 13 items passed, 4126 s
    PASS  parasitics   3 of 3 items passed, 4132 s
    PASS  slack        36 of 36 items passed, 4133 s
    PASS  corners      11 of 11 items passed, 4133 s
    PASS  power        4 of 4 items passed, 4443 s
    PASS  drc          3 of 3 items passed, 4735 s
    PASS  macros       15 of 15 items passed, 5317 s
    PASS  clocks       16 of 16 items passed, 6214 s
    PASS  exceptions   3 of 3 items passed, 6214 s
    PASS  constrained  19 of 19 items passed, 6214 s
    PASS  sdc          21 of 21 items passed, 6216 s
    PASS  ir           2 of 2 items passed, 6711 s
    PASS  routing      6 of 6 items passed, 7897 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS ffe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures of the run are given in the following table, against run 8.

.. table:: Top at sign-off, runs 8 and 12

   ===========================  ==========================  ==========================
   Figure                       Run 8                       Run 12
   ===========================  ==========================  ==========================
   Setup slack SS / TT / FF     +42.5 / +178.1 / +218.9 ps  +47.7 / +168.8 / +221.2 ps
   Hold slack SS / TT / FF      +19.6 / +11.8 / +0.7 ps     +10.7 / +9.2 / +6.1 ps
   Setup slack, shift, SS       .                           +5,454.6 ps
   Port registers about mean    14.6 ps                     14.4 ps
   Clock latency, skew          419 ps, 33 ps               404 ps, 48.5 ps
   Static IR drop               0.916%                      0.918% (6.4 mV)
   Power                        90.7 mW                     90.7 mW (69.9 in the tiles)
   Placed cells, top            38,191                      40,708 (97,294 with tiles)
   Registers, top               6,650                       6,650
   Utilization                  .                           39.2%
   DRC, router violations       .                           0, 0
   Lines, branches covered      .                           99.6%, 98.4%
   Mutants caught               28 of 30                    28 of 30 (control 100%)
   ===========================  ==========================  ==========================

The two surviving mutants are those of run 8: the test enable of one
tile clock gate held at 1 (``u_tile_7.g_active[3].u_gate``), and bit 15 of
the accepted-request counter read as 0 by its increment. The second has
since a run of its own in the bench (``counters``). The first is not
caught: the broadcast that the gated registers load changes only on a
commit, so an always-open gate loads the same values, and only the gate's
clock activity shows the fault, which the bench does not observe.

The DRC check ran its deck on 226 of the die's 1,128 windows, and the IR
drop is read with the SRAMs' power as their Liberty states it. The routing
check held nets with a non-default rule to the LEF's spacing.

Run 13: function checks with the counters run
=============================================

The bench's ``counters`` run (commit c88f5b3) issues 65,673 accepted and
4,100 refused training requests and reads TRN_COUNT at 0x7FFF, 0x8000,
0x8002, 0xFFFE, 0xFFFF and past saturation, and the refused field at 0x1000
and 0x1004. On a scratch copy of the RTL whose accepted-counter increment
reads bit 15 as 0, it fails with "read of 0004: 00000002, expected
00008002"; the other ten runs pass on that copy. The refused field is not
taken past 0x8000, because the run would then take about 40 s alone.

The function checks then ran again at both levels, as ``signoff run
signoff/ffe_top.toml --only design,bench,coverage,gatesim,mutants``
(``build/signoff/top_function_2``) and the same for the tile
(``build/signoff/tile_function_3``, whose bench list does not include the
new run)::

    ffe_top
    PASS  design       14 of 14 items passed, 82 s
    PASS  coverage     3 of 3 items passed, 112 s
    PASS  bench        15 of 15 items passed, 232 s
    PASS  gatesim      22 of 22 items passed, 356 s
    PASS  mutants      2 of 2 items passed, 652 s
            note: survivor 10 (all): rtl/ffe_clock_gate.sv:11: ... stuck at 1 at pin SE of u_tile_7.g_active[3].u_gate.u_cell
    ffe_tile
    PASS  design       14 of 14 items passed, 20 s
    PASS  coverage     3 of 3 items passed, 189 s
    PASS  bench        13 of 13 items passed, 268 s
    PASS  gatesim      20 of 20 items passed, 356 s
    PASS  mutants      2 of 2 items passed, 402 s

At the top 29 of 30 mutants are now caught (96.7%, control mutants 100%),
with lines at 99.6% and branches at 98.4%. These are partial runs; the
whole sign-off of run 12 ran with the bench of ten runs.

A run of the placement and goal checks (``build/signoff/top_goals``) read
the top's die area against its new goal: 109,091.2 um2 against 109,091.3,
passed. Its two bench goals could not be judged there, since the run held
no bench.
