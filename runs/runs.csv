run,date,commit,stage,wns_ps,tns_ns,hold_ps,overflow,drc,cell_area_um2,hold_buffers_pct,window_misses,notes
001,2026-12-23,aafadee,synthesis,-6 (estimate),,,,,55773,,,WAYS 4 74359 cells; WAYS 2 50914; WAYS 5 87393
002,2026-12-24,fd08d55,placement,+24.4,0.0,+12.5 (ideal),,,,,,73105 cells after synthesis; placed utilization 64.6%
004,2026-12-24,bc97a0f,clock tree,+2.1 (estimate),0.0,+10.0 (margin met),,,13890,,,two-pass tree; ck_core nominal 294 to 410 ps; 9693 hold buffers 4.5%
005,2026-12-24,bc97a0f,global route,+28.3 (estimate after tree),0.0,,105,,14771,,,overflow 113758 to 105 by layer reserves density 45% and 24 um channels; hold buffers 8.6%
006,2026-12-24,bc97a0f,detailed route (stopped),,,,105,67065,14771,,,M6 shorts over the centre pair from the read mux's mixed OR trees
007,2026-12-24,bc97a0f + read_channel.patch,GDS,+35.1,0.0,-18.3 (FF),8,0,14430,6.3,,read-mux partials per channel; 24 um channels and 1.08 um pair gap; routed clean; hold buffers 6.3%
008,2026-12-24,bc97a0f + read_channel.patch,ECO and sign-off slack,+11.3 (sign-off),0.0,-0.8 (sign-off FF),96,0,14652,8.35,9491,ECO round; sign-off slack 41 of 42; window missed at 9491 of 17942 pins; port skew 43.4 ps; hold buffers 8.35%
009,2026-12-24,02d84f1,whole sign-off (run 2),+31.9 (sign-off),0.0,+10.9 (sign-off FF),,0,14418,,,sign-off 24 passed; failed structure crossings clocks electrical record; IR 2.51%
010,2026-12-24,ee72781,padded clock leaves,+37.8 (sign-off),0.0,+13.9 (sign-off FF),11,0,14195,6.49,24,window 24 of 17942 pins outside; port skew 7.6 ps; clock slew 30 pins over 50 ps at SS; hold buffers 6.49%
011,2026-12-24,ee72781,whole sign-off with record,+37.8 (sign-off),0.0,+13.9 (sign-off FF),11,0,14195,6.49,24,SIGNOFF PASS 28 checks; RTL freeze at 3600ddb
012,2026-12-24,f6e98e9,global route and ECO,+34.5 (global route),0.0,+10.0 (global route),4,0,14184,6.37,,channel feet at 20% density; overflow 11 to 4 with none left at the foot; 4 at the joint of the lowest and middle macros; hold buffers 6.37%
013,2026-12-24,dfc7ac6,clock trials a to j (ECO),+28.4 (flow),0.0,+14.0 (flow),29,0,14140,6.95,0,trial g kept: window 0 of 17944; clock slew 9 pins at SS; trials b to f and h to j rejected (run 013)
014,2026-12-24,5f703a2,whole sign-off with record,+24.4 (sign-off),0.0,+10.6 (sign-off FF),29,0,14140,6.95,0,SIGNOFF PASS 28 checks; func setup into SI fixed in the ECO round; clock slew 9 pins at SS open; overflow 29 edges open
015,2026-12-24,b1de045,make signoff from a clean checkout,+24.4 (sign-off),0.0,+10.6 (sign-off FF),29,0,14140,6.95,0,SIGNOFF PASS 29 checks with record 17 of 17; own checks fail on clock slew only; views read back; 29 min 52 s
016,2026-12-24,b1de045,release run (--release),+24.4 (sign-off),0.0,+10.6 (sign-off FF),29,0,14140,6.95,0,SIGNOFF PASS 29 checks with release bars; not signed off by the project rule: clock slew and overflow open
017,2026-12-24,ed7f573,ECO clock step; whole sign-off with record,+30.2 (sign-off),0.0,+11.1 (sign-off FF),29,0,14148,6.94,0,SIGNOFF PASS 28 checks; clock slew 0 pins over 50 ps (48.0 SS); every own check passes; overflow 29 edges open
018,2026-12-24,feceeab,make signoff from a clean checkout; CI,+30.2 (sign-off),0.0,+11.1 (sign-off FF),29,0,14148,6.94,0,SIGNOFF PASS 29 checks with record 17 of 17; every own check passes; views read back; 40 min 19 s beside CI (20 min 19 s green)
019,2026-12-24,feceeab,release run (--release),+30.2 (sign-off),0.0,+11.1 (sign-off FF),29,0,14148,6.94,0,SIGNOFF PASS 29 checks with release bars and record; release 1.1 declared; overflow 29 edges open
020,2026-12-24,5d0f44c+trial,cell-free strip under the lowest macros (trial not landed),+54.0 (flow),0.0,+15.0 (flow),4,not read,14307,7.02,0,overflow 3 first and 4 last GR of the routing stage; hold buffers over 7%; not a candidate; sign-off not run
021,2026-12-25,c6fdb1a,strip under the macro columns; joint gaps; hold repair with delay cells; whole sign-off with record,+64.0 (sign-off),0.0,+12.3 (sign-off FF),6,0,14177,6.71,0,SIGNOFF PASS 28 checks; every own check passes; overflow 6 first and 6 last GR (29 before); trials A B B2 A3 rejected (see record)
022,2026-12-25,1789bd8,make signoff from a clean checkout; CI,+64.0 (sign-off),0.0,+12.3 (sign-off FF),6,0,14177,6.71,0,SIGNOFF PASS 28 checks (lock not applicable in the clone) with record 17 of 17; every own check passes; views read back; 50 min 35 s beside CI (13 min 55 s green)
023,2026-12-25,1789bd8,release run (--release),+64.0 (sign-off),0.0,+12.3 (sign-off FF),6,0,14177,6.71,0,SIGNOFF PASS 29 checks with release bars and record; release 1.2 declared; overflow 6 edges open
024,2026-12-25,566bcb6,revision 02 layout ECO on release 1.2; whole sign-off of carmel_lmm-rev02 with record,+64.0 (sign-off),0.0,+12.3 (sign-off FF),6 (release 1.2 layout),0,14194,6.71,0,SIGNOFF PASS 29 checks; frozen 6 of 6 unchanged; 177 cells added (budget 193); 665 nets rerouted (budget 1000); own checks pass; equivalence proved; CI green 24 min 47 s
025,2026-12-25,566bcb6,make signoff-rev02 from a clean clone,+64.0 (sign-off),0.0,+12.3 (sign-off FF),6 (release 1.2 layout),0,14194,6.71,0,SIGNOFF PASS 29 checks (lock not applicable in the clone) with record 17 of 17; own checks; equivalence proved; views compared; 39 min 40 s; DEF equal to run 024
026,2026-12-25,566bcb6,release run of revision 02 (--release),+64.0 (sign-off),0.0,+12.3 (sign-off FF),6 (release 1.2 layout),0,14194,6.71,0,SIGNOFF PASS 30 checks with release bars and record; frozen 177 added 0 moved 0 removed 0 resized 665 nets; release 1.3 declared; CI green on b649c02 in 25 min 9 s
027,2026-12-25,b649c02,make signoff (release 1.2) from a clean clone after revision 02,+64.0 (sign-off),0.0,+12.3 (sign-off FF),6,0,14177,6.71,0,SIGNOFF PASS 28 checks with record 17 of 17; own checks and views pass; DEF after the ECO round equal byte for byte; 42 min 10 s
028,2026-12-25,566bcb6 (from main 6d1aa20),make release-1.3 (release 1.3 and 1.2 rebuilt),+64.0 (sign-off),0.0,+12.3 (sign-off FF),6 (release 1.2 layout),0,14194,6.71,0,SIGNOFF PASS 29 checks with record 17 of 17; own checks; equivalence; views; both DEFs equal to runs 025 and 027; 48 min beside other work
029,2026-12-25,11a88a2 to c19d237,release 2.0 changes joined (flow and ECO round),+53.6 (flow),0.0,+8.2 (flow FF),12 to 6,0,13159,1.04,263 to 1,window and slew by layout in the record; frozen failed before the outline and pins were taken from release 1.3
030,2026-12-25,c19d237,whole sign-off --record of the release 2.0 layout,+59.0 (sign-off),0.0,+8.0 (sign-off FF),6,0,13159,1.04,1,SIGNOFF PASS 29 checks (frozen 4 of 4 and goals 5 of 5); power 89.33 mW; own checks pass but the clock window (macro 8 pin at 299.8 ps); CI green on 034f6ac in 26 min 47 s
031,2026-12-25,c19d237,release run (--release) of the release 2.0 layout,+59.0 (sign-off),0.0,+8.0 (sign-off FF),6,0,13159,1.04,1,SIGNOFF PASS 30 checks with release bars and record; not declared (own clock-window check fails on one pin)
032,2026-12-25,924bc05,clock window fixed by a buffer after macro 8's gate; whole sign-off --record,+59.0 (sign-off),0.0,+8.0 (sign-off FF),6,0,13159,1.04,0,SIGNOFF PASS 29 checks (frozen 4 of 4 and goals 5 of 5); power 89.33 mW; every own check passes (window 301.2 to 379.0 ps; 1128 pins in the pending guard); CI green on 924bc05 in 21 min 12 s
033,2026-12-25,daf3939,make signoff from a clean clone (release 2.0),+59.0 (sign-off),0.0,+8.0 (sign-off FF),6,0,13159,1.04,0,SIGNOFF PASS 29 checks with record 17 of 17 (lock N/A in the clone); every own check; views with the abstract equal to release 1.3's; DEF equal to run 032; 31 min 45 s
034,2026-12-25,daf3939 (layout of 924bc05),release run (--release) of the release 2.0 layout,+59.0 (sign-off),0.0,+8.0 (sign-off FF),6,0,13159,1.04,0,SIGNOFF PASS 30 checks with release bars; lock; record 17 of 17; release 2.0 declared at daf3939
035,2026-12-25,21022ea,ECO clock step margin 6 ps (guard 1128 -> 257 pins); whole sign-off --record,+59.2 (sign-off),0.0,+7.0 (sign-off FF),6,0,13165,1.05,0,SIGNOFF PASS 29 checks (lock; frozen 4 of 4; goals 5 of 5); power 89.30 mW; every own check passes (window 303.8 to 378.8 ps; skew 10.1/10.3 ps); CI green on 21022ea in 21 min 36 s
036,2026-12-25,a90fe0e,make signoff from a clean clone (release 2.0 layout of run 035),+59.2 (sign-off),0.0,+7.0 (sign-off FF),6,0,13165,1.05,0,SIGNOFF PASS 29 checks with record 17 of 17 (lock N/A in the clone); every own check; views with the abstract equal to release 1.3's; DEF equal to run 035; 34 min 47 s
037,2026-12-25,a90fe0e (layout of 21022ea),release run (--release) of the release 2.0 layout,+59.2 (sign-off),0.0,+7.0 (sign-off FF),6,0,13165,1.05,0,SIGNOFF PASS 30 checks with release bars; lock; record 17 of 17; release 2.0 declared at a90fe0e
038,2026-12-26,90f9034,release 2.1 metal change (revision 03 in 6 spares of release 2.0); whole sign-off --record,+17.2 (sign-off),0.0,+7.0 (sign-off FF),6,0,13165,1.05,0,SIGNOFF PASS 29 checks (lock; frozen 6 of 6 with base layers; goals 6 of 6; 16 nets rerouted; 0 cells added/moved/removed/resized); every own check with the used spares listed; masks M1-M7 and V1-V6; equal to revision 03 RTL and a trace against revision 02
039,2026-12-26,315328d,make release-2.1 from a clean clone,+17.2 (sign-off),0.0,+7.0 (sign-off FF),6,0,13165,1.05,0,SIGNOFF PASS 29 checks with frozen 6 of 6; goals 6 of 6; record 17 of 17 (lock N/A in the clone); own checks; paths; masks; equivalence both ways; views equal to release 2.0 abstract; DEF equal to run 038; 46 min 29 s
040,2026-12-26,edef51c (layout of 90f9034),release run (--release) of the release 2.1 layout,+17.2 (sign-off),0.0,+7.0 (sign-off FF),6,0,13165,1.05,0,SIGNOFF PASS 30 checks with release bars; lock; frozen 6 of 6; goals 6 of 6; record 17 of 17; release 2.1 declared
041,2026-12-26,f1ae9bd,make signoff from a clean clone (release 2.0 after the release 2.1 changes),+59.2 (sign-off),0.0,+7.0 (sign-off FF),6,0,13165,1.05,0,SIGNOFF PASS 29 checks with record 17 of 17 (lock N/A in the clone); every own check; views with the abstract equal to release 1.3's; DEF equal to run 035; 44 min 20 s
042,2026-12-26,00b5ff2,ECO round (revision 04 on release 2.0's flow),+0.9 (sign-off),0.0,+7.1 (sign-off FF),,0,14004,,4182,clock window missed (4182 pins late; mux tree 26 ps later at the tree step) and cell area over its 13800 goal; tree trials and area recovery trial recorded
043,2026-12-26,95b528d,release 3.0 layout (revision 04); whole sign-off --record,+30.3 (sign-off),0.0,+7.9 (sign-off FF),8,0,14062,1.19,0,SIGNOFF OPEN 28 passed; goals 4 of 5 (cell_area_um2 14062 against 13800 open); frozen 4 of 4; gatesim 24 of 24 after the model's fix; window 0 outside and 170 in the guard; own checks all pass; power 90.73 mW
044,2026-12-26,3732cbb,ECO round (cells under x1 drive free; eight layouts),+41.8 (flow),0.0,+8.3 (flow FF),9,0,12856,3.42,649,cell area 12856 to 12965 um2 but every layout missed the clock window (52 to 837 pins late behind the wide data registers' clock gates) and the clock slew target; flow reverted to run 043's; make eco at a21aa2f rebuilt run 043's DEF byte for byte
045,2026-12-26,e852230,make signoff and CI from clean clones (release 3.0),+30.3 (sign-off),0.0,+7.9 (sign-off FF),8,0,14062,1.19,0,SIGNOFF OPEN 28 passed with record 17 of 17 (cell_area_um2 open); DEF equal to run 043; own checks and views pass; make signoff ended with exit 0 on SIGNOFF OPEN (target mended in 313db0d); CI exit 0 in 44 min 18 s; 62 min 41 s
046,2026-12-26,72ad898,whole sign-off after the descriptor-entry cases; CI from a clean clone,+30.3 (sign-off),0.0,+7.9 (sign-off FF),8,0,14062,1.19,0,SIGNOFF OPEN 29 passed with lock 2 of 2 and record 17 of 17 (cell_area_um2 open); mutants with one survivor (unobservable); CI exit 0 in 44 min 28 s with hand-written mutants 36 of 36; 43 min 59 s
047,2026-12-27,e3245d1,ECO round for area on run 043 routed layout (trials and final); whole sign-off --record,+30.3 (sign-off),0.0,+7.8 (sign-off FF),8,0,13789,0.96,0,SIGNOFF PASS 29 passed (goals 5 of 5); cell area 14062 to 13789 (goal 13800 met); smaller clock gates and leaf buffers 53 um2; sizing with cells under x1 drive 355 um2; 545 hold buffers out; clock step after the rounds taken back; own clock slew check fails on one pin at 50.6 ps (limit 50); window 0 outside and 348 in the guard
048,2026-12-27,d448c50,repaired revision 04 laid out from synthesis (tree and ECO clock-step changes); whole sign-off --record; CI from a clean clone,+19.8 (sign-off),0.0,+7.6 (sign-off FF),0,0,13638,0.94,0,SIGNOFF PASS 29 passed (goals 5 of 5); every own check passes; clock slew 48.2 ps worst; window 0 outside and 80 in the guard; 153 signal drivers made stronger after the clock steps; CI exit 0 in 34 min 15 s with the same DEF; views read back; release run SIGNOFF PASS 30 checks with record 17 of 17
049,2026-12-27,8618ec7,revision 05 laid out from synthesis (clock gates split per channel; lone leaf buffers handed to their gate; ECO clock-step and stronger-driver changes); whole sign-off --record; CI from a clean clone,+5.5 (sign-off),0.0,+8.4 (sign-off FF),7,0,13515,0.85,0,SIGNOFF PASS 29 passed (goals 5 of 5); every own check passes; window 0 outside and 736 in the guard; clock slew 47.8 ps worst; first layout (5cd9262) failed electrical on one net at 320.2 ps (limit 320); release 3.0 flow on the new netlist had 662 pins outside and 102.1 ps; CI on 242518a exit 0 in 53 min 32 s with the same DEF; release run SIGNOFF PASS 30 checks with record 17 of 17; make signoff from a clean clone exit 0 in 62 min
050,2026-12-28,18d2624,bench case for a core reset in an overdue stream; whole sign-off on run 049's layout; CI from a clean clone,+5.5 (sign-off),0.0,+8.4 (sign-off FF),7,0,13515,0.85,0,SIGNOFF PASS 30 passed with record 17 of 17 (same DEF as run 049); hand-written mutants 37 of 37 with the overdue register kept through the core reset; CI exit 0 in 54 min 38 s
051,2026-12-28,dc1b6c3,revision 06 laid out from synthesis (gates split in y and for far groups; gate sizes in leaf tuning; fast pads; ECO delay-cell step skips held cells); whole sign-off --record; CI from a clean clone,+26.6 (sign-off),0.0,+6.4 (sign-off FF),2,0,13575,0.82,0,SIGNOFF PASS 29 passed (goals 5 of 5); every own check passes with window-guard and route-overflow pending; window 304.4 to 375.4 ps with 0 outside and 32 in the guard; run 049's flow on this netlist had 633 outside and 1630 in the guard; global routing 2 edges over after six attempts; CI on dc1b6c3 exit 0 in 43 min 28 s with the same DEF and hand-written mutants 37 of 37; views read back
