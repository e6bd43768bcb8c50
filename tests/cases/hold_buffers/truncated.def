VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN voq_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 14 ;
    - u_qa.u_macro fakeregfile_128x64 + FIXED ( 2000 20000 ) N ;
    - u_bank0.u_macro fakeregfile_128x64 + FIXED ( 20000 20000 ) N ;
    - flop_a SDFHx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - flop_b SDFHx1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - flop_c DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - gate_a AND2x2_ASAP7_75t_L + PLACED ( 7560 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 1080 1350 ) FS ;
    - hold2 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 2160 1350 ) FS ;
    - hold3 BUFx4_ASAP7_75t_L + SOURCE TIMING
      + PLACED ( 3240 1350 ) FS ;
    - hold4 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 4320 1350 ) FS ;
    - hold5 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 5400 1350 ) FS ;
    - hold6 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 6480 1350 ) FS ;
    - rebuffer1 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 7560 1350 ) FS ;
    - threshold1 BUFx2_ASAP7_75t_L + PLACED ( 8640 1350 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - link_valid + NET link_valid + DIRECTION INPUT + USE SIGNAL ;
    - desc_valid + NET desc_valid + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M2 18 + SHAPE FOLLOWPIN ( 0 1080 ) ( 40000 1080 ) ;
END SPECIALNETS
NETS 13 ;
    - clk ( PIN clk ) ( flop_a CLK ) ( flop_b CLK ) ( flop_c CLK ) ( u_qa.u_macro rclk )
      ( u_qa.u_macro wclk ) ( u_bank0.u_macro wclk ) + USE CLOCK ;
    - chain0 ( flop_a QN ) ( hold1 A ) + USE SIGNAL ;
    - chain1 ( hold1 Y ) ( hold2 A ) + USE SIGNAL ;
    - chain2 ( hold2 Y ) ( flop_b SI ) + USE SIGNAL
      + ROUTED M2 ( 2160 1350 ) ( 3240 * )
      NEW M1 ( 3240 1350 ) VIA12 ;
    - data0 ( flop_b QN ) ( hold3 A ) ( hold4 A )
      ( hold5 A ) ( hold6 A ) ( threshold1 A ) + USE SIGNAL ;
    - data1 ( hold3 Y ) ( rebuffer1 A ) + USE SIGNAL ;
    - data2 ( rebuffer1 Y ) ( flop_c D ) + USE SIGNAL ;
    - spare ( threshold1 Y ) ( flop_a SI ) + USE SIGNAL ;
    - gate0 ( hold4 Y ) ( gate_a B ) + USE SIGNAL ;
    - link_valid ( PIN link_valid ) ( gate_a A ) + USE SIGNAL ;
