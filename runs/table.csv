run,rtl_commit,stage,mode,corner,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct,note
001,08187a4,placement,func,SS,12.7,0.0,18.8,0.099,,28739,56.9,ideal clocks; estimated parasitics; area of cells taps and macros; 1166 cells with open supply pins
001,08187a4,placement,shift,SS,237.1,0.0,26.8,0.099,,28739,56.9,ideal clocks; estimated parasitics
001,08187a4,placement,capture,SS,12.7,0.0,19.6,0.099,,28739,56.9,ideal clocks; estimated parasitics
002,1b4a574,placement,func,SS,37.5,0.0,18.8,,,,56.9,supplies connected; PDN-0257 on the rails beside the page and dirty buffer macros
002,1b4a574,placement,shift,SS,276.0,0.0,28.4,,,,56.9,
002,1b4a574,placement,capture,SS,37.5,0.0,19.6,,,,56.9,
003,8ede6af,placement,func,SS,47.8,0.0,18.9,0.099,,28694,56.8,grid halo 0.5 um; RTL with the cfg-side MIG registers
003,8ede6af,placement,shift,SS,162.6,0.0,24.1,0.099,,28694,56.8,
003,8ede6af,placement,capture,SS,47.8,0.0,19.6,0.099,,28694,56.8,
004,8ede6af,route,func,SS+FF,97.1,0.0,,0,2,30324,60.0,flow timing after extraction with both corners loaded; 14 gcell edges over the adjusted capacity with free tracks; mclk insertion 418 ps skew 54 ps at SS
005b,5f0c97d,signoff,func,SS,51.6,0.0,,0,2,30005,59.4,sign-off slack and electrical only; worst setup over all modes; mclk insertion 364 ps skew 82 ps at SS
005b,5f0c97d,signoff,shift,FF,,,-111.3,0,2,30005,59.4,118 endpoints miss hold: cfg_clk to mclk port crossings on one scan_clk
005b,5f0c97d,signoff,shift,SS,,,-146.6,0,2,30005,59.4,87 endpoints miss hold
005b,5f0c97d,signoff,capture,FF,,,-109.7,0,2,30005,59.4,lockup latch on the cfg_clk tree into an lclk scan input
006,9d3772c,signoff,all,SS+TT+FF,44.2,0.0,-5.0,0,0,29879,59.2,whole sign-off; setup met in every mode and corner; hold misses only shift FF by 5 ps on 2 endpoints (scan_in[7]); mclk insertion 384 ps skew 71 ps at SS
006b,9d3772c,route,func,SS+FF,46.6,0.0,,0,0,29855,59.1,clean export; port buffers restored and kept; SLVT 5.7% of cells
007,2ebe2be,route,func,SS+FF,62.4,0.0,,0,0,29307,58.1,TRACKER_DEPTH 16; clean export; mclk insertion 349.5 ps skew 71.3 ps func SS; 405.1 ps in capture
007,2ebe2be,signoff,shift,SS,,,-109.9,0,0,29307,58.1,slack and electrical only; setup met everywhere; 25 request FIFO words miss hold (test-mode hold buffers removed by the functional repair)
007,2ebe2be,signoff,shift,FF,,,-87.5,0,0,29307,58.1,42 endpoints miss hold
008,2ebe2be,signoff,func,SS,6.5,0.0,33.9,0,0,29338,58.1,slack electrical and routing only; test-mode hold cells kept; worst setup on a register port crossing held to 1 ns
008,2ebe2be,signoff,shift,FF,99.0,0.0,-15.8,0,0,29338,58.1,2 endpoints miss hold on scan_in[7]; TT -3.7 ps on 1
009,fcf1c60,count,all,,,,,,,29338,58.1,cells synthesized 57637 placed 65431 routed 76697 at TRACKER_DEPTH 16; 60413 and 68043 at 32
010,fcf1c60,placement,func,SS,-97.7,-191.5,18.7,,,,,ideal clocks; u_copy.order_rptr to pb_enable through a scan mux
010,fcf1c60,placement,shift,SS,158.5,0.0,14.3,,,,,
010,fcf1c60,placement,capture,SS,-97.7,-191.5,19.5,,,,,
011,cb837c3,placement,func,SS,-28.7,-95.6,18.7,,,,,ideal clocks; u_regs parity counter
011,cb837c3,placement,shift,SS,237.0,0.0,14.5,,,,,
011,cb837c3,placement,capture,SS,-28.7,-95.6,20.0,,,,,
012,fcf1c60,signoff,all,SS+TT+FF,6.5,0.0,-15.8,0,0,29338,58.1,whole sign-off of run 008 without a verdict: ir VDD 2.59% VSS 2.86%; shift hold scan_in[7]; drc lvs gatesim pass
013,cb837c3,route,capture,SS,,,,,,,,M8 and M9 meshes at 25% per net; tree on M5 wire figures; SLVT controller cells; mclk insertion 409.9 ps with the 19 ps driving cell counted; not kept
014,cb837c3,route,capture,SS,,,,,,,,SLVT clock gates; insertion from the clock pin; mclk insertion 361.3 ps capture 329.2 ps func; skew 58.6 ps
015,cb837c3,route,capture,SS,,,,,,,,tree without BUFx4f and with clusters of 40; mclk insertion 366.1 ps; not kept
016,cb837c3,signoff,all,SS+TT+FF,40.3,0.0,1.5,0,0,29152,57.8,whole sign-off: slack ir drc lvs and timing audit pass; IR VDD 1.61% VSS 1.54%; clocks failed on 155 ps slew at TT on the lclk controller flops; record missing; mclk insertion 336.0 ps capture SS
017,cb837c3,route,capture,SS,,,,,,,,outline from the frozen netlist (core 282.96 x 177.12 um); mclk insertion 367.9 ps; not kept
018,cb837c3,route,capture,SS,,,,,,,,both controllers held at their pins; controller slew 10 ps; mclk skew 129.4 ps (SRAM clocks -97 to +46 ps); not kept
019,cb837c3,route,capture,SS,,,,,,,,lclk controller held at its pin; mclk skew 105.3 ps; not kept
020,cb837c3,signoff,all,,,,,,,,,layout of 207ab7b (same as run 016); whole sign-off stopped after 15 minutes for run 021
021,cb837c3,signoff,all,SS+TT+FF,45.2,0.0,1.3,0,0,29152,57.8,SIGNOFF PASS; IR VDD 1.61% VSS 1.54%; mclk insertion 336.7 ps capture SS skew 50.4 ps; lclk controller buffered; 57513 synthesized 67123 placed 75013 routed cells
022,cb837c3,cts,func,SS,,,,,,,,frozen outline; controllers fenced at their pins; H-tree of 16 taps with leaf trees on listed nets and gates below the taps; mclk insertion 518.6 ps and skew 272.5 ps (placement estimate); not routed
023,cb837c3,cts,func,SS,,,,,,,,the same top with the leaf trees built from the clock source; mclk skew 176.4 ps (estimate); not routed
024,cb837c3,cts,func,SS,,,,,,,,trunk and root only with SRAM buffers on the trunk net; trunk 137 ps; mclk skew 227.6 ps (estimate); not routed
025,cb837c3,route,capture,SS,,,,,,,,gates at tap level and branches padded to the latest; mclk insertion 374.8 func 406.8 capture; skew 47.8 ps; 8566 hold buffers
026,cb837c3,cts,func,SS,,,,,,,,gates over 128 registers split; latest branch 364.4 ps (estimate); not routed
027,cb837c3,route,capture,SS,,,,,,,,gate feeders beside the taps; mclk insertion 349.3 func 381.4 capture; skew 59.2 ps; 5628 hold buffers
028,cb837c3,cts,func,SS,,,,,,,,feeders on trunk and root; latest branch 359.9 ps (estimate); stopped
029,cb837c3,route,capture,SS,37.4,0.0,-19.8,,,,,root halfway and no trunk buffer; controller flops behind a buffer; mclk insertion 331.2 func 363.6 capture; skew 83.7 ps; slack check: hold shift FF -19.8 ps TT -7.0 ps
030,cb837c3,route,capture,SS,,,,,,,,BUFx24 root and nodes; SRAM aim 40 ps; mclk insertion 336.0 func 368.4 capture; skew 70.1 ps; not kept
031,cb837c3,cts,func,SS,,,,,,,,repeaters before far feeders; latest branch 319.7 ps (estimate); stopped
032,cb837c3,route,capture,SS,,,,,,,,run 029 with SRAM aim 40 ps; mclk insertion 330.8 func 363.0 capture; skew 71.5 ps
033,cb837c3,cts,shift,FF,,,,,,,,shift repair with 30 ps more margin added 15866 cells; stopped
034,cb837c3,cts,func,SS,,,,,,,,feeders spread over the nodes by load; latest branch 295.6 ps (estimate); stopped with run 033's margin
035,cb837c3,route,capture,SS,48.4,0.0,-11.7,,,,,feeders spread by load; register port tree delayed; mclk insertion 323.1 func 355.6 capture; skew 65.2 ps; slack check: hold shift FF -11.7 ps (56 endpoints); the mode repairs ran without wire estimates
036,cb837c3,route,capture,SS,,,,,,,,tap regions split across the longer side; same DEF as run 035
037,cb837c3,route,capture,SS,69.2,0.0,-3.2,,,,,shift repair with estimates and 30 ps hold uncertainty on the register port; mclk insertion 319.7 func 351.9 capture; skew 65.1 ps; slack check: 2 endpoints at -3.2 ps (scan_en to a gate copy)
038,cb837c3,route,capture,SS,,,,,,,,balance target the latest branch of 32 registers or more; mclk insertion 305.4 func 337.6 capture; skew 66.5 ps; SRAMs 36.9 ps early; lclk 185.3 and 217.1 ps skew 26.8 ps
039,cb837c3,signoff,all,,,,,,,,,make signoff from a clean clone of 795bd73 (layout of run 038): the flow rebuilt the same final DEF in 13 minutes; make views then failed in the scan description after 25 minutes (a scan mux rebuilt by repair); no sign-off verdict
040,cb837c3,route,capture,SS,,,,,,,,layout of run 038 with the ECO stage tried; its timer reports no clock-gating check in shift; not kept
041,cb837c3,route,capture,SS,,,,,,,,two delay buffers on each functional clock gate's test enable (194 cells)
042,cb837c3,route,capture,SS,,,,,,,,run 041 with the M9 strap pair under the west VDD bump column
043,cb837c3,signoff,all,,,,,,,,,make signoff from a clean clone of 19dfd6d (layout of run 042): the flow rebuilt the same final DEF; make views stopped on the scan tracer (a scan mux rebuilt as AND2 and AO21); no sign-off verdict
044,cb837c3,signoff,all,SS+TT+FF,,,,,,74326,,whole sign-off of the layout of run 042: 25 checks passed (slack ir drc lvs equiv rtl gatesim coverage mutants rebuilt among them); timing audit goals and record not reported at commit; project checks pass but check-clocks (mclk capture 339.7 ps against the 330 ps aim)
045,cb837c3,route,capture,SS,,,,,,,,tap pads behind the tap buffer; measured pad delays and faster-Vt trimming: mclk capture insertion 329.0 ps; skew 92.7 ps by the corrected count
046,cb837c3,route,all,SS+TT+FF,44.5,0.0,2.6,,,,,run 045 with gate copies split by span at any size and a 30 ps SRAM advance at the tree step: mclk capture insertion 327.1 ps and skew 66.5 ps; sign-off slack 66 of 66 (worst hold in shift at FF)
047,cb837c3,signoff,all,SS+TT+FF,47.6,0.0,3.6,,,,,make signoff from a clean clone of 1b3bec1 (layout of run 042): SIGNOFF PASS (29 passed); make check-clocks failed (insertion aim; the uncorrected count hid 87.7 ps of skew); 126 min
048,cb837c3,signoff,all,SS+TT+FF,44.5,0.0,2.6,,,,,make signoff from a clean clone of e21313f (layout of run 046 rebuilt bit for bit): SIGNOFF PASS (29 passed) and 11 of 11 project checks pass; power 161.18 mW; IR 1.57% and 1.59%; 109 min
049,cb837c3,signoff,all,SS+TT+FF,44.5,0.0,2.6,,,,,signoff run --release on the result of run 048: SIGNOFF PASS (30 passed; record 35 of 35); release 1.0 not declared (lookup bound missed); 88 min
050,c711a84,rtl,func,,,,,,,,,start rules of the filter bank for the lookup bound (follows; four rows; paced starts; walk sets keeping two rows): lookup at most 6 cycles for room and 8 with a walk set's turn; collide over five 14.89% -> 0.11% over eight seeds (make lookup-sweep)
051,c711a84,route,all,SS+TT+FF,32.0,0.0,3.2,,,,,four-row write buffers: 68606 synthesized cells and 17086 registers; mclk capture insertion 331.5 ps misses the 330 ps aim (padded gate copies overtook the taps after routing)
052,c711a84,route,capture,SS,,,,,,,,clock balance never pads past the latest branch: insertion 328.0 ps; skew 72.3 ps over the 70 ps aim
053,c711a84,route,all,SS+TT+FF,58.6,0.0,4.0,,,,,padded register branches aim 6 ps under the latest branch: insertion 322.5 ps and skew 68.2 ps; SRAM hold at FF 15.0 ps; all project clock checks pass
054,c711a84,signoff,all,SS+TT+FF,58.6,0.0,4.0,,,,,make signoff from a clean clone of e0ce29b (layout of run 053 rebuilt bit for bit): SIGNOFF PASS (29 passed) and 11 of 11 project checks pass; power 164.83 mW; IR 1.58% and 1.61%; mutants 96 and 98 survive; 151 min
055,c711a84,signoff,all,SS+TT+FF,,,,,,,,release run (--release) on run 054's result in its clean clone; the machine was shut down after 19 checks had passed and before the verdict; no result kept
056,c711a84,eco,all,SS+FF,48.1,0.0,5.0,,0,,,ECO stage (make flow-eco) on a copy of run 054: nothing under the margins (setup 0 and hold 2 ps in the flow) and the database left as routed; at a hold margin of 8 ps it added 3176 hold buffers and routed them clean (flow hold at FF 13.9/14.0/10.7 ps); 7.8 min
057,c711a84,signoff,all,SS+TT+FF,,,,,,,,make signoff SIGNOFF_RECORD=--release from a clean clone of 64e1eb2; the flow rebuilt run 054's final DEF bit for bit and four project checks had passed when the machine was shut down; no verdict
058,c711a84,signoff,all,SS+TT+FF,58.6,0.0,4.0,,,,,make signoff SIGNOFF_RECORD=--release from a clean clone of 0c36c26 (run 054's layout rebuilt; ECO stage left it as routed): SIGNOFF PASS with the release bars (30 passed; record 35 of 35) and 11 of 11 project checks; release run of release 1.0; 103 min
059,a12da02,route,all,SS+FF,23.7,0.0,3.0,,,,,page copy write-backs take cycles that a waiting fill frees: workload 128 cycles a page at seeds 1 to 16 (129 at seeds 8 and 9 before); layout with the flow of 0c36c26: mclk skew 71.8 ps at SS misses the 70 ps aim; SRAM hold at FF 11.3 ps; flow timer figures
060,a12da02,route,all,SS+FF,43.2,0.0,11.2,,,,,an SRAM branch that no pad fits takes its BUFx8 in LVT: mclk skew 71.8 to 64.7 ps and capture insertion 327.2 ps at SS; SRAM hold at FF 14.9 ps; the ECO stage repaired shift hold at FF (+1.6 ps) with 451 buffers; flow timer figures
061,a12da02,signoff,all,SS+TT+FF,52.5,0.0,9.0,,,,,make signoff SIGNOFF_RECORD=--record from a clean clone of 4cc8bc5 (layout of run 060 rebuilt): SIGNOFF PASS (29 passed) and 11 of 11 project checks; power 165.13 mW; IR 1.59% and 1.60%; no surviving mutant; 97 min
062,a12da02,signoff,all,SS+TT+FF,52.5,0.0,9.0,,,,,make signoff SIGNOFF_RECORD=--release from a clean clone of 3bf2806 (run 061's layout rebuilt; testbench of bef1715 and 3bf2806): SIGNOFF PASS with the release bars (30 passed; record 35 of 35) and 11 of 11 project checks; power 165.10 mW; release run of release 1.1; 79 min
063,a12da02,review,,,,,,,,,,signoff --only drc with --seed 2 and 3 on run 062's build: both pass (111 windows each); --only mutants --seed 2: 25 of 30 caught (83.3% against 85) on the testbench of 3bf2806 and 28 of 30 at 129e144 (29 at aafde35); survivors 4 and 100 and 104 judged without effect at the ports; 30 open
064,5a63017,signoff,all,SS+TT+FF,42.0,0.0,4.4,,,,,make signoff SIGNOFF_RECORD=--record from a clean clone of bc57e9e (four mends of release 1.1): SIGNOFF PASS (29 passed); 9 of 11 project checks (check-floorplan 60.2% placed over 60.0%; occ-sim-netlist extraction stops at the scan_en port buffer); power 165.18 mW; IR 1.61%; no ECO repair; 64 min
065,5a63017,route,all,SS+FF,13.3,0.0,4.6,,,30088,60.03,scan enable trees built at their fanout of 32 (549 buffers against 1057): placed 60.03% is still over the project's 60.0%; mclk skew 78.3 ps and capture insertion 334.9 ps at SS miss the 70 and 330 ps aims; flow timing; not kept alone
066,5a63017,eco,all,SS+TT+FF,29.3,0.0,12.4,,0,30047,59.95,065 with synthesis at high effort: placed 59.95%; mclk skew 58.0 ps and capture insertion 327.0 ps at SS; SRAM hold at FF 4.4 ps under the 10 ps margin until the ECO stage held the SRAM inputs to it (24.2 ps after); signoff --only slack and electrical pass (setup +29.3 ps and hold +12.4 ps)
067,5a63017,signoff,all,SS+TT+FF,29.3,0.0,12.4,,0,30047,59.95,make signoff SIGNOFF_RECORD=--record from a clean clone of 7ee81a8 (run 066's layout rebuilt): SIGNOFF PASS (29 passed) and 11 of 11 project checks; power 165.26 mW; IR 1.63%; SRAM hold at FF 24.2 ps; mutant 16 (a reset bypass's select inverter) survives; 71 min
068,5a63017,signoff,all,SS+TT+FF,29.3,0.0,12.4,,0,30047,59.95,release run of release 1.2: make signoff SIGNOFF_RECORD=--release from a clean clone of f349f0b (run 066's layout rebuilt): SIGNOFF PASS with the release bars (30 passed; record 35 of 35) and 11 of 11 project checks; figures equal run 067's; 78 min
069,1f2fde7,eco,all,SS+FF,18.5,0.0,13.7,,,30043,59.94,INJECT mend with the flow of f98a17d: 69090 synthesized cells; mclk capture insertion 335.2 ps at SS over the project's 330 ps (page buffer gates fed from nodes up to 150 um away); flow timing; not kept
070,1f2fde7,eco,all,SS+FF,41.7,0.0,13.4,,,30043,59.94,069 with gate nodes on the root for gates beyond 90 um of every node and padded branches aimed 10 ps under the latest: mclk capture insertion 325.4 ps and skew 62.0 ps at SS; aim of 6 ps gave 326.6 ps and setup +16.7 ps; flow timing
071,1f2fde7,signoff,all,SS+TT+FF,51.4,0.0,10.7,,0,30043,59.94,make signoff SIGNOFF_RECORD=--record from a clean clone of 9b55ca0 (run 070's layout rebuilt): SIGNOFF PASS (29 passed) and 11 of 11 project checks; mclk capture insertion 325.4 ps; SRAM hold at FF 14.8 ps; power 165.71 mW; IR 1.62%; mutant 16 survives as in run 067; 84 min
072,1f2fde7,signoff,all,SS+TT+FF,51.4,0.0,10.7,,0,30043,59.94,release run of release 1.3: make signoff SIGNOFF_RECORD=--release from a clean clone of b41bea9 (run 070's layout rebuilt): SIGNOFF PASS with the release bars (30 passed; record 35 of 35) and 11 of 11 project checks; figures equal run 071's; 81 min
