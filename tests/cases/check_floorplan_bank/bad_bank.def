VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN otr_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 89370 91260 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 1635 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 1635 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_read_chain.u_tail_table.u_macro fakeregfile_128x64 + FIXED ( 1096 57120 ) FN ;
    - u_write_chain.u_tail_table.u_macro fakeregfile_128x64 + FIXED ( 11600 57120 ) N ;
    - u_read_buffer.data_lane\[0\].u_data.u_macro fakeregfile_128x64 + FIXED ( 23032 57120 ) N ;
    - u_read_buffer.data_lane\[1\].u_data.u_macro fakeregfile_128x64 + FIXED ( 37896 57120 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -200 ) ( 12 200 ) + PLACED ( 89170 45630 ) N ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) ;
END NETS
END DESIGN
