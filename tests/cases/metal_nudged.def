VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tansy_ecc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2160 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 80 BY 1 STEP 54 0 ;
VIAS 1 ;
    - VIA56_1_2_66_58 + RECT M5 ( -60 -27 ) ( 60 27 ) + RECT M6 ( -52 -47 ) ( 52 47 ) + RECT V5 ( 17 -16 ) ( 41 16 ) + RECT V5 ( -41 -16 ) ( -17 16 ) ;
END VIAS
COMPONENTS 3 ;
    - spare_nand NAND2xp5_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - driver INVx1_ASAP7_75t_R + PLACED ( 1620 0 ) N ;
    - load BUFx2_ASAP7_75t_R + PLACED ( 2700 0 ) N ;
END COMPONENTS
PINS 1 ;
    - clock + NET clock + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -16 -16 ) ( 16 16 )
        + PLACED ( 2160 2140 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 4320 270 ) ;
END SPECIALNETS
NETS 3 ;
    - clock ( PIN clock ) ( load A ) + USE CLOCK
      + ROUTED M6 ( 2160 2140 ) ( * 1000 )
      NEW M5 ( 2160 1000 ) VIA56_1_2_66_58
      NEW M5 ( 2160 1000 ) ( * 200 )
      NEW M4 ( 2160 200 ) ( 2733 * ) ;
    - spare_in ( driver Y ) ( load A2 ) ( spare_nand A ) + USE SIGNAL
      + ROUTED M2 ( 567 135 ) ( 2745 * )
      NEW M1 ( 567 135 ) VIA12
      NEW M1 ( 1665 135 ) VIA12
      NEW M1 ( 2745 135 ) VIA12
      NEW M2 ( 567 135 ) RECT ( -23 -9 0 9 ) ;
    - held ( driver A ) ( spare_nand Y ) + USE SIGNAL
      + ROUTED M2 ( 585 81 ) ( 1647 * )
      NEW M3 ( 1647 81 ) ( * 207 )
      NEW M3 ( 1647 189 ) RECT ( -9 -23 9 0 ) ;
END NETS
END DESIGN
