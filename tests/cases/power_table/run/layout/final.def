VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dipladenia_wb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 44 ;
    - FILLER_0_1 DECAPx1_ASAP7_75t_L ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_L ;
    - u_core_clock_mux.u_select_inv INVx1_ASAP7_75t_L ;
    - u_core_clock_mux.u_mux AO22x2_ASAP7_75t_L ;
    - u_fab_clock_mux.u_select_inv INVx1_ASAP7_75t_L ;
    - u_fab_clock_mux.u_mux AO22x2_ASAP7_75t_L ;
    - scan_clk_branch_clk_core BUFx2_ASAP7_75t_L ;
    - scan_clk_branch_clk_fab BUFx2_ASAP7_75t_L ;
    - clkbuf_0_core BUFx12f_ASAP7_75t_L ;
    - clkbuf_0_fab BUFx12f_ASAP7_75t_L ;
    - u_alpha.u_gate.u_icg ICGx1_ASAP7_75t_L ;
    - u_store.u_regfile.u_write_gate.u_icg ICGx1_ASAP7_75t_L ;
    - u_store.u_regfile.u_regfile fakeregfile_64x64 ;
    - u_alpha.count_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L ;
    - u_alpha.count_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L ;
    - u_alpha.store_q\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L ;
    - u_alpha.store_q\[1\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L ;
    - u_alpha.bl_data_q$_DFF_P_ SDFHx1_ASAP7_75t_L ;
    - u_alpha.ready_q$_DFF_P_ SDFHx1_ASAP7_75t_L ;
    - u_beta_sync.stage1\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L ;
    - u_beta.data_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L ;
    - _0101_ INVx1_ASAP7_75t_L ;
    - _0102_ XNOR2x1_ASAP7_75t_L ;
    - _0103_ AND2x2_ASAP7_75t_L ;
    - _0104_ INVx1_ASAP7_75t_L ;
    - u_store._0105_ INVx1_ASAP7_75t_L ;
    - _0106_ INVx1_ASAP7_75t_L ;
    - _0201_ NAND2x1_ASAP7_75t_L ;
    - _0301_ TIEHIx1_ASAP7_75t_L ;
    - _0401_ INVx1_ASAP7_75t_L ;
    - rebuffer5 BUFx2_ASAP7_75t_L ;
    - input1 BUFx2_ASAP7_75t_L ;
    - output2 BUFx2_ASAP7_75t_L ;
    - output3 BUFx2_ASAP7_75t_L ;
    - port_tie_out BUFx2_ASAP7_75t_L ;
    - scan_in_0_gate AND2x2_ASAP7_75t_L ;
    - scan_out_0_buffer BUFx2_ASAP7_75t_L ;
    - hold1 BUFx2_ASAP7_75t_L ;
    - hold2 BUFx2_ASAP7_75t_L ;
    - hold3 BUFx2_ASAP7_75t_L ;
    - hold4 BUFx2_ASAP7_75t_L ;
    - hold5 BUFx2_ASAP7_75t_L ;
    - spare00_tielo TIELOx1_ASAP7_75t_L ;
    - spare00_sdfhx1_1 SDFHx1_ASAP7_75t_L ;
END COMPONENTS
PINS 11 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK ;
    - clk_fab + NET clk_fab + DIRECTION INPUT + USE CLOCK ;
    - scan_clk + NET scan_clk + DIRECTION INPUT + USE CLOCK ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in_0 + NET scan_in_0 + DIRECTION INPUT + USE SIGNAL ;
    - scan_out_0 + NET scan_out_0 + DIRECTION OUTPUT + USE SIGNAL ;
    - bl_data + NET bl_data + DIRECTION INPUT + USE SIGNAL ;
    - bl_ready + NET bl_ready + DIRECTION OUTPUT + USE SIGNAL ;
    - cfg_out + NET cfg_out + DIRECTION OUTPUT + USE SIGNAL ;
    - tie_out + NET tie_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 46 ;
    - clk_core ( PIN clk_core ) ( u_core_clock_mux.u_mux A1 ) + USE CLOCK ;
    - clk_fab ( PIN clk_fab ) ( u_fab_clock_mux.u_mux A1 ) + USE CLOCK ;
    - scan_clk ( PIN scan_clk ) ( scan_clk_branch_clk_core A ) ( scan_clk_branch_clk_fab A ) + USE CLOCK ;
    - scan_clk_branch_core_y ( scan_clk_branch_clk_core Y ) ( u_core_clock_mux.u_mux B1 ) + USE SIGNAL ;
    - scan_clk_branch_fab_y ( scan_clk_branch_clk_fab Y ) ( u_fab_clock_mux.u_mux B1 ) + USE SIGNAL ;
    - scan_mode ( PIN scan_mode ) ( u_core_clock_mux.u_select_inv A ) ( u_core_clock_mux.u_mux B2 )
      ( u_fab_clock_mux.u_select_inv A ) ( u_fab_clock_mux.u_mux B2 ) ( scan_in_0_gate B ) + USE SIGNAL ;
    - core_select_n ( u_core_clock_mux.u_select_inv Y ) ( u_core_clock_mux.u_mux A2 ) + USE SIGNAL ;
    - fab_select_n ( u_fab_clock_mux.u_select_inv Y ) ( u_fab_clock_mux.u_mux A2 ) + USE SIGNAL ;
    - core_root ( u_core_clock_mux.u_mux Y ) ( clkbuf_0_core A ) + USE CLOCK ;
    - core_leaf ( clkbuf_0_core Y ) ( u_alpha.u_gate.u_icg CLK ) ( u_store.u_regfile.u_write_gate.u_icg CLK )
      ( u_alpha.count_q\[0\]$_DFF_P_ CLK ) ( u_alpha.count_q\[1\]$_DFF_P_ CLK ) ( u_alpha.bl_data_q$_DFF_P_ CLK )
      ( u_alpha.ready_q$_DFF_P_ CLK ) + USE CLOCK ;
    - alpha_gclk ( u_alpha.u_gate.u_icg GCLK ) ( u_alpha.store_q\[0\]$_DFFE_PP_ CLK ) ( u_alpha.store_q\[1\]$_DFFE_PP_ CLK ) + USE CLOCK ;
    - store_wclk ( u_store.u_regfile.u_write_gate.u_icg GCLK ) ( u_store.u_regfile.u_regfile wclk ) + USE CLOCK ;
    - fab_root ( u_fab_clock_mux.u_mux Y ) ( clkbuf_0_fab A ) + USE CLOCK ;
    - fab_leaf ( clkbuf_0_fab Y ) ( u_beta_sync.stage1\[0\]$_DFF_P_ CLK ) ( u_beta.data_q\[0\]$_DFF_P_ CLK )
      ( u_store.u_regfile.u_regfile rclk ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_alpha.u_gate.u_icg SE ) ( u_store.u_regfile.u_write_gate.u_icg SE )
      ( u_alpha.count_q\[0\]$_DFF_P_ SE ) ( u_alpha.count_q\[1\]$_DFF_P_ SE ) ( u_alpha.store_q\[0\]$_DFFE_PP_ SE )
      ( u_alpha.store_q\[1\]$_DFFE_PP_ SE ) ( u_alpha.bl_data_q$_DFF_P_ SE ) ( u_alpha.ready_q$_DFF_P_ SE )
      ( u_beta_sync.stage1\[0\]$_DFF_P_ SE ) ( u_beta.data_q\[0\]$_DFF_P_ SE ) + USE SIGNAL ;
    - count_qn0 ( u_alpha.count_q\[0\]$_DFF_P_ QN ) ( _0101_ A ) ( _0102_ A ) ( _0103_ B ) ( u_store._0105_ A )
      ( u_alpha.count_q\[1\]$_DFF_P_ SI ) ( _0201_ B ) + USE SIGNAL ;
    - count_qn1 ( u_alpha.count_q\[1\]$_DFF_P_ QN ) ( _0102_ B ) ( _0103_ A ) ( _0104_ A )
      ( u_alpha.store_q\[0\]$_DFFE_PP_ SI ) + USE SIGNAL ;
    - count_d0 ( _0101_ Y ) ( u_alpha.count_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - count_d1 ( _0102_ Y ) ( u_alpha.count_q\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - alpha_enable_raw ( _0103_ Y ) ( rebuffer5 A ) + USE SIGNAL ;
    - alpha_enable ( rebuffer5 Y ) ( u_alpha.u_gate.u_icg ENA ) + USE SIGNAL ;
    - store_write ( u_store._0105_ Y ) ( u_store.u_regfile.u_write_gate.u_icg ENA ) + USE SIGNAL ;
    - store_d0 ( _0104_ Y ) ( u_alpha.store_q\[0\]$_DFFE_PP_ D ) + USE SIGNAL ;
    - store_qn0 ( u_alpha.store_q\[0\]$_DFFE_PP_ QN ) ( u_alpha.store_q\[1\]$_DFFE_PP_ D )
      ( u_alpha.store_q\[1\]$_DFFE_PP_ SI ) ( hold3 A ) + USE SIGNAL ;
    - store_qn1 ( u_alpha.store_q\[1\]$_DFFE_PP_ QN ) ( _0201_ A ) ( hold5 A ) ( u_alpha.bl_data_q$_DFF_P_ SI ) + USE SIGNAL ;
    - hold5_y ( hold5 Y ) ( u_store.u_regfile.u_regfile wdata_in[0] ) + USE SIGNAL ;
    - hold3_y ( hold3 Y ) ( hold2 A ) + USE SIGNAL ;
    - hold2_y ( hold2 Y ) ( u_beta_sync.stage1\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - stage1_qn ( u_beta_sync.stage1\[0\]$_DFF_P_ QN ) ( u_beta.data_q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - beta_d ( _0201_ Y ) ( u_beta.data_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - data_qn ( u_beta.data_q\[0\]$_DFF_P_ QN ) ( output3 A ) ( scan_out_0_buffer A ) + USE SIGNAL ;
    - cfg_out ( output3 Y ) ( PIN cfg_out ) + USE SIGNAL ;
    - scan_out_0 ( scan_out_0_buffer Y ) ( PIN scan_out_0 ) + USE SIGNAL ;
    - bl_data ( PIN bl_data ) ( input1 A ) + USE SIGNAL ;
    - bl_data_buffered ( input1 Y ) ( hold1 A ) + USE SIGNAL ;
    - hold1_y ( hold1 Y ) ( u_alpha.bl_data_q$_DFF_P_ D ) + USE SIGNAL ;
    - bl_data_qn ( u_alpha.bl_data_q$_DFF_P_ QN ) ( _0106_ A ) ( u_alpha.ready_q$_DFF_P_ SI ) + USE SIGNAL ;
    - ready_d ( _0106_ Y ) ( u_alpha.ready_q$_DFF_P_ D ) + USE SIGNAL ;
    - ready_qn ( u_alpha.ready_q$_DFF_P_ QN ) ( output2 A ) ( u_beta_sync.stage1\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - bl_ready ( output2 Y ) ( PIN bl_ready ) + USE SIGNAL ;
    - scan_in_0 ( PIN scan_in_0 ) ( scan_in_0_gate A ) + USE SIGNAL ;
    - scan_in_0_gate_y ( scan_in_0_gate Y ) ( hold4 A ) + USE SIGNAL ;
    - hold4_y ( hold4 Y ) ( u_alpha.count_q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - tie_high ( _0301_ H ) ( port_tie_out A ) + USE SIGNAL ;
    - tie_out ( port_tie_out Y ) ( PIN tie_out ) + USE SIGNAL ;
    - spare00_low ( spare00_tielo L ) ( spare00_sdfhx1_1 CLK ) ( spare00_sdfhx1_1 D ) ( spare00_sdfhx1_1 SE )
      ( spare00_sdfhx1_1 SI ) + USE SIGNAL ;
END NETS
END DESIGN
