run,date,commit,stage,wns_ps,tns_ns,hold_ps,overflow,drc,cell_area_um2,notes
001,2026-12-23,aafadee,synthesis,-6 (estimate),,,,,55773,WAYS 4 74359 cells; WAYS 2 50914; WAYS 5 87393
002,2026-12-24,fd08d55,placement,+24.4,0.0,+12.5 (ideal),,,,73105 cells after synthesis; placed utilization 64.6%
