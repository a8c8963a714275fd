.. ===========================================================================
.. README.rst    Table of implementation runs
.. ===========================================================================

====
Runs
====

Each run that decided something has a short record in this folder. The
table below gives the stage that each reached and its main figures. Slack
is at the slow corner with 5% derates, in ps, and hold at the fast corner.
A dash marks a figure that the stage does not give.

===== ============================= ============ ======== ======= ======= =========== ===== ============
Run   Subject                       Stage        WNS      TNS     Hold    Overflow    DRC   Area (um2)
===== ============================= ============ ======== ======= ======= =========== ===== ============
001   top floorplan, fabric clock   placement    -436.2   -101172 --      0.095       --    6,448
002   top power grid                floorplan    --       --      --      --          --    --
003   tile synthesis, 32 evaluators synthesis    +5 [1]_  0       --      --          --    5,201
004   tile, free placement          placement    +38.6    0       -0.3    0.100       --    6,291
004   tile, evaluator region        placement    +27.1    0       -0.4    0.098       --    6,289
004   tile, four chains, LVT flops  placement    +23.2    0       -0.4    0.097       --    6,280
004   tile, eight chains            placement    +24.2    0       -0.3    0.097       --    6,280
005   tile CI flow and checks       global place --       --      --      0.097       --    --
006   flat timing, placed levels    placement    -435.9   -101544 -4.6    --          --    --
007   tile outline, LVT gates       placement    +28.5    0       -0.4    0.097       --    6,291
008   tile tree and hold repair     clock tree   +13.6    0       +9.7    --          --    6,929
008   tile global routing           global route +11.8    0       +9.1    65 [2]_     --    7,052
008   tile routed, hold ECO         final        +29.8    0       +8.2    --          0     7,095
008   tile sign-off, func mode      final        +41.1    0       +7.2    --          0     7,051
009   top, new outline and RTL cuts placement    +62.3    0       --      --          --    6,302 [3]_
009   top, first route              global route --       --      --      48,262 [4]_ --    --
009   top tree                      clock tree   +19.1    0       +10.0   --          --    6,644 [3]_
009   top global routing            global route +4.0     0       +9.8    726 [4]_    --    8,238 [3]_
009   top routed, hold repair       final        +23.4    0       +11.1   --          0     8,303 [3]_
010   tile sign-off run 3, PASS     final        +41.1    0       +7.2    --          0     7,051
010   top sign-off run 1            final        -47.4    --      --      --          --    --
010   top sign-off run 3, PASS      final        +6.8     0       +11.1   --          0     8,203
011   flat timing, routed levels    final        +6.8     0       +7.2    --          --    --
012   mutant survivors, edge ties   bench        --       --      --      --          --    --
013   top synthesis by unit         synthesis    -40 [1]_ --      --      --          --    4,580 [5]_
014   tile power by unit, workloads final        --       --      --      --          --    7,051
015   AXI drain rate, raw rows      bench        --       --      --      --          --    --
016   top mutant invariants         bench        --       --      --      --          --    --
017   clock entry, repair limits    final        +41.5    0       +12.0   --          --    8,141
018   tile sign-off, clean, PASS    final        +41.1    0       +11.4   --          0     7,109
018   top sign-off, clean, PASS     final        +41.5    0       +12.0   --          0     8,141
019   release 1.0 sign-off, PASS    final        +41.5    0       +12.0   --          0     8,141
020   top, row-end straps           final        +49.8    0       +9.6    --          --    --
020   clean trial, spares           final        +9.0     0       +6.9    --          0     8,211
020   top, repair margins 30/40     final        +28.3    0       +10.6   --          --    --
021   tile sign-off, 1.1, PASS      final        +24.4    0       +11.4   --          0     7,039
021   top sign-off, 1.1, PASS       final        +28.3    0       +10.6   --          0     8,629
021   top, release commit, PASS     final        +28.3    0       +10.6   --          0     8,629
022   top ECO, first layout         final        +11.0    0       +10.6   --          --    8,629
022   top ECO, terms at registers   final        +28.3    0       +10.6   --          --    8,629
023   tile, 1.2, PASS               final        +24.4    0       +11.4   --          0     7,039
023   top ECO sign-off, 1.2, PASS   final        +28.3    0       +10.6   --          0     8,629
024   power baseline, 1.2           final        --       --      --      --          --    7,039
025   tile, 1.3 gated RTL, PASS     final        +34.2    0       +11.1   --          0     6,884
025   top, 1.3 gated RTL, PASS      final        +26.6    0       +16.1   --          0     8,595
025   tile, Vt recovery on 1.2      final        +24.6    0       +11.8   --          0     --
026   tile, 1.3 sign-off, PASS      final        +25.0    0       +11.1   --          0     6,884
026   top, 1.3 sign-off, PASS       final        +24.9    0       +17.2   --          0     8,696
027   tile, 1.3 sign-off, PASS      final        +25.0    0       +11.1   --          0     6,884
027   top, 1.3 sign-off, PASS       final        +24.9    0       +17.2   --          0     8,696
027   flat timing, routed, 1.3      final        +25.1    0       +11.1   --          --    --
028   1.3 tile at 833.3 ps          final        -85.1    --      +11.1   --          --    --
028   1.3 top at 833.3 ps           final        -85.1    --      +17.2   --          --    --
028   tile trial at 833.3 ps        global route -35.1    -1150.5 +8.9    --          --    7,062
028   tile trial at 833.3 ps        final        +6.0     0       +11.3   --          --    --
029   tile, reset repairs, PASS     final        +25.0    0       +11.1   --          0     6,884
029   top, reset repairs, PASS      final        +25.1    0       +16.9   --          0     8,955
029   flat timing, routed           final        +25.0    0       +11.1   --          --    --
030   tile trial at 833.3 ps        final        +25.0    --      +11.7   --          --    --
030   top trial, hold margin 13     route        +35.9    --      +9.3    --          --    --
===== ============================= ============ ======== ======= ======= =========== ===== ============

.. [1] The synthesis estimate of the layout, not a timing report.
.. [2] Gcell edges one track into the routing reserve, none short of tracks.
.. [3] The top's own cells: the flow's design area less the 89,512 um2 of
   the tiles and SRAMs.
.. [4] Tracks over the routing reserve after the global router's last
   iteration (22 edges short of tracks in the last row).
.. [5] The top's own cells at synthesis, without the tiles and SRAMs.

Run 001 gives the fabric clock, the worse of the two, and the core clock
meets setup there. Area is the cell area that placement reports. Hold
before the clock tree is shown for completeness and is repaired after it.
