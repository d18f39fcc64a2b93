VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ppe_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100224 100440 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
- u_hdr_buffer.u_bank0.u_ram fakeram7_64x256 + FIXED ( 1080 1080 ) N ;
- u_fetch.u_imem.u_ram fakeram_256x128 + FIXED ( 60048 10800 ) FS ;
- u_scan_in_buffer INVx1_ASAP7_75t_L + PLACED ( 35046 1080 ) N ;
END COMPONENTS
PINS 2 ;
- pkt_clk + NET pkt_clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -108 ) ( 12 108 )
    + FIXED ( 50004 100332 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -108 ) ( 12 108 )
    + FIXED ( 20004 108 ) N ;
END PINS
NETS 2 ;
- pkt_clk ( PIN pkt_clk ) + USE SIGNAL ;
- scan_in[0] ( PIN scan_in[0] ) ( u_scan_in_buffer A ) + USE SIGNAL ;
END NETS
END DESIGN
