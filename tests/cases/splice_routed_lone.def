# ECO routing of the splice cases, with the spare AND between n_inv and u_buf, and u_and taken off n_buf, which keeps its driver alone
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN splice_case ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
VIAS 2 ;
    - VIA12
      + RECT M1 ( -36 -36 ) ( 36 36 )
      + RECT V1 ( -36 -36 ) ( 36 36 )
      + RECT M2 ( -36 -36 ) ( 36 36 ) ;
    - VIA23
      + RECT M2 ( -36 -36 ) ( 36 36 )
      + RECT V2 ( -36 -36 ) ( 36 36 )
      + RECT M3 ( -36 -36 ) ( 36 36 ) ;
END VIAS
COMPONENTS 4 ;
    - u_and AND2x2_ASAP7_75t_R + PLACED ( 4320 4320 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 8640 4320 ) N ;
    - u_buf BUFx2_ASAP7_75t_R + PLACED ( 12960 4320 ) N ;
    - u_spare AND2x2_ASAP7_75t_R + PLACED ( 8640 8640 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - n_and ( u_and Y ) ( u_inv A ) ( u_spare B ) + USE SIGNAL
      + ROUTED M2 72 ( 5040 4860 ) ( 8820 * )
      NEW M1 72 ( 5040 4860 ) VIA12 ;
    - n_buf ( u_buf Y ) ( u_and A ) + USE SIGNAL
      + ROUTED M2 72 ( 13680 5040 ) ( 4500 * ) ;
END SPECIALNETS
NETS 4 ;
    - n_and ( u_and Y ) ( u_inv A ) ( u_spare B ) + USE SIGNAL
      + ROUTED M3 ( 8820 4860 ) ( * 9000 ) VIA23
      NEW M2 ( 8820 9000 ) ( 9180 * ) ;
    - n_inv ( u_inv Y ) ( u_spare A ) + USE SIGNAL
      + ROUTED M2 ( 9180 4680 ) ( 9540 * ) VIA23
      NEW M3 ( 9540 4680 ) ( * 8820 ) ;
    - n_spare ( u_spare Y ) ( u_buf A ) + USE SIGNAL
      + ROUTED M2 ( 10080 9000 ) ( 13140 * ) VIA23
      NEW M3 ( 13140 9000 ) ( * 4680 ) ;
    - n_buf ( u_buf Y ) + USE SIGNAL ;
END NETS
END DESIGN
