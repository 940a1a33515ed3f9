run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,note
bank-p1,ibc_bank,c150c86,global placement,0,0,7.7,,,3397,43.2,WB_DEPTH 16; ideal clocks; all four modes met
top-p1,ibc_top,a43c7fb,global placement,-143.3,-170.2,40.5,40,,7700,82,rst_n folded into the reset tree through the test bypass
top-p2,ibc_top,684df98,detailed route,-108.2,-108.2,8.9,2,0,7810,82,top gate enable from the request and write ports misses; routed 20-entry partition views
bank-p2,ibc_bank,0359c65,final,12.8,0,5.0,0,0,4250.7,48.2,seven chains of 797-798; SRAM clock buffers; hold buffers 3.1%
bank-s1,ibc_bank,0359c65,sign-off,13.8,0,5.4,0,0,4250.7,48.2,SIGNOFF PASS; power 18.94 mW (estimate)
top-p3,ibc_top,e53d7b3,final (GDS),97.4,0,5.6,8,0,7812,81.9,sign-off slack and electrical pass on the extracted layout; port nets held from placement repair after wr_valid lost its buffer
top-s1,ibc_top,15af34f,sign-off (partial),97.4,0,5.6,8,0,7812,81.9,crossings 2 faults; IR VSS 1.895% > 1.8%; VDD source off strap; remaining checks unfinished
top-p4,ibc_top,8138441,final (GDS),51.3,0,6.8,2,0,8018.7,82.0,reset bypass through its own AND cell; stitching keeps synchronizer stages off stretch ends; M7 pairs over partition centres; flat timing +75.0/+1.7 ps
top-s2,ibc_top,33bd020,sign-off,58.1,0,4.2,2,0,8018.7,82.0,24 checks pass incl. crossings ir drc lvs; timing audit over its 60 min time-out; levels: partition sign-off older than the reset change; no record row
bank-s2,ibc_bank,eaf57c7,sign-off,13.8,0,5.4,0,0,4250.7,49.4,SIGNOFF PASS again after the reset change; bench with a planted SRAM fault
top-s3,ibc_top,1b1faa9,sign-off (record),58.1,0,4.2,2,0,8018.7,82.0,levels pass after bank-s2; main figures recorded; timing audit still open
top-a1,ibc_top,715d999,timing audit probe,,,,,,,,crossing bounds narrowed to the capture pins reached; per-port search unchanged within load noise; reports identical in four modes
clean-1,ibc_bank,d5c5468,make signoff (clean clone),13.8,0,5.4,0,0,4250.7,49.4,SIGNOFF PASS; release SIGNOFF PASS; build 3 min; sign-off 44 min at 6 jobs
clean-1,ibc_top,d5c5468,make signoff (clean clone),58.1,0,4.2,,0,8018.7,,29 checks pass incl. timing audit (clocks sdc constrained exceptions); record lacked the audit figures; build 13 min; sign-off 131 min at 12 jobs; checks fail on partition utilization only after the bench-log fix
top-r1,ibc_top,d5c5468,timing audit (record),,,,,,,,four audit checks pass; exceptions 15 over 1034 endpoints; max delay 1.0 ns; 86566 timed endpoints written to the record; 142 min at 12 jobs
clean-2,ibc_bank,502e7a1,make signoff (clean clone),13.8,0,5.4,0,0,4250.7,49.4,SIGNOFF PASS; release SIGNOFF PASS in 63 min at 3 jobs; build 2 min; sign-off 40 min at 6 jobs
clean-2,ibc_top,502e7a1,make signoff (clean clone),58.1,0,4.2,,0,8018.7,,SIGNOFF PASS with 30 checks incl. DRC and the timing audit; build 8 min; sign-off 153 min at 12 jobs; checks fail on partition utilization only; release SIGNOFF PASS in 221 min at 6 jobs beside the audit
eco1-t1,ibc_top,231bec6,ECO 1 stage (trials on the clean-2 build),51.3,0,6.8,,0,8018.8,,one AND2 added and six clock pins and one gate input moved in metal; nets rerouted 13362 before the routing copies and 39 after; timing unchanged in every mode at SS and FF; proof of the patched RTL passes without hints
clean-3,ibc_bank,3dee5a3,make signoff (clean clone),13.8,0,5.4,0,0,4250.7,49.4,SIGNOFF PASS with 29 checks; partition of release 1.0 unchanged by ECO 1; build 3 min; sign-off 34 min at 6 jobs
clean-3,ibc_top,3dee5a3,make signoff (clean clone),58.1,0,4.2,,0,8018.8,,ECO top SIGNOFF PASS with 31 checks incl. frozen (1 cell added; 0 moved; 39 nets rerouted); DRC and the timing audit; record within 2% of release 1.0; build 16 min incl. release 1.0 rebuild and ECO; sign-off 110 min at 12 jobs; checks fail on partition utilization only
release-1.1-build,ibc_top,3dee5a3,ECO 1 stage (make RELEASE=1.1 from cb7a22d),51.3,0,6.8,,0,8018.8,,eco1-final alone in an empty folder built the top without the partition's FF view (8077.3 um2; 3158 hold buffers) in 12 min; signoff-build then rebuilt it from the clock tree with that view in 14 min and matched clean-3; 4 threads; not signed off
fold-1,ibc_top,cb7a22d,final,87.6,0,-0.5,,0,7983.2,,ECO 1 folded into the RTL with no ECO stage; 38227 cells synthesized; six TAP flops on the inverted tck; FF hold -0.5 ps on a scan input of the output queue; 68 chains shift and BIST 3060 cycles on the final netlists; build 9 min; not signed off
power-a1,ibc_top,3dee5a3,workload power breakdown (release 1.1 final netlists),,,,,,,,standard cells 126.256 mW and SRAM Liberty 45.635 mW at TT; partition write-buffer registers 47.2 mW and partition clock tree 26.0 mW lead; hold buffers 2.97 mW
bank-p3,ibc_bank,d355d21,final (GDS) and sign-off power and slack,5.5,0,6.9,0,0,3546.4,,entry clock gates; first build hung the SRAM clocks below an entry gate and the workload failed on the netlist; fixed in the clock-tree stage; sign-off power 12.588 mW against 18.940
top-p5,ibc_top,195f31b,final (GDS) and make checks,53.4,0,3.2,,0,8176.1,,entry clock gates in packed arrays; flat timing at SS and FF; 68 chains shift with 144 lockup latches a partition; BIST 3060 cycles; idle 4.273 of 67.908 mW (6.29%); checks fail on partition utilization (44.5%) only
bank-s3,ibc_bank,195f31b,whole sign-off with --record,4.9,0,6.1,0,0,3542.5,44.5,SIGNOFF PASS with 28 checks and the record written; 12.506 mW against 18.940; mutants 29 of 30 and 18 of 20; static drop 0.341%
top-s4,ibc_top,195f31b,size placement routing power slack and bench with --record,53.5,0,3.7,,,8176.2,,first power record counted the partitions at 0 mW (27.358 mW) while bank-s3 ran; power recorded again after it passed: 127.41 mW against 178.5
power-a2,ibc_top,195f31b,workload power breakdown (release 2.0 final netlists),,,,,,,,standard cells 67.908 mW against 126.256 at TT; partition registers 2.180 and clock network 0.667 mW a copy against 6.863 and 3.296; entry data pins still follow the write port register (1.43 mW a copy)
clean-4,ibc_bank,053eb7b,make signoff (clean clone),4.9,0,6.1,0,0,3542.5,44.5,SIGNOFF PASS with 29 checks incl. the power goal (12.506 mW) and the record; build 3 min; sign-off 39 min at 6 jobs
clean-4,ibc_top,053eb7b,make signoff (clean clone),53.5,0,3.7,,0,8176.2,,SIGNOFF FAIL on record alone: excepted_endpoints 1016 against 1034 recorded for release 1.0; 29 checks passed incl. DRC; the timing audit and the power goal (127.41 mW); build 10 min; sign-off 77 min at 12 jobs; checks fail on partition utilization only; hand-off 26 views
release-2.0,ibc_bank,195f31b,signoff run --release (top-p5 build),4.9,0,6.1,0,0,3542.5,44.5,SIGNOFF PASS with 29 checks in 73 min at 3 jobs; top bench alone catches 26 of 30 and 16 of 20
release-2.0,ibc_top,195f31b,signoff run --release (top-p5 build),53.5,0,3.7,,0,8176.2,,SIGNOFF FAIL on record alone (excepted_endpoints 1016 against 1034); every release bar passed; 163 min at 6 jobs
top-s5,ibc_top,195f31b,timing audit (clocks sdc constrained exceptions) with --record,,,,,,,,all four passed in 95 min at 4 jobs; excepted_endpoints 1016; timed_endpoints 86562; exceptions 15; max_delays_ns 1 written to runs/signoff.csv
clean-5,ibc_bank,8926942,make signoff (clean clone),4.9,0,6.1,0,0,3542.5,44.5,SIGNOFF PASS with 29 checks incl. the power goal (12.506 mW) and the record; build 1 min; sign-off 13 min at 6 jobs on the replaced machine
clean-5,ibc_top,8926942,make signoff (clean clone),53.5,0,3.7,,0,8176.2,,SIGNOFF PASS with 30 checks incl. DRC; the timing audit; the record and the power goal (127.41 mW); build 3 min; sign-off 31 min at 12 jobs; checks fail on partition utilization only; hand-off 26 views
clean-5-release,ibc_top,8926942,signoff run --release (clean-5 build),53.5,0,3.7,,0,8176.2,,SIGNOFF PASS with the release bars; 30 checks; 39 min at 12 jobs
repair-1,ibc_bank,fc5bbfa,make signoff (clean clone),11.9,0,8.5,0,0,3536.8,44.4,SIGNOFF FAIL on the record alone (exceptions 8 against 12 after the bist_en case analysis was removed); release 2.0 bench
repair-1,ibc_top,fc5bbfa,make signoff (clean clone),62.0,0,2.1,,0,7898.4,,SIGNOFF FAIL on the record (cell area; exceptions; excepted endpoints) and the level check alone; flat func SS +72.3/+27.4 ps; BIST enable setup +349.3 ps to the partitions
repair-2,ibc_bank,7f59af2,signoff run --record (clean clone),11.9,0,8.5,0,0,3536.8,44.4,SIGNOFF PASS with 27 checks; figures written to runs/signoff.csv
repair-2,ibc_top,7f59af2,signoff run --record (clean clone),54.5,0,8.2,,0,7957.0,,SIGNOFF PASS with 28 checks incl. DRC; the timing audit and the level check; power 126.74 mW; figures written to runs/signoff.csv; 60 min at 12 jobs
clean-6,ibc_bank,eef9090,make signoff (clean clone),11.9,0,8.5,0,0,3536.8,44.4,SIGNOFF PASS with 29 checks incl. the lock; the power goal (12.49 mW) and the record; build 2 min; sign-off 23 min at 6 jobs; checks fail on partition utilization only; hand-off 26 views 643.6 MB
clean-6,ibc_top,e3c980b,make signoff (clean clone; brought from eef9090 before the top's sign-off),54.5,0,8.2,,0,7957.0,,SIGNOFF PASS with 30 checks incl. DRC; the timing audit; the record and the power goal (126.74 mW); build 4 min; sign-off 55 min at 12 jobs; mutants 30/30 and 19/20; coverage 98.9%/95.3%
repair-3,ibc_bank,3aa6b18,signoff run --record (working folder),11.9,0,8.5,0,0,3536.8,44.4,SIGNOFF PASS with 28 checks; layout and figures equal to repair-2; 24 min at 14 jobs
repair-3,ibc_top,3aa6b18,signoff run --record (working folder),74.1,0,7.5,,0,8160.8,,SIGNOFF PASS with 29 checks incl. DRC; the timing audit and the level check; power 127.55 mW; TAP reset mend (F8); figures written to runs/signoff.csv; 64 min at 14 jobs
clean-7,ibc_bank,d31f2f2,make signoff (clean clone),11.9,0,8.5,0,0,3536.8,44.4,SIGNOFF PASS with 29 checks incl. the lock; the power goal and the record; build 2 min; sign-off 42 min at 6 jobs beside the landing checks; checks fail on partition utilization only; hand-off 26 views 644.1 MB
clean-7,ibc_top,d31f2f2,make signoff (clean clone),74.1,0,7.5,,0,8160.8,,SIGNOFF PASS with 30 checks incl. DRC; the timing audit; the record and the power goal (127.55 mW); build 8 min; sign-off 75 min at 12 jobs; mutants 30/30 and 19/20; coverage 98.9%/95.3%
clean-8,ibc_bank,aced1e5,make signoff (clean clone),11.9,0,8.5,0,0,3536.8,44.4,SIGNOFF PASS with 29 checks incl. the lock; figures equal to clean-7; build 3 min; sign-off 40 min at 6 jobs beside the landing checks; checks fail on partition utilization only
clean-8,ibc_top,aced1e5,make signoff (clean clone),74.1,0,7.5,,0,8160.8,,SIGNOFF PASS with 30 checks; figures equal to clean-7; build 9 min; sign-off 73 min at 12 jobs; integration notes' tables match the layout (make doc-figures)
drc-1,ibc_bank,aaa9200,final (routed from M1),,,,,1,3536.8,44.4,V0.M1.AUX.3 at (100.52; 16.07) in the windows of --seed 2; 837 tip spacing markers over the whole die (M1.S.2 682; M1.S.4 149; M1.S.5 6)
drc-1,ibc_bank,f412896,final (routed from M2),,,,,0,3536.8,44.4,no tip spacing marker and no V0.M1.AUX.3 over the whole die; DRC on the windows of --seed 2 passes
drc-2,ibc_bank,2293675,sign-off with --record,12.9,0,8.0,0,0,3536.8,44.4,SIGNOFF PASS with 28 checks; record written; 12.51 mW; sign-off 18 min at 10 jobs
drc-2,ibc_top,2293675,sign-off with --record,75.1,0,6.3,,0,8025.6,,SIGNOFF PASS with 29 checks; record written; 126.59 mW; idle 4.18 mW (6.25%); leaf trees up to BUFx16f; sign-off 35 min at 12 jobs
clean-9,ibc_bank,4a88a19,make signoff (clean clone),12.9,0,8.0,0,0,3536.8,44.4,SIGNOFF PASS with 29 checks incl. the lock and the record; figures equal to drc-2; build 1 min; sign-off 23 min at 6 jobs; tip spacing check finds no marker; checks fail on partition utilization only
clean-9,ibc_top,4a88a19,make signoff (clean clone),75.1,0,6.3,,0,8025.6,,SIGNOFF PASS with 30 checks incl. DRC and the record; figures equal to drc-2; build 4 min; sign-off 35 min at 12 jobs; idle 6.25%; notes' tables match
