# Views check case
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN views_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
COMPONENTS 7 ;
- clock_buffer BUFx2_ASAP7_75t_R + PLACED ( 1080 270 ) N ;
- input_buffer BUFx2_ASAP7_75t_R + PLACED ( 1080 810 ) N ;
- first_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 1620 810 ) N ;
- second_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 1620 1350 ) N ;
- combine AND2x2_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
- output_buffer BUFx2_ASAP7_75t_R + PLACED ( 3780 1080 ) N ;
- TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 540 270 ) N ;
END COMPONENTS
PINS 4 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -240 -12 ) ( 0 12 ) + PLACED ( 240 300 ) N ;
- data_in[0] + NET data_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -240 -12 ) ( 0 12 ) + PLACED ( 240 876 ) N ;
- data_in[1] + NET data_in[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -240 -12 ) ( 0 12 ) + PLACED ( 240 1452 ) N ;
- data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 240 12 ) + PLACED ( 5160 1164 ) N ;
END PINS
NETS 9 ;
- clk ( PIN clk ) ( clock_buffer A ) ;
- clock_buffered ( clock_buffer Y ) ( first_reg CLK ) ( second_reg CLK ) ;
- data_in[0] ( PIN data_in[0] ) ( input_buffer A ) ;
- data_in[1] ( PIN data_in[1] ) ( second_reg D ) ;
- first_in ( input_buffer Y ) ( first_reg D ) ;
- first_qn ( first_reg QN ) ( combine A ) ;
- second_qn ( second_reg QN ) ( combine B ) ;
- combined ( combine Y ) ( output_buffer A ) ;
- data_out ( output_buffer Y ) ( PIN data_out ) ;
END NETS
END DESIGN
