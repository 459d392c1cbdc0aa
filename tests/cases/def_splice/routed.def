VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 150 BY 1 STEP 54 0 ;
VIAS 1 ;
    - VIA45_1_2_58_58 + RECT M4 ( -52 -12 ) ( 52 12 ) + RECT M5 ( -60 -23 ) ( 60 23 ) + RECT V4 ( 17 -12 ) ( 41 12 ) + RECT V4 ( -41 -12 ) ( -17 12 ) ;
END VIAS
COMPONENTS 7 ;
    - FILLER_0 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 7000 1080 ) N ;
    - spare_nand NAND2x1_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
    - spare_tie TIEHIx1_ASAP7_75t_L + PLACED ( 6000 1080 ) N ;
    - u_drv INVx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - u_far INVx1_ASAP7_75t_L + PLACED ( 8000 1080 ) N ;
    - u_inv INVx1_ASAP7_75t_L + PLACED ( 2400 1080 ) N ;
    - u_load NAND2x1_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - in + NET in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 5000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M4 0 + SHAPE STRIPE ( 4000 500 ) VIA45_1_2_58_58
      NEW M5 240 + SHAPE STRIPE ( 4000 500 ) ( 4000 9500 ) ;
    - in + USE SIGNAL
      + ROUTED M5 24 ( 600 3988 ) ( 600 5012 )
      NEW M4 24 ( 0 5000 ) ( 612 5000 )
      NEW M4 0 ( 600 5000 ) VIA45
      NEW M4 0 ( 600 4000 ) VIA45 ;
END SPECIALNETS
NETS 4 ;
    - fresh ( spare_nand Y ) ( u_far A ) + USE SIGNAL
      + ROUTED M2 ( 5100 1150 ) ( 8100 * )
      NEW M1 ( 5100 1150 ) VIA12
      NEW M1 ( 8100 1150 ) VIA12 ;
    - high ( spare_tie H ) ( spare_nand B ) ( u_load B ) + USE SIGNAL
      + ROUTED M2 ( 3100 1300 ) ( 6100 * )
      NEW M1 ( 3100 1300 ) VIA12
      NEW M1 ( 5150 1300 ) VIA12
      NEW M1 ( 6100 1300 ) VIA12 ;
    - in ( PIN in ) ( u_drv A ) ( u_inv A ) + USE SIGNAL ;
    - mid ( u_drv Y ) ( u_load A ) ( spare_nand A ) + USE SIGNAL
      + ROUTED M5 ( 1500 1500 ) ( * 3000 )
      NEW M4 ( 1300 1500 ) ( 1500 * )
      NEW M4 ( 1500 3000 ) ( 3050 * )
      NEW M3 ( 1300 1400 ) ( * 1500 )
      NEW M3 ( 3050 1400 ) ( * 3000 )
      NEW M4 ( 1500 1500 ) VIA45
      NEW M4 ( 1500 3000 ) VIA45
      NEW M3 ( 1300 1500 ) VIA34
      NEW M3 ( 3050 3000 ) VIA34
      NEW M2 ( 1300 1400 ) VIA23
      NEW M2 ( 3050 1400 ) VIA23
      NEW M1 ( 1300 1400 ) VIA12
      NEW M1 ( 3050 1400 ) VIA12
      NEW M4 ( 3050 2400 ) ( 5050 * )
      NEW M3 ( 5050 1450 ) ( * 2400 )
      NEW M3 ( 3050 2400 ) VIA34
      NEW M3 ( 5050 2400 ) VIA34
      NEW M2 ( 5050 1450 ) VIA23
      NEW M1 ( 5050 1450 ) VIA12 ;
END NETS
END DESIGN
