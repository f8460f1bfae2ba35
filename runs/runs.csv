run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
tile-00,tfe_tile,613ee99,placement,+15.3,0,-68.1,n/a,n/a,5191.8,tile-00-placement.rst
tile-01,tfe_tile,f699e7c,clock tree,-22.3,-7295.5,-22.5,n/a,n/a,5936.2,tile-01-clock-tree.rst
tile-02,tfe_tile,3a68d0d,final (sign-off slack),-7.6,-9.1,+8.1,0,0,6043.3,tile-02-first-route.rst
tile-03,tfe_tile,ec14252,final (sign-off slack),+8.6,0,+1.0,0,0,6094.3,tile-03-output-paths.rst
tile-04,tfe_tile,42b17ba,full sign-off (FAIL),+8.6,0,+1.0,0,0,6095.0,tile-04-signoff.rst
tile-05,tfe_tile,07f7e95,full sign-off (OPEN),+4.9,0,+9.5,0,0,5979.8,tile-05-signoff.rst
tile-06,tfe_tile,e3685cf,full sign-off (PASS),+4.9,0,+9.5,0,0,5979.8,tile-06-signoff-pass.rst
tile-07,tfe_tile,715c8f4,final (sign-off slack -4.4 ps),-17.4,-4539.6,+0.6,0,0,5945.4,tile-07-pass-through.rst
tile-08,tfe_tile,c809b5c,final (sign-off slack passed),-19.1,-4580.3,+0.7,0,0,5971.7,tile-08-input-margin.rst
tile-11,tfe_tile,9d10b84,final (sign-off slack +9.4 ps),-20.6,-2956.6,+0.6,0,0,6028.9,tile-11-split-budget.rst
tile-13,tfe_tile,fd97360,full sign-off (PASS),+9.4,0,+9.5,0,0,6029.4,tile-13-signoff-pass.rst
tile-14,tfe_tile,b2d20b5,full sign-off (PASS),+9.4,0,+9.5,0,0,6029.4,tile-14-signoff-rebuild.rst
tile-15,tfe_tile,2de6655,final (no hold allowance),-11.4,-810.3,+0.7,n/a,0,5851.6,tile-19-signoff-pass.rst
tile-16,tfe_tile,2de6655,final (leaf-ordered scan),-19.0,-2516.0,+1.4,n/a,0,5657.1,tile-19-signoff-pass.rst
tile-17,tfe_tile,2de6655,full sign-off (FAIL: scan_shift hold),-13.5,-1523.1,+2.0,n/a,0,5637.7,tile-19-signoff-pass.rst
tile-19,tfe_tile,e74cef2,full sign-off (PASS),+5.1,0,+9.5,n/a,0,5635.5,tile-19-signoff-pass.rst
block-01,sculptor_tfe,3d0972a,placement,+58.6,0,-7.9,n/a,n/a,4599.0,block-01-placement.rst
block-01r3,sculptor_tfe,37b721f,trial route of the north row channel,n/a,n/a,n/a,0,0,n/a,block-01-placement.rst
block-02,sculptor_tfe,b2e9266,clock tree,-130.1,-11922.6,+14.3,n/a,n/a,4738.3,block-02-clock-tree.rst
block-03,sculptor_tfe,b2e9266,final (ECO and fill),-140.1,-12229.7,+14.0,29,1163,5248.7,block-03-routing.rst
block-04,sculptor_tfe,e3685cf,full sign-off (stopped in DRC),-142.7,-12740,+12.2,29,1163,5248.7,block-04-signoff.rst
block-05,sculptor_tfe,5fcaad0,final (sign-off slack -50.0 ps),-49.8,-4725.9,+4.0,0,0,5543.5,block-05-pins-and-rails.rst
block-06,sculptor_tfe,94cb249,final (sign-off slack and electrical),+4.9,0,+5.5,0,0,5412.6,block-06-split-pass-through.rst
block-07,sculptor_tfe,01145de,final (sign-off slack and electrical),+0.4,0,+6.3,0,0,n/a,block-07-scan-enable-tree.rst
block-09,sculptor_tfe,9987217,final,-2.2,n/a,+0.8,0,0,5524.1,block-09-strip-cells.rst
block-10,sculptor_tfe,9987217,full sign-off (stopped in drc),-2.2,n/a,+0.8,0,0,5524.1,block-10-signoff.rst
block-11,sculptor_tfe,b2d20b5,final,+13.0,n/a,+5.8,0,0,5530.0,block-11-eco-slew.rst
block-12,sculptor_tfe,0f1af9a,full sign-off (FAIL: drc; levels),+2.8,0,+6.3,9,0,5821.2,block-12-signoff.rst
block-13,sculptor_tfe,647915e,full sign-off (FAIL: levels),-0.8,-2.0,+5.9,2,0,5443.9,block-13-grid-vias.rst
block-14,sculptor_tfe,99dd1ae,full sign-off (FAIL: stale pending rows),-0.8,-2.0,+5.9,2,0,5443.9,block-14-signoff.rst
block-15,sculptor_tfe,5aa5a23,full sign-off (PASS),+6.0,0,+5.3,2,0,5443.9,block-15-signoff-pass.rst
block-16,sculptor_tfe,n/a,final (tree in two channels),-154.4,-19482.7,+7.9,n/a,0,5841.2,block-24-tile-tree.rst
block-17,sculptor_tfe,4d2d53a,final (tree west of each column),+29.0,0,+3.6,n/a,0,5533.6,block-24-tile-tree.rst
block-18,sculptor_tfe,4d2d53a,final (tile-19 views),-11.5,-11.5,+7.3,n/a,0,6324.5,block-24-tile-tree.rst
block-19,sculptor_tfe,n/a,global route (reset synchronizer centred),-150.9,-1257.2,-64.3,9,n/a,n/a,block-24-tile-tree.rst
block-20,sculptor_tfe,n/a,final (no repair at global route),-86.3,-472.5,-2.2,n/a,0,n/a,block-24-tile-tree.rst
block-21,sculptor_tfe,72bc962,final (ECO repairs after repair_design),+40.6,0,+0.9,n/a,0,5104.7,block-24-tile-tree.rst
block-23,sculptor_tfe,n/a,final (ECO balances tile pins),+42.4,0,+1.0,n/a,0,n/a,block-24-tile-tree.rst
block-24,sculptor_tfe,07d75e6,final (ECO aligns strip tree),+40.1,0,+1.1,n/a,0,5107.9,block-24-tile-tree.rst
block-25,sculptor_tfe,503eb8b,final (ECO hold margin 2 ps; released),+24.6,0,+3.6,n/a,0,5294.3,block-24-tile-tree.rst
block-26,sculptor_tfe,n/a,final (port setup delays read as sign-off),+38.5,0,+1.3,n/a,n/a,n/a,block-26-flow-reading.rst
block-27,sculptor_tfe,n/a,final (ECO slew margin 10%),+38.6,0,+2.4,n/a,n/a,n/a,block-26-flow-reading.rst
block-28,sculptor_tfe,n/a,final (ECO slew margin 20%),+36.0,0,+2.3,n/a,n/a,n/a,block-26-flow-reading.rst
block-29,sculptor_tfe,n/a,ECO (second round; not kept),-7.6,n/a,n/a,n/a,201,n/a,block-26-flow-reading.rst
block-30,sculptor_tfe,d7fd60f,final (ECO without BUFx2),+39.5,0,+2.2,n/a,0,5265.3,block-26-flow-reading.rst
trial-sram-row,sculptor_tfe,n/a,global route (SRAMs in one row; strip 180 rows),+2.9,n/a,-22.0,1,n/a,n/a,trial-sram-row.rst
bench-01,sculptor_tfe,06e5697,bench (ratio boundaries and mutants),n/a,n/a,n/a,n/a,n/a,n/a,mutant-survivors.rst
rtl-freeze,both,613ee99,RTL freeze (bench and coverage),n/a,n/a,n/a,n/a,n/a,n/a,rtl-freeze.rst
census-01,both,45cc2cd,census of tile-14 and block-13,n/a,n/a,n/a,n/a,n/a,n/a,census-01.rst
census-02,both,07d75e6,census of tile-19 and block-24,n/a,n/a,n/a,n/a,n/a,n/a,census-02.rst
release-1.0,both,503eb8b,release (tile --release PASS; block --record PASS),+56.8,0,+2.3,n/a,0,5294.3,release-1.0.rst
release-1.1,both,8e0eaaa,release (make signoff PASS at both levels; tile and block --release PASS),+42.8,0,+1.7,n/a,0,5265.3,release-1.1.rst
tile-20,tfe_tile,993c59b,final (late fields in the strip; outline from 58%; not kept),+8.6,0,+9.8,n/a,0,4483.2,tile-26-late-fields.rst
tile-21,tfe_tile,539a72f,final (outline of release 1.1),-2.0,-3.6,+6.5,n/a,0,4484.5,tile-26-late-fields.rst
tile-22,tfe_tile,cd13771,final (bcast_b_in at the strip inputs' hold budget),-2.3,-4.7,+9.8,n/a,0,4440.5,tile-26-late-fields.rst
tile-23,tfe_tile,bfd17ac,final (stage gates copied by region),+11.0,0,+9.9,n/a,0,4472.7,tile-26-late-fields.rst
tile-24,tfe_tile,n/a,final (strip inputs 10 ps after the mean; not kept),+3.6,0,+8.6,n/a,0,4454.9,tile-26-late-fields.rst
tile-25,tfe_tile,n/a,final (rst_n at 850 ps; not kept),+6.6,0,+0.9,n/a,0,n/a,tile-26-late-fields.rst
tile-26,tfe_tile,142544c,final (rst_n at 800 ps; release 1.2),+5.3,0,+9.7,n/a,0,4449.9,tile-26-late-fields.rst
block-31,sculptor_tfe,993c59b,final (strip delay line; release 1.1 tile views),-4.0,-4.0,+2.1,n/a,0,6554.0,block-40-late-fields.rst
block-32,sculptor_tfe,cd13771,final (tile-22 views),+35.0,0,+1.6,n/a,0,6446.4,block-40-late-fields.rst
block-33,sculptor_tfe,bfd17ac,final (tile-23 views; flat timing 3 misses),-7.6,-10.9,+2.7,n/a,0,6510.4,block-40-late-fields.rst
block-34,sculptor_tfe,f64d93b,final (strip gates as the tiles'),+0.6,0,+2.5,n/a,0,n/a,block-40-late-fields.rst
block-35,sculptor_tfe,n/a,final (strip after the latest tile; not kept),-544.7,-2510.5,+2.2,n/a,0,n/a,block-40-late-fields.rst
block-36,sculptor_tfe,n/a,final (tile-25 views; flat timing 2 misses),+31.6,0,+1.2,n/a,0,n/a,block-40-late-fields.rst
block-37,sculptor_tfe,8f3cca6,final (ECO steps by the widest neighbor pair),+30.1,0,+1.5,n/a,0,6483.5,block-40-late-fields.rst
block-38,sculptor_tfe,n/a,final (strip gates copied by region; not kept),+8.8,0,+6.2,n/a,0,n/a,block-40-late-fields.rst
block-39,sculptor_tfe,4a9223f,final (strip gates copied and chains by leaf; one tile-pin net 24.3 um),+47.0,0,+2.7,n/a,0,6343.5,block-40-late-fields.rst
block-40,sculptor_tfe,93f2edf,final (ECO moves far broadcast drivers; release 1.2),+45.7,0,+2.6,n/a,0,6343.5,block-40-late-fields.rst
census-03,both,93f2edf,census of tile-26 and block-40,n/a,n/a,n/a,n/a,n/a,n/a,census-03.rst
release-1.2,both,93f2edf,release (make signoff PASS at both levels with every own check; tile and block --release PASS),+55.5,0,+1.0,n/a,0,6343.5,release-1.2.rst
block-41,sculptor_tfe,45ed843,final (ECO hold margin 5 ps; flat timing failed the strip lead at FF),+46.1,0,+5.2,n/a,0,6347.0,block-41-42-hold-margin.rst
block-42,sculptor_tfe,f95a784,final (tile tree at twice the spacing; strip stepped only where the gap narrows),+49.6,0,+4.7,n/a,0,6342.4,block-41-42-hold-margin.rst
census-04,both,f95a784,census of tile-26 and block-42,n/a,n/a,n/a,n/a,n/a,n/a,census-04.rst
release-1.2.1,both,f95a784,release (make signoff PASS at both levels with every own check; block --release PASS; tile of release 1.2),+59.9,0,+3.2,n/a,0,6342.4,release-1.2.1.rst
tile-27,tfe_tile,1c9c35a,final (core 91.26 x 75.6 um at 57.94%; spares; sign-off stopped: pitch off the 1.728 um grid),+16.5,n/a,+9.6,n/a,0,n/a,tile-27-29-outline.rst
tile-28,tfe_tile,00bcf6a,final (core 91.044 x 75.6 um at 58.08%; 3016 hold cells),+11.7,n/a,+10.6,n/a,0,n/a,tile-27-29-outline.rst
tile-29,tfe_tile,afdcc3c,final (ECO recovers unneeded hold cells; release 1.3),+9.0,0,+11.0,1,0,4473.1,tile-27-29-outline.rst
block-43,sculptor_tfe,n/a,final (first on the 1.3 outline; 7 M7 spacing violations at north/south pins),+41.2,n/a,+1.7,n/a,7,n/a,block-43-50-outline.rst
block-44,sculptor_tfe,n/a,final (r0c3 reset behind 20 buffers; not kept),-34.1,n/a,n/a,n/a,n/a,n/a,block-43-50-outline.rst
block-45,sculptor_tfe,n/a,final (reset tree; chains gated first; neighbor pins 23.1 ps),+46.8,n/a,+5.9,n/a,n/a,n/a,block-43-50-outline.rst
block-46,sculptor_tfe,n/a,final (ECO step trial; neighbor pins 22.1 ps; not kept),n/a,n/a,n/a,n/a,n/a,n/a,block-43-50-outline.rst
block-47,sculptor_tfe,n/a,final (ECO step trial; neighbor pins 19.7 ps; not kept),n/a,n/a,n/a,n/a,n/a,n/a,block-43-50-outline.rst
block-48,sculptor_tfe,n/a,ECO (cred_n1 to grp_ready behind 14 buffers; not kept),-6.1,n/a,n/a,n/a,n/a,n/a,block-43-50-outline.rst
block-49,sculptor_tfe,n/a,final (credit buffers at the centre mouth; neighbor pins 22.7 ps),+61.1,n/a,+3.1,n/a,n/a,n/a,block-43-50-outline.rst
block-50,sculptor_tfe,088f467,final (ECO steps by the sum of squared neighbor gaps; sign-off ir VDD 1.513%),+61.0,0,+3.1,n/a,0,6265.4,block-43-50-outline.rst
block-51,sculptor_tfe,3ec8c32,final (strip M5 straps at 2.7 um; sign-off PASS at 8b8c4bc; flat timing strip lead 26.1/27.2 ps),+73.7,0,+4.7,1,0,6288.3,block-51-strip-grid.rst
block-52,sculptor_tfe,7a30f37,final (ECO steps the strip by each tile's launch lead; flat timing passes),+70.8,0,+4.5,n/a,0,6304.4,block-52-strip-lead.rst
census-05,both,7a30f37,census of tile-29 and block-52,n/a,n/a,n/a,n/a,n/a,n/a,census-05.rst
release-1.3,both,13e0d0b,release (make signoff PASS at both levels with every own check; block --release PASS; tile --release PASS at 8b8c4bc),+69.2,0,+2.9,n/a,0,6304.4,release-1.3.rst
block-53,sculptor_tfe,1f77d67,final (ring settings publish with the toggle; new block run on release 1.3's floorplan and tile; sign-off PASS),+22.4,0,+5.3,1,0,6400.9,release-1.3.1.rst
census-06,both,1f77d67,census of tile-29 and block-53,n/a,n/a,n/a,n/a,n/a,n/a,census-06.rst
release-1.3.1,both,1f77d67,release (make signoff PASS at both levels with every own check; block --release PASS),+48.3,0,+4.9,n/a,0,6400.9,release-1.3.1.rst
