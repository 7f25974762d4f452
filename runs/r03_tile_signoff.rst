.. ---------------------------------------------------------------------------
.. r03_tile_signoff.rst    First whole sign-off of the tile
.. ---------------------------------------------------------------------------

============================
Run 4: tile sign-off
============================

The whole sign-off ran on the routed tile of run 3 with the top-level
bench of commit 3f7d6d9 (``signoff run signoff/ffe_tile.toml``). It gave
SIGNOFF FAIL with 24 checks passed and three failed::

    FAIL  coverage     branches: 85.714 % (at least 90), 6 of 7 covered;
                       not rtl/ffe_tile.sv:50 (cond_then)
    FAIL  mutants      control: 55 % (at least 70), 11 of 20 caught
          survivor 91 (control): rtl/ffe_tile.sv:41: commit_q stuck at 1
          survivor 96 (control): rtl/ffe_tile.sv:50: scan_mode stuck at 1 ...
    ERROR record       runs/signoff.csv has no row for ffe_tile

Timing, layout and decks passed: setup +40.8 ps at SS, hold +4.9 ps at FF,
IR drop 0.11% against 0.4%, power 5.51 mW, no DRC beyond the stock classes,
LVS clean.

The coverage gap and most control survivors sit in the tile's reset and
commit inputs. The top-level bench holds ``scan_mode`` at 0, so the test
reset path is never taken, and the top's broadcast register changes only
on a commit, so a tile that loaded ``coef_data`` on every edge would give
the same outputs there. Both need a test at the tile's own ports: a
tile-level bench drives ``coef_data`` on every cycle while ``coef_commit``
is 0, and drives the reset with ``scan_mode`` at 1. It joins the tile's
sign-off as an extra bench. The record row is written once the tile
passes.
