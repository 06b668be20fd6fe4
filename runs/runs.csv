run,level,stage,commit,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,utilization_pct,record
flow-lane-chains-1,gpe_lane,place,before 8becf54,,,,,,,,,runs/flow-lane-chains-1.rst
flow-top-pdn-1,vinca_gpe,pdn,before 3d64a43,,,,,,,,,runs/flow-top-pdn-1.rst
flow-top-place-1,vinca_gpe,place,661e71b,-899.6,-9172.0,,0.0987,,4130.7,28901,47.8,runs/flow-top-place-1.rst
flow-checks-1,both,checks,b40bd57,,,,,,,,,runs/flow-checks-1.rst
flow-lane-place-2,gpe_lane,place,be716bd,68.6,0.0,,0.0998,,3181.5,20286,59.8,runs/flow-place-2.rst
flow-top-place-2,vinca_gpe,place,be716bd,46.4,0.0,,0.0995,,4129.1,29243,47.3,runs/flow-place-2.rst
clock-top-1,vinca_gpe,cts,adb949e,-270.6,-335.9,-81.6,,,4224.4,29779,48.4,runs/clock-top-1.rst
flow-lane-route-1,gpe_lane,final,7cc6e90,42.8,0.0,12.3,0,0,3297.0,21502,62.8,runs/flow-route-1.rst
flow-top-route-1,vinca_gpe,final,7cc6e90,133.3,0.0,-3.2,0,0,4789.0,36457,,runs/flow-route-1.rst
signoff-lane-1,gpe_lane,signoff,39f1e8b,,,,,,,,,runs/signoff-lane-1.rst
signoff-top-1,vinca_gpe,signoff,0ecae7c,90.8,0.0,-4.8,,,,,,runs/signoff-top-1.rst
flow-lane-route-2,gpe_lane,final,24d49da,31.8,0.0,12.3,0,0,3314.0,21710,63.1,runs/signoff-lane-2.rst
flow-top-route-2,vinca_gpe,final,64d19a9,122.9,0.0,15.0,0,0,5069.0,40057,,runs/signoff-top-2.rst
signoff-lane-2,gpe_lane,signoff,24d49da,,,,,,,,,runs/signoff-lane-2.rst
signoff-top-2,vinca_gpe,signoff,64d19a9,138.5,0.0,14.8,,,,,,runs/signoff-top-2.rst
flat-timing-1,vinca_gpe,flat,24d49da,51.6,0.0,-4.9,,,,205324,,runs/flat-timing-1.rst
flow-lane-route-3,gpe_lane,final,d2d189d,63.3,0.0,10.8,0,0,3306.0,21750,63,runs/flow-route-2.rst
flow-top-route-3,vinca_gpe,final,d2d189d,82.5,0.0,15.4,0,0,,40785,,runs/flow-route-2.rst
signoff-top-3,vinca_gpe,signoff,d2d189d,92.2,0.0,15.2,,,4891.5,,,runs/signoff-3.rst
flat-timing-2,vinca_gpe,flat,d2d189d,72.4,0.0,-7.9,,,,,,runs/signoff-3.rst
signoff-lane-3,gpe_lane,signoff,d2d189d,,,,,,,,,runs/signoff-3.rst
mutants-1,vinca_gpe,mutants,8ba0b77,,,,,,,,,runs/mutants-1.rst
flow-lane-route-4,gpe_lane,final,b075887,61.6,0.0,10.7,0,0,3303.0,21176,63,runs/flow-route-3.rst
flow-top-route-4,vinca_gpe,final,b075887,58.3,0.0,15.3,0,0,,35575,,runs/flow-route-3.rst
function-2,vinca_gpe,function,ef923a5,,,,,,,,,runs/function-2.rst
signoff-lane-4,gpe_lane,signoff,b075887,72.0,0.0,10.5,,0,3287.4,21176,62.9,runs/signoff-4.rst
signoff-top-4,vinca_gpe,signoff,b075887,57.0,0.0,15.1,,0,4910.8,35575,,runs/signoff-4.rst
signoff-lane-5,gpe_lane,signoff,3840a1f,72.0,0.0,10.5,,0,3287.4,21176,62.9,runs/signoff-4.rst
signoff-top-5,vinca_gpe,signoff,3840a1f,57.0,0.0,15.1,,0,4910.8,35575,,runs/signoff-4.rst
flat-timing-3,vinca_gpe,flat,3840a1f,38.1,0.0,10.5,,,,,,runs/signoff-4.rst
signoff-top-6,vinca_gpe,signoff,3840a1f,57.0,0.0,15.1,,0,4910.8,35575,,runs/signoff-4.rst
signoff-top-7,vinca_gpe,signoff,979836d,57.0,0.0,15.1,,0,4910.8,35575,,runs/signoff-4.rst
gatesim-1,vinca_gpe,gatesim,fbf366a,,,,,,,,,runs/signoff-4.rst
record-1,both,record,fbf366a,,,,,,,,,runs/signoff-4.rst
record-2,vinca_gpe,record,3840a1f,,,,,,,,,runs/signoff-4.rst
hold-top-1,vinca_gpe,final,d083e6b,58.3,0.0,15.3,0,0,4910.8,35575,52.16,runs/hold-buffers-1.rst
hold-top-2,vinca_gpe,final,3569444,72.2,0.0,15.0,0,0,4909.8,35587,52.15,runs/hold-buffers-1.rst
handoff-1,both,handoff,37ab68d,,,,,,,,,runs/handoff-1.rst
trunk-report-1,vinca_gpe,checks,7069712,,,,,,,,,runs/trunk-report-1.rst
clock-pairing-1,vinca_gpe,pairing,d083e6b,,,,,,,,,runs/clock-pairing-1.rst
flow-lane-route-5,gpe_lane,final,71e0101,62.9,0.0,10.8,0,0,3302.0,21176,63,runs/clock-pairing-1.rst
flow-top-route-5,vinca_gpe,final,71e0101,76.4,0.0,15.3,0,0,,35606,,runs/clock-pairing-1.rst
clock-pairing-2,vinca_gpe,pairing,71e0101,,,,,,,,,runs/clock-pairing-1.rst
flat-timing-4,vinca_gpe,flat,869b647,51.8,0.0,10.7,,,,,,runs/clock-pairing-1.rst
flat-timing-5,vinca_gpe,flat,71e0101,58.9,0.0,10.8,,,,,,runs/clock-pairing-1.rst
check-faults-1,both,checks,9bb5b57,,,,,,,,,runs/own-check-faults-1.rst
long-tests-1,vinca_gpe,bench,4f7b015,,,,,,,,,runs/mutants-2.rst
long-tests-mutants-1,vinca_gpe,bench,4f7b015,,,,,,,,,runs/mutants-2.rst
long-tests-fourstate-1,vinca_gpe,bench,4f7b015,,,,,,,,,runs/mutants-2.rst
reset-window-probe-1,vinca_gpe,bench,9bb5b57,,,,,,,,,runs/mutants-2.rst
ci-time-1,both,ci,c5de0e4,,,,,,,,,runs/ci-time-1.rst
floorplan-a1-1,vinca_gpe,global_route,before 85ef1e0,35.3,0.0,15.0,3,,,,,runs/floorplan-1.rst
floorplan-a1-2,vinca_gpe,global_route,before 85ef1e0,,,,1,,,,,runs/floorplan-1.rst
floorplan-a1-3,vinca_gpe,detail_route,before 85ef1e0,,,,0,18,,,,runs/floorplan-1.rst
floorplan-a1-4,vinca_gpe,global_route,before 85ef1e0,,,,4,,,,,runs/floorplan-1.rst
floorplan-a1-5,vinca_gpe,global_route,before 85ef1e0,,,,2,,,,,runs/floorplan-1.rst
floorplan-a1-6,vinca_gpe,global_route,before 85ef1e0,,,,4,,,,,runs/floorplan-1.rst
floorplan-a1-7,vinca_gpe,global_route,before 85ef1e0,,,,5,,,,,runs/floorplan-1.rst
floorplan-a1-8,vinca_gpe,global_route,586638b,,,,3,,,,,runs/floorplan-1.rst
floorplan-a1-9,vinca_gpe,final,85ef1e0,53.0,0.0,15.2,0,0,,33583,51.4,runs/floorplan-1.rst
floorplan-a2-1,vinca_gpe,global_route,85ef1e0+diff,72.9,0.0,15.0,1,,,,51.9,runs/floorplan-1.rst
flow-lane-route-6,gpe_lane,final,ccbe49d,61.5,0.0,10.6,0,0,,21269,58.0,runs/flow-route-4.rst
flow-top-route-6,vinca_gpe,final,ccbe49d,53.0,0.0,15.2,0,0,,33583,51.4,runs/flow-route-4.rst
hold-top-3,vinca_gpe,final,ccbe49d,53.0,0.0,15.2,0,0,606.2,7652,64.85,runs/flow-route-4.rst
clock-pairing-3,vinca_gpe,pairing,85ef1e0,,,,,,,,,runs/flow-route-4.rst
own-check-faults-2,both,checks,4243a50,,,,,,,,,runs/own-check-faults-2.rst
signoff-lane-6,gpe_lane,signoff,ccbe49d,67.6,0.0,10.0,,0,3302.3,21269,63.2,runs/signoff-5.rst
signoff-top-8,vinca_gpe,signoff,ccbe49d,54.3,0.0,15.0,,0,4735.4,33583,,runs/signoff-5.rst
flat-timing-6,vinca_gpe,flat,ccbe49d,37.3,0.0,10.0,,,,,,runs/signoff-5.rst
trunk-report-2,vinca_gpe,checks,ccbe49d,,,,,,,,,runs/signoff-5.rst
handoff-2,both,handoff,12fc816,,,,,,,,,runs/handoff-2.rst
release-1.0,both,release,51193c4,54.3,0.0,15.0,,0,,,,runs/release-1.0.rst
power-sources-1,vinca_gpe,checks,6ce6a27,,,,,,,,,runs/power-sources-1.rst
lane-mutants-0,gpe_lane,mutants,5b2245d,,,,,,,,,runs/lane-mutants-1.rst
lane-mutants-1,gpe_lane,mutants,14bc384,,,,,,,,,runs/lane-mutants-1.rst
top-eco-mutants-1,vinca_gpe,function,14bc384,,,,,,,,,runs/lane-mutants-1.rst
eco-bench-1,vinca_gpe,bench,d192565,,,,,,,,,runs/eco-bench-1.rst
eco-1,vinca_gpe_eco,final,8238ba3,53.0,0.0,15.2,,0,,,,runs/eco-1.rst
eco-signoff-1,vinca_gpe_eco,signoff,e62ab50,54.1,0.0,15.0,,0,,,,runs/eco-1.rst
eco-signoff-2,vinca_gpe_eco,signoff,0ffdec5,54.1,0.0,15.0,,0,,,,runs/eco-1.rst
eco-fixcheck,vinca_gpe_eco,function,7a984d7,,,,,,,,,runs/eco-1.rst
ci-1.1,both,ci,93a71d5,,,,,,,,,runs/eco-1.rst
handoff-3,both,handoff,7a51b3e,,,,,,,,,runs/eco-1.rst
ci-1.1-2,both,ci,b18cde7,,,,,,,,,runs/eco-1.rst
release-1.1,all,release,ca1b7bc,54.1,0.0,15.0,,0,,,,runs/release-1.1.rst
handoff-4,all,handoff,ca1b7bc,,,,,,,,,runs/release-1.1.rst
hold-causes-1,vinca_gpe,analysis,a73c066,,,,,,,,,runs/hold-causes-1.rst
handoff-5,all,handoff,24c9e50,,,,,,,,,runs/handoff-5.rst
ci-2-before,both,ci,3ec4149,,,,,,,,,runs/ci-time-2.rst
ci-2-after,both,ci,46ca62e,,,,,,,,,runs/ci-time-2.rst
spares-1,vinca_gpe_rev2,final,5665187,,,,0,0,42.1,,,runs/spares-1.rst
rev2-layout-r5,vinca_gpe_rev2,final,c8da0c1,76.5,0.0,4.8,0,0,171.7,2803,,runs/rev2-layout-1.rst
rev2-signoff-1,vinca_gpe_rev2,signoff,c8da0c1,84.1,0.0,12.1,,0,4330.2,28958,,runs/rev2-layout-1.rst
rev2-layout-r8,vinca_gpe_rev2,final,3a79e19,63.8,0.0,8.4,0,0,92.5,1417,,runs/rev2-layout-1.rst
rev2-signoff-2,vinca_gpe_rev2,signoff,3a79e19,,,,,,,,,runs/rev2-signoff-3.rst
rev2-layout-r15,vinca_gpe_rev2,final,e6ded25,109.6,0.0,12.4,0,0,119.9,1911,,runs/rev2-layout-1.rst
view-check-rev2,vinca_gpe_rev2,handoff,6346506,,,,,,,,,runs/rev2-layout-1.rst
rev2-signoff-3,vinca_gpe_rev2,signoff,b19b828,118.3,0.0,12.0,,0,4292.0,28192,,runs/rev2-signoff-3.rst
flat-timing-rev2,vinca_gpe_rev2,flat,9b2ce34,67.2,0.0,10.0,,,,,,runs/rev2-signoff-3.rst
handoff-6,all,handoff,f2bd023,,,,,,,,,runs/release-1.2.rst
ci-1.2,both,ci,9b2ce34,,,,,,,,,runs/release-1.2.rst
release-1.2,all,release,9b2ce34,118.3,0.0,12.0,,0,4292.0,28192,,runs/release-1.2.rst
extraction-1,vinca_gpe_rev2,final,4aa9d18,,,,,,,,,runs/extraction-1.rst
eco13-1,vinca_gpe_rev2_eco,route,9f4e5b1,101.2,0.0,12.0,,0,,,,runs/eco13-1.rst
eco13-signoff-1,vinca_gpe_rev2_eco,signoff,7477097,,,,,,,,,runs/eco-bench-2.rst
eco-bench-2,vinca_gpe_rev2_eco,bench,09b556f,,,,,,,,,runs/eco-bench-2.rst
eco13-2,vinca_gpe_rev2_eco,route,e010ffd,101.2,0.0,12.0,,0,4292.0,28192,,runs/eco13-2.rst
eco13-signoff-3,vinca_gpe_rev2_eco,signoff,09b556f,118.3,0.0,12.0,,0,4292.0,28192,,runs/eco13-2.rst
ci-1.3,all,ci,88478d6,,,,,,,,,runs/eco13-2.rst
handoff-7,all,handoff,6a9f487,,,,,,,,,runs/eco13-2.rst
release-1.3-1,all,release,6a9f487,,,,,,,,,runs/release-1.3-1.rst
ci-1.3-2,all,ci,ead99ec,,,,,,,,,runs/release-1.3.rst
release-1.3,all,release,ead99ec,118.3,0.0,12.0,,0,4292.0,28192,,runs/release-1.3.rst
r14-rtl-1,both,function,dbe7fb0,,,,,,,,,runs/r14-1.rst
r14-bench-1,vinca_gpe,bench,5d43648,,,,,,,,,runs/r14-1.rst
r14-layout-1,vinca_gpe,eco,before 97ac1e8,,,,,,,,,runs/r14-1.rst
r14-layout-2,vinca_gpe,final,21e46aa,60.8,0.0,12.2,,0,,,,runs/r14-1.rst
r14-own-1,vinca_gpe,checks,30d34f7,,,,,,,,,runs/r14-1.rst
handoff-8,both,handoff,3ba3678,,,,,,,,,runs/r14-1.rst
r14-bench-2,vinca_gpe,bench,fc753c9,,,,,,,,,runs/r14-1.rst
ci-1.4,all,ci,30d34f7,,,,,,,,,runs/r14-signoff-1.rst
r14-signoff-1,gpe_lane,signoff,72fe40e,60.3,0.0,11.0,,0,3341.5,18022,,runs/r14-signoff-1.rst
r14-signoff-1-top,vinca_gpe,signoff,72fe40e,83.0,0.0,12.1,,,,,,runs/r14-signoff-1.rst
ci-1.4-2,all,ci,922cc3a,,,,,,,,,runs/r14-signoff-2.rst
r14-signoff-2,gpe_lane,release,3307e24,60.3,0.0,11.0,,0,3341.5,18022,,runs/r14-signoff-2.rst
r14-signoff-2-top,vinca_gpe,signoff,3307e24,83.0,0.0,12.1,,0,4299.4,21845,,runs/r14-signoff-2.rst
r14-own-2,both,checks,3307e24,,,,,,,,,runs/r14-signoff-2.rst
ci-1.4-3,all,ci,e6f1d4c,,,,,,,,,runs/r14-signoff-2.rst
r15-layout-1,gpe_lane,final,before acdd4ae,64.6,0.0,11.5,,0,3362,17833,58.0,runs/r15-1.rst
r15-layout-2,vinca_gpe,final,before acdd4ae,25.0,0.0,11.2,0,0,,,,runs/r15-1.rst
r15-layout-3,vinca_gpe,detail_route,before acdd4ae,,,,0,1,,,,runs/r15-1.rst
r15-layout-4,gpe_lane,floorplan,before acdd4ae,,,,,,,17710,58.5,runs/r15-1.rst
r15-layout-5,gpe_lane,final,acdd4ae,66.4,0.0,12.5,0,0,3297,17710,58.0,runs/r15-1.rst
r15-layout-6,vinca_gpe,final,5449b30,63.1,0.0,12.2,0,0,,,52.3,runs/r15-1.rst
r15-record-1,gpe_lane,signoff,7a4c64a,75.8,0.0,10.7,,0,3282.4,17710,,runs/r15-1.rst
r15-record-1-top,vinca_gpe,signoff,7a4c64a,48.2,0.0,11.9,,0,4332.8,22043,,runs/r15-1.rst
r15-own-1,both,checks,acdd4ae,,,,,,,,,runs/r15-1.rst
r15-signoff-1,gpe_lane,signoff,a49fe6a,75.8,0.0,10.7,,0,3282.4,17710,,runs/r15-signoff-1.rst
r15-signoff-1-top,vinca_gpe,signoff,a49fe6a,70.2,0.0,11.9,,0,4371.9,21860,,runs/r15-signoff-1.rst
r15-own-2,both,checks,a49fe6a,,,,,,,,,runs/r15-signoff-1.rst
r15-own-3,both,checks,5285e5f,,,,,,,,,runs/r15-signoff-1.rst
handoff-9,both,handoff,101db91,,,,,,,,,runs/r15-signoff-1.rst
r15-signoff-2,gpe_lane,release,101db91,75.8,0.0,10.7,,0,3282.4,17710,,runs/r15-signoff-1.rst
r15-signoff-2-top,vinca_gpe,release,101db91,70.2,0.0,11.9,,0,4371.9,21860,,runs/r15-signoff-1.rst
r15-bench-1,both,bench,a49fe6a,,,,,,,,,runs/r15-1.rst
ci-1.5,all,ci,64e3a0c,,,,,,,,,runs/r15-signoff-1.rst
r16-bench-1,both,bench,72236b2,,,,,,,,,runs/r16-1.rst
r16-layout-1,vinca_gpe,final,5e71a8e,74.9,0.0,12.4,0,0,,,52.2,runs/r16-1.rst
r16-probe-1,vinca_gpe,signoff,5e71a8e,,,,,,,,,runs/r16-1.rst
r16-layout-2,vinca_gpe,final,0750a26,74.9,0.0,12.4,0,0,,,52.2,runs/r16-1.rst
r16-record-1,gpe_lane,signoff,0750a26,75.8,0.0,10.7,,0,3282.4,17710,,runs/r16-1.rst
r16-record-1-top,vinca_gpe,signoff,0750a26,88.5,0.0,12.0,,0,4351.2,21792,,runs/r16-1.rst
r16-model-1,both,model,6e943f9,,,,,,,,,runs/r16-1.rst
r16-signoff-1,gpe_lane,signoff,4295410,75.8,0.0,10.7,,0,3282.4,17710,,runs/r16-1.rst
r16-signoff-1-top,vinca_gpe,signoff,4295410,88.5,0.0,12.0,,0,4351.2,21792,,runs/r16-1.rst
r16-own-1,both,checks,4295410,,,,,,,,,runs/r16-1.rst
handoff-10,both,handoff,cc15fb8,,,,,,,,,runs/r16-1.rst
r16-own-2,both,checks,cc15fb8,,,,,,,,,runs/r16-1.rst
r16-signoff-2,gpe_lane,release,cc15fb8,75.8,0.0,10.7,,0,3282.4,17710,,runs/r16-1.rst
r16-signoff-2-top,vinca_gpe,release,cc15fb8,88.5,0.0,12.0,,0,4351.2,21792,,runs/r16-1.rst
ci-1.6,all,ci,bd5411f,,,,,,,,,runs/r16-1.rst
