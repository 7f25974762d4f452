.. ---------------------------------------------------------------------------
.. runs.rst    Table of layout and sign-off runs
.. ---------------------------------------------------------------------------

====
Runs
====

Each row is one run that decided something. Slacks are at SS for setup and
the worst corner for hold, in ps, from the flow's own reports unless the
stage is a sign-off run. Overflow is global-route overflow; DRC is the
router's violation count. The record named in the last column gives the
paths, the diagnosis and the fix.

.. table:: Runs

   ====  ==========  ==============  ==========  =====  =====  ======  ========  ====  ==========  ===========================
   Run   Level       Stage reached   Commit      WNS    TNS    Hold    Overflow  DRC   Area (um2)  Record
   ====  ==========  ==============  ==========  =====  =====  ======  ========  ====  ==========  ===========================
   1     ffe_tile    placement       a5c7a07     +56    0      .       .         .     1,211 syn   r01_tile_taps.rst (TAPS 12)
   2     ffe_tile    placement       e295c19     +9     0      .       .         .     1,533 syn   r01_tile_taps.rst (TAPS 16)
   3     ffe_tile    detailed route  44ab49c     +32    0      +3.6    0         0     1,883       r02_tile_route.rst
   4     ffe_tile    sign-off        3350876     +41    0      +4.9    0         0     1,865       r03_tile_signoff.rst
   5     ffe_top     trial route     ce21879     +72    0      .       10,236    .     .           r04_top_trial_route.rst
   6     ffe_tile    sign-off PASS   5371578     +41    0      +4.9    0         0     1,865       r05_tile_signoff_pass.rst
   7     ffe_top     detailed route  09134f8     +37    0      +3.0    0         .     42,284      r06_top_route.rst
   8     ffe_top     sign-off        09134f8     +43    0      -0.45   0         .     42,284      r07_top_signoff.rst (flat hold)
   9     ffe_tile    sign-off PASS   13d08ea     +41    0      +4.9    0         0     1,865       r08_tile_gds.rst
   10    ffe_top     hold ECO        896a9ba*    +6     0      +8.1    0         0     .           r09_top_scan.rst
   11    ffe_top     hold ECO, GDS   eae4ef8     +45    0      +8.2    0         0     42,469      r09_top_scan.rst
   12    ffe_top     sign-off PASS   eae4ef8     +48    0      +6.1    0         0     42,469      r10_top_signoff_pass.rst
   13    both        function        c88f5b3     .      .      .       .         .     .           r10_top_signoff_pass.rst
   14    both        CI passed       df33977     .      .      .       .         .     .           r11_rebuild.rst
   15    both        GDS, rebuilt    29dabad     +45    0      +8.2    0         0     42,469      r11_rebuild.rst (top)
   16    ffe_tile    sign-off PASS   29dabad     +41    0      +4.9    0         0     1,865       r11_rebuild.rst
   17    ffe_top     sign-off PASS   29dabad     +48    0      +6.1    0         0     42,469      r11_rebuild.rst
   18    ffe_tile    function        f31018d     .      .      .       .         .     .           r12_release_bars.rst
   19    ffe_top     function        61ba08d     .      .      .       .         .     .           r12_release_bars.rst
   20    ffe_top     timing, GDS     38a02fd     +48    0      +6.1    0         .     42,469      r12_release_bars.rst
   21    ffe_top     equivalence     bf936e4     .      .      .       .         .     .           r12_release_bars.rst
   22    both        GDS, rebuilt    1fe1e41     +45    0      +8.2    0         0     42,469      r12_release_bars.rst
   23    ffe_tile    release bars    1fe1e41+    +41    0      +4.9    0         0     1,865       r12_release_bars.rst (record)
   24    both        record          38a02fd+    +41    0      +4.9    0         0     1,865       r12_release_bars.rst
   25    ffe_tile    release PASS    87db60f     +41    0      +4.9    0         0     1,865       r13_release.rst
   25    ffe_top     release PASS    87db60f     +48    0      +6.1    0         0     42,469      r13_release.rst
   26    both        CI passed       87db60f     .      .      .       .         .     .           r13_release.rst
   27    ffe_top     record (power)  87db60f     .      .      .       .         .     .           r13_release.rst
   28    ffe_top     global route    71792f8†    +28    0      .       25,146    .     .           r14_floorplan_study.rst (86,669 die)
   29    ffe_top     global route    71792f8†    -34    -549   .       26,083    .     .           r14_floorplan_study.rst (86,669 die)
   30    ffe_top     global route    71792f8†    +8     0      .       299       .     .           r14_floorplan_study.rst (109,091 die)
   31    ffe_top     global route    71792f8†    -1.5   -1.5   .       13,758    .     .           r14_floorplan_study.rst (86,669 die)
   32    ffe_top     global route    96ebe16†    -17    -17    .       736       .     .           r14_floorplan_study.rst (96,132 die)
   33    ffe_top     global route    96ebe16†    +14    0      .       5,925     .     .           r14_floorplan_study.rst (91,686 die)
   34    ffe_top     global route    96ebe16†    -17    -59    .       8,331     .     .           r14_floorplan_study.rst (97,082 die)
   35    ffe_top     global route    96ebe16†    -61    -515   .       3,115     .     .           r14_floorplan_study.rst (97,082 die)
   36    ffe_top     hold ECO, GDS   747a3bb     +14    0      +9.1    736       0     45,217      r14_floorplan_study.rst
   37    ffe_top     sign-off FAIL   747a3bb     +22    0      +9.0    .         0     45,217      r15_release_1_1.rst (groups)
   38    ffe_tile    release PASS    747a3bb     +41    0      +4.9    0         0     1,865       r15_release_1_1.rst
   38    ffe_top     release FAIL    747a3bb     +22    0      +9.0    .         0     45,217      r15_release_1_1.rst
   39    both        CI passed       747a3bb     .      .      .       .         .     .           r15_release_1_1.rst
   40    ffe_top     DRC, seed 1     747a3bb     .      .      .       .         0     .           r15_release_1_1.rst
   41    ffe_top     DRC, seed 2     747a3bb     .      .      .       .         0     .           r15_release_1_1.rst
   42    ffe_top     global route    aba7ae3‡    -130   -944   +3.3    16,695    .     .           r16_clock_leaves.rst (held tree)
   43    ffe_top     global route    aba7ae3‡    -5.2   -5.2   +1.4    1,948     .     .           r16_clock_leaves.rst
   44    ffe_top     hold ECO, GDS   1959176     +25    0      +9.1    736       0     45,219      r16_clock_leaves.rst
   45    ffe_top     sign-off FAIL   1959176     +30    0      +9.0    .         0     45,219      r16_clock_leaves.rst (groups)
   46    ffe_tile    release PASS    0e69226     +41    0      +4.9    0         0     1,865       r16_clock_leaves.rst
   46    ffe_top     release FAIL    0e69226     +30    0      +9.0    .         0     45,219      r16_clock_leaves.rst (goal)
   47    both        CI passed       0e69226     .      .      .       .         .     .           r16_clock_leaves.rst
   48    ffe_top     DRC, seed 1     0e69226     .      .      .       .         0     .           r16_clock_leaves.rst
   49    ffe_top     DRC, seed 2     0e69226     .      .      .       .         0     .           r16_clock_leaves.rst
   50    ffe_tile    release PASS    a43fded     +41    0      +4.9    0         0     1,865       r17_release_1_1_signed.rst
   50    ffe_top     release PASS    a43fded     +30    0      +9.0    .         0     45,219      r17_release_1_1_signed.rst
   51    both        CI passed       a43fded     .      .      .       .         .     .           r17_release_1_1_signed.rst
   52    both        power, 2 bases  51773c2     .      .      .       .         .     .           r18_power.rst (96.19 mW)
   53    ffe_top     global route    30eabff§    -344   .      .       .         .     .           r18_power.rst (repair variants)
   54    ffe_top     hold ECO, GDS   30eabff§    +21    0      +12.0   37        0     42,390      r18_power.rst (90.64 mW)
   55    ffe_top     hold ECO, GDS   30eabff§    +44    0      +10.3   51        0     42,356      r18_power.rst (90.64 mW)
   56    both        hold ECO, GDS   3d7263c§    +1.6   0      +9.7    6         0     42,354      r18_power.rst (89.18 mW)
   57    ffe_tile    part sign-off   3d7263c§    +27    0      +4.9    .         0     1,865       r18_power.rst (5.424 mW)
   58    ffe_top     hold ECO, GDS   3d7263c§    +8.3   0      +11.7   8         0     42,113      r18_power.rst (88.17 mW)
   59    ffe_top     hold ECO, GDS   3d7263c§    +2.7   0      +8.1    14        0     41,957      r18_power.rst (87.83 mW)
   60    both        hold ECO, GDS   3d7263c§    +1.1   0      +12.0   10        0     42,042      r18_power.rst (not kept)
   61    both        hold ECO, GDS   3d7263c§    +20    0      +8.1    15        0     41,990      r18_power.rst (88.06 mW)
   62    both        GDS, rebuilt    51773c2     +20    0      +8.1    15        0     41,990      r18_power.rst (equal to 61)
   63    ffe_tile    record          51773c2     +27    0      +4.7    0         0     1,865       r18_power.rst (5.383 mW)
   64    ffe_tile    release PASS    51773c2     +27    0      +4.7    0         0     1,865       r18_power.rst
   65    both        GDS, rebuilt    ec367d2     +20    0      +8.1    15        0     41,990      r19_release_1_2.rst (new machine)
   66    ffe_top     record          ec367d2     +24    0      +5.9    0         0     41,990      r19_release_1_2.rst (partial; hold short)
   67    ffe_top     DRC, seed 1     ec367d2     .      .      .       .         0     .           r19_release_1_2.rst (run 65's GDS)
   68    ffe_top     hold ECO, GDS   8ba5e31     +20    0      +11.1   15        0     41,998      r19_release_1_2.rst (ECO at 11 ps)
   69    ffe_tile    release PASS    8ba5e31     +27    0      +4.7    0         0     1,865       r19_release_1_2.rst
   70    ffe_top     record          8ba5e31     +14    0      +9.3    0         0     41,998      r19_release_1_2.rst (partial; 87.98 mW)
   71    both        own checks      8ba5e31     +14    0      +5.3    .         .     .           r19_release_1_2.rst (flat timing)
   72    ffe_top     DRC, seed 1     8ba5e31     .      .      .       .         0     .           r19_release_1_2.rst
   73    ffe_top     DRC, seed 2     8ba5e31     .      .      .       .         0     .           r19_release_1_2.rst
   74    both        release PASS    57ef754     +14    0      +9.3    0         0     41,998      r19_release_1_2.rst (release 1.2)
   75    both        CI              57ef754     .      .      .       .         .     .           r19_release_1_2.rst
   76    both        power           8ba5e31     .      .      .       .         .     .           r19_release_1_2.rst (88.07 mW)
   77    ffe_top     DRC, seed 3     8ba5e31     .      .      .       .         0     .           r19_release_1_2.rst
   78    ffe_top     DRC, seed 4     8ba5e31     .      .      .       .         0     .           r19_release_1_2.rst
   79    ffe_top     DRC, seed 5     8ba5e31     .      .      .       .         0     .           r19_release_1_2.rst
   81    both        GDS, rebuilt    eceee40¶    +18    0      +11.1   .         0     .           r20_repair.rst (new machine)
   82    ffe_top     bench           2d2836f     .      .      .       .         .     .           r20_repair.rst (4 runs fail)
   83    ffe_top     bench           64935bd     .      .      .       .         .     .           r20_repair.rst (15 of 15)
   84    ffe_top     bench, mutants  64935bd     .      .      .       .         .     .           r20_repair.rst (29 of 30)
   85    ffe_top     stage checks    8108892     .      .      .       .         .     .           r20_repair.rst (bad inputs)
   86    ffe_top     views           0e88b8a     .      .      .       .         .     .           r20_repair.rst (M7 columns)
   87    ffe_top     hold ECO, GDS   64935bd     +18    0      +11.1   .         0     .           r20_repair.rst (new top)
   88    ffe_tile    release PASS    64935bd     +27    0      +4.7    0         0     1,865       r20_repair.rst
   89    ffe_top     record          64935bd     .      .      .       .         0     .           r20_repair.rst (port buffer)
   90    ffe_top     gatesim         64935bd     .      .      .       .         .     .           r20_repair.rst
   91    ffe_top     DRC, seed 1     64935bd     .      .      .       .         0     .           r20_repair.rst (run 87's GDS)
   92    both        GDS, rebuilt    0e88b8a     +18    0      +11.1   .         0     .           r20_repair.rst (= run 87)
   93    ffe_top     port buffer     d675317     +18    0      +11.1   .         0     .           r20_repair.rst (ECO)
   94    ffe_top     record          d675317     +3     0      +4.3    0         0     .           r20_repair.rst (partial; 87.27 mW)
   95    both        release PASS    0b274de     +3     0      +4.3    0         0     .           r20_repair.rst (release 1.3)
   96    both        own checks      d675317     +12    0      +2.8    .         .     .           r20_repair.rst (flat timing)
   97    both        CI              0b274de     .      .      .       .         .     .           r20_repair.rst
   98    ffe_top     sign-off goal   04138be     +3     0      +4.3    .         .     .           r21_hold_readings.rst (fails)
   99    both        flat timing     04138be     +12    0      +2.8    .         .     .           r21_hold_readings.rst (fails)
   100   ffe_top     readings        04138be     .      .      +4.3    .         .     .           r21_hold_readings.rst (probes)
   101   ffe_top     hold ECO        593de4a     +18    0      +11.3   .         0     .           r21_hold_readings.rst (2nd round)
   102   ffe_top     record          593de4a     +3     0      +10.8   0         0     .           r21_hold_readings.rst (partial)
   103   both        own checks      dcc2c15     +12    0      +5.7    .         .     .           r21_hold_readings.rst (flat timing)
   104   ffe_top     fault runs      593de4a     .      .      .       .         .     .           r21_hold_readings.rst
   105   both        release PASS    a02cb13     +3     0      +10.8   0         0     .           r21_hold_readings.rst (release 1.4)
   106   both        CI              a02cb13     .      .      .       .         .     .           r21_hold_readings.rst
   ====  ==========  ==============  ==========  =====  =====  ======  ========  ====  ==========  ===========================

\* Run 10 ran on the RTL of commit 896a9ba with the flow of commit eae4ef8
less its last setup repair on global routes and the rename of the tiles'
scan output nets, both of which run 10 called for.

\+ Runs 23 and 24 ran with the hand-off configuration of commit 2d92f62
(its ``[[rebuilt]]`` entries and views) already in the working tree.

† Runs 28 to 35 ran on the working tree that became the commits named,
with the floorplan variants that their record gives (bands, SRAM
arrangement, transpose share); their slack and overflow are on the
repaired global routes, with the overflow against M2 to M6 derated by a
quarter, and the last column gives each die area in um2.

§ Runs 53 to 61 ran in study folders on the working tree that became the
commits named, each with the changes that its record gives; their slack is
the flow's reading in the mission mode on extracted wires, their overflow
the repaired global route's against the derated capacity, and the power in
the last column the flow's report on the workload basis (run 53 is the
global route's repair alone, on run 44's tree).

‡ Runs 42 and 43 ran on commit aba7ae3's flow (which gives run 38's
layout) with the changes that their record gives (the clock tree held in
place; the clock-leaf move before the last full global route); both
stopped at the global-route stage on overflow against the full capacity
(50 and 5 tracks).

¶ Run 81 began at commit eceee40 while the RTL repair of commit 64935bd was
being written; its top synthesis read the repaired RTL, and its top layout
equals run 87's byte for byte. Runs 87, 89, 90 and 91 ran in a clean clone
of commit 64935bd; run 93 and the own checks of run 96 ran in a clone of
commit d675317 on run 87's databases, with only the stages whose scripts
changed run again.
