run,date,level,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
01,2026-12-20,dfi_subchannel,synthesis,,,,,,2711.4,15268,RD_FIFO_DEPTH 6 (4: 14237 cells; 5: 14583)
02,2026-12-20,dfi_subchannel,placement,327.4,0,,,,,17389,"high; low +540.2, scan +350.2; ideal clocks"
