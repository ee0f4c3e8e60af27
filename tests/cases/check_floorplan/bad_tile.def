VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mce_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60480 120960 ) ;
ROW ROW_0 CoreSite 4320 7560 N DO 72 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4320 11340 FS DO 72 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4320 15120 N DO 72 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
    - f0 sg13g2_sdfrbpq_1 + PLACED ( 4320 7560 ) N ;
    - f1 sg13g2_sdfrbpq_1 + PLACED ( 21120 7560 ) N ;
    - f2 sg13g2_sdfrbpq_1 + PLACED ( 4320 11340 ) FS ;
    - f3 sg13g2_dfrbpq_1 + PLACED ( 21120 11340 ) FS ;
    - u_sync.meta_q sg13g2_sdfrbpq_1 + PLACED ( 4320 15120 ) N ;
END COMPONENTS
PINS 13 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER Metal3 ( -600 -100 ) ( 600 100 ) + PLACED ( 59880 40320 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -600 -100 ) ( 600 100 ) + PLACED ( 59880 30240 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -600 -100 ) ( 600 100 ) + PLACED ( 59880 20160 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -600 -100 ) ( 600 100 ) + PLACED ( 59880 21120 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -600 -100 ) ( 600 100 ) + PLACED ( 59880 22080 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -600 -100 ) ( 600 100 ) + PLACED ( 59880 23040 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -600 -100 ) ( 600 100 ) + PLACED ( 59880 24000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -600 -100 ) ( 600 100 ) + PLACED ( 59880 24960 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -600 -100 ) ( 600 100 ) + PLACED ( 59880 25920 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -600 -100 ) ( 600 100 ) + PLACED ( 59880 26880 ) N ;
    - tie_enable + NET tie_enable + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -600 -100 ) ( 600 100 ) + PLACED ( 59880 50400 ) N ;
    - rd_valid + NET rd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -600 ) ( 100 600 ) + PLACED ( 30240 120360 ) N ;
    - wr_valid + NET wr_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -600 -800 ) ( 600 800 ) + PLACED ( 59880 60480 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal5 1200 + SHAPE STRIPE ( 4320 11340 ) ( 57360 11340 )
      NEW Metal5 1200 + SHAPE STRIPE ( 56760 10740 ) ( 56760 11940 )
      NEW Metal4 1000 + SHAPE STRIPE ( 30240 7560 ) ( 30240 18900 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal5 1200 + SHAPE STRIPE ( 2880 7560 ) ( 55920 7560 )
      NEW Metal5 1200 + SHAPE STRIPE ( 2880 15120 ) ( 55920 15120 )
      NEW Metal5 1200 + SHAPE STRIPE ( 3480 6960 ) ( 3480 15720 ) ;
END SPECIALNETS
NETS 12 ;
    - core_clk ( PIN core_clk ) ( f0 CLK ) ( f1 CLK ) ( f2 CLK ) ( f3 CLK ) ( u_sync.meta_q CLK ) ;
    - scan_en ( PIN scan_en ) ( f0 SCE ) ( f1 SCE ) ( u_sync.meta_q SCE ) ;
    - tie_enable ( PIN tie_enable ) ( f2 SCE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( f0 SCD ) ;
    - f0_q ( f0 Q ) ( u_sync.meta_q SCD ) ( f3 D ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_sync.meta_q Q ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( f1 SCD ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( f1 Q ) ;
    - scan_in[2] ( PIN scan_in[2] ) ;
    - rd_valid ( PIN rd_valid ) ( f1 D ) ;
    - wr_valid ( PIN wr_valid ) ( f3 Q ) ;
    - f2_q ( f2 Q ) ( f2 D )
      + ROUTED Metal5 ( 8160 13020 ) ( 12000 13020 ) ;
END NETS
END DESIGN
