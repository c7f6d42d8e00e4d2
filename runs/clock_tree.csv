clock,mode,corner,registers,srams,insertion_ps,skew_ps,register_skew_ps,register_mean_ps,sram_advance_ps,pin_arrival_ps,controller_ps,trunk_ps,taps_ps,leaf_ps,sram_branch_ps,verdict
mclk,func,SS,12718,20,294.7,66.5,39.1,275.0,38.8,22.1,41.9,34.6,177.4,40.8,200.2,pass
lclk,func,SS,1906,4,187.3,46.7,21.9,176.8,35.2,19.8,35.6,34.1,98.2,19.4,107.1,pass
mclk,func,TT,12718,20,235.1,58.9,36.8,215.3,32.1,14.7,28.7,25.7,139.5,41.3,161.5,pass
lclk,func,TT,1906,4,139.8,35.6,14.7,133.7,28.4,13.2,24.7,25.1,74.9,15.0,81.8,pass
mclk,func,FF,12718,20,205.7,57.8,37.6,184.4,29.6,10.8,21.3,21.2,127.8,35.5,142.1,pass
lclk,func,FF,1906,4,116.6,32.2,12.6,111.0,25.5,9.8,18.6,20.6,44.8,32.6,68.1,pass
mclk,capture,SS,12718,20,327.1,66.5,39.1,307.3,38.8,22.1,74.2,34.6,177.4,40.8,200.2,pass
lclk,capture,SS,1906,4,219.0,46.7,21.9,208.5,35.2,19.8,67.4,34.1,98.2,19.4,107.1,pass
mclk,capture,TT,12718,20,259.7,58.9,36.8,239.9,32.1,14.7,53.2,25.7,139.5,41.3,161.5,pass
lclk,capture,TT,1906,4,163.9,35.6,14.7,157.8,28.4,13.2,48.8,25.1,74.9,15.0,81.8,pass
mclk,capture,FF,12718,20,226.0,57.8,37.6,204.7,29.6,10.8,41.6,21.2,127.8,35.5,142.1,pass
lclk,capture,FF,1906,4,136.6,32.2,12.6,131.0,25.5,9.8,38.6,20.6,44.8,32.6,68.1,pass
