clock,mode,corner,registers,srams,insertion_ps,skew_ps,register_skew_ps,register_mean_ps,sram_advance_ps,pin_arrival_ps,controller_ps,trunk_ps,taps_ps,leaf_ps,sram_branch_ps,verdict
mclk,func,SS,14910,20,290.3,68.2,40.0,268.3,41.8,22.1,39.4,33.3,196.3,21.3,196.9,pass
lclk,func,SS,1906,4,173.7,42.0,32.2,157.5,24.5,20.2,32.4,31.2,60.8,49.3,102.0,pass
mclk,func,TT,14910,20,232.1,64.2,38.0,210.9,35.7,14.6,27.1,24.6,139.7,40.8,160.1,pass
lclk,func,TT,1906,4,132.3,35.0,25.8,119.4,20.9,13.4,22.7,22.8,48.2,38.6,77.3,pass
mclk,func,FF,14910,20,203.6,66.0,38.8,181.2,33.5,10.8,20.2,20.2,128.4,34.8,141.1,pass
lclk,func,FF,1906,4,110.7,31.9,22.4,99.7,19.5,9.9,17.3,18.7,41.7,33.0,64.3,pass
mclk,capture,SS,14910,20,322.5,68.2,40.0,300.4,41.8,22.1,71.5,33.3,196.3,21.3,196.9,pass
lclk,capture,SS,1906,4,205.5,42.0,32.2,189.2,24.5,20.2,64.2,31.2,60.8,49.3,102.0,pass
mclk,capture,TT,14910,20,256.5,64.2,38.0,235.3,35.7,14.6,51.5,24.6,139.7,40.8,160.1,pass
lclk,capture,TT,1906,4,156.5,35.0,25.8,143.6,20.9,13.4,46.9,22.8,48.2,38.6,77.3,pass
mclk,capture,FF,14910,20,223.8,66.0,38.8,201.4,33.5,10.8,40.4,20.2,128.4,34.8,141.1,pass
lclk,capture,FF,1906,4,130.8,31.9,22.4,119.8,19.5,9.9,37.4,18.7,41.7,33.0,64.3,pass
