run,level,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC count,area um2
port-swap-1,lnk_port,floorplan (failed),-,-,-,-,-,-
port-place-1,lnk_port,3_place,-175.4,-5376.5,-7.4,-,-,6178
port-place-2,lnk_port,3_place,-154.7,-4720.4,-5.5,-,-,6187
top-place-1,lnk_top,3_place,-4315.1,-3210973.3,-14.9,-,-,4605
checks-bad-input,lnk_port,checks only,-,-,-,-,-,-
port-place-3,lnk_port,3_place,-23.9,-46.2,-4.3,-,-,6151
top-place-2,lnk_top,3_place,-4317.9,-3050948.2,-17.2,-,-,4618
port-place-3,lnk_port,3_place,1.3,0.0,-9.5,-,-,5795
top-place-2,lnk_top,3_place,-3297.5,-10388.9,-15.8,-,-,4609
top-place-3,lnk_top,3_place,-498.2,-2689.8,-18.4,-,-,4516
port-route-1,lnk_port,6_final,20.6,0.0,1.1,0,0,6190
port-route-2,lnk_port,6_final,18.3,0.0,0.2,0,0,6119
top-place-4,lnk_top,3_place,10.3,0.0,-19.0,-,-,4515
top-route-1,lnk_top,5_1_grt (stopped),5.8,0.0,5.0,55380,-,-
port-route-3,lnk_port,6_final,26.6,0.0,3.0,0,0,6238
port-route-4,lnk_port,6_final,14.0,0.0,1.8,0,0,6233
top-route-2,lnk_top,6_final,-34.8,-242.1,-64.1,0,0,-
port-route-5,lnk_port,6_final (threshold ECO),23.5,0.0,3.0,0,0,6278
top-route-3,lnk_top,6_final,2.7,0.0,-30.2,0,0,5097
port-route-6,lnk_port,6_final (threshold and hold ECO),6.9,0.0,0.2,0,0,6266
top-route-4,lnk_top,6_final (before its routed ECO),-114.4,-7192.0,-27.9,0,15,-
top-route-4,lnk_top,6_final (after its routed ECO),-15.4,-84.5,-26.2,0,354,5050
top-route-5,lnk_top,6_final (second routed pass),16.0,0.0,6.8,0,0,5186
top-route-5,lnk_top,6_final (threshold swap; SIGNOFF PASS),16.0,0.0,6.8,0,0,5186
top-route-5,lnk_top,6_final (capture clock swaps; release 1.0),16.0,0.0,6.8,0,0,5186
port-clock-eco-1,lnk_port,6_final (clock ECO on a copy of port-route-6; no hold ECO after it),11.1,0.0,-0.3,0,0,-
clean-2,lnk_port,6_final (threshold clock and hold ECOs; SIGNOFF FAIL on slew and clock slew),9.0,0.0,5.2,0,0,6289
clean-2,lnk_port,6_final (second hold ECO with slew and clock slew repair; SIGNOFF PASS),12.3,0.0,5.0,0,0,6295
clean-2,lnk_top,6_final routed (before its ECOs; top timing on the partition views),10.2,0.0,-9.4,0,0,-
clean-2,lnk_top,6_final (second routed ECO pass; SIGNOFF PASS; flat timing: setup -3.46 and hold -1.53 at SS),9.0,0.0,7.3,0,0,5212
clean-3,lnk_port,6_eco_eco_clock (threshold and clock ECOs; the hold ECO stopped on RSZ-0074),11.8,0.0,1.4,0,0,6298
clean-3,lnk_port,6_final (threshold, clock and hold ECOs; SIGNOFF PASS),16.0,0.0,6.4,0,0,6318
clean-3,lnk_top,6_final (second routed ECO pass; flat figures at SS; sign-off not ended),0.5,0.0,-14.1,0,0,-
