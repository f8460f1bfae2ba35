run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
tile-00,tfe_tile,017b633,placement,+15.3,0,-68.1,n/a,n/a,5191.8,tile-00-placement.rst
tile-01,tfe_tile,d5e7371,clock tree,-22.3,-7295.5,-22.5,n/a,n/a,5936.2,tile-01-clock-tree.rst
tile-02,tfe_tile,24296c5,final (sign-off slack),-7.6,-9.1,+8.1,0,0,6043.3,tile-02-first-route.rst
block-01,sculptor_tfe,fe458ef,placement,+58.6,0,-7.9,n/a,n/a,4599.0,block-01-placement.rst
block-01r3,sculptor_tfe,d8a0b83,trial route of the north row channel,n/a,n/a,n/a,0,0,n/a,block-01-placement.rst
