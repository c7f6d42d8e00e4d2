clock,mode,corner,registers,srams,insertion_ps,skew_ps,register_skew_ps,register_mean_ps,sram_advance_ps,pin_arrival_ps,verdict
mclk,func,SS,12718,20,304.7,50.4,29.5,289.3,10.7,18.7,pass
lclk,func,SS,1906,4,285.7,32.8,16.6,280.2,24.2,10.8,pass
mclk,func,TT,12718,20,237.8,41.3,23.5,225.7,9.4,12.5,pass
lclk,func,TT,1906,4,231.0,29.0,15.0,225.9,20.5,7.5,pass
mclk,func,FF,12718,20,205.0,38.4,23.2,193.0,9.2,9.3,pass
lclk,func,FF,1906,4,202.6,27.8,14.2,197.7,19.4,5.6,pass
mclk,capture,SS,12718,20,336.7,50.4,29.5,321.3,10.7,18.7,pass
lclk,capture,SS,1906,4,321.4,32.8,16.6,315.9,24.2,10.8,pass
mclk,capture,TT,12718,20,262.3,41.3,23.5,250.1,9.4,12.5,pass
lclk,capture,TT,1906,4,258.4,29.0,15.0,253.2,20.5,7.5,pass
mclk,capture,FF,12718,20,225.6,38.4,23.2,213.6,9.2,9.3,pass
lclk,capture,FF,1906,4,225.5,27.8,14.2,220.6,19.4,5.6,pass
