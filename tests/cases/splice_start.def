# Start layout of the splice cases
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN splice_case ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
VIAS 1 ;
    - VIA12
      + RECT M1 ( -36 -36 ) ( 36 36 )
      + RECT V1 ( -36 -36 ) ( 36 36 )
      + RECT M2 ( -36 -36 ) ( 36 36 ) ;
END VIAS
COMPONENTS 4 ;
    - u_and AND2x2_ASAP7_75t_R + PLACED ( 4320 4320 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 8640 4320 ) N ;
    - u_buf BUFx2_ASAP7_75t_R + PLACED ( 12960 4320 ) N ;
    - u_spare AND2x2_ASAP7_75t_R + PLACED ( 8640 8640 ) N ;
END COMPONENTS
NETS 3 ;
    - n_and ( u_and Y ) ( u_inv A ) + USE SIGNAL
      + ROUTED M2 ( 5040 4860 ) ( 8820 * )
      NEW M1 ( 5040 4860 ) VIA12 ;
    - n_buf ( u_buf Y ) ( u_and A ) + USE SIGNAL
      + ROUTED M2 ( 13680 5040 ) ( 4500 * ) ;
    - n_inv ( u_inv Y ) ( u_buf A ) + USE SIGNAL
      + ROUTED M2 ( 9180 4680 ) ( 13140 * ) ;
END NETS
END DESIGN
