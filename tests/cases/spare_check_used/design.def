VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_fixture ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 41 ;
    - FILLER_15_40 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 10044 4050 ) FS ;
    - FILLER_15_42 DECAPx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 10152 4050 ) FS ;
    - TAP_15 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 2160 4050 ) FS ;
    - _101_ INVx1_ASAP7_75t_L + PLACED ( 14040 6480 ) N ;
    - _102_ NAND2x1_ASAP7_75t_L + SOURCE TIMING + PLACED ( 18036 9450 ) FS ;
    - spare00_aoi21x1_1 AOI21x1_ASAP7_75t_L + FIXED ( 6750 4320 ) N ;
    - spare00_aoi22x1_1 AOI22x1_ASAP7_75t_L + FIXED ( 7614 4320 ) N ;
    - spare00_bufx8_1 BUFx8_ASAP7_75t_L + FIXED ( 8316 4050 ) FS ;
    - spare00_invx2_1 INVx2_ASAP7_75t_L + FIXED ( 5022 4320 ) N ;
    - spare00_invx2_2 INVx2_ASAP7_75t_L + FIXED ( 5238 4320 ) N ;
    - spare00_nand2x1_1 NAND2x1_ASAP7_75t_L + FIXED ( 5454 4320 ) N ;
    - spare00_nand2x1_2 NAND2x1_ASAP7_75t_L + FIXED ( 5778 4320 ) N ;
    - spare00_nor2x1_1 NOR2x1_ASAP7_75t_L + FIXED ( 6102 4320 ) N ;
    - spare00_nor2x1_2 NOR2x1_ASAP7_75t_L + FIXED ( 6426 4320 ) N ;
    - spare00_oai21x1_1 OAI21x1_ASAP7_75t_L + FIXED ( 7182 4320 ) N ;
    - spare00_oai22x1_1 OAI22x1_ASAP7_75t_L + FIXED ( 8154 4320 ) N ;
    - spare00_sdfhx1_1 SDFHx1_ASAP7_75t_L + FIXED ( 5022 4050 ) FS ;
    - spare00_sdfhx1_2 SDFHx1_ASAP7_75t_L + FIXED ( 6372 4050 ) FS ;
    - spare00_tiehix1_1 TIEHIx1_ASAP7_75t_L + FIXED ( 9126 4050 ) FS ;
    - spare00_tielox1_1 TIELOx1_ASAP7_75t_L + FIXED ( 8964 4050 ) FS ;
    - spare00_xor2x2_1 XOR2x2_ASAP7_75t_L + FIXED ( 7722 4050 ) FS ;
    - spare01_aoi21x1_1 AOI21x1_ASAP7_75t_L + FIXED ( 28728 13500 ) N ;
    - spare01_aoi22x1_1 AOI22x1_ASAP7_75t_L + FIXED ( 29592 13500 ) N ;
    - spare01_bufx8_1 BUFx8_ASAP7_75t_L + FIXED ( 30294 13230 ) FS ;
    - spare01_invx2_1 INVx2_ASAP7_75t_L + FIXED ( 27000 13500 ) N ;
    - spare01_invx2_2 INVx2_ASAP7_75t_L + FIXED ( 27216 13500 ) N ;
    - spare01_nand2x1_1 NAND2x1_ASAP7_75t_L + FIXED ( 27432 13500 ) N ;
    - spare01_nand2x1_2 NAND2x1_ASAP7_75t_L + FIXED ( 27756 13500 ) N ;
    - spare01_nor2x1_1 NOR2x1_ASAP7_75t_L + FIXED ( 28080 13500 ) N ;
    - spare01_nor2x1_2 NOR2x1_ASAP7_75t_L + FIXED ( 28404 13500 ) N ;
    - spare01_oai21x1_1 OAI21x1_ASAP7_75t_L + FIXED ( 29160 13500 ) N ;
    - spare01_oai22x1_1 OAI22x1_ASAP7_75t_L + FIXED ( 30132 13500 ) N ;
    - spare01_sdfhx1_1 SDFHx1_ASAP7_75t_L + FIXED ( 27000 13230 ) FS ;
    - spare01_sdfhx1_2 SDFHx1_ASAP7_75t_L + FIXED ( 28350 13230 ) FS ;
    - spare01_tiehix1_1 TIEHIx1_ASAP7_75t_L + FIXED ( 31104 13230 ) FS ;
    - spare01_tielox1_1 TIELOx1_ASAP7_75t_L + FIXED ( 30942 13230 ) FS ;
    - spare01_xor2x2_1 XOR2x2_ASAP7_75t_L + FIXED ( 29700 13230 ) FS ;
    - u_core.flag_inv INVx1_ASAP7_75t_L + PLACED ( 21000 9450 ) FS ;
    - u_core.state_q DFFHQNx1_ASAP7_75t_L + PLACED ( 12042 6480 ) N ;
    - u_lane.g_bit\[0\].inv INVx1_ASAP7_75t_L + PLACED ( 22032 11070 ) FS ;
    - u_lane.g_bit\[1\].q DFFHQNx1_ASAP7_75t_L + PLACED ( 24030 14580 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 10008 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 9240 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 40000 11160 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 13 ;
    - _001_ ( _101_ Y ) ( _102_ A ) ( spare00_nand2x1_1 B ) ( spare00_sdfhx1_1 CLK ) + USE SIGNAL
      + ROUTED M2 ( 14139 6615 ) ( 18117 * )
      NEW M3 ( 18117 6615 ) ( * 9549 )
      NEW M1 ( 14139 6615 ) VIA12 ;
    - _002_ ( _102_ Y ) ( u_core.state_q D ) ( spare01_invx2_1 A ) + USE SIGNAL ;
    - eco_fix2 ( spare01_invx2_1 Y ) ( _102_ B ) + USE SIGNAL ;
    - eco_fix ( spare00_nand2x1_1 Y ) ( u_lane.g_bit\[0\].inv A ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_core.state_q CLK ) ( u_lane.g_bit\[1\].q CLK ) + USE CLOCK ;
    - eco_fix3 ( spare00_sdfhx1_1 QN ) ( u_core.flag_inv A ) + USE SIGNAL ;
    - data_in ( PIN data_in ) + USE SIGNAL ;
    - data_out ( PIN data_out ) ( u_lane.g_bit\[0\].inv Y ) ( u_lane.g_bit\[1\].q D ) + USE SIGNAL ;
    - spare00_high ( spare00_tiehix1_1 H ) ( spare00_nand2x1_2 A ) ( spare00_nand2x1_2 B ) ( spare00_aoi21x1_1 A1 ) ( spare00_aoi21x1_1 A2 )
      ( spare00_aoi21x1_1 B ) ( spare00_aoi22x1_1 A1 ) ( spare00_aoi22x1_1 A2 ) ( spare00_aoi22x1_1 B1 ) ( spare00_aoi22x1_1 B2 ) + USE SIGNAL ;
    - spare00_low ( spare00_tielox1_1 L ) ( spare00_sdfhx1_1 SE ) ( spare00_sdfhx1_1 SI ) ( spare00_sdfhx1_2 CLK ) ( spare00_sdfhx1_2 D )
      ( spare00_sdfhx1_2 SE ) ( spare00_sdfhx1_2 SI ) ( spare00_xor2x2_1 A ) ( spare00_xor2x2_1 B ) ( spare00_bufx8_1 A ) ( spare00_invx2_1 A ) ( spare00_invx2_2 A )
      ( spare00_nor2x1_1 A ) ( spare00_nor2x1_1 B ) ( spare00_nor2x1_2 A ) ( spare00_nor2x1_2 B ) ( spare00_oai21x1_1 A1 ) ( spare00_oai21x1_1 A2 ) ( spare00_oai21x1_1 B )
      ( spare00_oai22x1_1 A1 ) ( spare00_oai22x1_1 A2 ) ( spare00_oai22x1_1 B1 ) ( spare00_oai22x1_1 B2 ) + USE SIGNAL ;
    - spare01_high ( spare01_tiehix1_1 H ) ( spare01_nand2x1_1 A ) ( spare01_nand2x1_1 B ) ( spare01_nand2x1_2 A ) ( spare01_nand2x1_2 B ) ( spare01_aoi21x1_1 A1 ) ( spare01_aoi21x1_1 A2 )
      ( spare01_aoi21x1_1 B ) ( spare01_aoi22x1_1 A1 ) ( spare01_aoi22x1_1 A2 ) ( spare01_aoi22x1_1 B1 ) ( spare01_aoi22x1_1 B2 ) + USE SIGNAL ;
    - spare01_low ( spare01_tielox1_1 L ) ( spare01_sdfhx1_1 CLK ) ( spare01_sdfhx1_1 D ) ( spare01_sdfhx1_1 SE ) ( spare01_sdfhx1_1 SI ) ( spare01_sdfhx1_2 CLK ) ( spare01_sdfhx1_2 D )
      ( spare01_sdfhx1_2 SE ) ( spare01_sdfhx1_2 SI ) ( spare01_xor2x2_1 A ) ( spare01_xor2x2_1 B ) ( spare01_bufx8_1 A ) ( spare01_invx2_2 A )
      ( spare01_nor2x1_1 A ) ( spare01_nor2x1_1 B ) ( spare01_nor2x1_2 A ) ( spare01_nor2x1_2 B ) ( spare01_oai21x1_1 A1 ) ( spare01_oai21x1_1 A2 ) ( spare01_oai21x1_1 B )
      ( spare01_oai22x1_1 A1 ) ( spare01_oai22x1_1 A2 ) ( spare01_oai22x1_1 B1 ) ( spare01_oai22x1_1 B2 ) + USE SIGNAL ;
    - u_core.state_n ( u_core.state_q QN ) ( _101_ A ) ( spare00_nand2x1_1 A ) ( spare00_sdfhx1_1 D ) + USE SIGNAL ;
END NETS
END DESIGN
