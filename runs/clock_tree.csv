clock,mode,corner,registers,srams,insertion_ps,skew_ps,register_skew_ps,register_mean_ps,sram_advance_ps,pin_arrival_ps,controller_ps,trunk_ps,taps_ps,leaf_ps,sram_branch_ps,verdict
mclk,func,SS,12718,20,307.5,66.5,45.6,288.4,35.9,21.3,41.7,34.6,161.1,70.1,202.5,pass
lclk,func,SS,1906,4,185.9,27.2,22.6,175.3,15.7,19.6,35.8,32.9,97.8,19.5,105.4,pass
mclk,func,TT,12718,20,238.7,58.4,37.5,224.1,30.8,14.1,28.6,25.6,129.8,54.7,162.8,pass
lclk,func,TT,1906,4,138.6,22.6,15.1,132.5,15.4,13.1,24.8,24.2,74.4,15.1,80.4,pass
mclk,func,FF,12718,20,206.4,58.7,39.0,190.2,28.6,10.4,21.2,21.1,122.9,41.2,142.3,pass
lclk,func,FF,1906,4,115.2,22.2,12.5,109.9,15.8,9.7,18.7,19.9,44.4,32.2,66.9,pass
mclk,capture,SS,12718,20,339.7,66.5,45.6,320.7,35.9,21.3,74.0,34.6,161.1,70.1,202.5,margin
lclk,capture,SS,1906,4,217.7,27.2,22.6,207.2,15.7,19.6,67.6,32.9,97.8,19.5,105.4,pass
mclk,capture,TT,12718,20,263.2,58.4,37.5,248.6,30.8,14.1,53.1,25.6,129.8,54.7,162.8,pass
lclk,capture,TT,1906,4,162.8,22.6,15.1,156.7,15.4,13.1,49.0,24.2,74.4,15.1,80.4,pass
mclk,capture,FF,12718,20,226.7,58.7,39.0,210.4,28.6,10.4,41.5,21.1,122.9,41.2,142.3,pass
lclk,capture,FF,1906,4,135.2,22.2,12.5,129.9,15.8,9.7,38.7,19.9,44.4,32.2,66.9,pass
