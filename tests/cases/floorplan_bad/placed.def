VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN violane_rfr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3500 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 44000 N DO 3500 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 198650 N DO 3500 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_walk.g_bank\[0\].u_bank.u_lo.u_macro fakeram_256x64 + FIXED ( 20000 40000 ) N ;
    - u_walk.g_bank\[0\].u_bank.u_hi.u_macro fakeram_256x64 + FIXED ( 46720 40000 ) N ;
    - u_walk.g_bank\[0\].u_bank.r_q DFFHQNx1_ASAP7_75t_L + PLACED ( 25000 50000 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 200000 100000 ) N ;
    - dma_n_valid + NET dma_n_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 100000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M9 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 100000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 90000 ) N ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) ( u_walk.g_bank\[0\].u_bank.r_q CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL
      + ROUTED M8 ( 0 100000 ) ( 5000 100000 ) ;
END NETS
END DESIGN
