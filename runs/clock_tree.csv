clock,mode,corner,registers,srams,insertion_ps,skew_ps,register_skew_ps,register_mean_ps,sram_advance_ps,pin_arrival_ps,controller_ps,trunk_ps,taps_ps,leaf_ps,sram_branch_ps,verdict
mclk,func,SS,14919,20,295.4,64.7,43.8,270.7,30.7,21.5,40.1,33.7,168.5,53.0,210.7,pass
lclk,func,SS,1906,4,179.4,42.8,22.9,169.5,30.1,20.2,35.9,33.1,59.8,50.6,106.5,pass
mclk,func,TT,14919,20,237.6,60.5,42.2,213.3,27.1,14.3,27.5,25.0,143.5,41.7,172.0,pass
lclk,func,TT,1906,4,135.5,35.4,17.3,128.8,25.8,13.5,24.9,24.3,47.1,39.2,81.4,pass
mclk,func,FF,14919,20,207.7,59.3,41.6,183.4,26.5,10.6,20.5,20.5,130.9,35.7,151.5,pass
lclk,func,FF,1906,4,112.8,32.5,14.8,107.6,24.3,10.0,18.8,19.9,28.1,46.1,67.8,pass
mclk,capture,SS,14919,20,327.2,64.7,43.8,302.5,30.7,21.5,71.9,33.7,168.5,53.0,210.7,pass
lclk,capture,SS,1906,4,211.2,42.8,22.9,201.2,30.1,20.2,67.7,33.1,59.8,50.6,106.5,pass
mclk,capture,TT,14919,20,261.8,60.5,42.2,237.4,27.1,14.3,51.7,25.0,143.5,41.7,172.0,pass
lclk,capture,TT,1906,4,159.6,35.4,17.3,152.9,25.8,13.5,49.0,24.3,47.1,39.2,81.4,pass
mclk,capture,FF,14919,20,227.6,59.3,41.6,203.4,26.5,10.6,40.5,20.5,130.9,35.7,151.5,pass
lclk,capture,FF,1906,4,132.7,32.5,14.8,127.6,24.3,10.0,38.8,19.9,28.1,46.1,67.8,pass
