run,date,commit,level,stage_reached,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,record
p1,2026-12-22,before 73fab16,fit_partition,placement,-4.039,-1279.095,-0.656,,,37816,627176,partition_place_timing.rst
p2,2026-12-22,73fab16,fit_partition,placement,-0.730,-125.950,-0.659,,,62082,1000674,partition_place_timing.rst
p3,2026-12-22,1a53e29,fit_partition,placement,-0.466,-17.607,-0.656,,,62625,,partition_place_timing.rst
p4,2026-12-22,484f572,fit_partition,placement,-0.170,-2.840,-0.663,,,65831,,partition_place_timing.rst
t0,2026-12-22,6e32aef,flim_fitter,placement,-6.722,-5214.362,-7.521,,,19349,453785,top_place_timing.rst
tD,2026-12-22,e19dbd8,flim_fitter,placement,-0.041,-0.041,-0.651,,,19372,459477,top_place_timing.rst
tE,2026-12-22,484f572,flim_fitter,placement,-0.473,-0.473,-0.635,,,19479,460448,top_place_timing.rst
tF,2026-12-22,after 484f572,flim_fitter,placement,0.071,0.000,-0.635,,,19479,460542,top_place_timing.rst
c4,2026-12-22,1a53e29 (p3 netlist),fit_partition,clock tree,-0.497,-19.0,0.050,,,,,partition_cts_route_trial.rst
r3,2026-12-22,1a53e29 (p3 netlist),fit_partition,detailed route (stopped),,,,0,7996,,,partition_cts_route_trial.rst
r4,2026-12-23,7bd2bc1,fit_partition,global route (failed),,,,37,,67605,,partition_route.rst
p5,2026-12-23,9852759,fit_partition,placement,-0.082,-0.149,,,,,,partition_route.rst
c5,2026-12-23,9852759,fit_partition,clock tree,-0.106,-0.804,0.050,,,67672,,partition_route.rst
r5,2026-12-23,cd56b30,fit_partition,detailed route,,,,0,0,,,partition_route.rst
f5,2026-12-23,cd56b30,fit_partition,GDS (flow extraction),-0.147,-1.566,-0.047,0,0,,1722796,partition_route.rst
s5,2026-12-23,cd56b30,fit_partition,signoff (first whole run),-0.367,-15.67,-0.016,0,0,,,partition_route.rst
p6,2026-12-23,43e9880,fit_partition,placement,-0.328,-1.144,,,,,,partition_route.rst
c6,2026-12-23,43e9880,fit_partition,clock tree,-0.387,-1.636,0.095,,,,,partition_route.rst
f6,2026-12-23,43e9880,fit_partition,GDS (flow extraction),-0.050,-0.087,0.028,0,0,,,partition_route.rst
s6,2026-12-23,43e9880,fit_partition,signoff (whole run),-0.371,-1.977,0.000,0,0,,,partition_route.rst
s7,2026-12-23,d1cb32d,fit_partition,signoff (whole run),-0.601,-25.86,-0.038,0,0,55705,1129900,partition_route.rst
T1,2026-12-23,8999ec8 (netlist d1cb32d; partition views 43e9880),flim_fitter,signoff (whole run),-0.798,-18.28,0.000,0,,20554,,top_route.rst
T2,2026-12-23,c468617 (partition d1cb32d),flim_fitter,GDS (flow extraction),0.095,0.000,-0.218,0,0,,,top_route.rst
T2,2026-12-23,c468617 (partition d1cb32d),flim_fitter,signoff (without drc and mutants),-0.470,-19.62,-0.187,0,,,,top_route.rst
f8,2026-12-23,237f77a,fit_partition,GDS (flow extraction at sign-off's factors),-0.217,-1.775,0.023,0,0,53357,,closure.rst
T3,2026-12-23,c23c265 less its last route changes (partition d1cb32d),flim_fitter,GDS (flow extraction at sign-off's factors),0.008,,-0.168,0,0,,,closure.rst
T4,2026-12-23,c23c265 (partition d1cb32d; T3's tree),flim_fitter,GDS (flow extraction at sign-off's factors),-0.068,-0.068,-0.136,0,0,,,closure.rst
f9,2026-12-23,c23c265,fit_partition,GDS (flow extraction at sign-off's factors),-0.488,-4.010,0.025,0,0,53443,,closure.rst
f10,2026-12-23,48c8799,fit_partition,signoff (without drc),-0.225,-0.322,0.044,0,0,53571,,closure.rst
T5,2026-12-23,df44782 top scripts (partition f9 views),flim_fitter,signoff (without drc coverage mutants),0.558,0.000,0.060,0,,,,closure.rst
f11,2026-12-23,9422c6f,fit_partition,signoff (whole run),-0.046,-0.046,0.080,0,0,53680,,closure.rst
T6,2026-12-23,df44782 (partition f11),flim_fitter,signoff (without drc),0.186,0.000,0.042,0,,13033,,closure.rst
f12,2026-12-23,a3fcf14 (RTL 9422c6f),fit_partition,signoff PASS (whole run),0.031,0.000,0.071,0,0,53680,,closure.rst
T7,2026-12-23,a3fcf14 (RTL 9422c6f; partition f12),flim_fitter,signoff PASS (whole run),0.486,0.000,0.042,0,0,13033,,closure.rst
f13,2026-12-23,8473a76 (RTL 9422c6f),fit_partition,routed; clock ECO stopped,-0.316,,0.052,0,0,,,outline.rst
f14,2026-12-23,6d98972 (RTL 9422c6f),fit_partition,signoff PASS (whole run),0.039,0.000,0.043,0,0,53680,,outline.rst
T8,2026-12-23,6d98972 (RTL 9422c6f; partition f14),flim_fitter,signoff FAIL (drc killed; lvs and levels without the partition report),0.365,0.000,0.067,0,0,13033,,outline.rst
f15,2026-12-24,5ba313f (RTL 9422c6f),fit_partition,signoff PASS (whole run; --release PASS),0.039,0.000,0.043,0,0,53680,,release.rst
T9,2026-12-24,00723b5 (RTL 9422c6f; partition f15),flim_fitter,signoff PASS (whole run),0.354,0.000,0.067,0,0,13033,,release.rst
m1,2026-12-24,ECO trial before 9b64138 (start f15),fit_partition,ECO routed (flow extraction),-0.082,,0.042,,0,,,eco_min_count.rst
m2,2026-12-24,9b64138 (start f15; patched RTL),fit_partition,signoff PASS (whole run),0.003,0.000,0.042,,0,53798,,eco_min_count.rst
M1,2026-12-24,ECO trial before 0ce62b2 (start T9),flim_fitter,ECO routed (flow extraction),-0.134,,0.065,,0,,,eco_min_count.rst
M2,2026-12-24,ECO trial before 0ce62b2 (start T9),flim_fitter,ECO routed (flow extraction),0.354,,0.065,,0,,,eco_min_count.rst
M3,2026-12-24,ECO trial (start T9),flim_fitter,ECO routed (flow extraction),0.354,,0.065,,0,,,eco_min_count.rst
M4,2026-12-24,ECO trial (start T9),flim_fitter,ECO routed; signoff clocks FAIL (new registers' clock slew 187 ps),0.354,,0.065,,0,,,eco_min_count.rst
M5,2026-12-24,2477cdd (start T9; partition m2),flim_fitter,signoff PASS (whole run),0.354,0.000,0.067,,0,14178,,eco_min_count.rst
r1,2026-12-24,e252033 (8.000 ns),fit_partition,placement,-0.557,-12.607,,,,,,release2.rst
r2,2026-12-24,e252033 (8.000 ns; sdfrbp_2 sizing; margin 0.2),fit_partition,placement,-0.608,-13.357,,,,,,release2.rst
r3,2026-12-24,e252033 (8.000 ns; rebuffering),fit_partition,placement,-1.307,-49.918,,,,,,release2.rst
r4,2026-12-24,e252033 (8.000 ns; sdfrbp_2; density 0.85),fit_partition,placement,-0.490,-12.699,,,,,,release2.rst
r5,2026-12-24,e252033 + s_newton (8.000 ns; ABC -D 6500),fit_partition,placement,-0.885,-18.811,,,,53684,,release2.rst
r6,2026-12-24,e252033 + s_newton (divider ABC script on all logic),fit_partition,synthesis (61151 cells over the bar),,,,,,61151,,release2.rst
r7,2026-12-24,e252033 + s_newton (Booth),fit_partition,synthesis stopped,,,,,,,,release2.rst
r8,2026-12-24,e252033 + s_newton (placement buffers removed),fit_partition,placement stopped,,,,,,,,release2.rst
r9,2026-12-24,e252033 + s_newton (8.474 ns),fit_partition,placement,-0.383,-1.441,,,,,,release2.rst
r10,2026-12-24,a9b1316 without seed split (8.000 ns),fit_partition,placement,-1.192,-26.235,,,,53709,,release2.rst
r11,2026-12-24,a9b1316 without seed split (8.474 ns),fit_partition,placement,-0.325,-1.102,,,,53709,,release2.rst
r12,2026-12-24,r10 + density 0.85 + sdfrbp_2 (8.000 ns),fit_partition,placement,-0.522,-5.602,,,,53709,,release2.rst
r13,2026-12-24,r12 at 8.474 ns,fit_partition,tree stage,-0.215,-1.088,,,,53709,,release2.rst
r14,2026-12-24,a9b1316 + sdfrbp_2 (8.474 ns),fit_partition,tree stage; scan pins lost,0.099,0.000,,,,53779,,release2.rst
r15,2026-12-24,a9b1316 + sdfrbp_2 (8.000 ns),fit_partition,placement; scan pins lost,-0.415,-4.892,,,,53779,,release2.rst
r16,2026-12-24,72b0a50 (8.474 ns),fit_partition,final (flow extraction),0.023,0.000,0.065,,0,53779,,release2.rst
r17,2026-12-24,d76da16 (8.000 ns),fit_partition,routed (extracted; placement -0.322),-0.368,-1.536,0.022,,0,53779,,release2.rst
R1,2026-12-24,a9b1316 (8.474 ns; r13 placed views),flim_fitter,placement,0.111,0.000,,,,,,release2.rst
R2,2026-12-24,d76da16 (8.474 ns; margin 0.35),flim_fitter,placement,0.356,0.000,,,,,,release2.rst
R3,2026-12-24,72b0a50 (8.474 ns),flim_fitter,final (sign-off),0.666,0.000,0.075,,0,13095,,release2.rst
y1,2026-12-25,dc6d8b5 + trial synthesis: Booth; lane Booth gates at 5.0 ns (8.000 ns),fit_partition,placement,-1.318,-28.907,,,,49689,,release2.rst
y2,2026-12-25,dc6d8b5 + trial synthesis: y1 and lane sources (8.000 ns),fit_partition,placement,-1.028,-26.293,,,,52178,,release2.rst
y5,2026-12-25,dc6d8b5 + trial synthesis: y2 and exp/update sources (8.000 ns),fit_partition,placement,-1.276,-9.980,,,,52702,,release2.rst
z1,2026-12-25,dc6d8b5 + trial synthesis: y1 at 3.0 ns (8.000 ns),fit_partition,placement,-0.577,-6.284,,,,49698,,release2.rst
z2,2026-12-25,dc6d8b5 + trial synthesis: y5 at 3.0 ns (8.000 ns),fit_partition,placement,-0.880,-8.031,,,,53411,,release2.rst
z3,2026-12-25,dc6d8b5 + trial synthesis: y5 at 4.0 ns (8.000 ns),fit_partition,placement,-1.264,-10.350,,,,52390,,release2.rst
b3,2026-12-25,dc6d8b5 + trial synthesis: all products at 5.0 ns (8.000 ns),fit_partition,placement,-0.188,-2.208,,,,51567,,release2.rst
b4,2026-12-25,dc6d8b5 + trial synthesis: lane products at 5.0 ns (8.000 ns),fit_partition,placement,-0.141,-0.193,,,,51446,,release2.rst
b5,2026-12-25,dc6d8b5 + trial synthesis: lane products at 4.5 ns (8.000 ns),fit_partition,placement,0.043,0.000,,,,52512,,release2.rst
c1,2026-12-25,dc6d8b5 + trial synthesis: all products at 4.5 ns (8.000 ns),fit_partition,placement,-0.651,-2.607,,,,52815,,release2.rst
c2,2026-12-25,dc6d8b5 + trial synthesis: products with exp and recip units at 4.5 ns (8.000 ns),fit_partition,placement,0.063,0.000,,,,53114,,release2.rst
c3,2026-12-25,dc6d8b5 + trial synthesis: c2 and update unit (8.000 ns),fit_partition,placement,0.028,0.000,,,,53587,,release2.rst
r18,2026-12-25,5b37d33 (8.000 ns),fit_partition,final (sign-off),0.190,0.000,0.064,,0,53114,,release2.rst
R4,2026-12-25,5b37d33 (8.000 ns),flim_fitter,final (sign-off),0.774,0.000,0.076,,0,13299,,release2.rst
r19,2026-12-25,1d8b102 (8.000 ns; e-bar U6.14),fit_partition,final (sign-off DRC: 1 M2.b marker),0.085,0.000,0.060,,1,53174,,release2_1.rst
r19,2026-12-25,5b50ef0 (8.000 ns; reroute of one net),fit_partition,final (sign-off),0.085,0.000,0.061,,0,53174,,release2_1.rst
R5,2026-12-25,5b50ef0 (8.000 ns),flim_fitter,final (sign-off),0.733,0.000,0.073,,0,13299,,release2_1.rst
u1,2026-12-25,35f63fc (stock placement stage),fit_partition,placement,-0.129,-0.728,-0.649,,,65204,1070432,release2_2.rst
u2,2026-12-25,35f63fc (net weight at most 5),fit_partition,placement,-0.129,-0.728,-0.649,,,65204,1070432,release2_2.rst
u3,2026-12-25,35f63fc (third repair pass with buffering),fit_partition,placement,-0.424,-1.908,-0.649,,,65314,1071608,release2_2.rst
u4,2026-12-25,35f63fc (six timing-driven reweights),fit_partition,placement,-0.137,-0.221,-0.643,,,65084,1068700,release2_2.rst
u5,2026-12-25,35f63fc (u4 and transition limit 0.5 ns),fit_partition,placement,-0.060,-0.060,-0.643,,,67967,1132336,release2_2.rst
u6,2026-12-25,35f63fc (u4 and wire length limit 250 um),fit_partition,placement,-1.051,-10.207,-0.643,,,68471,1146247,release2_2.rst
u7,2026-12-25,35f63fc (u5 and third sizing pass),fit_partition,placement,-0.060,-0.060,-0.643,,,67967,1132342,release2_2.rst
u8,2026-12-25,35f63fc (u5 and repair margin 0.15 ns),fit_partition,placement,-0.012,-0.012,-0.643,,,67968,1132405,release2_2.rst
u9,2026-12-25,35f63fc (u8 and third sizing pass),fit_partition,placement,-0.012,-0.012,-0.643,,,67968,1132414,release2_2.rst
u10,2026-12-25,35f63fc (u8 without transition limit),fit_partition,placement,-0.137,-0.221,-0.643,,,65085,1069081,release2_2.rst
u11,2026-12-25,35f63fc (u8 with transition limit 0.75 ns),fit_partition,placement,0.068,0.000,-0.643,,,66121,1094245,release2_2.rst
r20,2026-12-25,03f4a4c (8.000 ns; A U20.4; placement of u11),fit_partition,final (sign-off),0.074,0.000,0.063,,0,53618,,release2_2.rst
R6,2026-12-25,03f4a4c (8.000 ns; views of r20),flim_fitter,final (sign-off),0.652,0.000,0.079,,0,13299,,release2_2.rst
r21,2026-12-26,02df887 (8.000 ns; SRAM diodes; placement of r20),fit_partition,final (sign-off),0.029,0.000,0.051,,0,53618,,release2_3.rst
R7,2026-12-26,885eb3e (8.000 ns; views of r21 with output diffusion; SRAM diodes),flim_fitter,final (flow figures; stricter antenna reading failed),0.649,0.000,0.075,,0,13299,,release2_3.rst
R8,2026-12-26,02df887 (8.000 ns; views of r21; SRAM diodes),flim_fitter,final (sign-off),0.649,0.000,0.077,,0,13299,,release2_3.rst
