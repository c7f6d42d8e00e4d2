clock,mode,corner,registers,srams,insertion_ps,skew_ps,register_skew_ps,register_mean_ps,sram_advance_ps,pin_arrival_ps,controller_ps,trunk_ps,taps_ps,leaf_ps,sram_branch_ps,verdict
mclk,func,SS,14919,20,293.2,62.0,39.7,274.5,33.3,22.1,39.3,38.5,122.0,93.4,211.5,pass
lclk,func,SS,1906,4,181.6,48.0,29.0,168.3,32.4,19.8,34.2,33.9,34.8,78.7,104.0,pass
mclk,func,TT,14919,20,232.5,57.9,41.9,214.1,28.7,14.7,27.1,27.9,104.6,73.0,165.8,pass
lclk,func,TT,1906,4,139.7,42.4,25.0,127.4,27.8,13.3,23.9,24.6,29.4,61.9,77.9,pass
mclk,func,FF,14919,20,201.0,57.0,46.2,182.8,27.4,10.8,20.2,22.5,96.2,62.2,142.5,pass
lclk,func,FF,1906,4,118.5,40.7,23.9,106.1,26.1,9.9,18.2,20.0,26.6,53.7,64.0,pass
mclk,capture,SS,14919,20,325.4,62.0,39.7,306.6,33.3,22.1,71.5,38.5,122.0,93.4,211.5,pass
lclk,capture,SS,1906,4,213.0,48.0,29.0,199.7,32.4,19.8,65.6,33.9,34.8,78.7,104.0,pass
mclk,capture,TT,14919,20,256.9,57.9,41.9,238.5,28.7,14.7,51.5,27.9,104.6,73.0,165.8,pass
lclk,capture,TT,1906,4,163.5,42.4,25.0,151.2,27.8,13.3,47.7,24.6,29.4,61.9,77.9,pass
mclk,capture,FF,14919,20,221.2,57.0,46.2,203.0,27.4,10.8,40.4,22.5,96.2,62.2,142.5,pass
lclk,capture,FF,1906,4,138.2,40.7,23.9,125.8,26.1,9.9,37.9,20.0,26.6,53.7,64.0,pass
