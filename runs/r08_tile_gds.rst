.. ---------------------------------------------------------------------------
.. r08_tile_gds.rst    Tile rebuilt with its GDS streamed by KLayout
.. ---------------------------------------------------------------------------

=================================================
Run 9: tile rebuilt, GDS from KLayout, sign-off
=================================================

The stage scripts were changed so that they call only OpenROAD's commands,
with the router's own commands behind tool hooks (commit c631a30 for the
hooks, 13d08ea for the scripts), and the tile's GDS is now streamed from its
final DEF by KLayout instead of being written by the router. The tile was
rebuilt from synthesis with ``make views-tile``. Its netlist, final DEF,
abstract LEF and the three timing views came out byte for byte the same as
those of run 3, so the layout and the views that the top reads are
unchanged; only the GDS file is new.

The whole sign-off then ran on it as ``signoff run signoff/ffe_tile.toml
-j 6 --out build/signoff/tile_full_3 --record``, at commit 13d08ea. The
verdict is SIGNOFF PASS, with the figures of run 6 (the record rows in
``runs/signoff.csv`` did not change). Excerpt of the report::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 44 s
    PASS  structure    6 of 6 items passed, 48 s
    PASS  placement    4 of 4 items passed, 51 s
    PASS  design       14 of 14 items passed, 53 s
    PASS  grid         7 of 7 items passed, 54 s
    PASS  crossings    2 of 2 items passed, 153 s
    PASS  lvs          7 of 7 items passed, 174 s
    PASS  equiv        5 of 5 items passed, 223 s
    PASS  parasitics   3 of 3 items passed, 295 s
    PASS  electrical   13 of 13 items passed, 295 s
    PASS  corners      11 of 11 items passed, 295 s
    PASS  slack        30 of 30 items passed, 295 s
    PASS  routing      6 of 6 items passed, 371 s
    PASS  rtl          5 of 5 items passed, 372 s
    PASS  exceptions   3 of 3 items passed, 734 s
    PASS  clocks       10 of 10 items passed, 734 s
    PASS  constrained  19 of 19 items passed, 734 s
    PASS  sdc          20 of 20 items passed, 738 s
    PASS  gatesim      20 of 20 items passed, 1048 s
    PASS  drc          3 of 3 items passed, 1188 s
    PASS  mutants      2 of 2 items passed, 1224 s
    SIGNOFF PASS ffe_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Setup +40.8 ps at SS, hold +4.9 ps at FF, IR drop 0.11%, 5.64 mW, DRC 0,
utilization 59.1%, 9,377 cells, as in run 6.

While the run went on, the tile's placement stage was run again after the
shared scan procedures learned to remove inverters as well as buffers; it
gave the same netlist and DEF again, so the files that the run read are
those of the final scripts.
