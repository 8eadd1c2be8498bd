run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
fp0,global_place,,,,31.25% GPL tiles,,880957,regions sized from the planned unit figures; eigen moved in with the lanes
fp1,global_place,,,,23.14% GPL tiles; 0 global route,,881492,regions re-derived from synthesis; lanes in channel B
fp2,global_place,,,,23.49% GPL tiles; 2 global route,,881555,lanes in channel A; estimator in channel B
fp2,place,-6.315,-1924.94,-0.667,,,943682,no setup repair at placement; area script made ripple adders
fp4,global_place,,,,22.68% GPL tiles; 0 global route,,896223,ABC speed script; regions resized (cov 0.58; register band 30 um)
fp4,place,-0.030,-0.07,-0.676,,,958727,setup repair before legalization; hold from ideal clocks at the SRAM pins
cts1,cts,-0.093,-0.18,0.031,,,1078859,SRAM clock lead 1.13 to 1.23 ns at slow; 369 hold buffers; clock nets split to 8 sinks
grt1,global_route,0.003,0.0,0.030,0 (37.5% usage),,,flow repair after global route with both corners; antenna repair left 0 violations
drt1,detail_route,,,,,23 after pass 7 (32142; 13459; 12338; 467; 85; 30),,Metal2 shorts and spacing cleared at pass 4; still routing when recorded
drt1,detail_route,,,,,0 after pass 9 (32142; 13459; 12338; 467; 85; 30; 23; 23; 0),,second attempt from grt1 at 8 threads; antenna repair then took two reroutes to 0
signoff1,signoff,-1.200,-126.9,-0.076,,,,whole run on the first routed database: misses slack; electrical; clocks; drc clean (6234 s)
eco1a,eco,0.050,0.0,0.051,,DRT-1010 at 164 nets,,ECO on the first routed database: repair met both margins before routing; reroute stopped on off-grid SRAM and port wires
r2,place,-0.037,,,,,,second pass: RTL with packed arrays
r2,cts,-0.101,,0.031,,,,second pass
grt2,global_route,-0.019,0.0,0.030,0 (41.1% usage),,,per-layer capacity Metal2 0.65; Metal3 0.5; Metal4 and Metal5 0.15
drt2,detail_route,,,,,0 after pass 8 (18294; 3161; 2550; 58; 4; 2; 2; 0),,70 minutes at 8 threads including three antenna rounds
eco1b,eco,0.036,0.0,0.051,,164559 to 326002 in pass 1,,ECO on the second routed database: repair before routing; reroute did not converge and was stopped
signoff2,signoff,-1.261,-366.5,-0.021,,,,whole run on the second routed database: misses slack; electrical; clocks; own checks acc-loop (-1.051) and region density (62.1 to 69.0%)
cal1,resize,-0.492,-4.7,,,,,third build from the second pass's 3_3_place_gp.odb with flow/parasitics.tcl (wire RC fitted to the extraction)
cal1,cts,0.001,0.0,0.030,,,,clock tree and repair on placement estimates with the fitted file
cal1,global_route,-0.337,-9.1,0.030,0 (41.4% usage),,,stock repair; the written database timed at -1.919 after the antenna repair
cal1b,global_route,-0.004,0.0,0.032,0 (41.4% usage),,,flow/post_global_route.tcl repairs again after the antenna repair
cal1b,detail_route,,,,,0 after pass 7 (17706; 3258; 2799; 39; 5; 5; 0),,80 minutes at 7 threads including two antenna rounds
cal1b,signoff_partial,-0.256,-1.31,-0.056,,,,signoff --only parasitics;slack;electrical;clocks;power;routing;antenna: 8 slew / 7 cap pins; port skew met; power 67.04 mW; acc-loop +0.222
ms,signoff,-1.261,-366.5,-0.021,,,,make signoff in one command from a clean checkout of ed3e3db: 3 h 14 min; same figures as signoff2; record written
cal2,global_route,0.071,0.0,0.046,0,,,post-grt repair with setup margin 0.25; hold margin 0.1; max wire 500 um (working copy only): 3419 buffers (+3.6% area); detailed route stopped after pass 1 (19066)
signoff3,signoff,-0.256,-1.31,-0.056,,,,whole run on cal1b (fitted wire RC): 26 pass; open slack; clocks; electrical; DRC 5107 s; record written
x1,cts,,,,,,,clock tree trial on cal1b's placement: plan's buffers; 500 um; 60 um clusters; gates moved: 1780 tree cells 56234 um2; skew 929 ps slow
x5,cts,,,,,,,x1 with the root buffer at the pin and gate clusters of 4 within 150 um: 1794 tree cells 56869 um2; skew 784/565/409 ps
x6,cts,,,,,,,x5 with SRAM taps on the trunk's delay buffers: 1794 tree cells 57979 um2; skew 672/467/358 ps; worst clock-pin slew 106 ps typ
x7,cts,,,,,,,x6 with buf_8 as the root buffer: 37358 um2 but skew 947 ps slow; not taken
e1,global_route,,,,31,,,regions at 1.3x; scan port buffers; planned tree (1797 cells 58239 um2; skew 621/437/348 ps); long nets at 800 um (1089 buffers): global route failed with 31 overflow (GRT-0116)
final2,signoff_partial,-0.216,-0.261,-0.017,0,,,make signoff at 12 threads from a clean clone of 81fd9a7: flow 50 min; grt 0 overflow; drt 0 markers; sign-off slack/electrical/clocks on the flow's database: 7 cap pins; port skew 0.797 ns slow; clock-pin slew 1256 ps typ; stopped at the ECO on a relative SPEF path
final2-eco,signoff_partial,-0.296,-0.413,0.0,0,,,make signoff-eco at 12 threads (332b38b): 141 nets rerouted in 14 min to 0 markers; hold met; 1 cap pin; setup worse; clocks as before; IR 0.10/0.12%; lvs antenna routing grid power pass; DRC not finished when the session ended
final2-whole,signoff,-0.296,-0.413,0.007,0,0,,whole run on the ECO's database: SIGNOFF FAIL (rebuilt error); open slack clocks electrical; DRC 0; power 53.9 mW; record written
final2r,route,,,,0,0,,rerun of 6ba6063 at 12 threads: the same tree as final2 cell for cell; sign-off clocks on its base extraction 0.797 ns port skew and 1255.8 ps slew as final2; read for the lane path and the channel-B clock arrivals (runs/lane_stage1.rst; runs/clock_zones.rst)
lane1,synth,,,,,,1761827,fourth full-adder level behind the stage-2 registers: lane 12747 cells against 10012; utilization 0.540 over the plan; dropped (runs/lane_stage1.rst)
final3,signoff,0.089,0.0,0.059,0,0,,make signoff at 12 threads from a clean clone of 774c23a in 1 h 43 min: slack and clocks met (port skew 0.295 ns; slew 115 ps); 1 cap pin 302.5 fF; rebuilt open (final2's views); DRC 0; power 51.8 mW; check-floorplan fails eigen_proj 64.6% bm_stage2 61.9% (runs/final3.rst)
z1,cts,,,,,,,one clock tree a channel on final3's placement: skew 537 ps at slow on the estimate but SRAM lead 0.198 to 1.470 ns; not adopted (runs/clock_zones.rst)
eco3d,signoff_partial,-0.004,-0.004,0.059,,0,,ECO on final3 with 25% capacitance margin: 0 cap pins; 1 setup endpoint (runs/eco3.rst)
eco3e,signoff_partial,0.007,0.0,0.059,,0,,ECO on final3 with 25% capacitance and 0.15 ns setup margins: slack electrical clocks met (runs/eco3.rst)
final4,signoff,0.007,0.0,0.059,0,0,,make signoff at 12 threads from a clean clone of ef0a8ea in 1 h 51 min: SIGNOFF PASS (29 checks; rebuilt passes with the committed views); DRC 0; power 51.8 mW; acc-loop +0.212/+0.890/+0.330 ns; check-floorplan fails eigen_proj 64.6% bm_stage2 61.9% (runs/final4.rst)
release1,signoff,0.007,0.0,0.059,0,0,,signoff --release on final4's build from a clone of 4980259: SIGNOFF PASS (31 checks; lock and record pass) (runs/release1.rst)
tree1,global_route,0.090,0.0,0.100,0,,,c986185's trunk and three sub-trees from a clean clone at 12 threads: all six banks on the trunk buffer's net; sub-tree means 2.306/2.876/2.787 ns at slow on the global-route estimate; stopped in detailed routing (runs/clock_tree.rst)
tree2,route,0.170,,0.012,0,0,,606c14c's tree on tree1's placement (tree 4 threads, route 12): no ECO; extraction spread 588/368/250 ps slow/typ/fast, 1873 tree cells 37600 um2; clock wire RC calibrated on it (runs/clock_tree.rst)
final5,signoff,0.203,0.0,0.035,0,0,,make signoff at 12 threads from a clean clone of 30af7dc: ECO refused by extraction (226 clock nets cut short); ECO mended (78ef9f4) and run again: whole run 28 passed, rebuilt failed (release 1.0 views committed); spread 374/282/242 ps; clock 12.07 of 49.5 mW; eigen_proj 61.6% (runs/final5.rst)
final6,signoff,0.203,0.0,0.035,0,0,,make signoff at 12 threads from a clean clone of 78ef9f4 in 1 h 51 min: SIGNOFF PASS (29 checks; rebuilt passes); figures and views equal final5's; power 49.5 mW (clock 12.07); spread 374 ps at slow; check-floorplan fails eigen_proj 61.6% (runs/final6.rst)
release2,signoff,0.203,0.0,0.035,0,0,,signoff --release on final6's build from a clone of 69ad824: SIGNOFF PASS (31 checks; lock rebuilt record pass; own-key pending rows check-floorplan and clock-power open) (runs/release2.rst)
c1,cts,,,,,,,final6's placement and hooks (tree step only): leaf clusters 120 um; 217 trim buffers; estimated clock power 12.9 mW against 13.7 for final6's own tree (runs/clock_power.rst)
c2,cts,,,,,,,as c1 with 60 um clusters and no dummy loads: 253 trim buffers; 12.9 mW (runs/clock_power.rst)
c3,cts,,,,,,,120 um clusters and no dummy loads: 224 trim buffers; 12.6 mW (runs/clock_power.rst)
c4,cts,,,,,,,200 um clusters and no dummy loads: 271 trim buffers; 12.2 mW; clock-pin slew 127 ps at typical on the estimate (runs/clock_power.rst)
c5,cts,,,,,,,120 um clusters, no dummy loads, sg13g2_buf_2 trims: 12.3 mW; 104 ps (runs/clock_power.rst)
c6,cts,,,,,,,200 um clusters, no dummy loads, sg13g2_buf_2 trims: 313 trim buffers; 11.9 mW; 127 ps (runs/clock_power.rst)
c7,cts,,,,,,,150 um clusters, no dummy loads, sg13g2_buf_2 trims: 188 trim buffers; 11.9 mW; 112 ps; taken into 49e0877 (runs/clock_power.rst)
c8,cts,,,,,,,as c7 with sg13g2_buf_4 tree buffers: 11.7 mW; 112 ps; not taken (runs/clock_power.rst)
gp-0,global_place,,,,converged,,,final6's floorplan at 8 threads (control): as final6 (runs/floorplan_corner.rst)
gp-a,global_place,,,,0.249 after divergence,,,covariance box over the corner and part of the SRAM; SRAM not a member; no fixed area counted in the box (runs/floorplan_corner.rst)
gp-b,global_place,,,,0.248 after divergence,,,as gp-a with the SRAM a member; routability snapshot at iteration 8 (runs/floorplan_corner.rst)
gp-c,global_place,,,,0.221 after divergence,,,as gp-b with the snapshot at a mean overflow of 0.5 (runs/floorplan_corner.rst)
gp-d,global_place,,,,0.220 after divergence,,,as gp-c with the SRAM wrapper's cells in the covariance region (runs/floorplan_corner.rst)
gp-e,global_place,,,,0.226 after divergence,,,SRAM at the covariance box's east edge and wholly inside it; stock step limit (runs/floorplan_corner.rst)
gp-f,global_place,,,,0.0997,,,as gp-e with step limit 1.0: converged at iteration 2608; no routability inflation; taken into 49e0877 (runs/floorplan_corner.rst)
final7,signoff,0.158,0.0,0.077,0,0,,make signoff at 12 threads from a clean clone of 49e0877 in 1 h 52 min: covariance box over the corner and the lighter tree; SIGNOFF FAIL on clocks (one clock pin 166 ps at typical) electrical (bank 3 A_DOUT[41] 64.87 fF) and rebuilt; clock 10.46 of 47.35 mW; eigen_proj 59.4%; spread 581 ps (runs/final7.rst)
final8,signoff,0.164,0.0,0.075,0,0,,b23fd47's ECO stage on final7's flow database (make signoff-eco at 12 threads): 28 passed, rebuilt failed (release 1.1 views committed); every own check passes; spread 440 ps; clock 10.46 of 47.35 mW; eigen_proj 59.4% (runs/final8.rst)
release3,signoff,0.164,0.0,0.075,0,0,,signoff --release on final8's build from a clone of e936c2b: SIGNOFF PASS (31 checks; lock rebuilt record pass; signoff/pending empty) (runs/release3.rst)
final9,signoff,0.164,0.0,0.075,0,0,,flow of make signoff at 12 threads from a clean clone of d59f0a2 then make signoff-eco at 75fb3c2: SIGNOFF PASS (29 checks; rebuilt passes); every own check passes; record and views equal final8's (runs/final9.rst)
cg0,cts,,,,,,,final8's placement and hooks (tree step only): 256 trim buffers; registers 1.811 to 2.006 ns at slow; longest gated net 1071 um; 12.35 mW clock estimate; 114 ps (runs/clock_gates.rst)
cg1,cts,,,,,,,clock gates copied by location into 450 um groups (212 copies): 368 trim buffers; 1.934 to 2.234 ns; 14.88 mW; not taken (runs/clock_gates.rst)
cg2,cts,,,,,,,clock gates copied by location into 650 um groups (95 copies): 723 trim buffers; 1.879 to 2.131 ns; 13.80 mW; not taken (runs/clock_gates.rst)
cg3,cts,,,,,,,gated nets over 450 um split with a buffer below each group (162): 218 trim buffers; 1.828 to 2.106 ns; 12.51 mW; not taken (runs/clock_gates.rst)
cg4,cts,,,,,,,gated nets over 450 um split with a copy of the driver per group (81): 228 trim buffers; 1.713 to 1.992 ns; longest gated net 600 um; 12.43 mW (runs/clock_gates.rst)
cg5,cts,,,,,,,as cg4 with the own-trim bound at 0.25 ns: 230 trim buffers; 1.808 to 1.992 ns; 12.43 mW; 114 ps; taken into flow/post_cts.tcl (runs/clock_gates.rst)
sp1,global_place,,,,,,,80 spare sets (21192 um2) and the x buffer in the channel mouths on final8's netlist: eigen_proj 50.5% cov 50.6% est_fifo 48.9% lanes_seq 43.9% with spares; farthest row point 144.7 um (runs/spares_gp.rst)
gc1,cts,,,,,,,final10's placement with the x buffer gate copied for each sub-tree (2 copies): sub-tree means A 1.688 B 1.988 E 1.875 ns at round 0; 3 balance buffers; 121 trim buffers; registers 1.969 to 2.218 ns at slow on the estimate; taken (runs/clock_gates.rst)
final10,global_route,-0.06,,,,,,bc520ad at 12 threads: sub-tree B 0.42 ns late behind the x buffer's single gate; antenna repair's reroute stopped with GRT-0183 on clkfanout_18_0_net; not routed (runs/final10.rst)
final11,global_route,-0.277,-4.02,0.091,,,,a2a7dfc at 12 threads: gate copies; own antenna repair 366+12 diodes without GRT-0183; cut off in the repair after global route (runs/final11.rst)
grt1,global_route,,,,,,,final10's tree step; rule dropped and repair retried at once: ANT-0008 (no global routes left) (runs/final10.rst)
grt2,global_route,,,,4,,,final10's tree step; rule dropped and the block routed again: GRT-0116 with 4 overflows (runs/final10.rst)
grt3,global_route,,,,,,,as grt2 with -allow_congestion; cut off with the machine; no result (runs/final10.rst)
final12,signoff,0.150,0.0,0.068,0,0,,base of release 1.3: 72023ae to the tree step then c75a9c2 and 2620cae at 12 threads; whole run 29 passed, failed rebuilt only (no base views committed yet); spread 300 ps at slow; clock 10.48 mW; eigen_proj 58.2% with 80 spare sets; ECO stage took out no trim buffer (runs/final12.rst)
final12b,signoff,0.150,0.0,0.068,0,0,,final12's base build with its views and record committed (73aef14): signoff run signoff/chickadee.toml at 3 threads: SIGNOFF PASS (31 checks; lock rebuilt record pass) (runs/final12.rst)
rev1,signoff,,,,,161 shorts,,revision 2 on final12's base: 13 spares in 3 sets; 35 nets rerouted; 0 cells changed; frozen passed; routing and lvs failed on shorts (held nets held by their last via only: shape copy bug in route_changed.py) (runs/final12.rst)
rev2,route,,,,,12 markers,,revision 2 with the shape copy fixed and free nets routed again: 17 markers on Metal2-3 then 12 up to Metal4; make rev stopped after two routes (runs/final12.rst)
rev3,signoff,,,,0 markers,56 routing faults,,revision 2 with up to five routes at 12 threads: 0 router markers after five; 274 nets rerouted; 0 cells changed; frozen goals equiv slack clocks pass; routing (56 faults each with one rerouted net) drc (62 spacing) lvs (2 shorts) antenna (2 nets) fail; setup +0.150 hold +0.069 clock 10.49 mW; own checks pass (scan 7855 flops; spread 300 ps at slow) (runs/final12.rst)
final13,signoff,0.150,0.0,0.068,0,0,,make signoff NUM_CORES=12 in a clean clone of cd1d43f: base equal to final12 in every figure (base views byte-identical); SIGNOFF PASS chickadee 30 passed; own checks pass; stopped in its rev step (runs/final13.rst)
rev4,route,,,,0 markers,0 antenna nets,,revision 2 routed in the edited database (eco/route_eco.tcl) at 6 threads on final13's base: 31 changed nets; 609 clock nets routed again whole; eigen_op[3] routed again from Metal4 for its antenna; sign-off routing antenna lvs frozen pass (runs/final13.rst)
rev5,signoff,0.182,0.0,0.065,0 markers,0,,make rev NUM_CORES=12 on final13's base (DEF equal to rev4's): 0 cells changed; 361 nets rerouted; whole run SIGNOFF PASS chickadee_eco 31 passed; spread 294 ps slow; clock 10.49 mW; own checks pass (runs/final13.rst)
rev5r,signoff,0.182,0.0,0.065,,0,,signoff run signoff/chickadee_eco.toml --release on rev5 at ade9167 (views and record committed): SIGNOFF PASS chickadee_eco 32 passed (record 20 of 20); a check of the release bars and not the release run (runs/final13.rst)
rev5m,signoff,0.182,0.0,0.065,0 markers,0,,make signoff-rev NUM_CORES=12 on final13's base at ade9167: the route repeated rev5; whole run SIGNOFF PASS chickadee_eco 31 passed (rebuilt passes; record unchanged); own checks pass; exit 0 (runs/final13.rst)
final14,signoff,0.150,0.0,0.068,0,0,,make signoff NUM_CORES=12 in a fresh clone of a2780bf with an empty build folder: 3 h 20 min; base SIGNOFF PASS chickadee 30 passed and revision 2 SIGNOFF PASS chickadee_eco 31 passed (setup +0.182 hold +0.065); both equal to final13 and rev5; records and views unchanged; own checks pass on both; exit 0 (runs/release4.rst)
release4,signoff,0.182,0.0,0.065,0,0,,signoff run signoff/chickadee_eco.toml --release on final14's build at a2780bf (release 1.3): SIGNOFF PASS chickadee_eco 32 passed (lock rebuilt record frozen pass; signoff/pending empty) (runs/release4.rst)
final15,power,,,,,,,make final + base extraction + make eco + signoff --only parasitics,power at 12 threads in a fresh clone of a2780bf (release 1.3 base): power 47.991 mW (clock 10.481 sequential 24.035 combinational 12.209 SRAM 1.266) equal to final14; per-instance table for the gating budget (runs/final15.rst)
gating1,rtl,,,,,,,RTL gated unit by unit on revision 2 function (44ceec5): 138 clock gates (67 before); 6630 of 7875 register bits behind a gate (3730 before); bench 16 of 16 and fourstate 138 of 138 on RTL; mutants 28 of 30 and 20 of 20; no build yet (runs/gating_rtl.rst)
cts1,cts,-0.02,,0.10,,,,make cts NUM_CORES=6 on 02e388f (gated RTL 138 gates): per-register trim put 5149 buffers on registers; tree 7512 cells 99848 um2; spread 494 ps at slow (estimate); 600 hold buffers; not routed (runs/cts_gating1.rst)
cts2,cts,,,,,,,tree step alone (do-4_1_cts at 4 threads) on cts1 placement: far-pin leaf buffers fed from their leaf driver input; free branch step not applied (unit error); 1646 per-register buffers; registers 2.346 to 2.734 ns after trim (runs/cts_gating2.rst)
cts3,cts,-0.00,,0.10,,,,as cts2 with the free branch step (3 delay buffers off the free chains); 2 trim passes; 230 per-register buffers and 481 trim buffers; 2.339 to 2.579 ns; tree 2776 cells; 380 hold buffers (runs/cts_gating2.rst)
cts4,cts,-0.00,,0.09,,,,as cts3 with 4 trim passes (the flow since): 4 per-register buffers and 403 trim buffers; 2.406 to 2.580 ns; tree 2698 cells 56127 um2; clock-report spread 336/262/233 ps (signal RC estimate; cts1 494); 404 hold buffers (runs/cts_gating2.rst)
final16-grt1,global_route,-0.732,-6.94,0.077,,,,make signoff NUM_CORES=12 in a fresh clone of 7be737d: tree step equal to cts4; the global-route hook stopped with GRT-0183 on clknet_0_u_eigen/gen_element[11].v2_clk in the incremental route after the second slew repair (runs/final16.rst)
final16-grt2,global_route,-0.732,-6.94,0.077,,,,e998d0c in the same clone: the hook dropped the net rule and routed again in full; stopped with GRT-0172; recovery taken out (runs/final16.rst)
final16,signoff,0.056922,0.0,0.0635,0,0,1035503,89d8be4 from the tree step in the same clone (tree cells locked through the global-route repairs): SIGNOFF FAIL only on rebuilt (views were release 1.3s); power 33.99 mW (clock 7.34 sequential 13.71 combinational 11.67 SRAM 1.27); goals 7 of 7; own checks pass; views and record committed from it (runs/final16.rst)
release16,signoff,0.056922,0.0,0.0635,0,0,1035503,trial release run (signoff run --release) at 3aad800 on final16 build in its own clone: SIGNOFF PASS 31 passed (lock rebuilt record 20 of 20 pass); not the release since final16 was not one make signoff in a fresh clone (runs/final16.rst)
final17,signoff,0.056922,0.0,0.0635,0,0,1035503,make signoff NUM_CORES=12 in a fresh clone of dbfaf23 with an empty build folder: 2 h 47 min; SIGNOFF PASS chickadee 30 passed (goals 7 of 7; power 33.99 mW; clock 7.34 mW); every own check passes; databases after placement tree detailed route and ECO stage equal to final16 to the byte; records and views unchanged; exit 0 (runs/release5.rst)
release5,signoff,0.056922,0.0,0.0635,0,0,1035503,signoff run signoff/chickadee.toml --release on final17's build at dbfaf23 (release 1.4): SIGNOFF PASS chickadee 31 passed (lock rebuilt record 20 of 20 pass; signoff/pending empty) (runs/release5.rst)
probe-est,rtl_activity,,,,,,,hand-made copies of make gating-activity simulation source (gated RTL; Verilator seed 1 to 3): the estimator work gate opens 40106 of 170335 cycles because b_step (async reset behind a gate closed during reset) keeps its initial 0 with no reset edge; with a falling edge forced on core_rst_sync_n at time zero 13312 cycles (7.82%) as budgeted; no other gate duty changed (runs/est_work_gate.rst)
final18,route,,,,0,0,,make signoff NUM_CORES=12 in a fresh clone of 909e0b4 (holding-register loads with armed flags): synthesis 35497 cells; detailed route 0 markers after 2 h 41 min (three rounds with 151 antenna diodes); base extraction setup slow -0.206 ns hold fast +0.049 ns; ECO stage estimate +0.156 ns then routed to 0 markers and a second antenna round (19 diodes); stopped before sign-off (runs/final18.rst)
final19,signoff,0.007732,0.0,0.027021,0,0,1037271,make signoff NUM_CORES=8 in a fresh clone of 6af4468 (final18's RTL again from an empty build): detailed route 0 markers after 1 h 34 min (the same marker counts as final18 and as a 7-thread clone; the long tail was one patch in u_eigen under two clock nets); SIGNOFF FAIL 28 passed: electrical (an sg13g2_xnor2_1 driving 390 um at 3.379 ns against 2.507 ns; the ECO stage could only report it) and rebuilt (views still final17's); every own check passed (runs/final19.rst)
final19e,eco,,,,,,,make signoff-eco NUM_CORES=7 at a61fc2f on a copy of final19's flow and base extraction: the gate got a buffer (made sg13g2_buf_16 by the later load pin); ECO route held 1 to 2 markers from its 8th to its 39th iteration and was stopped after about 95 min (runs/final19.rst)
final19f,signoff,0.016097,0.0,0.027175,0,0,1037289,make signoff-eco NUM_CORES=8 at 1978864 on a copy of final19's flow and base extraction (the gate buffered by an sg13g2_buf_8): ECO route 0 markers (21 antenna diodes; 51 min); whole run at 7ad83fa with the committed views: SIGNOFF PASS 30 passed (power 34.11 mW; clock 7.41 mW; DRC 0); every own check passed; not a release build (runs/final19.rst)
final19-release,signoff,0.016097,0.0,0.027175,0,0,1037289,trial release run (signoff run --release -j 8) at bc7586c on final19's build after its ECO stage at 1978864: SIGNOFF PASS 31 passed (lock rebuilt record 20 of 20 pass; DRC 0 in 679 s); not a release since final19 was not one make signoff in a fresh clone (runs/final19.rst)
final20,signoff,0.016097,0.0,0.027175,0,0,1037289,make signoff NUM_CORES=8 in a fresh clone of 9d9a781 (release 1.5): 3 h 40 min and exit 0; databases after placement and the tree step and detailed routing and the ECO stage equal to final19's to the byte; SIGNOFF PASS 30 passed (power 34.11 mW; clock 7.41 mW; DRC 0); every own check passed (runs/release6.rst)
final20-release,signoff,0.016097,0.0,0.027175,0,0,1037289,release run (signoff run --release -j 7) in the same clone on final20's build: SIGNOFF PASS 31 passed (lock and rebuilt and record 20 of 20 pass); release 1.5 is 9d9a781 (runs/release6.rst)
whole-876e82b,signoff,0.016097,0.0,0.027175,0,0,1037289,whole run (signoff run -j 8) of 876e82b (release 1.5 with the own mutant benches and their two faults) on final20's build: SIGNOFF PASS 32 passed (faults 2 of 2; record 20 of 20; DRC 0) (runs/mutant_tests.rst)
