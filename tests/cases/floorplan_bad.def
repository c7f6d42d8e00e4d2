VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bime ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 200000 ) ;
ROW row_0 asap7sc7p5t 2160 2160 N DO 2880 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 2160 2430 FS DO 2880 BY 1 STEP 54 0 ;
ROW row_2 asap7sc7p5t 2160 2700 N DO 2880 BY 1 STEP 54 0 ;
ROW row_3 asap7sc7p5t 2160 2970 FS DO 2880 BY 1 STEP 54 0 ;
ROW row_4 asap7sc7p5t 2160 3240 N DO 2880 BY 1 STEP 54 0 ;
ROW row_5 asap7sc7p5t 2160 3510 FS DO 2880 BY 1 STEP 54 0 ;
ROW row_6 asap7sc7p5t 2160 3780 N DO 2880 BY 1 STEP 54 0 ;
ROW row_7 asap7sc7p5t 2160 4050 FS DO 2880 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
- u_copy.u_page0.u_macro fakeram_256x64 + FIXED ( 20000 40000 ) W ;
- monitor_tap TAPCELL_ASAP7_75t_L + PLACED ( 290012 4320 ) N ;
END COMPONENTS
PINS 2 ;
- mc_rd_data[0] + NET mc_rd_data[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -100 ) ( 12 0 ) + PLACED ( 80004 200000 ) N ;
- lclk + NET lclk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 50004 ) N ;
END PINS
NETS 2 ;
- mc_rd_data[0] ( PIN mc_rd_data[0] ) ;
- lclk ( PIN lclk ) ;
END NETS
END DESIGN
