run,rtl_commit,stage,mode,corner,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct,note
001,08187a4,placement,func,SS,12.7,0.0,18.8,0.099,,28739,56.9,ideal clocks; estimated parasitics; area of cells taps and macros; 1166 cells with open supply pins
001,08187a4,placement,shift,SS,237.1,0.0,26.8,0.099,,28739,56.9,ideal clocks; estimated parasitics
001,08187a4,placement,capture,SS,12.7,0.0,19.6,0.099,,28739,56.9,ideal clocks; estimated parasitics
002,1b4a574,placement,func,SS,37.5,0.0,18.8,,,,56.9,supplies connected; PDN-0257 on the rails beside the page and dirty buffer macros
002,1b4a574,placement,shift,SS,276.0,0.0,28.4,,,,56.9,
002,1b4a574,placement,capture,SS,37.5,0.0,19.6,,,,56.9,
003,8ede6af,placement,func,SS,47.8,0.0,18.9,0.099,,28694,56.8,grid halo 0.5 um; RTL with the cfg-side MIG registers
003,8ede6af,placement,shift,SS,162.6,0.0,24.1,0.099,,28694,56.8,
003,8ede6af,placement,capture,SS,47.8,0.0,19.6,0.099,,28694,56.8,
