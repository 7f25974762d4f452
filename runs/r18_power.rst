.. ---------------------------------------------------------------------------
.. r18_power.rst    Release 1.2: the block's power on two bases
.. ---------------------------------------------------------------------------

==============================================
Runs 52 to 62: where the power goes, and fixes
==============================================

Release 1.1 takes 96.17 mW at TT on the sign-off workload (run 50), against
89.995 mW at release 1.0; release 1.2 must bring it to 90.0 mW or less on
the same outline with the RTL frozen. The runs below measure the power of
release 1.1 on two activity bases, find where it goes, and try the fixes in
study folders, one at a time and then together. Every layout run is at 8
threads; study runs ran on the working tree that became the commits named
in the runs table.

How the power is computed
=========================

``make power-workload`` and ``make power-second`` (``flow/power.mk``) run
the routed netlists of both levels in the simulator with cell models from
the ASAP7 Liberty functions and write SAIF: the locked benches' ``workload``
runs (the top with each tile as its routed netlist, and the tile alone) on
the first basis, and ``tb/ffe_power_tb.sv`` on the second. The timer then
reads the routed netlists, each level's parasitics extracted from its DEF
(``tests/extract_spef.tcl``), the functional constraints and the SAIF, and
reports power by instance at TT (``flow/power/power.tcl``; it stops below
95% of the pins annotated, and every pin was). ``flow/power/breakdown.py``
sorts the instances into cell and net classes, tracing each repeater back
to the net it repeats, and fails unless the classes add up to the report's
total within 0.1%. The SRAMs count with the specification's estimate
(24.0 mW) and their Liberty leakage on both bases, as sign-off counts them.
The second bench dumps only its 5,000-cycle window; the simulator counts a
dump's duration from time 0, so ``flow/power/saif_window.py`` cuts the file
to the window that the bench reports before the timer reads it.

On release 1.1 this gives the block 96.19 mW with each tile counted by its
own run, as sign-off counts it, against sign-off's 96.17 mW. The hand-off
SPEF read 97.43 mW, so the power runs extract their own parasitics.

The second basis
----------------

``tb/ffe_power_tb.sv`` trains the block to the set c(-4) to c(+11) = 24,
-48, 88, -112, 127, -104, -94, -86, -78, -70, -62, -54, -48, -42, -36, -30
through 112 accepted training requests from the preset, with the ring taps
applied through the shadow registers, then drives random PAM4 data for
5,000 cycles with capture and pattern off. Its swing S is 1,103 and its eye
E is -2,801, within the reset limits SWING_MAX 8,191 and EYE_MIN -8,192.
The codes span 0 to 255 with all 256 values seen. Full-swing codes need S
of 683 or more, while c(0) stops at 127, so no set with an open eye drives
full swing: the set is a load case for power, not a link setting. The bench
checks every request's status, the active set read back over the ring,
every output word against its own filter model (which is first checked
against the reference model's golden codes) and the code span; a tap left
at 0 (``+zero_tap=K``, ``make power-bench``) makes it fail.

Run 52: release 1.1 on both bases
=================================

The block's power on release 1.1's layout is given in the following table.

.. table:: Release 1.1, power at TT (mW)

   ==============================  ================  ================
   Part                            Workload          Second basis
   ==============================  ================  ================
   Top's own cells                 26.88             29.72
   Tiles (workload: 8 x own run)   44.54             56.73
   SRAMs (estimate and leakage)    24.78             24.77
   Block                           96.19             111.22
   ==============================  ================  ================

The top's own cells split by cell class and by net class as given in the
following tables (workload basis; the second basis in brackets).

.. table:: Release 1.1, top's own cells by cell class (mW)

   ============  ======  ===========  ===========  =========  ===============
   Class         Count   Internal     Switching    Leakage    Total
   ============  ======  ===========  ===========  =========  ===============
   registers     6,650   7.924        0.567        0.018      8.510 (8.650)
   clock tree    445     1.935        2.454        0.003      4.392 (4.263)
   clock gates   39      0.020        0.002        0.000      0.022 (0.015)
   repeaters     40,152  3.522        6.522        0.063      10.107 (12.818)
   hold buffers  4,979   1.011        0.274        0.006      1.290 (1.326)
   other logic   15,767  1.012        1.530        0.014      2.556 (2.649)
   ============  ======  ===========  ===========  =========  ===============

.. table:: Release 1.1, top's own cells by net class (mW)

   ==================  ======  ===============
   Class               Count   Total
   ==================  ======  ===============
   clock               484     4.413 (4.278)
   transpose           8,456   5.206 (7.738)
   feed windows        1,253   1.567 (1.564)
   capture write data  6,266   0.231 (0.249)
   coefficient         23,606  1.122 (0.963)
   ring and bridge     1,318   0.153 (0.154)
   feeder              11,839  9.510 (9.493)
   outputs             4,103   3.034 (3.695)
   other               10,707  1.639 (1.586)
   ==================  ======  ===============

The tile's own run takes 5.567 mW: registers 1.954, clock tree 0.697,
repeaters 0.887, hold buffers 0.048 and logic 1.973 mW; by unit the adder
tree 2.555, the term select 1.477, the window registers 0.425 and the
quantizer 0.404 mW. Leakage is 0.016 mW of it. On the second basis each
tile takes 7.08 to 7.10 mW in the block, the adder tree and term select
most of the rise (26.7 and 17.9 mW of the eight tiles' 56.7).

Causes
------

- Repeaters, 10.1 mW of the top's 26.9: 40,152 buffers and inverters, of
  which 23,606 sit on the rarely switching coefficient copies and 8,456 on
  the transpose. The global-route stage's repair reported ``Found 15073
  net(s) into or over blocks that need sharper edges`` and inserted 15,866
  buffers: they are the router's crosstalk cures for nets into or over the
  tiles, which no limit of the design asks for.
- Hold buffers, 1.3 mW: 4,979 BUFx2 chains, most on the PCS input
  registers (about six a bit) and the capture read data.
- Leakage is 0.3% of the tile's power: the tile's threshold choice pays
  through the lower internal energy of regular-Vt cells (15 to 55% lower in
  the kit's tables), not through leakage.

Run 53: the repair's variants
=============================

On run 44's clock-tree database, routed globally with M2 to M6 derated as
in the stage, ``repair_design`` was run under four settings, each taken
back after it (working folder). The results are given in the following
table.

.. table:: Global-route repair on run 44's tree

   ==========================================  =================  ==========
   Setting                                     Buffers inserted   WNS (ps)
   ==========================================  =================  ==========
   as in the flow                              16,338             -343.7
   crosstalk timing off (coupling 1)           14,000             -120.5
   port buffers not kept                       14,717             -169.6
   crosstalk cures off                         3                  -113.3
   ==========================================  =================  ==========

Runs 54 to 61: the fixes
========================

Each run goes to GDS with the hold ECO. Power is the flow's power report on
the workload basis, with the block counted as sign-off counts it (the top's
own cells, eight times the tile's own run, the SRAMs' 24.78 mW).

.. table:: Fixes, one at a time and together

   ====  ===========================================  ========  ======  ======  =======  ==========  ========
   Run   Change                                       Top       Setup   Hold    Block    Top's own   Second
                                                      cells     SS      FF      (mW)     (mW)        (mW)
   ====  ===========================================  ========  ======  ======  =======  ==========  ========
   52    release 1.1                                  77,215    +24.6   +9.1    96.19    26.88       111.22
   54    crosstalk cures off                          48,311    +20.9   +12.0   90.64    21.33       .
   55    and long wires repaired before the tree      47,726    +44.4   +10.3   90.64    21.33       .
   56    and regular Vt at both levels, first form    47,683    +1.6    +9.7    89.18    20.88       102.78
   58    and hold cells of regular Vt, delay cells    45,183    +8.3    +11.7   88.17    19.87       101.59
   59    and the active wires kept to M4-M7           43,475    +2.7    +8.1    87.83    19.53       .
   61    and regular Vt judged in the mission mode,   43,522    +19.6   +8.1    88.06    20.09       101.81
         registers included
   ====  ===========================================  ========  ======  ======  =======  ==========  ========

Cells are the top's instances after the hold ECO, taps included and fill
not. Setup and hold are the flow's readings on extracted wires in the
mission mode, in ps.

- Run 54: the repair before the tree added 1,314 buffers (8,187 in run
  44) and the global-route stage 598; the repaired global route overflowed
  the derated tracks by 37 (736 in run 44), none against the full ones, and
  no clocked pin read over 55 ps, so the clock-leaf move moved nothing.
  One scan output missed by 61 ps on the global routes and met after
  routing.
- Run 55 moved the repair on derated global routes ahead of the tree: 294
  buffers there, and after the tree only setup and hold repair; the global
  route read +35.7 ps with 51 tracks of derated overflow.
- Run 56: the first form of the threshold stage moved 6,099 tile cells and
  19,617 top cells. It kept every register at low Vt, since the scan
  enable reaches them all as a port path, and kept XOR, XNOR and half-adder
  cells, whose regular-Vt timing arcs differ between the kit's FF and SS
  libraries. The ECO then added 1,860 hold cells and mission-mode setup
  fell to +1.6 ps. Sign-off's groups on its tile (run 57: placement,
  equiv, routing, parasitics, electrical, slack, power, ir, clocks, sdc, all
  passed) read 5.424 mW, setup +26.6 ps and hold +4.9 ps.
- Run 58: the hold repairs took regular-Vt buffers and delay cells; the
  tree stage's hold repair added 1,133 cells (2,699 in run 56) and the ECO
  776; the hold buffers took 0.51 mW (1.53).
- Run 59 kept the feed windows, the transpose and the capture write data,
  with their repeaters (6,232 nets at placement), to M4 to M7. Every layer
  of every band stayed under 90% of its derated tracks at the busiest cut
  (north band M4 89.5%, M6 86.7%).
- Run 60 (not kept) let registers move off the scan enable's path; the
  mission mode then read +1.1 ps at SS, into ``u_coef.shadow_low_q[9]``,
  whose clock behind its gate arrives 50 ps earlier than the launch, while
  the stage had judged the swap with the scan controls free.
- Run 61 judges the swap in the mission mode: 6,647 tile cells and 20,326
  top cells moved, the ECO added 49 hold cells, and setup stood at +19.6 ps
  in both modes. The tile's clock latency in its views moved by 0.1 ps at
  most (161.16 ps at SS as before). The band report and the own checks on
  it are given below.

Run 61 in more detail
---------------------

The global route read +31.5 ps and +2.7 ps of hold with 15 tracks of
derated overflow, none against the full capacity. The band report at the
busiest cuts::

    band      cut x  M2        M4        M6
    north     234.6    77.6%     88.8%     87.4%
    south     164.4    68.5%     77.4%     86.0%
    over 90%: none
    Upright M7 wires across the array, over its 2436 free tracks (limit 90%)
    north_row    y   143.8     71 wires    2.9%
    row_channel  y   109.1    386 wires   15.8%
    south_row    y    74.4    885 wires   36.3%

Skew through the hierarchy fell to 38.4, 30.4 and 30.2 ps at SS, TT and FF
(run 50: 91.3, 74.4, 65.1), and flat timing read +29.7 ps of setup at SS
and +5.3 ps of hold at FF (at least +3.0). The top's own cells take 20.09
mW: registers 8.68, clock tree 4.23, repeaters 3.93 (10,133 cells), hold
buffers 0.22 (1,793) and other logic 3.00. By net class the feeder takes
6.79 mW, the transpose 2.02 and the outputs 2.99. The tile's own run takes
5.400 mW.

Runs 62 to 64: the committed flow, and the tile's new release
==============================================================

Run 62 built both levels with ``make all`` at 8 threads from commit
51773c2's flow in the working folder: the tile's netlist, DEF and GDS
(``7b49da94``, ``4cca3309``, ``976bf0b7``) and the top's (``cf83ab16``,
``317c370a``, ``f80525e2``) equal run 61's byte for byte.

The tile changed, so it is a new tile release. Run 63 ran every group of
the tile's sign-off but lock, macros, antenna, rebuilt, levels and faults
with ``--record`` (-j4, 07:00 to 07:23), which wrote the new figures into
``runs/signoff.csv``; run 64 then ran the tile's whole sign-off with the
release bars (-j6, 07:27 to 07:41). Excerpt of run 64::

    PASS  slack        30 of 30 items passed, 280 s
    PASS  clocks       10 of 10 items passed, 609 s
    PASS  power        3 of 3 items passed, 612 s
    PASS  ir           2 of 2 items passed, 688 s
    PASS  drc          3 of 3 items passed, 824 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS ffe_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

The tile now takes 5.383 mW on its workload (5.553 at release 1.1), with
setup +26.7 ps at SS (+40.8), hold +4.7 ps at FF (+4.9), clock latency
159.9 ps at SS (160.0), clock slew 21.1 ps and IR drop 0.109%. Counted as
sign-off counts it, eight tiles now take 1.36 mW less.

What limits the power now
-------------------------

Of run 61's 88.06 mW, 24.78 are the SRAMs' estimate and 43.20 the tiles,
whose adder tree and term select do the filter's work. The top's registers
(8.7 mW, of which the 1,152 output registers and the 1,344 feeder
registers take new data every cycle) and its clock tree (4.2 mW) are now most of the top's
own 20.1 mW; the repeaters left serve timing and slew on the feeder's
192-bit word to the south copy and the transpose.

Not checked in these runs
-------------------------

Sign-off ran on the tiles of runs 56 and 61 (runs 57, 63 and 64), and not
yet on any top of these runs: the top's record, its sign-off with the
release bars and release 1.2 are open. Runs 54 to 61 were not run through
DRC at the top, and power is the flow's report, which matched sign-off on
release 1.1 within 0.1%. Glitch power is left out, as in sign-off, and the
SRAMs count with the specification's estimate on both bases.
