====
Runs
====

1 Run Table
===========

Each run that decided something is listed below with the stage it reached.
Setup (WNS, TNS) is at SS and hold at FF where both corners were read,
otherwise at SS. Area is standard-cell area without taps and fillers.
Cells are standard cells of the level's own netlist. The record named in
the last column gives the report lines, the diagnosis and the fix.

=====================  ==========  ===========  ==========  ===========  ===========  =====  ==========  =======  ======================
Run                    Level       Stage        WNS (ps)    TNS (ps)     Hold (ps)    Ovfl.  Area (um2)  Cells    Record
=====================  ==========  ===========  ==========  ===========  ===========  =====  ==========  =======  ======================
Depth 2 to 6           mbm_port    Synthesis    -150.7 (2)  not read     not read     --     1,520 (2)   9,624    mbm_port_sizing
                                                -135.0 (6)                                   2,374 (6)   15,791
Place A, depth 4       mbm_port    Placed       -5.7        -5.7         +16.0        0.10   2,335       14,404   mbm_port_place
Place B, depth 4       mbm_port    Placed       -10.4       -10.4        +15.0        0.10   2,348       14,630   mbm_port_place
Place C, depth 4       mbm_port    Placed       -19.5       -19.5        +16.1        0.10   2,345       14,564   mbm_port_place
Place, depth 6         mbm_port    Placed       +23.6       0.0          +16.9        --     2,874       18,143   mbm_port_route
Route A                mbm_port    Global       not read    not read     not read     106    --          --       mbm_port_route
Route B                mbm_port    Routed       +16.4       0.0          +9.2         4      --          --       mbm_port_route
Route C                mbm_port    Routed       +19.0       0.0          +8.0         0      3,516       23,025   mbm_port_route
Route D                mbm_port    Routed       +18.9       0.0          +15.6        0      3,556       23,943   mbm_port_route
Sign-off, route D      mbm_port    Signed off   +31.4       0.0          +14.7        0      3,556       23,947   mbm_port_signoff
Top 1, budget views    mbm_top     Placed       -300.5      -286,900     +42.5        --     --          --       mbm_top_place
Top 4, 35 um spine     mbm_top     Placed       -76.5       -820         +19.5        64897  --          39,278   mbm_top_place
Top 8, 70 um spine     mbm_top     Placed       0.0         0.0          +19.7        58     --          35,029   mbm_top_place
Top tree 6             mbm_top     Tree         -28.4       -122         +10.0        --     --          --       mbm_top_cts
Top route 5            mbm_top     Routed       +5.5        0.0          +11.1        524    5,218       38,979   mbm_top_route
Mutant baseline        mbm_top     RTL          --          --           --           --     --          --       mbm_top_mutants
Top sign-off 1         mbm_top     Sign-off     +18.4       0.0          +9.7         524    5,218       38,979   mbm_top_signoff
Flat, sign-off 1       whole       Sign-off     -85.4       -318.2       -10.6        --     --          230,555  hierarchy_checks
Top sign-off 2         mbm_top     Signed off   +55.5       0.0          +1.1         1349   5,099       37,735   mbm_top_signoff
Flat, sign-off 2       whole       Sign-off     +46.9       0.0          +0.7         --     --          229,311  hierarchy_checks
Rev B port ECO         mbm_port    Signed off   +31.4       0.0          +14.7        0      3,556       23,947   mbm_port_revb
Rev B top 1, packed    mbm_top     Sign-off     not read    not read     not read     --     5,193       38,383   mbm_top_revb
Rev B top 2, spread    mbm_top     Signed off   +55.2       0.0          +1.7         --     5,194       38,383   mbm_top_revb
Flat, rev B top 2      whole       Sign-off     -23.3       -98.2        +1.7         --     --          229,959  hierarchy_checks
Rev B top 3, sized     mbm_top     Signed off   +55.2       0.0          +1.7         --     5,212       38,383   mbm_top_revb
Flat, rev B top 3      whole       Sign-off     +4.2        0.0          +1.6         --     --          229,959  hierarchy_checks
Release 1.0, port      mbm_port    Signed off   +31.4       0.0          +14.7        0      3,556       23,947   release_1_0
Release 1.0, top       mbm_top     Signed off   +55.5       0.0          +1.1         --     5,099       37,735   release_1_0
Release 1.0, flat A    whole       Sign-off     +46.9       0.0          +0.7         --     --          229,311  release_1_0
Release 1.0, B port    mbm_port    Signed off   +31.4       0.0          +14.7        0      3,556       23,947   release_1_0
Release 1.0, B top     mbm_top     Signed off   +55.2       0.0          +1.7         --     5,212       38,383   release_1_0
Release 1.0, flat B    whole       Sign-off     +4.2        0.0          +1.6         --     --          229,959  release_1_0
Gate, 70.2 um, 1.1     mbm_top     Tree         +0.0        --           +10.0        1349   --          --       mbm_top_area
Gate, 46.17 um         mbm_top     Tree         -7.6        --           +10.0        23     --          --       mbm_top_area
Gate, 43.47 um         mbm_top     Tree         0.0         --           +10.0        68     --          --       mbm_top_area
Gate, 40.77 um         mbm_top     Tree         0.0         --           +10.0        1169   --          --       mbm_top_area
Area 1, first grid     mbm_top     Sign-off     +10.6       0.0          +8.7         23     --          38,514   mbm_top_area
Area 2, wide M3        mbm_top     Routed       not read    not read     not read     44     --          --       mbm_top_area
Area 5, M8 every 1.35  mbm_top     Routed       0.0         0.0          +11.1        103    --          --       mbm_top_area
Area 10, clock lead    mbm_top     Sign-off     +25.6       0.0          +11.9        2      --          --       mbm_top_area
Release 1.1, port      mbm_port    Signed off   +31.4       0.0          +14.7        0      3,556       23,947   release_1_1
Release 1.1, top       mbm_top     Signed off   +53.4       0.0          +10.0        2      5,037       37,165   release_1_1
Release 1.1, flat A    whole       Sign-off     +60.8       0.0          +9.9         --     --          228,741  release_1_1
Release 1.1, B port    mbm_port    Signed off   +31.4       0.0          +14.7        0      3,556       23,947   release_1_1
Release 1.1, B top     mbm_top     Signed off   +18.7       0.0          +9.9         --     5,115       37,619   release_1_1
Release 1.1, flat B    whole       Sign-off     +43.2       0.0          +9.9         --     --          229,195  release_1_1
Spares, no recovery    mbm_port    Routed       +17.0       0.0          +16.3        0      3,629       24,563   spares_1_2
Spares, recovery       mbm_port    Routed       +5.4        0.0          +16.3        0      3,547       24,586   spares_1_2
Top, 40 clusters       mbm_top     Routed       0.0         0.0          +10.4        290    --          --       spares_1_2
Top, no spares         mbm_top     Routed       0.0         0.0          not read     121    --          --       spares_1_2
Release 1.2, port      mbm_port    Signed off   +12.7       0.0          +16.4        0      3,548       24,614   release_1_2
Release 1.2, top       mbm_top     Signed off   +38.9       0.0          +10.8        29     5,195       38,455   release_1_2
Release 1.2, flat A    whole       Sign-off     +38.9       0.0          +10.8        --     --          235,367  release_1_2
Release 1.2, B port    mbm_port    Signed off   +12.7       0.0          +16.4        0      3,548       24,614   release_1_2
Release 1.2, B top     mbm_top     Signed off   +45.2       0.0          +10.9        --     5,269       38,923   release_1_2
Release 1.2, flat B    whole       Sign-off     +48.7       0.0          +10.9        --     --          235,835  release_1_2
Credit estimate        mbm_top     Routed       +40.9       0.0          +10.8        --     --          38,455   credit_overrun_timing
Patch 1, QN tap        mbm_port    Signed off   +12.7       0.0          +16.4        --     3,548       24,614   credit_overrun_1_3
Patch 1, flat A        whole       Sign-off     +27.3       0.0          +10.8        --     --          235,367  credit_overrun_1_3
Patch 2, copies        mbm_port    Sign-off     +12.5       0.0          +16.4        --     3,548       24,614   credit_overrun_1_3
Patch 2, flat A        whole       Sign-off     +40.9       0.0          +10.8        --     --          235,367  credit_overrun_1_3
Release 1.3, port      mbm_port    Signed off   +12.5       0.0          +16.4        0      3,548       24,614   release_1_3
Release 1.3, top       mbm_top     Signed off   +40.9       0.0          +10.8        29     5,195       38,455   release_1_3
Release 1.3, flat A    whole       Sign-off     +40.9       0.0          +10.8        --     --          235,367  release_1_3
Release 1.3, B port    mbm_port    Signed off   +12.5       0.0          +16.4        0      3,548       24,614   release_1_3
Release 1.3, B top     mbm_top     Signed off   +42.4       0.0          +10.9        --     5,269       38,923   release_1_3
Release 1.3, flat B    whole       Sign-off     +45.9       0.0          +10.9        --     --          235,835  release_1_3
1 GHz trial, port      mbm_port    Routed       +0.9        0.0          +16.6        0      3,648       25,005   grade_1ghz_trial
1 GHz trial, sign-off  mbm_port    Sign-off     +20.5       0.0          +15.6        --     3,648       25,005   grade_1ghz_trial
1 GHz trial, top       mbm_top     Sign-off     -10.9       -12.9        +6.5         1      --          --       grade_1ghz_trial
1 GHz trial, flat A    whole       Routed       +13.1       0.0          +29.0        --     --          --       grade_1ghz_trial
1 GHz run 2, port      mbm_port    Routed       +10.7       0.0          +16.4        1      3,626       24,440   grade_1ghz_closure
1 GHz run 3, port      mbm_port    Routed       +1.6        0.0          not read     1      3,413       --       grade_1ghz_closure
1 GHz run 5, port      mbm_port    Routed       +44.5       0.0          not read     0      3,470       23,357   grade_1ghz_closure
1 GHz run 6, port      mbm_port    Sign-off     +48.4       0.0          +19.4        0      3,533       24,438   grade_1ghz_closure
1 GHz lead 150, top    mbm_top     Routed       +7.8        0.0          +26.8        1      --          --       grade_1ghz_closure
1 GHz lead 135, top    mbm_top     Sign-off     +27.8       0.0          +5.6         --     5,111       37,558   grade_1ghz_closure
1 GHz B, 60 ps AXI4    mbm_top     Routed       -14.6       -36.2        +10.3        --     --          --       grade_1ghz_closure
1 GHz B, hold trim     mbm_top     Sign-off     +9.4        0.0          +5.6         --     5,181       38,034   grade_1ghz_closure
1 GHz spare clocks, A  mbm_top     Sign-off     +30.4       0.0          +8.4         --     5,203       --       grade_1ghz_spares_clock
1 GHz spare clocks, B  mbm_top     Sign-off     +20.0       0.0          +8.4         --     5,276       --       grade_1ghz_spares_clock
Mend 1, port           mbm_port    Routed       +10.7       0.0          +16.2        0      3,672       25,822   rtl_mends
Mend 1, 1 GHz port     mbm_port    Routed       -17.5       -68.2        +41.6        0      3,517       24,409   rtl_mends
Mend 2, repair steps   mbm_port    Routed       +14.4       0.0          +16.6        0      --          --       rtl_mends
Mend 3, rst_n 120 ps   mbm_port    Routed       +11.2       0.0          +15.4        0      --          25,122   rtl_mends
Mend 4, HB hold        mbm_port    Routed       +10.1       0.0          +15.8        0      --          --       rtl_mends
Mend 1, 1 GHz top      mbm_top     Sign-off     -171.8      -2,308       not read     --     --          --       rtl_mends
Mend, port             mbm_port    Signed off   +14.0       0.0          +15.1        0      3,444       22,949   rtl_mends
Mend, top A            mbm_top     Signed off   +11.3       0.0          +6.2         --     5,135       37,105   rtl_mends
Mend, top B            mbm_top     Signed off   +28.4       0.0          +6.2         --     5,211       37,571   rtl_mends
Mend, 1 GHz port       mbm_port    Sign-off     +13.9       0.0          +19.1        0      3,560       25,342   rtl_mends
Mend, 1 GHz top A      mbm_top     Sign-off     -35.7       -35.7        +10.1        --     5,281       38,882   rtl_mends
Band, first top        mbm_top     Routed       +8.6        0.0          +33.3        --     --          --       band_reach_skew
Band, port             mbm_port    Signed off   +13.7       0.0          +15.0        0      3,476       22,810   band_reach_skew
Band, top A            mbm_top     Signed off   +1.5        0.0          +9.1         --     5,523       40,747   band_reach_skew
Band, top B            mbm_top     Signed off   +31.0       0.0          +9.1         --     5,611       41,257   band_reach_skew
Band, flat A           whole       Sign-off     +1.6        0.0          +7.3         --     --          223,227  band_reach_skew
Band, 1 GHz port       mbm_port    Signed off   +23.8       0.0          +19.5        0      3,550       25,153   band_reach_skew
Band, 1 GHz top A      mbm_top     Signed off   +54.4       0.0          +10.9        --     5,556       38,924   band_reach_skew
Band, 1 GHz top B      mbm_top     Signed off   +29.8       0.0          +10.5        --     5,627       39,410   band_reach_skew
Band, 1 GHz flat A     whole       Sign-off     +53.0       0.0          +10.9        --     --          240,148  band_reach_skew
Hold, one gate 1 GHz   mbm_top     Routed       -246.4      -5,182       +7.8         --     --          --       output_hold
Hold, gates, names     mbm_top     Routed       -5.5        -18.5        not read     --     --          --       output_hold
Hold, gates, 1 GHz     mbm_top     Routed       -25.7       -158.8       +7.8         --     --          --       output_hold
Hold, no bypass        mbm_top     Routed       -17.0       -66.9        +9.9         --     --          --       output_hold
Hold, own buffer       mbm_top     Routed       +2.2        0.0          +9.9         --     --          --       output_hold
Hold, buffer 1 GHz     mbm_top     Routed       +0.0        0.0          +8.1         --     --          --       output_hold
Hold, 1 GHz B first    mbm_top     Sign-off     -9.2        -11.4        +8.0         --     --          --       output_hold
Hold, 1 GHz B, AXI4    mbm_top     Sign-off     -3.6        -3.6         +8.0         --     --          --       output_hold
Hold, 1 GHz A, margin  mbm_top     Sign-off     +27.6       0.0          +7.8         --     --          --       output_hold
Hold, 1 GHz B, margin  mbm_top     Sign-off     -6.0        -10.2        +6.6         --     --          --       output_hold
Hold, port             mbm_port    Signed off   +13.7       0.0          +15.0        0      3,476       22,810   output_hold
Hold, top A            mbm_top     Signed off   +30.3       0.0          +8.7         --     5,139       38,218   output_hold
Hold, top B            mbm_top     Signed off   +30.8       0.0          +8.7         --     5,234       38,678   output_hold
Hold, flat A           whole       Sign-off     +26.7       0.0          +8.8         --     --          220,698  output_hold
Hold, 1 GHz port       mbm_port    Signed off   +23.8       0.0          +19.5        0      3,550       25,153   output_hold
Hold, 1 GHz top A      mbm_top     Signed off   +0.2        0.0          +8.1         --     5,121       38,076   output_hold
Hold, 1 GHz top B      mbm_top     Signed off   +5.7        0.0          +8.0         --     5,196       38,555   output_hold
Hold, 1 GHz flat A     whole       Sign-off     +0.9        0.0          +8.1         --     --          239,300  output_hold
=====================  ==========  ===========  ==========  ===========  ===========  =====  ==========  =======  ======================

Routed DRC counts were 0 in every routed run of both levels. The overflow
of the top's routes counts tracks above the adjusted capacity of global
routing, none above the real tracks. The flat rows time the top with all
eight partitions and their own parasitics, and count every cell of the
hierarchy. The first revision B top failed only static IR drop (2.106%
against 2.0%), and its slack was not read before it was replaced.

2 Recorded Figures
==================

``signoff.csv`` holds the main figures of each level, written by the
sign-off command with ``--record``. Every row comes from the whole runs
on the layouts of ``runs/output_hold.rst``, in the development build.
The partitions' runs read a copy of the tree at commit e1f666e and the
tops' runs one at commit f3c6094, and each top ran after its partitions'
whole runs, so every top's power row counts its eight partitions. The
partitions' layouts are those of ``runs/band_reach_skew.rst``, so their
rows did not change. The rows of releases 1.3 and 1.4, and how they were
written, are in the history of this file at the tags ``v1.3`` and
``v1.4``.
