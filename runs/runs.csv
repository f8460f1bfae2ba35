run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
tile-00,tfe_tile,613ee99,placement,+15.3,0,-68.1,n/a,n/a,5191.8,tile-00-placement.rst
tile-01,tfe_tile,f699e7c,clock tree,-22.3,-7295.5,-22.5,n/a,n/a,5936.2,tile-01-clock-tree.rst
tile-02,tfe_tile,3a68d0d,final (sign-off slack),-7.6,-9.1,+8.1,0,0,6043.3,tile-02-first-route.rst
tile-03,tfe_tile,ec14252,final (sign-off slack),+8.6,0,+1.0,0,0,6094.3,tile-03-output-paths.rst
tile-04,tfe_tile,42b17ba,full sign-off (FAIL),+8.6,0,+1.0,0,0,6095.0,tile-04-signoff.rst
tile-05,tfe_tile,07f7e95,full sign-off (OPEN),+4.9,0,+9.5,0,0,5979.8,tile-05-signoff.rst
tile-06,tfe_tile,e3685cf,full sign-off (PASS),+4.9,0,+9.5,0,0,5979.8,tile-06-signoff-pass.rst
block-01,sculptor_tfe,3d0972a,placement,+58.6,0,-7.9,n/a,n/a,4599.0,block-01-placement.rst
block-01r3,sculptor_tfe,37b721f,trial route of the north row channel,n/a,n/a,n/a,0,0,n/a,block-01-placement.rst
block-02,sculptor_tfe,b2e9266,clock tree,-130.1,-11922.6,+14.3,n/a,n/a,4738.3,block-02-clock-tree.rst
block-03,sculptor_tfe,b2e9266,final (ECO and fill),-140.1,-12229.7,+14.0,29,1163,5248.7,block-03-routing.rst
block-04,sculptor_tfe,e3685cf,full sign-off (stopped in DRC),-142.7,-12740,+12.2,29,1163,5248.7,block-04-signoff.rst
