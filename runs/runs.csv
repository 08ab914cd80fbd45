run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,utilization_pct,note
001,2026-12-20,ad4db45,tributary,placement,82.8,0.0,,,,24407,52.1,first full-size placement at 888.9 ps; SS with 5% derates; ideal clocks; hold not judged before the tree
002,2026-12-20,ad4db45,nabeul_fem,placement,116.9,0.0,,,,20044,38.9,first top placement with the placed partition's views; utilization over the east strip and south band
003,2026-12-20,3d23353,tributary,clock tree,-115.7,-704.6,12.0,,,,,first tree; gated clk_half tree 174 ps behind clk_fast; scan_out ports against the clk_fast mean
004,2026-12-20,3d23353,tributary,final,49.8,0.0,10.9,0,0,25850,53.9,six BUFx4 at the clk_fast root; router clean; extracted; flow's own report
005,2026-12-20,3d23353,tributary,sign-off,49.2,0.0,-14.7,0,0,25850,53.9,whole run; hold in shift at SS on 36 tap inputs; clk_fast registers 34 ps behind the scan_clk mean
006,2026-12-20,3d23353,tributary,final,39.3,0.0,20.0,0,0,26216,54.2,five root buffers; hold margin 20 ps; repair on extracted wires after routing; capacity cut 0.2
007,2026-12-20,3d23353,tributary,sign-off,39.9,0.0,15.2,0,0,26216,54.2,whole run with --record; layout and timing checks pass; bench build broken by uncommitted top assertions
008,2026-12-20,3d23353,nabeul_fem,clock tree,-59.4,-226.9,-413.2,,,,,divider on an early tap; reset synchronizer to divider and divider to phase registers span the tree; 3132 hold buffers
009,2026-12-20,3d23353,nabeul_fem,global route,-113.4,-1991.3,-15.7,14347,,,,east strip 4.3 um beside the banks; 5408 repair buffers; incremental reroute after repair
010,2026-12-20,3d23353,nabeul_fem,final,0.5,0.0,8.3,0,0,27998,68.3,24 um strip; macros on tracks; early synchronizer on the divider leaf; repair on extracted wires
011,2026-12-20,3d23353,nabeul_fem,sign-off,3.8,0.0,-298.7,0,425,27998,68.3,whole run; hold and port skew in shift; VDD drop 3.30%; M4.S.2 at bank pins and M6.W.2 at M5-M8 stacks
012,2026-12-20,aa25d74,nabeul_fem,final,8.3,0.0,10.9,0,0,29046,68.5,scan_clk delay chains ahead of the divided bypass muxes; M8 and M9 at 8.64 um; M5-M8 stacks at three cut rows
013,2026-12-20,aa25d74,nabeul_fem,sign-off,14.3,0.0,-152.8,0,206,29046,68.5,whole run with --record; func met at SS TT FF; shift hold -152.8 ps on 292 ends; M4.S.2 at bank pins; bank clock slew 343 ps; drop 1.45%
014,2026-12-20,a73d948,tributary,sign-off,39.9,0.0,15.2,0,0,26216,54.2,whole run: SIGNOFF PASS
015,2026-12-20,a73d948+,nabeul_fem,final,3.2,0.0,13.4,1,0,28025,68.6,bank straps 72 nm from the pins; a clock buffer for each bank; scan_clk chains kept out of repair; routed hold repair in func and shift
016,2026-12-20,a73d948+,nabeul_fem,sign-off,,,,1,,28025,68.6,whole run stopped after slack and electrical; shift hold and bank clock slew pass; scan_en tree 327.8 ps against 320 on 39 pins
017,2026-12-20,a73d948+,nabeul_fem,final,3.2,0.0,13.3,1,0,28073,68.6,routed slew repair with scan_en freed from case analysis (48 buffers); no slew or load misses at SS and FF
018,2026-12-20,a73d948+,nabeul_fem,sign-off,12.1,0.0,12.9,1,0,28046,68.3,whole run; every check passes on its items; shift hold +19.4 ps at SS; no M4.S.2; FAIL only on stale pending rows (drc slack electrical levels) and the record figures
019,2026-12-20,082cfbe,nabeul_fem,sign-off,12.1,0.0,12.9,1,0,28046,68.3,whole run with --record: SIGNOFF PASS; record written
020,2026-12-20,edf5e7d,tributary,final,5.7,0.0,21.1,0,0,26338,58.8,outline sized from the routed cell area (122.04 x 61.02 um); crossing registers on offset taps (clk_fast +55 ps; clk_half -50 ps); chains begin and end on clk_fast
021,2026-12-20,5b832fb,tributary,sign-off,24.8,0.0,19.8,0,0,26338,58.8,whole run on the new outline: every check passes but record (the figures of the old outline)
022,2026-12-20,1e6a103,nabeul_fem,clock tree,,,,,,,,stopped: clock muxes placed in the strip and the stock tree 570 ps deep with five levels on one spot at the root; the divider's budget came out at -96 ps
023,2026-12-20,99d7523,nabeul_fem,final,,,,0,0,,,clock point beside clk_fast; trees by area; crosstalk cures off; flat clk_fast 583.5 ps with 113.7 ps skew; clk_quarter 153.8 ps skew; routed clocks 27 to 40 ps under the placement estimate
024,2026-12-20,e5cbe81,nabeul_fem,final,,,,0,0,,,estimates by the extraction rules; chains retuned and their last cell sized; crossing taps at fixed 650 and 660 ps: four pairs at SS 134.7 to 174.9 ps apart
025,2026-12-20,f08056f,nabeul_fem,final,,,,0,0,,,crossing targets solved pair by pair with banks on chains: two pairs at SS 114.8 and 116.0 ps; clk_quarter skew 123.9 ps
026,2026-12-20,a426661,nabeul_fem,final,3.0,0.0,7.4,0,0,,48.8,retune at global route; port and partition anchors; common trunk (credit 9.8 to 14.2 ps): pairs at SS 78.1 to 109.3 ps; clk_quarter skew 100.5 ps; strip at 48.8%
027,2026-12-20,304010b,nabeul_fem,final,17.8,0.0,9.2,0,0,23821,56.9,strip narrowed to 58% of its routed logic (die 158.868 x 280.800 um); crossing windows to the skew: every insertion target and flat timing met; four pairs at SS 115.5 to 125.0 ps
028,2026-12-20,e557ea7,nabeul_fem,final,26.8,0.0,8.1,0,0,23541,56.9,tap groups end on BUFx8 or larger (clock slew 60.3 ps at TT before); clk_half window from 660 ps: every insertion target and flat timing met; four pairs at SS 117.6 to 127.3 ps
029,2026-12-20,697b199,tributary,sign-off,24.8,0.0,19.8,0,0,26338,58.8,whole run with --record on the layout of run 020: SIGNOFF PASS; record written
029,2026-12-20,697b199,nabeul_fem,sign-off,18.2,0.0,10.1,0,0,23541,56.9,whole run with --record on the layout of run 028 after the partition's: SIGNOFF PASS; record written; drop 1.46%; clock slew 42.8 ps
030,2026-12-20,931a9fe,both,make signoff,12.7,0.0,6.5,0,0,,,clean checkout with build/ empty: SIGNOFF PASS at both levels; own checks pass but the crossing report (four pairs at SS 112.8 to 130.3 ps); make exits 2 on that report alone
031,2026-12-20,931a9fe,both,release,12.7,0.0,6.5,0,0,,,signoff run --release on the build of run 030: SIGNOFF PASS at both levels (28 and 30 checks); release 1.0
032,2026-12-20,2f070e4 with flow uncommitted,nabeul_fem,clock tree,,,,,,,,strip divider copy at 375 ps (365.6 built): divider stage 172 ps; strip divided roots 538-548 ps; gate trees 723-758 ps; strip clk_half 773 ps; stopped
033,2026-12-20,2f070e4 with flow uncommitted,nabeul_fem,clock tree,2.1,0.0,,,,,,copy at 300 ps: crossing at SS 99.8/123.2/93.0/91.8/102.2/109.6 ps; carry registers drawn west by the incremental placement; taps above the copy
034,2026-12-20,2f070e4 with flow uncommitted,nabeul_fem,clock tree,5.9,0.0,,,,,,strip region; strays returned (98 cells); no tap above the copy: crossing at SS 80.2/119.0/77.2/93.5/95.3/93.8 ps
035,2026-12-20,e5707d7,nabeul_fem,global route,43.5,0.0,,0,,,,copy at 285 ps: crossing at SS 86.9/116.7/75.5/104.7/116.7/102.5 ps (reports now estimate as the flow does); two clk_quarter groups ended 48 ps early
036,2026-12-20,3acb90c,nabeul_fem,final,41.5,0.0,1.1,0,0,,59.5,copy at 270 ps; closer tap count kept: crossing report PASS (SS 74.9-92.2 ps; TT 62.5; FF 47.9); insertion 593.9/706.4/682.9 ps; flat timing met
037,2026-12-20,4e8fa1a,both,mutants,,,,,,,,survivors of the draw traced (record 012): none caught at the ports; proofs undecided or not at the top's ports; bench run gaps added at both levels
038,2026-12-20,4e8fa1a,both,gate simulation,,,,,,,,clock gates closed while idle and open at every load in idle/workload/gaps runs (record 013); a fit gate without take and four survivors refused
039,2026-12-20,3acb90c with flow uncommitted,nabeul_fem,final,,,,0,0,,,strays returned to their regions at any distance: floorplan check still 92 registers below the strip's north region; crossing 103.0 ps (clk_half to clk_quarter); clk_quarter skew 114.2 ps
040,2026-12-20,3acb90c with flow uncommitted,nabeul_fem,final,,,,0,0,,,strip modules returned to the whole strip; copy at 250 ps; cts_shift on the partitions' registers: floorplan check passes; crossing 102.5 ps; clk_quarter skew 105.5 ps
041,2026-12-20,3acb90c with flow uncommitted,nabeul_fem,final,,,,0,0,,,every crossing register on a tap (keep 0); clk_quarter window from 630 ps: crossing 100.5 and 101.8 ps; skew 101.3 ps
042,2026-12-20,3acb90c with flow uncommitted,nabeul_fem,final,,,,0,0,,65.5,port crossing registers freed to 585-615 ps and clk_half window from 645 ps: fit_engine's registers pulled to 615-660 ps overloaded its gate tree (clk_quarter mean 1046-1058 ps); reverted
043,2026-12-20,3acb90c with flow uncommitted,nabeul_fem,final,,,,0,0,,,ports held again; stage ahead of a group's last cell sized: one pair at 100.1 ps (moment register to pair_valid); every other target met
044,2026-12-20,398d4d8,nabeul_fem,final,30.6,0.0,6.4,0,0,,,clock ECO on the extracted top (six buffers to faster flavours): crossing report PASS (SS 76.8-91.6 ps); insertion 592.9/701.1/680.2 ps; skew 90.8/84.6/96.7 ps; floorplan and utilization pass
045,2026-12-20,f74c568,both,make signoff,23.7,0.0,6.9,0,0,,59.8,clean checkout with build/ empty: SIGNOFF PASS at both levels; every project check passes (crossing SS 75.6-97.5 ps on the sign-off extraction); make exits 0 after 35 min
046,2026-12-20,f74c568,both,release,23.7,0.0,6.9,0,0,,,signoff run --release on the build of run 045: SIGNOFF PASS at both levels (28 and 30 checks); release 1.1
047,2026-12-20,1276ccb,nabeul_fem,final,22.0,0.0,11.7,0,0,,,layout stages rerun from the placed top of release 1.1 with four threads: timing reports equal to release 1.1; 3297 hold buffers (216.3 um2) in 1920 chains
048,2026-12-20,1276ccb with flow uncommitted,nabeul_fem,final,21.5,0.0,11.5,0,0,,,hold chains merged after the tree and global route repairs: 2749 hold buffers (197.0 um2); TT hold 21.6 ps and shift FF hold 11.5 ps; kept
049,2026-12-20,1276ccb with flow uncommitted,nabeul_fem,final,17.5,0.0,11.4,0,0,,,as 048 and merged after detailed routing too: 2301 hold buffers; the merged nets had no extracted parasitics and one path lost 29 ps of setup; set aside
050,2026-12-20,1276ccb with flow uncommitted,nabeul_fem,final,6.8,0.0,11.5,0,0,,,hold repair limited to HB3xp67 and HB4xp67: 2911 hold buffers (235.3 um2) with 1747 BUFx2; tap port registers lost 15 ps of setup; set aside
051,2026-12-20,1276ccb with flow uncommitted,nabeul_fem,final,46.8,0.0,5.2,0,0,,,no padding beyond the 5 ps hold margin: 803 hold buffers; shift FF hold 4.0 ps; set aside
052,2026-12-20,1276ccb with flow uncommitted,nabeul_fem,final,31.7,0.0,12.3,0,0,,,no padding beyond a 12 ps hold margin: 1140 hold buffers (85.9 um2); shift FF hold 5.6 ps and TT hold 19.1 ps against 11.7 and 23.5; set aside
053,2026-12-20,1276ccb with flow uncommitted,nabeul_fem,final,60.4,0.0,11.9,0,0,,,as 052 at the tree and global route only: 2797 hold buffers; shift SS hold 4.9 ps; set aside
054,2026-12-20,1276ccb with scripts uncommitted,nabeul_fem,proof and replay,,,,,,,,survivor 26's boxed counterexample replayed on the top with the partitions as RTL: no top output changes in zero-delay order; with soft_transform_early's crossing in the order that hold timing gives the mutant holds the partitions in reset and the bench fails 9 of 9 cases (record 018)
055,2026-12-20,1276ccb with RTL uncommitted,tributary,synthesis,,,,,,17939,,"record store word gates and the unit enables folded in: inferred gates without a bit limit per gate took 488 gates of 8 bits; with trees left to layout 39 gates (1769 flops on the FFT's activity gate, 32 x 56 on the reorder store); area 3538 to 3090 um2"
056,2026-12-20,5ad12b5 with flow uncommitted,tributary,final,-1.5,-1.5,,0,0,,61.5,core from an estimated 3720 um2: scan crossing taps hung on gate outputs held two gates' registers 25 ps late (clk_half spread 109 ps); registers behind gates left off the taps: spread 89 ps; routed 3934 um2 at 61.5%
057,2026-12-20,5ad12b5,tributary,final,5.5,0.0,,0,0,23032,58.4,core sized from the routed 3919 um2: die 119.34 x 59.67 um; clk_fast mean 180 ps (+36 ps for the word gates) and clk_half spread 45 ps
058,2026-12-20,5ad12b5,nabeul_fem,final,44.9,0.0,,0,0,,60.5,first gated top: flat pass; partition pairs 111.8 and 111.1 ps (its crossing taps at +40 and -38 ps of the means routed); clk_fast skew 110 ps (a window top of 665 ps rounded to a 670 ps target)
059,2026-12-20,7bcd6cc with flow uncommitted,both,final,-2.0,-32.3,,0,0,,,partition offsets +70 and -77 ps: pairs 97.2 and 95.3 ps the other way; bank to fit_engine pair 116.5 ps outside the ECO's reach (flops only); clk_fast skew 100.7 ps
060,2026-12-20,7bcd6cc,both,final,7.6,0.0,26.7,0,0,,,"offsets +55 and -66 ps; clk_fast window to 655 ps; ECO aims 89 ps on the flow's extraction and takes bank pairs: every pair within 88.0 ps at SS; skew 86.5/78.9/80.0 ps; flat timing, crossing, insertion and utilization pass"
061,2026-12-20,623909b,both,final,,,,0,0,,61.0,"record store words as registers of their generate blocks (the sign-off's RTL reader took the array for a memory): the top moved, clk_half to clk_quarter 107.6 ps, clk_quarter skew 117.5 ps, strip 61.0%"
062,2026-12-20,623909b with flow uncommitted,nabeul_fem,final,,,,0,0,,56.1,strip sized from 3550 um2 routed and hold chains merged (909 buffers fewer at global route): clk_quarter mean 668.2 ps and clk_half to clk_quarter 104.0 ps; the ECO stalled with the late leaves at their fastest flavour
063,2026-12-20,c87b661,nabeul_fem,final,,,,0,0,,56.1,ECO may slow an early leaf: every pair within 87.9 ps at SS on the flow's extraction; insertion 594.1/698.5/681.8 ps; skew 72.2/82.0/95.2 ps; every report passes
064,2026-12-20,c87b661,both,make signoff,,,,0,0,,,"clean checkout with build/ empty: tributary FAIL (mutants 25 of 30, record) and nabeul_fem FAIL (levels, record), every other sign-off check passes at both levels; power 4.112 and 37.805 mW; gate activity and the power grouping failed on the new gates; other project checks pass"
065,2026-12-20,808fee4,tributary,record,34.0,0.0,19.4,0,0,23603,58.8,signoff run --record on the build of run 064 with the mutant draw listed as open: SIGNOFF OPEN (26 passed; open: mutants); power 4.112 mW
066,2026-12-20,808fee4,nabeul_fem,record,9.8,0.0,9.8,0,0,24368,55.9,"signoff run --record on the build of run 064: SIGNOFF OPEN (28 passed; open: levels, since the partition's run is open); power 37.805 mW"
067,2026-12-21,808fee4,both,release,,,,0,0,,,"signoff run --release on the build of run 064: SIGNOFF FAIL at both levels (tributary 27 passed, mutants failed; nabeul_fem 29 passed, levels failed)"
068,2026-12-20,7bcd6cc,both,gate checks,,,,,,,,"gate activity on the gated netlists (58 gates) in idle, workload and gaps: PASS; five planted faults refused; placed netlists equal to their RTL with hints; new RTL equal to release 1.1's (partition 545 s of 600 s, gates as enables) (record 020)"
069,2026-12-21,f74ebf2,both,gate checks,,,,,,,,gate activity on the placed netlists of c87b661: PASS with the same figures; survivor 31 of release 1.2's draw refused; placed netlists equal to their RTL (14 s and 10 s)
070,2026-12-21,c1e1659,both,bench,,,,,,,,"make bench-lanes2: the whole bench at P = 2 on the gated RTL passes (9 runs; record_cycles 32, fft_lanes 2)"
071,2026-12-21,c1e1659,tributary,equivalence,,,,,,,,new RTL against release 1.1's with gates as enables: no answer at 600 s and 1800 s (267 and 301 points left); 7bcd6cc's job again no answer at 900 s with 8 threads (132 left); 7bcd6cc's RTL against the release RTL equal in 7 s
072,2026-12-21,c1e1659,both,make signoff,6.4,0.0,1.9,0,0,,58.8,"clean checkout with build/ empty: SIGNOFF OPEN at both levels (tributary 27 passed, mutants open; nabeul_fem 29 passed, levels open); every project check passes; make exits 0 after 42 min; DEF and SPEF equal to run 064's"
080,2026-12-21,95c1529 with scripts uncommitted,both,log checks,,,,,,,,make check-log-faults: 43 cases on 33 saved logs for 13 judging functions; 13 good logs pass and 30 bad ones (cut short; a tool error line; a nonzero exit; empty) fail with exit 1 (record 025)
081,2026-12-21,95c1529 with scripts uncommitted,both,log checks,,,,,,,,simulation scripts with the new log checks: scan-shift and reset-xcheck and divider-copies and check-sim-faults and bench-lanes2 and gate-activity pass as before; power-idle-tributary 1.262 mW; survivor-replay cannot run at seed 2 (phase assertions of clock_reset fail at time 0 from the random start) and gives SEEN with starts x 1 3
082,2026-12-21,95c1529 with scripts uncommitted,both,log checks,,,,,,,,timer scripts with the new log checks: flat timing and crossing and insertion and utilization reports pass with their earlier text; check-report-scripts passes; check-handoff 6 of 6 at each level with both planted faults refused; a wire estimate of the top's global route passes its log check
073,2026-12-21,95c1529 with scripts uncommitted,tributary,hold buffers,,,,,,,,make hold-buffers-tributary on the routed partition of release 1.2: 3508 buffers; 2163 join registers of two inferred gates and 604 of two record word gates; 3276 end on a scan input and 7 serve a crossing; check-hold-buffers passes at both levels (record 023)
074,2026-12-21,95c1529 with a scratch script,tributary,clock tree,,,,,,,,tree stage rerun from the placed partition and saved before its repair: the repair found 2992 endpoints under the 20 ps margin and inserted 8 and 3079 hold buffers as the flow had
075,2026-12-21,95c1529 with scripts uncommitted,tributary,hold paths,,,-15.0,,,,,make hold-paths-tributary on the database of run 074: 2994 endpoints under 20 ps at FF and 40 under 0; 2419 of 2485 scan links between two gates under the margin against 214 of 2213 within one gate (common-path credit 6 to 10 ps against 17 to 24)
076,2026-12-21,95c1529 with a scratch stitch,tributary,final,4.3,0.0,21.2,18,0,,,trial in a scratch copy of the flow with each clock gate a scan branch of its own: 464 lockup latches and 993 hold buffers (73.9 um2) against 32 and 3508; clk_fast mean at SS 202.3 ps against 181.5; set aside
083,2026-12-21,95c1529 with the rules in the bench lists,both,bench,,,,,,,,signoff run --only design and bench with tb/rules listed in the bench of both levels: design FAIL bench/inside (5 binds reach inside the design); bench 13 of 13; the rules were taken out of the bench lists (record 022)
084,2026-12-21,c890ace,both,activity rules,,,,,,,,make activity-rules-rtl: the RTL passes every rule in 9 runs; 20 patches each fail exactly their listed rules (survivors 4 14 30 91 caught; 15 19 93 105 108 and the top's 94 none); a list with a wrong expectation refused; 61 s
085,2026-12-21,c890ace,tributary,activity rules,,,,,,,,the rule files added to the sign-off's own mutant bench of run 072 (Verilator; +signoff_mutant): survivor 14 fails bin bus at rest in 8 of 9 runs; 4 7 20 31 91 93 108 and the unmutated design pass all 9 runs
086,2026-12-21,b61c986,both,make signoff,6.4,0.0,1.9,0,0,,58.8,clean checkout with build/ empty: SIGNOFF OPEN at both levels (tributary 27 passed with mutants open at 25 of 30; nabeul_fem 29 passed with levels open); activity rules pass on the RTL and on four netlists; every project check passes; exit 0 after 2598 s; DEF and SPEF equal to run 064's
087,2026-12-21,26367d7,both,make signoff,6.4,0.0,1.9,0,0,,58.8,clean checkout with build/ empty: SIGNOFF OPEN at both levels as in run 086 with the same survivors; activity rules and log checks pass; every project check passes; exit 0 after 2249 s; DEF and SPEF equal to run 064's and GDS equal to run 086's byte for byte
088,2026-12-21,26367d7,both,release bars,,,,,,,,signoff run --release on the build of run 087: tributary FAIL (27 passed; failed: mutants) and nabeul_fem FAIL (29 passed; failed: levels)
089,2026-12-21,cae2b5b,both,CI,,,,,,,,.ci/run on a fresh clone with an empty HOME: make ci passes in 688 s with the activity rules on the RTL and the log checks
090,2026-12-21,5d23020,tributary,partition replay,,,,,,,,make partition-replay: nine bench runs on the RTL with the pin capture bound in; 36 replay files (939564 bytes) equal to the committed copy in 31.3 s; 12 bad captures and a flipped bit refused in 4.0 s; seed 2 moves reset_fit by two cycles
091,2026-12-21,2d6dcf7,tributary,bench,,,,,,,,signoff run --only design bench coverage mutants with the partition's own testbench (12 runs): bench 12 of 12; lines 95.8% and branches 93.3%; mutants 26 of 30 and 17 of 20 with survivor 14 caught; the pending row of the draw fails as nothing fails under it
092,2026-12-21,2d6dcf7,tributary,gatesim,,,,,,,,signoff run --only gatesim: 12 runs on files.synth and the final netlist from three random starts and all ones pass (96 runs) in 86 s
093,2026-12-21,6cd527f,tributary,power,,,,,,,,signoff run --only power on the replay of u_tributary_xi's workload: 4.116 mW at TT against 4.112 mW on the top's bench (run 065)
094,2026-12-21,00b4125,tributary,bench,,,,,,,,signoff run --only lock design bench coverage mutants: every group passes; bench item 24 s with 1.9 s of runs; mutants 26 of 30 and 17 of 20; make partition-mutants: every mutant caught by release 1.2's bench is caught (record 027)
095,2026-12-21,00b4125,tributary,bench faults,,,,,,,,make check-partition-bench-faults: the RTL passes 12 runs; survivor 14 and five planted faults refused in 22 s; make check-partition-expect: fresh stimulus and expected files equal to the committed ones; a changed file refused
096,2026-12-21,3bc4739,both,survivor replay,,,,,,18827,,phase assertions held until reset has acted: make survivor-replay at e604a30 stops at start 2 (half_phase_at_edge and quarter_phase_at_edge fail at time 0); at 3bc4739 synth.v and ungated/synth.v and gate_exclusions.txt of both levels equal to run 087's (cmp); the replay runs all four starts and gives SEEN as in record 018; signoff --only design bench mutants of the top: 14 and 13 items pass; mutants 28 of 30 and 18 of 20 with run 087's draw (record 028)
097,2026-12-21,3bc4739,both,simulation,,,,,,,,the simulator's note at fit_engine.sv:258 with and without the setting that it names: 9 testbench runs pass with record_cycles 16.000 and fft_lanes 4 both ways; activity rules on the RTL and 20 faults PASS both ways; all 198 logs equal line for line but for the note (49 of 189 and 2 of 9 without the setting; none with it); fit_engine unchanged (record 029)
098,2026-12-21,ede9f50,nabeul_fem,survivor replay,,,,,,,,the replay requires the proof's NOT-EQUIVALENT: make check-survivor-verdict refuses the saved report of the proof at a 5 s budget (INCONCLUSIVE) with exit 2; with that verdict required the check fails; make survivor-replay passes the check and gives SEEN at starts x 1 2 3 in 122 s (record 030)
099,2026-12-21,3e3a724,both,synthesis,,,,,,18316,,the stages' summary lines printed by tools/stage_messages.sh: the same lines as the former grep commands on run 087's synthesis and route logs of both levels; a cut log fails with exit 1 and a missing one with 2; the partition's synthesis through make prints its four notes and its netlist equals run 087's (record 031)
100,2026-12-21,94bc351,tributary,bench,,,,,,,,signoff run --only lock design bench coverage mutants after the probe of the partition testbench: every group passes; bench item 30 s with 1.7 s of runs; lines 95.8% and branches 93.3%; mutants 26 of 30 and 17 of 20 as before; make partition-mutants: every mutant caught by release 1.2's bench is caught (record 027)
101,2026-12-21,94bc351,tributary,gatesim,,,,,,,,signoff run --only gatesim with record_go in resets and random command pins: 24 of 24 items pass in 98 s
102,2026-12-21,94bc351,tributary,bench faults,,,,,,,,make check-partition-bench-faults: the RTL passes 12 runs; 19 planted faults and 14 bad inputs refused and a good input passed in 88 s; four faults that passed every run at e73d0cf now fail; make check-partition-expect-faults: 9 refusals seen and 2 files accepted in 5.2 s; make check-partition-expect passes
103,2026-12-21,f9efe56,both,make signoff,6.4,0.0,1.9,0,0,,58.8,clean checkout with build/ empty before the record was renewed: SIGNOFF FAIL tributary on record alone (bench_cycles new; bench_fft_lanes and bench_record_cycles not measured) and nabeul_fem on levels alone; mutants 26 of 30 and 17 of 20; every project check passes; exit 2 after 2595 s; partition power 4.116 mW on its own testbench and 4.112 mW in the top's workload run (make power-workload-tributary) on this build
104,2026-12-21,7fcbab0,both,record,,,,,,,,signoff run --record at both levels on the layouts of run 103 with the strengthened partition testbench: SIGNOFF PASS tributary (27 passed) and nabeul_fem (29 passed); tributary bench_cycles 18682 replaces bench_fft_lanes and bench_record_cycles and power_mw 4.11609 replaces 4.11194; nabeul_fem power_mw 37.8217 (record 032)
105,2026-12-21,6469b74,both,make signoff,6.4,0.0,1.9,0,0,,58.8,clean checkout with build/ empty: SIGNOFF PASS at both levels (tributary 28 passed with its own testbench: mutants 26 of 30 and 17 of 20 and every catch of run 087 kept; nabeul_fem 30 passed); every project check passes; partition power 4.116 mW on its own testbench and 4.112 mW in the top's workload run; block 37.822 mW; synth.v DEF SPEF final.v and GDS of both levels equal to run 087's; exit 0 after 3243 s (record 032)
106,2026-12-21,6469b74,both,release bars,,,,,,,,signoff run --release on the build of run 105: SIGNOFF PASS tributary (28 passed) and SIGNOFF PASS nabeul_fem (30 passed)
107,2026-12-21,6469b74,both,CI,,,,,,,,.ci/run on a fresh clone with an empty HOME: make ci passes in 1058 s with the partition testbench's file and fault checks
108,2026-12-21,e604a30 with a scratch bench,tributary,simulation,,,,,,,,a scratch testbench (not committed) on the partition RTL while the interface specification's section 6.5 was written: record_go in the first clk_half cycle after rst_half_n rises taken with its bins 47 cycles later; tap_write in the first clk_fast cycle after rst_fast_n rises written and the words written while it was low ignored; moments 0 from the second cycle after rst_half_n falls; a record with record_last and no record_first after a reset added to the window sums from before it (design review F24)
109,2026-12-21,6320f06,both,CI,,,,,,,,.ci/run on a fresh clone with an empty HOME: make ci passes in 884 s; later commits change only documents and records
110,2026-12-21,b20c353 with tests and documents uncommitted,both,layout,,,,0,0,18316,,"make views build/nabeul_fem/final.odb and make final-tributary final-nabeul_fem on a new machine with build/ empty: both levels to GDS from the committed flow of release 1.2 in 5 minutes; global route overflow 0 and router violations 0 at both levels; the top's final table gives clk_fast 7.3 ps, clk_half 135.9 ps and clk_quarter 188.7 ps; synthesis 18316 cells and 5123 registers in the partition as in run 105"
111,2026-12-21,1a3c32d,tributary,function,,,,,,,,"signoff run signoff/tributary.toml --only lock design bench coverage mutants gatesim (own --out) on run 110's layouts after the partition testbench's inputs moved to tests/cases/partition: every item passes; bench 16 of 16; coverage 95.8% lines and 93.3% branches; mutants 26 of 30 and 17 of 20 (survivors 4 7 20 31 91 93 108 as in run 105); gatesim 24 of 24; bench_cycles 18682; 133 s"
112,2026-12-21,1a3c32d,tributary,partition checks,,,,,,,,"make partition-replay (36 files equal to tests/cases/partition/replay; 33 s); check-partition-expect (own and expected files equal to fresh copies; a changed file refused); partition-mutants against run 087 with run 111's draw (every catch kept; 25 -> 26 of 30 and 17 -> 17 of 20); check-partition-bench-faults (12 runs pass on the RTL; 33 faults refused; 1 good input passes; 101 s); check-partition-expect-faults; check-partition-replay-faults (13 bad captures and a flipped bit refused); signoff lock: LOCK PASS"
113,2026-12-21,1a3c32d,both,stage summary,,,,,,,,"make check-stage-messages: the summaries of the tributary's synthesis and route logs of run 105 pass and their 8 edited copies (violation count / end of routing / antenna counts / congestion total / cell counts cut; overflow or router violations left) fail; with the summary of b20c353 in its place the check fails at the global-route log without its total row"
114,2026-12-21,1a3c32d with fault patches and a scratch script,tributary,testbench probe,,,,,,,,"the previous testbench's records measured by a scratch script (not committed) through the model: 2599 records reach moment_dc 16 of 26 bits, moment_power 32 of 39, the bins' imaginary parts and odd bins' real parts 12 of 14; one record with an exact tie in each of the split and twiddle real parts, none in the imaginary parts; the ten width and rounding faults of 943b6b4 on that testbench: moment_narrow split_im12 z_im13 z_re13 f_im12 split_tie and twiddle_tie_im pass all 12 runs; split_re13 split_tie_re and twiddle_tie are caught by one run each (record 033)"
115,2026-12-21,943b6b4 with documents uncommitted,both,make signoff,6.4,0.0,1.9,0,0,,58.8,"make signoff on run 110's layouts with the final partition testbench: SIGNOFF PASS at both levels (tributary 28 passed, record 15 of 15: every recorded figure equal; mutants 26 of 30 and 17 of 20, every catch of run 087 kept; coverage 95.8% and 93.3%; gatesim 24 of 24; bench_min_cycles 10842 and bench_max_cycles 275192; nabeul_fem 30 passed, record 18 of 18; logic_cells 18265 and 18805; power 4.1161 and 37.822 mW); every project check passes, check-stage-messages and 57 partition bench faults among them; flat margins 6.4 ps setup and 1.9 ps hold as in run 105; partition power 4.112 mW in the top's workload run; exit 0 after 2867 s"
116,2026-12-21,943b6b4 with documents uncommitted,both,release bars,,,,,,,,"signoff run --release on run 110's layouts: SIGNOFF PASS tributary (28 passed; 403 s) and SIGNOFF PASS nabeul_fem (30 passed; levels reads the partition's release run just made; 890 s)"
117,2026-12-21,0d16860,both,CI,,,,,,,,".ci/run on a fresh clone with an empty HOME: make ci passes in 813 s with check-stage-messages and the 57 partition bench faults; later commits change only documents and records"
118,2026-12-21,e1d9172 with the stamps uncommitted,tributary,thread counts,,,,,,,,"synthesis of both builds at 2, 4 and 8 threads and floorplan to GDS at 2 and 8 threads against a build at 4: every netlist, database, DEF, SPEF (date line aside) and GDS equal byte for byte; floorplan to GDS 91 s at 2 threads, 76 s at 4 and 57 s at 8 (record 034)"
119,2026-12-21,0dfd217,tributary,stage stamps,9.2,0.0,,0,0,,,"make THREADS=4 final-tributary on a copy of a kept partition build: the first run wrote the stamps and redid every stage once in 114 s with the same final timing; a fresh clone beside that build has nothing to do (make -q exit 0; 2.4 s) where e1d9172 lists every stage from synthesis to GDS; touched detail_route.tcl, real_fft.sv and the constraints redo nothing (2.1 s); a comment line in flow/final.tcl redoes the final layout and GDS (23.0 s), a margin on the command line the detailed route, final layout and GDS (38.3 s), each then nothing; make -q passes at 2, 4 and 8 threads (record 034)"
120,2026-12-21,0dfd217,tributary,stamp check,,,,,,,,"make check-stamps passes in 39 s: on a copy with the partition's synthesis, touched sources keep the plan and its stamp, and a line added to flow/floorplan.py or PYTHON changed on the command line redoes the plan once; a stamp that hashes names in place of content fails at the added line and one written on every call at the touched sources, exit 1 each (record 034)"
121,2026-12-21,e1d9172 with the stitch uncommitted,tributary,final,5.5,0.0,21.1,0,0,,,stitch by clock gate with clk_fast as the tail group; repair margins 20 ps with the tool's padding; 16 lockup latches (record 035)
122,2026-12-21,21b74ad with flow uncommitted,tributary,final,5.6,0.0,,0,0,,,"no padding beyond the margin, pin paths first; one M4 gcell over at a capacity cut of 0.2 (37% usage), routed at 0.15; 650 hold buffers; drops measured end by end, worst 18.3, 18.5 and 9.6 ps over every end (record 036)"
123,2026-12-21,21b74ad with flow uncommitted,tributary,final,6.0,0.0,12.0,0,0,,,"margins 19, 19 and 10 ps: 520 hold buffers; sign-off timing fails port skew at SS, tap_data_q[7] 62 ps off the mean, the chain ends drawn east (record 035)"
124,2026-12-21,067b2ab with flow uncommitted,tributary,final,135.8,0.0,15.2,0,0,,,"chains begin and end on the clk_half free tree, scan ports on clk_half: 6 lockup latches, 47 links between two gates; 513 hold buffers; sign-off timing fails slew on 57 SE pins at SS (record 035)"
125,2026-12-21,067b2ab,tributary,final,130.8,0.0,13.0,0,0,,54.2,"scan_en tree repaired on extracted wires: sign-off timing passes (setup +130.8, hold +13.0 ps); routed cell area 3,653 um2 on release 1.2's core (record 038)"
126,2026-12-21,57728f8,tributary,final,126.2,0.0,16.7,0,0,,58.5,"core from 3,653 um2 over 0.58: die 115.02 x 57.51 um; 448 hold buffers; sign-off timing passes; dc_sum and power_sum gates moved to the common gate level (records 037, 038)"
127,2026-12-21,21b74ad with flow uncommitted,nabeul_fem,final,45.2,0.0,,0,0,,,"new stitch with run 122's partition views: 7 lockup latches, 1 link between two gates"
128,2026-12-21,57728f8,nabeul_fem,final,58.0,0.0,-2.7,0,0,,52.4,"run 126's views, margin 5 ps without padding: 965 hold buffers; sign-off timing misses shift hold by 2.7 ps (fit_engine.records[11], a 9.6 ps drop from the route's estimate); strip 2,956 um2 at 52.4%; drops measured (record 036)"
129,2026-12-21,81f9055 with flow uncommitted,nabeul_fem,final,-0.9,-0.9,29.7,0,0,,,"margins 13, 22 and 14 ps over every end and 39 ps on pin paths, strip 5,098 um2: tap inputs padded past their setup budget; set aside (record 036)"
130,2026-12-21,771490f,nabeul_fem,final,10.9,0.0,14.6,0,0,,59.2,"margins 13, 22 and 14 ps over every end, strip 5,213 um2 from 3,023 um2 with taps: 2,745 hold buffers, 1,116 on scan links; set aside (record 036)"
131,2026-12-21,771490f with flow uncommitted,tributary,final,120.1,0.0,10.4,0,0,,58.5,"margins from the ends within 30 ps (7, 14 and 3 ps), pins 20 ps: 112 hold buffers; sign-off timing passes (record 036)"
132,2026-12-21,771490f with flow uncommitted,nabeul_fem,final,51.3,0.0,-5.9,0,0,,58.2,"margins 10, 6 and 11 ps, pins 22 ps at global route: 1,215 hold buffers; sign-off timing misses shift hold at SS by 5.9 ps on 29 tap inputs (record 036)"
133,2026-12-21,771490f with flow uncommitted,nabeul_fem,final,51.4,0.0,5.4,0,0,,58.3,"pins 20 ps at detailed route: 1,270 hold buffers; sign-off timing passes; flat timing misses shift hold by 16.8 ps at SS inside a partition (read_count to read_data, a clk_half to clk_fast crossing) (record 036)"
134,2026-12-21,10e7c1f,both,final,0.7,0.0,6.0,0,0,,,the partition's crossing registers and latches with its pin paths at 20 ps: sign-off timing passes at both levels; flat shift hold -17.6 ps at SS; top setup +0.7 ps on tap inputs (record 036)
135,2026-12-21,10e7c1f with flow uncommitted,nabeul_fem,final,0.6,0.0,6.2,0,0,,,"shift bypass balanced on the partitions' pins: partition crossings pass flat, but the flat mean moves and the top's scan_out misses shift hold by 18.4 ps at FF; set aside"
136,2026-12-21,10e7c1f with flow uncommitted,both,final,24.6,0.0,-6.6,0,0,,58.7,"partition crossings and latches at 40 ps: 277 hold buffers, sign-off timing passes (+115.7, +12.4 ps); top: one M2 gcell over at 0.2, routed at 0.15; top misses hold by 6.6 ps at FF on partition bin outputs into cross_power (record 036)"
137,2026-12-21,10e7c1f with flow uncommitted,nabeul_fem,global route,,,,1,,,,the blocks' pins in the pin pass: one M2 gcell edge over its adjusted capacity at 6% usage; stopped
138,2026-12-21,10e7c1f with flow uncommitted,nabeul_fem,final,51.9,0.0,-5.7,0,0,,,M2 capacity cut 0.1: sign-off timing misses shift hold by 5.7 ps at FF on a strip crossing into a clk_quarter offset tap; flat shift hold -6.2 ps at SS on tap inputs (record 036)
139,2026-12-21,10e7c1f with flow uncommitted,nabeul_fem,final,29.6,0.0,2.7,0,0,,58.8,"ports and block pins 30 ps and crossings 18 ps at detailed route: sign-off timing and flat timing pass; 2,275 hold buffers (record 036)"
140,2026-12-21,10e7c1f with flow uncommitted,nabeul_fem,final,13.7,0.0,2.7,0,0,,,"ports 28 ps, block pins 20 ps: 1,832 hold buffers; flat shift hold -0.7 ps at FF on a bin output into cross_power (record 036)"
141,2026-12-21,0e568d4,both,final,13.6,0.0,2.9,0,0,,58.6,"block pins 23 ps: sign-off timing passes at both levels (partition +115.7 and +12.4 ps), flat timing passes in both modes at SS, TT and FF; hold buffers 277 in the partition and 1,924 at the top (records 036, 038)"
142,2026-12-21,0e568d4,tributary,sign-off,115.7,0.0,12.4,0,0,18265,58.7,"signoff run --record on run 141's layout: SIGNOFF PASS (27 checks); power 4.032 mW, die 6,614.8 um2, mutants 26 of 30 and 17 of 20, coverage 95.8% and 93.3%"
143,2026-12-21,0e568d4,nabeul_fem,sign-off,13.6,0.0,2.9,0,0,18783,,"signoff run --record: SIGNOFF PASS (29 checks); power 37.514 mW, die 40,838 um2, IR drop 1.46%; make reports: flat timing passes (setup +18.3, hold +3.1 ps), clock insertion passes, crossing report flags four strip pairs at SS (107.9 to 116.5 ps against 100)"
144,2026-12-21,0e568d4 with flow uncommitted,nabeul_fem,global route,,,,1,,,,crossing pairs: trunks' last cells may take the L flavour; the strip's clk_half and clk_quarter trunks land within 6 ps of 705 and 690 ps at the tree stage; one M2 gcell edge over at 0.1; stopped (record 038)
145,2026-12-21,0e568d4 with flow uncommitted,nabeul_fem,final,,,,0,0,,,"as 144 with the M2 cut at 0.05 and twelve clock ECO rounds: largest crossing difference at SS on the flow's extraction 118.8 ps before the ECO and 112.8 ps after, aim 89 ps; fit_engine's gate chain still lands 12.8 ps early; set aside (record 038)"
146,2026-12-21,4652ddd,both,make signoff,,,,0,0,,,"make signoff from a clean checkout with build/ empty in 49 min: every level built to GDS; SIGNOFF PASS tributary (28 checks) and nabeul_fem (30), every recorded figure found again; exit 2 on four checks: the crossing report (four strip pairs at SS above 100 ps, open), the power report (the partition's gate balance buffers unclassed, fixed in e62f2cf and passing on the same build), the partition's workload power table (emptied by run 147 started alongside) and the top's scan faults (fault drawing, fixed in fb2bf98 and passing on the same build) (record 038)"
147,2026-12-21,4652ddd,tributary,release,,,,,,,,signoff run --release on run 146's build: SIGNOFF PASS tributary (28 checks)
148,2026-12-21,4652ddd,nabeul_fem,release,,,,,,,,"signoff run --release on run 146's build, the levels check reading run 147: SIGNOFF PASS nabeul_fem (30 checks), with signoff/pending holding the project's row for the top's hold buffers"
149,2026-12-21,9e11890,both,project checks,,,,,,,,"on run 146's build after git pull: make power-workload-tributary (4.028 mW, every instance classed), make power-report and make check-floorplan (both levels' floorplan and chain rules, 10 and 9 bad chain lists refused) pass; make reports still fails on the four crossing pairs"
150,2026-12-21,9e11890,both,CI,,,,,,,,".ci/run on a fresh clone with an empty HOME: make ci passes in 1,153 s"
151,2026-12-21,5b19627 with flow uncommitted,nabeul_fem,final,,,,0,0,,,"landing ECO on run 146's routed top (regular chains): chains and groups measured on the flow's extraction and swapped to other flavours; largest crossing difference at SS 126.5 ps before, 112.2 ps after the landing and 104.0 ps after the pair ECO; fit_engine's gate 20 ps early and four banks 10 to 16 ps early could not be slowed (record 039)"
152,2026-12-21,4f18b85,nabeul_fem,final,10.2,0.0,6.4,0,0,,58.8,"chains, groups and area roots of the low flavour, landed on the routed wires: flow 93.2 ps before and 91.6 ps after the pair ECO; SIGNOFF PASS (30 checks); crossing report SS within 97.3 ps; flat shift hold -0.9 ps at TT and -6.5 ps at FF inside a partition; power 37.815 mW; 277 tap cells; 1,811 hold buffers (record 039)"
153,2026-12-21,4f18b85 with flow uncommitted,nabeul_fem,final,0.0,0.0,6.7,0,0,,,"as 152 with the partitions' pin chains and the common trunk regular: flow 90.4 and 88.9 ps; SIGNOFF PASS (30 checks) with setup +0.004 ps; crossing report SS within 97.3 ps; flat input hold -2.7 ps at FF (cfg_data to the stream input); power 37.874 mW; 1,950 hold buffers (record 039)"
154,2026-12-21,4f18b85 with flow uncommitted,nabeul_fem,final,,,,0,0,,,"regular stages with low last cells everywhere: flow 108.3 ps, the pair ECO finds no swap; the strip's clk_quarter trunk landed 9 ps late by its one low cell and took two tap groups on its output net 24 ps late (record 039)"
155,2026-12-21,420a8de,nabeul_fem,final,15.1,0.0,3.1,0,0,,58.8,"divided chains low, tap groups with low last cells, clk_fast and pin chains regular, landed on the routed wires: flow 93.3 ps before and 86.9 ps after the pair ECO; SIGNOFF PASS (30 checks); make reports with the partition on its own final extraction passes: crossing pairs at SS 77.2 to 90.4 ps (TT within 67.1, FF within 53.9), flat setup +7.4 ps (tap_hold output, func SS), flat hold +3.4 ps (shift FF), clk_quarter skew 93.6 ps; power 37.374 mW; 117 tap cells; 1,719 hold buffers (record 039)"
156,2026-12-21,420a8de,nabeul_fem,sign-off,15.1,0.0,3.1,0,0,18797,,"signoff run --record on run 155's layout: SIGNOFF PASS (29 checks, record written); power 37.374 mW, cell area 3,311.7 um2 (record 039)"
157,2026-12-21,7589e31,nabeul_fem,final,15.1,0.0,2.8,0,0,,58.3,"repair buffers that the last repair's class margins spare taken out (25) and chains replaced by fewer cells (173 fewer): 1,521 hold buffers (cap 1,650); SIGNOFF PASS (30 checks); make reports with the partition on its own final extraction passes: crossing pairs at SS 77.2 to 90.5 ps, flat setup +27.9 ps (+7.4 ps on both sign-off extractions, run 159), flat hold +3.2 ps (shift FF); power 37.366 mW (record 040)"
158,2026-12-21,7589e31,nabeul_fem,sign-off,15.1,0.0,2.8,0,0,18797,,"signoff run --record on run 157's layout: SIGNOFF PASS (29 checks, record written); power 37.366 mW, cell area 3,302.4 um2; the equivalence checker proves run 157's routed netlist equal to the RTL with scan_en at 0 (make equiv-final-nabeul_fem), where the sign-off's rtl item leaves 444 of 11,510 compare points to random simulation (record 040)"
159,2026-12-21,72b01ba,both,make signoff,,,,0,0,,,"make signoff from a clean checkout with build/ empty in 37 min: both levels built to GDS, DEF, GDS and SPEF equal byte for byte to runs 141 (partition) and 157 (top); SIGNOFF PASS tributary (28 checks) and nabeul_fem (30), every recorded figure found again; every project check passes, make equiv-final-nabeul_fem included; make reports on both sign-off extractions: crossing pairs at SS 77.2 to 90.5 ps (TT within 67.1, FF within 53.9), flat setup +7.4 ps (tap_hold output, func SS), flat hold +3.2 ps (shift FF), skew 79.0, 78.4 and 93.7 ps; idle power: partition 1.231 mW, block 24.330 mW"
160,2026-12-21,72b01ba,tributary,release,,,,,,,,signoff run --release on run 159's build: SIGNOFF PASS tributary (28 checks)
161,2026-12-21,72b01ba,nabeul_fem,release,,,,,,,,"signoff run --release on run 159's build, the levels check reading run 160: SIGNOFF PASS nabeul_fem (30 checks), with signoff/pending empty"
162,2026-12-21,57d276f,both,CI,,,,,,,,".ci/run on a fresh clone with an empty HOME: make ci passes in 655 s"
163,2026-12-22,6469b74,both,make signoff,,,,0,0,,,"release 1.2 from a clean checkout with build/ empty in 34 min: both levels built to GDS and every project check passes; exit 2 on the sign-off alone: SIGNOFF FAIL tributary (27 passed, failed: lock) and nabeul_fem (28 passed, failed: lock, levels), since 87 of the 128 files locked today (the partition testbench's, locked after release 1.2) are missing or changed in that checkout"
164,2026-12-22,7afb7c0,both,make signoff,,,,0,0,,,"release 1.3 as landed, from a clean checkout with build/ empty in 35 min: SIGNOFF PASS tributary (28 checks) and nabeul_fem (30) with run 159's sign-off figures (top setup +15.1 ps, hold +2.8 ps, power 37.366 mW), every project check passes, crossing pairs at SS 77.2 to 90.5 ps as in run 159 (record 041)"
165,2026-12-22,230aa36,both,crossing report,,,,,,,,"the crossing report before (7afb7c0) and after its fix on run 164's layouts: top release layout PASS both (77.2 to 90.5 ps at SS, TT within 67.1, FF within 53.9, no endpoint in two regions); partition alone FAIL before (flagged as ideal on built trees), PASS after (65.9 ps at SS); planted ideal clocks at the top PASS before, refused after; planted crossings between regions (481 and 30 endpoints) PASS before, refused after (record 041)"
166,2026-12-22,0708503,both,make signoff,,,,0,0,,,"make signoff in run 164's build after the crossing report fix and the specification corrections: the top rebuilt from its tree stage (cts.tcl comment), DEF, GDS, SPEF and netlist equal byte for byte to run 164's; SIGNOFF PASS both levels, every project check passes, the four planted crossing report inputs refused for their own flags; 32 min (record 041)"
167,2026-12-22,3742de5,both,CI,,,,,,,,".ci/run on a fresh clone with an empty HOME: make ci passes in 609 s"
168,2026-12-22,fa23d95,both,make signoff,,,,0,0,,,"release 1.3 from a clean clone with build/ empty on a new machine in 37 min: SIGNOFF PASS tributary (28 checks, record 15 of 15) and nabeul_fem (30, record 18 of 18), every project check passes; final DEF, GDS, SPEF and netlist hashes in record 042"
169,2026-12-22,63875fb,both,make signoff,,,,0,0,,,"make signoff in run 168's build after the specification's tap_hold bound (section 4.2) changed to 23 clk_fast cycles: no stage redone, final files equal byte for byte to run 168's, SIGNOFF PASS both levels, every project check passes, 30 min (record 042)"
170,2026-12-22,c24854d,both,CI,,,,,,,,.ci/run on a fresh clone with an empty HOME: make ci passes in 668 s
