clock,mode,corner,registers,srams,insertion_ps,skew_ps,register_skew_ps,register_mean_ps,sram_advance_ps,pin_arrival_ps,controller_ps,trunk_ps,taps_ps,leaf_ps,sram_branch_ps,verdict
mclk,func,SS,14920,20,294.8,58.0,30.4,279.4,32.3,21.0,41.2,34.6,134.4,84.5,213.4,pass
lclk,func,SS,1906,4,184.2,48.3,30.7,166.9,29.0,17.8,33.7,33.5,38.2,78.7,106.4,pass
mclk,func,TT,14920,20,235.5,57.0,33.8,219.5,27.9,14.0,28.2,25.6,115.7,65.9,174.3,pass
lclk,func,TT,1906,4,142.6,43.0,27.0,126.6,24.9,11.9,23.5,24.3,32.8,62.1,80.4,pass
mclk,func,FF,14920,20,205.4,57.9,38.0,188.5,26.7,10.3,21.0,21.2,106.2,56.9,153.8,pass
lclk,func,FF,1906,4,122.0,41.8,26.2,105.7,23.6,8.8,18.0,19.7,30.1,54.2,66.5,pass
mclk,capture,SS,14920,20,327.0,58.0,30.4,311.5,32.3,21.0,73.4,34.6,134.4,84.5,213.4,pass
lclk,capture,SS,1906,4,216.0,48.3,30.7,198.7,29.0,17.8,65.5,33.5,38.2,78.7,106.4,pass
mclk,capture,TT,14920,20,259.9,57.0,33.8,243.9,27.9,14.0,52.7,25.6,115.7,65.9,174.3,pass
lclk,capture,TT,1906,4,166.8,43.0,27.0,150.7,24.9,11.9,47.7,24.3,32.8,62.1,80.4,pass
mclk,capture,FF,14920,20,225.5,57.9,38.0,208.7,26.7,10.3,41.2,21.2,106.2,56.9,153.8,pass
lclk,capture,FF,1906,4,142.0,41.8,26.2,125.7,23.6,8.8,37.9,19.7,30.1,54.2,66.5,pass
