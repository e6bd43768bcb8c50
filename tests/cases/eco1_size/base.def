# Base layout of a small arbiter: two flops, three gates and one hold buffer
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN arb ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 9 ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 0 0 ) N ;
    - FILLER_0_2 DECAPx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 216 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + PLACED ( 432 0 ) N ;
    - u_arb/count_0 SDFHx1_ASAP7_75t_L + PLACED ( 648 270 ) N ;
    - u_arb/count_1 SDFHx1_ASAP7_75t_L + PLACED ( 1080 270 ) N ;
    - u_arb/_10_ AND2x2_ASAP7_75t_L + PLACED ( 1512 270 ) N ;
    - u_arb/_11_ AO21x1_ASAP7_75t_L + PLACED ( 1944 270 ) N ;
    - u_arb/_12_ INVx1_ASAP7_75t_L + PLACED ( 2376 270 ) N ;
    - hold100 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 2808 270 ) N ;
END COMPONENTS
END DESIGN
