Runs
====

Each row is a run that decided something; its record is the file named in
the first column. WNS and TNS are setup slack at the slow corner with 5%
OCV, hold at the fast corner. A dash is a figure the run did not give.

===================  =====  ================  ========  ========  =====  =========  ===  ============
record               level  stage reached     WNS (ps)  TNS (ns)  hold   overflow   DRC  cell area
===================  =====  ================  ========  ========  =====  =========  ===  ============
01_first_synthesis   tile   synthesis         -         -         -      -          -    98,989 cells
01_first_synthesis   spine  synthesis         -         -         -      -          -    8,942 cells
02_tile_layout       tile   placement         -163.6    -132.2    +16.4  none       -    -
02_tile_layout       tile   placement         -100.7    -29.3     +16.8  none       -    62.9% util.
02_tile_layout       tile   route             -62.3     -34.3     +1.3   -          0    65.4% util.
03_mutants_reading   top    mutant check      -         -         -      -          -    -
04_tile_rtl_timing   tile   placement         +10.5     0         -      220 cells  -    -
04_tile_rtl_timing   tile   route             +1.1      0         +9.5   -          0    -
05_spine_rtl_timing  spine  synthesis (STA)   +121.7    0         -      -          -    -
06_top_layout        top    route (stand-in)  -272.4    -         +6.0   -          0    -
06_top_layout        top    placement         +30.3     0         -6.0   none       -    84.5% util.
06_top_layout        top    route             -37.2     -0.04     +8.8   4 tracks   0    84.5% util.
07_bist_at_speed     tile   placement         +11.7     0         -      -          -    -
07_bist_at_speed     tile   route             +0.7      0         +17.6  -          0    66.1% util.
08_ci_both_levels    tile   route (sign-off)  +4.8      0         +15.6  -          0    15,748 um2
08_ci_both_levels    top    route (sign-off)  +18.9     0         +5.2   -          0    1,939 um2
09_whole_signoff     tile   sign-off          +4.8      0         +15.6  -          0    15,748 um2
09_whole_signoff     top    sign-off          +1.6      0         +7.9   -          0    -
10_top_misses        tile   sign-off          +7.6      0         +16.8  none       0    15,554 um2
10_top_misses        top    sign-off          +26.9     0         +3.7   -          0    1,986 um2
10_top_misses        top    route (partial)   +18.6     0         +11.1  1 gcell    0    1,922 um2
11_closure           tile   route (flow)      +3.5      0         +17.9  -          0    64.7% util.
11_closure           tile   sign-off          +9.3      0         +17.6  -          0    15,833 um2
11_closure           top    route (flow)      +26.5     0         +9.8   -          0    -
11_closure           top    sign-off          +32.2     0         +10.9  -          0    1,960 um2
12_release           tile   sign-off          +8.0      0         +13.2  -          0    15,946 um2
12_release           top    route (flow)      +20.1     0         +13.2  -          0    -
12_release           top    sign-off          +27.9     0         +11.9  -          0    1,929 um2
13_release_1_0       tile   sign-off          +8.0      0         +13.2  -          0    15,946 um2
13_release_1_0       top    sign-off          +27.9     0         +11.9  -          0    1,929 um2
14_release_1_1       tile   sign-off          +8.0      0         +13.2  -          0    15,946 um2
14_release_1_1       top    sign-off          +27.9     0         +11.9  -          0    1,929 um2
15_release_1_2       top    global route      +26.4     0         +10.3  none       -    -
15_release_1_2       top    route (flow)      +35.3     0         +10.5  none       0    -
15_release_1_2       tile   sign-off          +8.0      0         +13.2  -          0    15,946 um2
15_release_1_2       top    sign-off          +42.0     0         +9.8   -          0    1,878 um2
16_drop_window       tile   route (flow)      -10.3     -0.044    +13.6  -          218  -
16_drop_window       top    route (flow)      +30.8     0         +10.5  none       0    -
16_drop_window       tile   route (flow)      +1.6      0         +14.8  -          0    -
16_drop_window       tile   sign-off, run 23  +7.0      0         +13.9  -          0    15,792 um2
16_drop_window       top    sign-off, run 23  +38.4     0         +9.5   -          0    1,854 um2
16_drop_window       tile   sign-off, run 24  +7.0      0         +13.9  -          0    15,792 um2
16_drop_window       top    sign-off, run 24  +38.4     0         +9.5   -          0    1,854 um2
16_drop_window       tile   sign-off, run 25  +7.0      0         +13.9  -          0    15,792 um2
16_drop_window       top    sign-off, run 25  +38.4     0         +9.5   -          0    1,854 um2
===================  =====  ================  ========  ========  =====  =========  ===  ============
