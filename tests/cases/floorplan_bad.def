VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN malvern_dvc ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 3000000 1000000 ) ;

ROW row_0 CoreSite 0 0 N DO 6250 BY 1 STEP 480 0 ;
ROW row_1 CoreSite 0 996220 FS DO 6250 BY 1 STEP 480 0 ;

COMPONENTS 8 ;
- u_deskew_a/u_ram/u_macro RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 100000 614630 ) N ;
- u_loop/u_ctx_code/u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 800000 881220 ) N ;
- u_loop/u_ctx_carrier/u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1200000 881220 ) N ;
- u_loop/u_ctx_power/u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1700000 881220 ) N ;
- u_deskew_b/u_ram/u_macro RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 2200000 614630 ) FN ;
- u_measure/u_ram/u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1150000 0 ) N ;
- u_ch_0/keep_out_cell sg13g2_inv_1 + PLACED ( 1150000 225000 ) N ;
- u_ch_1/edge_cell sg13g2_inv_1 + PLACED ( 10000 0 ) N ;
END COMPONENTS

PINS 3 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -105 0 ) ( 105 500 ) + PLACED ( 1660000 999500 ) S ;
- apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( 0 -105 ) ( 500 105 ) + PLACED ( 500 400000 ) E ;
- irq + NET irq + DIRECTION OUTPUT + USE SIGNAL
  + LAYER TopMetal2 ( -105 0 ) ( 105 500 ) + PLACED ( 2000000 500 ) N ;
END PINS

NETS 3 ;
- core_clk ( PIN core_clk ) ;
- apb_psel ( PIN apb_psel ) ;
- irq ( PIN irq ) ;
END NETS

END DESIGN
