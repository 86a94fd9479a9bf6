VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN shannon_gbx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 100000 ) ;

ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 1800 BY 1 STEP 54 0 ;

COMPONENTS 10 ;
- u_pc0.u_replay_buffer.u_lane0.u_ram fakeram_256x64 + FIXED ( 2160 4320 ) W ;
- u_pc0.u_replay_buffer.u_lane1.u_ram fakeram_256x64 + FIXED ( 20000 4320 ) N ;
- u_pc0.u_replay_buffer.u_lane2.u_ram fakeram_256x64 + FIXED ( 30000 4320 ) N ;
- u_pc0.u_replay_buffer.u_lane3.u_ram fakeram_256x64 + FIXED ( 40000 50000 ) FN ;
- u_pc1.u_replay_buffer.u_lane0.u_ram fakeram_256x64 + FIXED ( 60000 4320 ) FN ;
- u_pc1.u_replay_buffer.u_lane1.u_ram fakeram_256x64 + FIXED ( 70000 4320 ) N ;
- u_pc1.u_replay_buffer.u_lane2.u_ram fakeram_256x64 + FIXED ( 80000 4320 ) N ;
- u_pc1.u_replay_buffer.u_lane3.u_ram fakeram_256x64 + FIXED ( 100000 4320 ) N ;
- u_pc0.wr_q_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 21000 2430 ) N ;
- tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2160 ) FS ;
END COMPONENTS

PINS 4 ;
- clk_phy + NET clk_phy + DIRECTION INPUT + USE CLOCK
  + LAYER M3 ( -12 0 ) ( 12 500 ) + PLACED ( 0 50000 ) E ;
- dfi0_wrdata[0] + NET dfi0_wrdata[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 500 ) + PLACED ( 60000 0 ) N ;
- phy0_wr_dq[0] + NET phy0_wr_dq[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 500 ) + PLACED ( 60000 100000 ) S ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M7 ( -16 0 ) ( 16 500 ) + PLACED ( 119500 40000 ) W ;
END PINS

NETS 4 ;
- clk_phy ( PIN clk_phy ) ;
- dfi0_wrdata[0] ( PIN dfi0_wrdata[0] ) ;
- phy0_wr_dq[0] ( PIN phy0_wr_dq[0] ) ;
- scan_in[0] ( PIN scan_in[0] ) ;
END NETS

END DESIGN
