# Changed layout: 13 flops and 3 gates added, 1 gate removed, one setup and one hold buffer
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN arb ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 25 ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 0 0 ) N ;
    - FILLER_0_2 DECAPx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 216 0 ) N ;
    - u_arb/count_0 SDFHx1_ASAP7_75t_L + PLACED ( 432 270 ) N ;
    - u_arb/count_1 SDFHx1_ASAP7_75t_L + PLACED ( 864 270 ) N ;
    - u_arb/_10_ AND2x2_ASAP7_75t_L + PLACED ( 1296 270 ) N ;
    - u_arb/_11_ AO21x1_ASAP7_75t_L + PLACED ( 1728 270 ) N ;
    - hold100 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 2160 270 ) N ;
    - u_arb/losses\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 2592 270 ) N ;
    - u_arb/losses\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 3024 270 ) N ;
    - u_arb/losses\[2\] SDFHx1_ASAP7_75t_L + PLACED ( 3456 270 ) N ;
    - u_arb/losses\[3\] SDFHx1_ASAP7_75t_L + PLACED ( 3888 270 ) N ;
    - u_arb/losses\[4\] SDFHx1_ASAP7_75t_L + PLACED ( 4320 270 ) N ;
    - u_arb/losses\[5\] SDFHx1_ASAP7_75t_L + PLACED ( 4752 270 ) N ;
    - u_arb/losses\[6\] SDFHx1_ASAP7_75t_L + PLACED ( 5184 270 ) N ;
    - u_arb/losses\[7\] SDFHx1_ASAP7_75t_L + PLACED ( 5616 270 ) N ;
    - u_arb/losses\[8\] SDFHx1_ASAP7_75t_L + PLACED ( 6048 270 ) N ;
    - u_arb/losses\[9\] SDFHx1_ASAP7_75t_L + PLACED ( 6480 270 ) N ;
    - u_arb/losses\[10\] SDFHx1_ASAP7_75t_L + PLACED ( 6912 270 ) N ;
    - u_arb/losses\[11\] SDFHx1_ASAP7_75t_L + PLACED ( 7344 270 ) N ;
    - u_arb/losses\[12\] SDFHx1_ASAP7_75t_L + PLACED ( 7776 270 ) N ;
    - u_arb/eco1_20_ AO32x1_ASAP7_75t_L + PLACED ( 8208 270 ) N ;
    - u_arb/eco1_21_ INVx1_ASAP7_75t_L + PLACED ( 8640 270 ) N ;
    - u_arb/eco1_22_ XOR2x2_ASAP7_75t_L + PLACED ( 9072 270 ) N ;
    - rebuffer200 BUFx3_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 9504 270 ) N ;
    - hold201 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 9936 270 ) N ;
END COMPONENTS
END DESIGN
