VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bime ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 6 ;
- clkbuf_0 BUFx12f_ASAP7_75t_SL + PLACED ( 2160 2160 ) N ;
- clkbuf_1 BUFx12f_ASAP7_75t_SL + PLACED ( 4320 2160 ) N ;
- hold_0 BUFx2_ASAP7_75t_SL + PLACED ( 6480 2160 ) N ;
- u_seq.state DFFHQNx1_ASAP7_75t_L + PLACED ( 8640 2160 ) N ;
- u_seq.next NAND2xp5_ASAP7_75t_R + PLACED ( 10800 2160 ) N ;
- tap_0 TAPCELL_ASAP7_75t_SL + PLACED ( 12960 2160 ) N ;
END COMPONENTS
END DESIGN
