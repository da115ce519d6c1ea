VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN otr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 262278 420930 ) ;
ROW ROW_0 asap7sc7p5t 972 1080 N DO 4821 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 972 1350 FS DO 4821 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 972 1620 N DO 4821 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 972 1890 FS DO 4821 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - gen_bank\[0\].gen_present.u_bank otr_bank + FIXED ( 1152 315648 ) N ;
    - gen_bank\[1\].gen_present.u_bank otr_bank + FIXED ( 171264 315648 ) FN ;
    - gen_bank\[2\].gen_present.u_bank otr_bank + FIXED ( 1152 215424 ) N ;
    - gen_bank\[3\].gen_present.u_bank otr_bank + FIXED ( 171264 215424 ) N ;
    - gen_bank\[4\].gen_present.u_bank otr_bank + FIXED ( 1152 113472 ) N ;
    - gen_bank\[5\].gen_present.u_bank otr_bank + FIXED ( 171264 113472 ) FN ;
    - gen_bank\[6\].gen_present.u_bank otr_bank + FIXED ( 1152 9402 ) N ;
    - gen_bank\[7\].gen_present.u_bank otr_bank + FIXED ( 171264 13248 ) FN ;
    - u_intruder BUFx2_ASAP7_75t_R + PLACED ( 91530 320040 ) N ;
    - u_plain DFFHQNx1_ASAP7_75t_R + PLACED ( 120042 200070 ) N ;
END COMPONENTS
PINS 13 ;
    - s_axi_awvalid + NET s_axi_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -200 ) ( 12 200 ) + PLACED ( 200 200000 ) N ;
    - m_axi_awvalid + NET m_axi_awvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + PLACED ( 130000 200 ) N ;
    - cpu_sb_in[0] + NET cpu_sb_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M7 ( -12 -200 ) ( 12 200 ) + PLACED ( 5008 420730 ) N ;
    - cpu_sb_out[0] + NET cpu_sb_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M7 ( -12 -200 ) ( 12 200 ) + PLACED ( 6032 200 ) N ;
    - cpu_nb_out[0] + NET cpu_nb_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M7 ( -12 -200 ) ( 12 200 ) + PLACED ( 200016 420730 ) N ;
    - cpu_nb_in[0] + NET cpu_nb_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M7 ( -12 -200 ) ( 12 200 ) + PLACED ( 200016 200 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -200 ) ( 12 200 ) + PLACED ( 200 209004 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -200 ) ( 12 200 ) + PLACED ( 200 209100 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -200 ) ( 12 200 ) + PLACED ( 200 209196 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -200 ) ( 12 200 ) + PLACED ( 200 209292 ) N ;
    - presetn + NET presetn + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -200 ) ( 12 200 ) + PLACED ( 200 209388 ) N ;
    - scan_in[64] + NET scan_in[64] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -200 ) ( 12 200 ) + PLACED ( 200 209484 ) N ;
    - scan_out[64] + NET scan_out[64] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -200 ) ( 12 200 ) + PLACED ( 200 209580 ) N ;
END PINS
NETS 2 ;
    - scan_in[64] ( PIN scan_in[64] ) + USE SIGNAL ;
    - scan_out[64] ( PIN scan_out[64] ) + USE SIGNAL ;
END NETS
END DESIGN
