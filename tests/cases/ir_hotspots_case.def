VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hotspot_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 185 BY 1 STEP 108 0 ;
COMPONENTS 18 ;
    - clkbuf_0_clk BUFx12_ASAP7_75t_L + SOURCE TIMING + PLACED ( 500 810 ) N ;
    - u_alpha.count_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1700 810 ) N ;
    - _101_ AO21x1_ASAP7_75t_R + PLACED ( 2900 810 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 3900 1890 ) N ;
    - _102_ AND2x2_ASAP7_75t_R + PLACED ( 5900 5940 ) N ;
    - hold7 HB4xp67_ASAP7_75t_R + PLACED ( 6900 5940 ) N ;
    - u_alpha.u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 7900 5940 ) N ;
    - FILLER_0_2 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 5900 810 ) N ;
    - FILLER_1_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 900 5940 ) N ;
    - u_beta.flag$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 10500 810 ) N ;
    - u_beta.mark$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 11500 810 ) N ;
    - _103_ INVx1_ASAP7_75t_R + PLACED ( 10900 5940 ) N ;
    - g_ram.u_ram fakeram_256x128 + FIXED ( 15500 500 ) N ;
    - _104_ INVx1_ASAP7_75t_R + PLACED ( 16900 2970 ) N ;
    - output5 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 15900 4320 ) N ;
    - g_spare0 spare_block + FIXED ( 5000 2000 ) N ;
    - g_spare1 spare_block + FIXED ( 6000 3000 ) E ;
    - TAP_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + PLACED ( 15900 5940 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - out0 + NET out0 + DIRECTION OUTPUT + USE SIGNAL ;
    - out1 + NET out1 + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 13 ;
    - n1 ( u_beta.flag$_DFF_P_ QN ) ( _101_ A1 ) ( u_alpha.count_q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - n7 ( u_beta.mark$_DFF_P_ QN ) ( _101_ A2 ) + USE SIGNAL ;
    - n2 ( _101_ Y ) ( u_alpha.count_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - n3 ( _102_ Y ) ( _101_ B ) ( u_beta.flag$_DFF_P_ SI ) ( u_beta.mark$_DFF_P_ SI ) + USE SIGNAL
      + ROUTED M1 ( 6000 6000 ) ( 3000 * )
      NEW M2 ( 3000 1000 ) ( * 6000 ) ;
    - n4 ( _103_ Y ) ( u_beta.flag$_DFF_P_ D ) ( _104_ A ) + USE SIGNAL ;
    - n5 ( hold7 Y ) ( _102_ A ) + USE SIGNAL ;
    - n6 ( PIN in0 ) ( hold7 A ) ( _103_ A ) + USE SIGNAL ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clk_leaf ( clkbuf_0_clk Y ) ( u_alpha.u_gate.u_icg CLK ) ( u_beta.flag$_DFF_P_ CLK ) + USE CLOCK ;
    - gclk ( u_alpha.u_gate.u_icg GCLK ) ( u_alpha.count_q\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
    - ram_out ( g_ram.u_ram rd_out[0] ) ( output5 A ) + USE SIGNAL ;
    - out0 ( output5 Y ) ( PIN out0 ) + USE SIGNAL ;
    - out1 ( _104_ Y ) ( PIN out1 ) + USE SIGNAL ;
END NETS
END DESIGN
