.. ----------------------------------------------------------------------------
.. runs.rst  Table of the implementation runs
.. ----------------------------------------------------------------------------

===================
Implementation runs
===================

Each row is one run of the flow or of the bench that decided something. Times
are in ps; setup is at the slow corner (SS, 0.63 V, 100 C) with 5% derate and
30 ps uncertainty, hold is the worse of both corners with 8 ps, all against
the flow's own constraints. A dash means that the stage was not reached or the
figure does not apply. The records named in the last column give the tool's
lines, the diagnosis and the fix. The table is listed below.

====  ============  ============  ========  ==========  ========  ========  =====  ==========  ================
Run   Level         Stage         WNS       TNS         Hold WNS  Overflow  DRC    Area um2    Record
====  ============  ============  ========  ==========  ========  ========  =====  ==========  ================
T1    merge_tile    6 placement   +10.1     0           +4.0      --        --     6,969       tile_t2
T1    merge_tile    8 global rt   +8.8      0           +9.8      0         --     7,645       tile_t2
T1    merge_tile    9 detail rt   --        --          --        --        0      --          tile_t2
T2    merge_tile    6 placement   +10.3     0           +3.9      --        --     7,023       tile_t2
T2    merge_tile    8 global rt   +7.4      0           +10.0     0         --     7,675       tile_t2
T2    merge_tile    final         +21.9     0           +5.6      0         0      7,675       tile_t2
S1    merge_tile    sign-off      +17.8     0           +5.6      --        --     7,625       tile_t2
T3    merge_tile    8 global rt   +7.7      0           +15.0     0         --     7,887       tile_t3
T3    merge_tile    final         +19.4     0           +10.6     0         0      7,887       tile_t3
S2    merge_tile    sign-off      +15.5     0           +9.9      --        0      7,837       tile_t3
T4    merge_tile    8 global rt   +9.2      0           +15.0     0         --     7,876       tile_t3
T4    merge_tile    final         -2.1      -2.1        +5.9      0         0      7,876       tile_t3
S3    merge_tile    sign-off      -6.0      -8.7        +4.2      --        0      7,826       tile_t3
T4e   merge_tile    ECO, final    +27.3     0           +10.5     0         0      7,876       tile_t3
S4    merge_tile    sign-off      +27.3     0           +9.7      --        --     --          tile_t3
S6    merge_tile    sign-off      +27.3     0           +9.7      --        0      7,826       tile_t3
P1    spgemm_slice  4 placement   -287      -177,609    -94.4     --        --     --          top_p1
P1    spgemm_slice  4 global rt   -2,116    -3,390,244  -93.0     921       --     --          top_p1
P2    spgemm_slice  4 placement   -402      -154,333    -13.9     --        --     18,782      top_p2
P2    spgemm_slice  5 clock tree  -544      -284,422    -219.8    --        --     21,072      top_p2
P2    spgemm_slice  6 global rt   -1,560    -7,288,474  -277.1    0         --     21,072      top_p2
P3    spgemm_slice  4 placement   -356      -145,157    -14.0     --        --     18,778      top_p3
P3    spgemm_slice  5 clock tree  -394      -151,102    -174.0    --        --     20,375      top_p3
P3    spgemm_slice  6 global rt   -884      -516,242    -188.4    0         --     20,375      top_p3
P3    spgemm_slice  final         -874      -469,429    -172.4    --        18743  20,375      top_p3
T5    merge_tile    6 placement   +11.2     0           +3.9      --        --     7,058       tile_t5
T5    merge_tile    8 global rt   +8.1      0           +15.0     0         --     7,837       tile_t5
T5    merge_tile    final         +23.2     0           +11.3     0         0      7,837       tile_t5
S7    merge_tile    sign-off      +21.9     0           +9.5      --        0      7,788       tile_t5
P4    spgemm_slice  4 placement   -538      -68,511     -13.8     --        --     21,490      top_p4
P4    spgemm_slice  5 clock tree  -602      -87,963     -227.1    --        --     23,441      top_p4
P4    spgemm_slice  6 global rt   -804      -310,953    -289.8    0         --     23,441      top_p4
P4f   spgemm_slice  4 placement   -737      -287,124    -12.5     --        --     22,482      top_p4
P5    spgemm_slice  4 placement   -426      -15,092     -14.1     --        --     21,628      top_p5
P5    spgemm_slice  5 clock tree  -469      -41,510     -217.5    --        --     23,600      top_p5
P5    spgemm_slice  6 global rt   -438      -190,846    -240.8    0         --     23,600      top_p5
P5    spgemm_slice  final         -476      -189,836    -252.6    --        4369   23,600      top_p5
S8    spgemm_slice  sign-off      -476      -187,000    -252.6    --        --     23,600      top_p5
S9    merge_tile    sign-off      +21.9     0           +9.5      --        0      7,788       tile_t5
S10   merge_tile    sign-off      +21.9     0           +9.5      --        0      7,788       tile_t5
T6    merge_tile    8 global rt   +7.6      0           +15.0     0         --     7,862       tile_t5
T6    merge_tile    final         +30.7     0           +10.8     0         0      7,862       tile_t5
S11   merge_tile    sign-off      +30.6     0           +10.8     --        0      7,812       tile_t5
P6a   spgemm_slice  4 placement   -478      -118,767    -8.7      --        --     22,290      top_p6
P6b   spgemm_slice  4 placement   -1,070    -3,911      -13.6     --        --     19,899      top_p6
P6    spgemm_slice  4 placement   -228      -4,335      -13.1     --        --     21,093      top_p6
P6    spgemm_slice  5 clock tree  -240      -25,587     -252.9    --        --     23,098      top_p6
P7    spgemm_slice  5 clock tree  -262      -56,343     -162.8    --        --     23,401      top_p6
P7    spgemm_slice  6 global rt   -415      -225,263    -189.8    0         --     23,401      top_p6
P8    spgemm_slice  5 clock tree  -229      -35,357     -162.8    --        --     23,422      top_p6
P8    spgemm_slice  6 global rt   -352      -166,900    -190.7    0         --     23,422      top_p6
P9a   spgemm_slice  4 placement   -187      -27,803     --        --        --     21,346      top_p9
P9a   spgemm_slice  5 clock tree  -221      -60,388     -160.1    --        --     --          top_p9
P9a   spgemm_slice  6 global rt   -521      -198,738    -188.1    0         --     --          top_p9
P9b   spgemm_slice  6 global rt   -516      -212,438    -169.9    0         --     --          top_p9
P9c   spgemm_slice  6 global rt   -434      -210,782    -182.9    0         --     --          top_p9
P10   spgemm_slice  4 placement   -155      -15,968     --        --        --     21,206      top_p10
P10   spgemm_slice  5 clock tree  -233      -68,995     -161.3    --        --     23,592      top_p10
P11   spgemm_slice  4 placement   -139      -8,544      --        --        --     21,026      top_p10
P11   spgemm_slice  5 clock tree  -162      -39,626     -186.6    --        --     23,400      top_p10
P12   spgemm_slice  4 placement   -55.5     -209        --        --        --     21,224      top_p10
P11   spgemm_slice  6 global rt   -1,047    -217,510    -213.3    0         --     23,400      top_p10
P11n  spgemm_slice  6 global rt   -363      -203,585    -194.5    0         --     23,400      top_p10
P12   spgemm_slice  5 clock tree  -173      -63,874     -187.3    --        --     23,702      top_p10
P12n  spgemm_slice  6 global rt   -506      -185,540    -241.5    0         --     23,702      top_p10
P12r  spgemm_slice  6 design rep  -291      -143,355    --        --        --     --          top_p10
P12a  spgemm_slice  6 global rt   -150      -21,476     -138.2    0         --     23,702      top_p13
P13   spgemm_slice  5 clock tree  -173      -67,132     +8.3      --        --     22,891      top_p13
P13   spgemm_slice  6 global rt   -118.5    -22,160     +5.8      0         --     23,177      top_p13
P13   spgemm_slice  final         -214.0    -53,004     -22.1     --        2,321  --          top_p13
S12   spgemm_slice  timing only   -214.0    -55,210     -22.1     --        --     --          top_p13
P14   spgemm_slice  4 placement   -55.5     -208        --        --        --     21,231      top_p14
P14   spgemm_slice  5 clock tree  -188.6    -56,308     +8.8      --        --     22,842      top_p14
P14   spgemm_slice  6 global rt   -95.7     -17,958     +0.2      0         --     23,077      top_p14
P14   spgemm_slice  final         -195.2    -36,132     -9.6      --        0      --          top_p14
S17   spgemm_slice  timing only   -195.2    --          -17.5     --        --     --          top_p14
E1    spgemm_slice  ECO on P13    -127.1    -20,968     -10.4     --        3,196  23,336      top_p14
E2    spgemm_slice  ECO on P14    -91.2     -11,733     -19.6     --        0      23,334      top_p15
S20   spgemm_slice  rtl only      --        --          --        --        --     --          top_p15
S21   spgemm_slice  timing only   -91.2     -11,720     -9.9      --        --     --          top_p15
S22   spgemm_slice  lvs only      --        --          --        --        --     --          top_p15
P15   spgemm_slice  4 placement   -56.8     -191        --        --        --     21,219      top_p15
P15   spgemm_slice  5 clock tree  -219.4    -77,089     -5.2      --        --     22,894      top_p15
P15   spgemm_slice  6 global rt   -157.6    -23,657     -2.4      0         --     23,117      top_p15
P15   spgemm_slice  ECO, final    -145.0    -16,503     -8.4      0         0      23,404      top_p15
S23   spgemm_slice  lvs only      --        --          --        --        --     --          top_p15
S24   spgemm_slice  timing only   -145.0    -15,530     -9.6      --        --     --          top_p15
F1    spgemm_slice  fix on P15    -145.0    -16,720     +3.2      --        0      23,429      top_p16
S25   spgemm_slice  timing only   -145.0    --          -0.8      --        --     --          top_p16
P16   spgemm_slice  4 placement   -134.3    -852        --        --        --     21,105      top_p16
P16   spgemm_slice  5 clock tree  -302.3    -50,061     -4.1      --        --     22,736      top_p16
P16   spgemm_slice  6 global rt   -99.1     -12,682     +6.7      0         --     22,949      top_p16
P16   spgemm_slice  ECO, route    -99.4     -10,537     -14.6     --        0      23,232      top_p16
P16   spgemm_slice  fix, final    -98.9     -10,942     +2.7      --        1,540  23,279      top_p16
S26   spgemm_slice  rtl only      --        --          --        --        --     --          top_p16
S14   merge_tile    sign-off      +30.6     0           +10.8     --        0      7,812       tile_t5
S15   merge_tile    sign-off      +30.6     0           +10.8     --        0      7,812       tile_t5
S27   merge_tile    sign-off      +30.6     0           +10.8     --        0      7,812       tile_t5
P16r  spgemm_slice  fix, final    -103.2    -11,711     -11.3     --        0      23,279      top_p16r
S28   spgemm_slice  sign-off      -103.2    -12,280     -2.9      --        0      23,279      top_p16r
F3    spgemm_slice  fix 2, final  -103.3    -11,740     +5.8      --        0      23,289      top_p16r
F4    spgemm_slice  fix 2, final  -103.3    -11,695     -8.8      --        0      23,293      top_p17
P17   spgemm_slice  fix, route    -159.2    -10,916     -57.6     --        0      23,291      top_p17
P17   spgemm_slice  fix 2, route  --        --          --        --        2,313  23,337      top_p17
S29   spgemm_slice  sign-off      -116.4    -12,340     -8.8      --        --     23,293      top_p17
T6r   merge_tile    8 global rt   +7.6      0           +15.0     0         --     7,862       tile_t5
T6r   merge_tile    final         +30.6     0           +10.8     0         0      7,862       tile_t5
S30   merge_tile    sign-off      +30.6     0           +10.8     --        0      7,812       tile_t5
S31   spgemm_slice  functions     --        --          --        --        --     --          top_p18
P18   spgemm_slice  4 placement   -89.3     -374        --        --        --     21,155      top_p18
P18   spgemm_slice  5 clock tree  -240.0    -46,593     -13.2     --        --     22,867      top_p18
P18   spgemm_slice  6 grt before  -170.8    -15,995     -33.4     0         --     22,867      top_p18
P18   spgemm_slice  6 grt after   -170.5    -25,235     +5.4      0         --     23,093      top_p18
P18   spgemm_slice  6 detail rt   --        --          --        --        0      23,093      top_p18
P18   spgemm_slice  ECO, repair   -83.3     -3,775      +15.0     --        --     23,371      top_p18
P18   spgemm_slice  ECO, grt      -92.2     -8,911      -6.8      --        --     23,371      top_p18
P18   spgemm_slice  ECO, route    -142.2    -10,230     -16.6     --        0      23,371      top_p18
P18   spgemm_slice  fix, repair   -142.2    -9,128      +10.0     --        --     23,420      top_p18
P18   spgemm_slice  fix, route    -144.3    -8,513      -1.7      --        0      23,420      top_p18
P18   spgemm_slice  fix 2, final  -144.2    -8,503      +10.0     --        0      23,426      top_p18
S32   spgemm_slice  sign-off      -144.2    --          +10.0     --        --     --          top_p18
====  ============  ============  ========  ==========  ========  ========  =====  ==========  ================

The bench runs that decided the throughput work are listed in the following
table. The figure is B elements merged per cycle on the warm workload run.

====  ===================================================  ======  ================
Run   Change                                               Figure  Record
====  ===================================================  ======  ================
B1    first complete RTL, 256-entry regions                1.489   throughput_b
B2    region-aware dispatch                                1.877   throughput_b
B3    fetch serves the emptiest way first                  1.967   throughput_b
B4    next pass launched before the running one ends       2.014   throughput_b
B5    workload at 128-entry regions                        2.212   throughput_b
B6    line hash that spreads long rows over the sets       2.912   throughput_b
====  ===================================================  ======  ================
