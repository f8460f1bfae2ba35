run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
tile-01,tfe_tile,017b633,placement,+15.3,0,-68.1,n/a,n/a,5191.8,tile-01-placement.rst
block-01,sculptor_tfe,fe458ef,placement,+58.6,0,-7.9,n/a,n/a,4599.0,block-01-placement.rst
block-01r3,sculptor_tfe,d8a0b83,trial route of the north row channel,n/a,n/a,n/a,0,0,n/a,block-01-placement.rst
