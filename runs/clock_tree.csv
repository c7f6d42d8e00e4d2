clock,mode,corner,registers,srams,insertion_ps,skew_ps,register_skew_ps,register_mean_ps,sram_advance_ps,verdict
mclk,func,SS,12717,20,349.5,71.3,33.6,332.3,39.8,pass
lclk,func,SS,1906,4,324.9,48.3,13.0,316.6,37.5,pass
mclk,func,FF,12717,20,222.9,43.5,28.6,212.1,22.5,pass
lclk,func,FF,1906,4,223.9,35.1,18.2,214.2,21.7,pass
mclk,capture,SS,12717,20,405.1,71.3,33.6,387.9,39.8,miss
lclk,capture,SS,1906,4,383.8,48.3,13.0,375.5,37.5,miss
mclk,capture,FF,12717,20,251.5,43.5,28.6,240.7,22.5,pass
lclk,capture,FF,1906,4,256.7,35.1,18.2,247.0,21.7,pass
