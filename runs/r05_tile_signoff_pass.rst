.. ---------------------------------------------------------------------------
.. r05_tile_signoff_pass.rst    Whole sign-off of the tile passes
.. ---------------------------------------------------------------------------

=================================
Run 6: tile sign-off passes
=================================

The whole sign-off ran again on the routed tile of run 3 (layout unchanged,
RTL of the tile unchanged since commit e295c19) with the top-level bench and
the tile-level extra bench of commit 5371578, as ``signoff run
signoff/ffe_tile.toml -j 4 --record``. Against run 4, the tile bench closed
the coverage gap and the control mutants, and the record row was written to
``runs/signoff.csv``. The verdict is SIGNOFF PASS. The report's check lines
follow (notes left out)::

    signoff 1.6d: ffe_tile (block, asap7); logs in /var/cache/tradewind/build/signoff/tile_full_2
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  size         2 of 2 items passed, 33 s
    PASS  structure    6 of 6 items passed, 35 s
    PASS  design       14 of 14 items passed, 45 s
    PASS  lvs          7 of 7 items passed, 112 s
    PASS  crossings    2 of 2 items passed, 117 s
    PASS  placement    4 of 4 items passed, 122 s
    PASS  equiv        5 of 5 items passed, 142 s
    PASS  grid         7 of 7 items passed, 376 s
    PASS  parasitics   3 of 3 items passed, 441 s
    PASS  routing      6 of 6 items passed, 441 s
    PASS  slack        30 of 30 items passed, 441 s
    PASS  corners      11 of 11 items passed, 441 s
    PASS  electrical   13 of 13 items passed, 441 s
    PASS  exceptions   3 of 3 items passed, 800 s
    PASS  clocks       10 of 10 items passed, 800 s
    PASS  constrained  19 of 19 items passed, 800 s
    PASS  sdc          20 of 20 items passed, 801 s
    PASS  rtl          5 of 5 items passed, 868 s
    PASS  coverage     3 of 3 items passed, 909 s
    PASS  bench        13 of 13 items passed, 941 s
    PASS  power        3 of 3 items passed, 959 s
    PASS  ir           2 of 2 items passed, 1004 s
    PASS  gatesim      20 of 20 items passed, 1175 s
    PASS  drc          3 of 3 items passed, 1221 s
    PASS  mutants      2 of 2 items passed, 1261 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_symbols_per_cycle=96 bench_latency_cycles=9 bench_cycles=5292 synth_cells=9380 die_area_um2=3307.4 core_area_um2=3184.3 cell_area_um2=1864.9 wire_length_um=95968 power_mw=5.6389 period_ns=0.888 setup_slack_ns=0.040764 hold_slack_ns=0.004882 timed_endpoints=6372 exceptions=3 excepted_endpoints=0
    SIGNOFF PASS ffe_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. table:: Tile before and after

   ==================  ============  ============
   Figure              Run 4         Run 6
   ==================  ============  ============
   Branches covered    85.7%         100%
   Control mutants     11 of 20      20 of 20
   Setup slack (SS)    +40.8 ps      +40.8 ps
   Hold slack (FF)     +4.9 ps       +4.9 ps
   Power               5.51 mW       5.64 mW
   Verdict             FAIL          PASS
   ==================  ============  ============

Power rose because the workload changed with the bench (latency 9 and the
RESET rule), not the layout.
