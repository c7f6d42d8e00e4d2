clock,mode,corner,registers,srams,insertion_ps,skew_ps,register_skew_ps,register_mean_ps,sram_advance_ps,pin_arrival_ps,controller_ps,trunk_ps,taps_ps,leaf_ps,sram_branch_ps,verdict
mclk,func,SS,12718,20,305.4,66.5,44.7,286.6,36.9,20.6,41.5,34.5,159.0,70.3,201.6,pass
lclk,func,SS,1906,4,185.3,26.8,22.0,175.0,15.5,19.8,35.8,32.7,97.6,19.2,105.0,pass
mclk,func,TT,12718,20,236.8,58.1,36.9,222.6,31.5,13.7,28.4,25.6,128.0,54.8,161.6,pass
lclk,func,TT,1906,4,138.3,22.5,14.7,132.3,15.4,13.2,24.8,24.1,74.4,14.9,80.0,pass
mclk,func,FF,12718,20,205.4,59.0,38.3,188.7,29.2,10.2,21.1,21.1,122.2,40.9,141.0,pass
lclk,func,FF,1906,4,114.3,21.4,11.5,109.7,15.8,9.8,18.7,19.8,43.3,32.5,66.6,pass
mclk,capture,SS,12718,20,337.6,66.5,44.7,318.8,36.9,20.6,73.7,34.5,159.0,70.3,201.6,margin
lclk,capture,SS,1906,4,217.1,26.8,22.0,206.7,15.5,19.8,67.5,32.7,97.6,19.2,105.0,pass
mclk,capture,TT,12718,20,261.3,58.1,36.9,247.0,31.5,13.7,52.9,25.6,128.0,54.8,161.6,pass
lclk,capture,TT,1906,4,162.4,22.5,14.7,156.4,15.4,13.2,48.9,24.1,74.4,14.9,80.0,pass
mclk,capture,FF,12718,20,225.6,59.0,38.3,208.9,29.2,10.2,41.3,21.1,122.2,40.9,141.0,pass
lclk,capture,FF,1906,4,134.3,21.4,11.5,129.6,15.8,9.8,38.7,19.8,43.3,32.5,66.6,pass
