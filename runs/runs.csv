run,level,rtl,stage reached,worst setup slack (ps),tns (ps),worst hold slack (ps),overflow,drc count,area (um2),record
slice-01,slice,working tree before 577600f,floorplan (failed at the scan swap),,,,,,,slice-01.rst
slice-02,slice,577600f,detailed placement,34.3,0,52.3,0 (trial global route),not run,3673 (54%),slice-02.rst
ci-01,slice,f087dff,global placement (check failed on a misspelt constraint),,,,,,,ci-01.rst
slice-03,slice,f087dff,detailed placement,17.1,0,47.2,0 (trial global route),not run,3674 (54%),slice-03.rst
slice-04,slice,f087dff,detailed placement,11.1,0,42.9,,not run,3673 (53%),
engine-01,engine,working tree before 27a2ceb,global placement (failed GPL-0303),,,,,,,engine-01.rst
engine-02,engine,working tree before 27a2ceb,detailed placement (provisional slice abstract),-890,-6047945,,,not run,,engine-01.rst
slice-05,slice,f087dff,clock tree (store clocks on a gated leaf),21.7,0,8.1,,not run,,slice-05.rst
slice-06,slice,f087dff,detailed route (412 violations),,,,0,412,,slice-06.rst
slice-07,slice,f087dff,GDS and views (sign-off),23.4,0,9.0,0,0,3745 (55%),slice-07.rst
engine-03,engine,5160d59,detailed placement,-362.4,-553451,66.1,,not run,,engine-03.rst
engine-04,engine,75f16b8 (working copy),detailed placement,44.4,0,62.7,,not run,,engine-03.rst
engine-05,engine,75f16b8 (working copy),detailed placement,-345.8,-3386,57.7,,not run,,engine-03.rst
engine-06,engine,75f16b8,detailed placement,42.6,0,65.1,,not run,,engine-03.rst
slice-08,slice,75f16b8,GDS (M5 straps 0.216 um; sign-off power ir slack routing clocks),28.8,0,9.9,0,not run,,slice-08.rst
engine-07,engine,75f16b8,clock tree (gated branches unbalanced; skew 239 ps),-77.2,,-77.0,,not run,,engine-07.rst
engine-08,engine,75f16b8,global route (overflow),16.7,0,8.1,3035,not run,,engine-07.rst
engine-09,engine,75f16b8,global route (overflow),19.9,0,6.3,2318,not run,,engine-07.rst
engine-10,engine,75f16b8,GDS (sign-off: slew on 42 pins),33.3,0,1.1,0,0,63081 (77%),engine-10.rst
engine-11,engine,75f16b8,GDS (sign-off: levels and record fail; ir open),46.6,0,4.6,0,0,63856 (78%),engine-11.rst
engine-12,engine,75f16b8,GDS (sign-off groups without drc; ir 1.67%),32.7,0,5.0,0,not run,,engine-11.rst
slice-09,slice,3a32e46,GDS (whole sign-off PASS),28.8,0,9.9,0,0,3749 (55%),slice-09.rst
engine-13,engine,8835adf,GDS (whole sign-off: ir and drc fail),38.2,0,2.3,0,525,,engine-13.rst
slice-10,slice,75f16b8,GDS (whole sign-off: ir fails at 1.09%),31.6,0,10.2,0,0,3760 (55%),slice-10.rst
slice-11,slice,75f16b8,GDS (whole sign-off PASS),28.1,0,9.2,0,0,3768 (55%),slice-11.rst
engine-14,engine,75f16b8,GDS (whole sign-off: drc and lvs fail on a shared via name),23.5,0,2.5,0,26388,,engine-14.rst
slice-12,slice,75f16b8,GDS (whole sign-off PASS),21.9,0,7.9,0,0,3757 (55%),slice-12.rst
engine-15,engine,75f16b8,GDS (whole sign-off: levels fails on the slice GDS's time stamps),40.8,0,4.5,0,0,,engine-15.rst
slice-13,slice,75f16b8,GDS (whole sign-off PASS; slice-12's layout),21.9,0,7.9,0,0,3757 (55%),slice-13.rst
engine-16,engine,75f16b8,GDS (whole sign-off PASS),40.8,0,4.5,0,0,,engine-16.rst
ci-02,both,75f16b8,CI from a fresh clone (pass),,,,,,,ci-02.rst
slice-14,slice,75f16b8,GDS (whole sign-off PASS; spare cells and ECO stage),17.8,0,9.5,0,0,3777 (56%),slice-14.rst
engine-17,engine,75f16b8,GDS (whole sign-off PASS; spare cells and ECO stage),41.1,0,4.2,0,0,,engine-17.rst
ci-03,both,75f16b8,CI from a fresh clone (pass),,,,,,,ci-03.rst
slice-15,slice,75f16b8,GDS (clean make signoff of f3dc263: PASS),17.8,0,9.5,0,0,3777 (56%),slice-15.rst
engine-18,engine,75f16b8,GDS (clean make signoff of f3dc263: PASS),41.1,0,4.2,0,0,,engine-18.rst
release-1.0,both,75f16b8,release runs of f3dc263 (both PASS),,,,,,,release-1.0.rst
engine_eco-01,engine (release 1.1 change),patched copy of 75f16b8,GDS (metal-only change on release 1.0: PASS),41.1,0,4.3,0,0,,engine_eco-01.rst
ci-04,both,651551a,CI from a fresh clone (pass),,,,,,,ci-04.rst
engine_eco-02,engine (release 1.1 change),patched copy of 75f16b8,GDS (clean make signoff of 651551a: PASS),41.1,0,4.3,0,0,,release-1.1.rst
release-1.1,engine (release 1.1 change),patched copy of 75f16b8,release run of 651551a (PASS),,,,,,,release-1.1.rst
classes-1.0,both,75f16b8,release 1.0 rebuilt (checksums equal); power by class and nets cured by class,,,,,,,classes-1.0.rst
slice_lp-01,slice (release 1.2),patched copy of 75f16b8,GDS (sign-off: power goal missed; 27 checks passed),37.7,0,10.4,0,0,1810.9,slice_lp-01.rst
engine_lp-01,engine (release 1.2),patched copy of 75f16b8,GDS (sign-off: power goal missed through the slice; 28 checks passed),52.1,0,9.7,0,0,5471.7,engine_lp-01.rst
release-1.2,both (release 1.2),patched copy of 75f16b8,clean make signoff of c208d02 (all five PASS; release runs of slice_lp and engine_lp PASS; hand-off passed),42.0,0,4.2,0,0,5491.1,release-1.2.rst
ci-05,both,a85e9c3,CI from a fresh clone (pass),,,,,,,ci-05.rst
slice_lp-02,slice (release 1.2),patched copy of 75f16b8,GDS (sign-off: every check passed but the pending row then removed),46.0,0,7.3,0,0,1778.4,slice_lp-02.rst
engine_lp-02,engine (release 1.2),patched copy of 75f16b8,GDS (sign-off: every check passed but the pending rows then removed),42.0,0,4.2,0,0,5491.1,engine_lp-02.rst
ci-07,both,e3bd3c6,CI from fresh clones (first run: lp-mutants bench did not start (Text file busy); second run: pass),,,,,,,ci-07.rst
hs-study-slice,slice (release 1.3 study),patched copy of 75f16b8,study (release 1.2's routed slice at 0.833 ns; 64 failing endpoints: lane accumulate and rank sums),-30.0,-760.3,7.3,,,,hs-study.rst
hs-study-engine,engine (release 1.3 study),patched copy of 75f16b8,study (release 1.2's routed engine with slice views at 0.833 ns; 34 failing endpoints: distributor at the ports),-34.0,-365.0,4.2,,,,hs-study.rst
hs-study-flat,both (release 1.3 study),patched copy of 75f16b8,study (release 1.2's flat engine at 0.833 ns; 569 failing endpoints: 541 inside the slices and 28 in the top),-31.3,-7515.2,2.6,,,,hs-study.rst
slice_hs-01,slice (release 1.3),patched copy of 75f16b8,GDS (sign-off: SIGNOFF PASS),40.0,0,8.1,0,0,1844.7,slice_hs-01.rst
engine_hs-01,engine (release 1.3),patched copy of 75f16b8,GDS (sign-off at first: setup -31.9 ps after the post-route ECO),-31.9,-1292,,0,not run,,engine_hs-01.rst
engine_hs-02,engine (release 1.3),patched copy of 75f16b8,global route (trial: port registers moved within 20 um of their pins),-30.3,-142.3,,2 tracks (2 gcell edges),not run,,engine_hs-01.rst
engine_hs-03,engine (release 1.3),patched copy of 75f16b8,GDS (sign-off: SIGNOFF PASS),17.2,0,2.4,0,0,5482.6,engine_hs-01.rst
release-1.3,both (release 1.3),patched copy of 75f16b8,GDS (clean make signoff of 67edb14: seven SIGNOFF PASS; both release runs PASS),17.2,0,2.4,0,0,5482.6,release-1.3.rst
slice_sp-01,slice (release 1.4),patched copy of e4cbcda,GDS and views (flow only; sign-off early and design checks only),36.4,0,8.1,1 track (1 gcell edge),0,1945.9,slice_sp-01.rst
slice_sp-02,slice (release 1.4),patched copy of e4cbcda,detailed route (trial: every store cell held in the channel),30.6,0,,580 tracks (506 gcell edges),0,,slice_sp-01.rst
slice_sp-03,slice (release 1.4),patched copy of e4cbcda,detailed route (trial: the store cells but the read registers held in the channel),18.4,0,,311 tracks (248 gcell edges),0,,slice_sp-01.rst
engine_sp-01,engine (release 1.4),patched copy of cad6c53,GDS and views (flow only; flat timing passes; sign-off early and design checks only),39.1,0,2.6,0,0,5365.4,engine_sp-01.rst
sp-pass-01,both (release 1.4),patched copy of 3bc2798,sign-off of both levels (slice: every check but record; engine: hold -2.5 ps at FF) and the own figures (flat hold -4.2 ps),38.5,0,-2.5,0,0,5365.4,sp-pass-01.rst
engine_sp-02,engine (release 1.4),patched copy of 3bc2798,sign-off (SIGNOFF PASS with --record) after the ECO on the open extractor's wires,38.6,0,5.4,0,0,5373.3,engine_sp-02.rst
release-1.4-clean-1,both (release 1.4) and releases 1.0 to 1.3,9ed30f2,clean make signoff: nine SIGNOFF PASS and nine older checksums equal; exit 2 on sp-macro-count (engine views not built first); make handoff exit 0,38.6,0,5.4,0,0,5373.3,release-1.4.rst
release-1.4-record,both (release 1.4),9ed30f2 (the layout of 6c78c78),slice_sp and engine_sp --record and --release on the working build: SIGNOFF PASS each,38.6,0,5.4,0,0,5373.3,release-1.4.rst
release-1.4-clean-3,both (release 1.4) and releases 1.0 to 1.3,74f290b (the layouts of 6c78c78),clean make signoff in 7265 s: exit 0; nine SIGNOFF PASS; every own figure passes; 15 release checksums equal; make handoff exit 0 (engine and slice views within 10 ps),38.6,0,5.4,0,0,5373.3,release-1.4.rst
engine_st-01,engine (release 1.5),working tree before ee377ce (hold margin 5 ps),sign-off (SIGNOFF PASS with --record); flat hold at FF -0.0 ps on the weight port,37.4,0,3.9,0,0,5372.5,engine_st-01.rst
engine_st-02,engine (release 1.5),patched copy of ee377ce,sign-off (SIGNOFF PASS with --record) with hold repaired to 10 ps; every own figure passes,13.2,0,9.3,0,0,5426.3,engine_st-02.rst
engine_hst-01,engine (release 1.6),patched copy of 386c587,sign-off stopped after slack failed: hold at FF -1.6 ps on the weight port,6.8,0,-1.6,0,0,,engine_hst-01.rst
engine_hst-02,engine (release 1.6),patched copy of 197d5d8,sign-off (SIGNOFF PASS with --record) after the ECO on the open extractor's wires with hold to 10 ps; every own figure passes,8.3,0,4.9,0,0,5459.5,engine_hst-02.rst
release-1.5-1.6,engine (releases 1.5 and 1.6),197d5d8,engine_st and engine_hst --release on the working build: SIGNOFF PASS each (31 checks); fresh-clone rebuild of both releases' layouts gives the recorded bytes,13.2,0,9.3,0,0,5426.3,release-1.5.rst
