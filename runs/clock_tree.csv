clock,mode,corner,registers,srams,insertion_ps,skew_ps,register_skew_ps,register_mean_ps,sram_advance_ps,pin_arrival_ps,controller_ps,trunk_ps,taps_ps,leaf_ps,sram_branch_ps,verdict
mclk,func,SS,14920,20,298.1,67.1,40.2,279.4,36.8,21.8,39.8,34.1,181.0,43.3,223.4,pass
lclk,func,SS,1906,4,201.4,47.1,28.1,189.2,33.3,20.2,34.8,33.0,35.0,98.6,122.7,pass
mclk,func,TT,14920,20,239.7,65.5,38.7,219.5,32.7,14.4,27.4,25.1,153.5,33.7,178.0,pass
lclk,func,TT,1906,4,154.7,40.8,23.2,142.8,27.3,13.5,24.2,24.0,29.8,76.6,92.9,pass
mclk,func,FF,14920,20,210.1,66.6,39.1,188.4,31.8,10.6,20.4,20.6,140.3,28.7,153.2,pass
lclk,func,FF,1906,4,130.7,38.6,23.4,118.6,24.9,10.0,18.4,19.6,24.7,68.0,77.0,pass
mclk,capture,SS,14920,20,329.9,67.1,40.2,311.2,36.8,21.8,71.6,34.1,181.0,43.3,223.4,pass
lclk,capture,SS,1906,4,232.7,47.1,28.1,220.5,33.3,20.2,66.1,33.0,35.0,98.6,122.7,pass
mclk,capture,TT,14920,20,263.8,65.5,38.7,243.6,32.7,14.4,51.5,25.1,153.5,33.7,178.0,pass
lclk,capture,TT,1906,4,178.5,40.8,23.2,166.6,27.3,13.5,48.0,24.0,29.8,76.6,92.9,pass
mclk,capture,FF,14920,20,230.0,66.6,39.1,208.3,31.8,10.6,40.4,20.6,140.3,28.7,153.2,pass
lclk,capture,FF,1906,4,150.4,38.6,23.4,138.3,24.9,10.0,38.1,19.6,24.7,68.0,77.0,pass
