# Two spare groups beside three logic cells, a macro, fill and a tap
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50000 20000 ) ;
COMPONENTS 44 ;
    - u_core.inv_0 INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_core.flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 20034 10260 ) N ;
    - u_core.nand_0 NAND2xp5_ASAP7_75t_R + PLACED ( 45036 14580 ) N ;
    - u_store TESTRAM + FIXED ( 20000 15000 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 48060 18630 ) N ;
    - SPAREFILL_g01_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 10962 4860 ) N ;
    - PHY_EDGE_ROW_65_Left_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 18630 ) N ;
    - spare_g01_tielo TIELOx1_ASAP7_75t_R + SOURCE USER + FIXED ( 8100 4860 ) N ;
    - spare_g01_tiehi TIEHIx1_ASAP7_75t_R + SOURCE USER + FIXED ( 8262 4860 ) N ;
    - spare_g01_inv_0 INVx1_ASAP7_75t_R + SOURCE USER + FIXED ( 8424 4860 ) N ;
    - spare_g01_inv_1 INVx1_ASAP7_75t_R + SOURCE USER + FIXED ( 8586 4860 ) N ;
    - spare_g01_buf_0 BUFx2_ASAP7_75t_R + SOURCE USER + FIXED ( 8748 4860 ) N ;
    - spare_g01_buf_1 BUFx2_ASAP7_75t_R + SOURCE USER + FIXED ( 9018 4860 ) N ;
    - spare_g01_nand2_0 NAND2xp5_ASAP7_75t_R + SOURCE USER + FIXED ( 9288 4860 ) N ;
    - spare_g01_nand2_1 NAND2xp5_ASAP7_75t_R + SOURCE USER + FIXED ( 9504 4860 ) N ;
    - spare_g01_nor2_0 NOR2xp33_ASAP7_75t_R + SOURCE USER + FIXED ( 9720 4860 ) N ;
    - spare_g01_nor2_1 NOR2xp33_ASAP7_75t_R + SOURCE USER + FIXED ( 9936 4860 ) N ;
    - spare_g01_and2_0 AND2x2_ASAP7_75t_R + SOURCE USER + FIXED ( 10152 4860 ) N ;
    - spare_g01_xor2_0 XOR2xp5_ASAP7_75t_R + SOURCE USER + FIXED ( 10476 4860 ) N ;
    - spare_g01_aoi22_0 AOI22xp5_ASAP7_75t_R + SOURCE USER + FIXED ( 8100 5130 ) FS ;
    - spare_g01_oai21_0 OAI21xp5_ASAP7_75t_R + SOURCE USER + FIXED ( 8424 5130 ) FS ;
    - spare_g01_sdfh_0 SDFHx1_ASAP7_75t_R + SOURCE USER + FIXED ( 8694 5130 ) FS ;
    - spare_g01_sdfh_1 SDFHx1_ASAP7_75t_R + SOURCE USER + FIXED ( 10044 5130 ) FS ;
    - spare_g01_hb4_0 HB4xp67_ASAP7_75t_R + SOURCE USER + FIXED ( 11394 5130 ) FS ;
    - spare_g01_hb4_1 HB4xp67_ASAP7_75t_R + SOURCE USER + FIXED ( 11772 5130 ) FS ;
    - spare_g02_tielo TIELOx1_ASAP7_75t_R + SOURCE USER + FIXED ( 32400 4860 ) N ;
    - spare_g02_tiehi TIEHIx1_ASAP7_75t_R + SOURCE USER + FIXED ( 32562 4860 ) N ;
    - spare_g02_inv_0 INVx1_ASAP7_75t_R + SOURCE USER + FIXED ( 32724 4860 ) N ;
    - spare_g02_inv_1 INVx1_ASAP7_75t_R + SOURCE USER + FIXED ( 32886 4860 ) N ;
    - spare_g02_buf_0 BUFx2_ASAP7_75t_R + SOURCE USER + FIXED ( 33048 4860 ) N ;
    - spare_g02_buf_1 BUFx2_ASAP7_75t_R + SOURCE USER + FIXED ( 33318 4860 ) N ;
    - spare_g02_nand2_0 NAND2xp5_ASAP7_75t_R + SOURCE USER + FIXED ( 33588 4860 ) N ;
    - spare_g02_nand2_1 NAND2xp5_ASAP7_75t_R + SOURCE USER + FIXED ( 33804 4860 ) N ;
    - spare_g02_nor2_0 NOR2xp33_ASAP7_75t_R + SOURCE USER + FIXED ( 34020 4860 ) N ;
    - spare_g02_nor2_1 NOR2xp33_ASAP7_75t_R + SOURCE USER + FIXED ( 34236 4860 ) N ;
    - spare_g02_and2_0 AND2x2_ASAP7_75t_R + SOURCE USER + FIXED ( 34452 4860 ) N ;
    - spare_g02_xor2_0 XOR2xp5_ASAP7_75t_R + SOURCE USER + FIXED ( 34776 4860 ) N ;
    - spare_g02_aoi22_0 AOI22xp5_ASAP7_75t_R + SOURCE USER + FIXED ( 32400 5130 ) FS ;
    - spare_g02_oai21_0 OAI21xp5_ASAP7_75t_R + SOURCE USER + FIXED ( 32724 5130 ) FS ;
    - spare_g02_sdfh_0 SDFHx1_ASAP7_75t_R + SOURCE USER + FIXED ( 32994 5130 ) FS ;
    - spare_g02_sdfh_1 SDFHx1_ASAP7_75t_R + SOURCE USER + FIXED ( 34344 5130 ) FS ;
    - spare_g02_hb4_0 HB4xp67_ASAP7_75t_R + SOURCE USER + FIXED ( 35694 5130 ) FS ;
    - spare_g02_hb4_1 HB4xp67_ASAP7_75t_R + SOURCE USER + FIXED ( 36072 5130 ) FS ;
    - spare_g02_icg ICGx1_ASAP7_75t_R + SOURCE USER + FIXED ( 36450 5130 ) FS ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - out + NET out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( u_core.flop_0 CLK ) + USE SIGNAL ;
    - n_data ( u_core.inv_0 Y ) ( u_core.flop_0 D ) ( u_core.nand_0 B ) + USE SIGNAL ;
    - n_state ( u_core.flop_0 QN ) ( u_core.inv_0 A ) ( u_core.nand_0 A ) + USE SIGNAL ;
    - out ( u_core.nand_0 Y ) ( PIN out ) + USE SIGNAL ;
    - spare_g01_tie_lo
      ( spare_g01_tielo L ) ( spare_g01_inv_0 A ) ( spare_g01_inv_1 A ) ( spare_g01_buf_0 A ) ( spare_g01_buf_1 A ) ( spare_g01_nand2_0 A )
      ( spare_g01_nand2_0 B ) ( spare_g01_nand2_1 A ) ( spare_g01_nand2_1 B ) ( spare_g01_nor2_0 A ) ( spare_g01_nor2_0 B ) ( spare_g01_nor2_1 A )
      ( spare_g01_nor2_1 B ) ( spare_g01_and2_0 A ) ( spare_g01_and2_0 B ) ( spare_g01_xor2_0 A ) ( spare_g01_xor2_0 B ) ( spare_g01_aoi22_0 A1 )
      ( spare_g01_aoi22_0 A2 ) ( spare_g01_aoi22_0 B1 ) ( spare_g01_aoi22_0 B2 ) ( spare_g01_oai21_0 A1 ) ( spare_g01_oai21_0 A2 ) ( spare_g01_oai21_0 B )
      ( spare_g01_sdfh_0 CLK ) ( spare_g01_sdfh_0 D ) ( spare_g01_sdfh_0 SE ) ( spare_g01_sdfh_0 SI ) ( spare_g01_sdfh_1 CLK ) ( spare_g01_sdfh_1 D )
      ( spare_g01_sdfh_1 SE ) ( spare_g01_sdfh_1 SI ) ( spare_g01_hb4_0 A ) ( spare_g01_hb4_1 A )
      + USE SIGNAL
      + ROUTED M2 ( 8181 4995 ) ( 9396 * ) ;
    - spare_g02_tie_lo
      ( spare_g02_tielo L ) ( spare_g02_inv_0 A ) ( spare_g02_inv_1 A ) ( spare_g02_buf_0 A ) ( spare_g02_buf_1 A ) ( spare_g02_nand2_0 A )
      ( spare_g02_nand2_0 B ) ( spare_g02_nand2_1 A ) ( spare_g02_nand2_1 B ) ( spare_g02_nor2_0 A ) ( spare_g02_nor2_0 B ) ( spare_g02_nor2_1 A )
      ( spare_g02_nor2_1 B ) ( spare_g02_and2_0 A ) ( spare_g02_and2_0 B ) ( spare_g02_xor2_0 A ) ( spare_g02_xor2_0 B ) ( spare_g02_aoi22_0 A1 )
      ( spare_g02_aoi22_0 A2 ) ( spare_g02_aoi22_0 B1 ) ( spare_g02_aoi22_0 B2 ) ( spare_g02_oai21_0 A1 ) ( spare_g02_oai21_0 A2 ) ( spare_g02_oai21_0 B )
      ( spare_g02_sdfh_0 CLK ) ( spare_g02_sdfh_0 D ) ( spare_g02_sdfh_0 SE ) ( spare_g02_sdfh_0 SI ) ( spare_g02_sdfh_1 CLK ) ( spare_g02_sdfh_1 D )
      ( spare_g02_sdfh_1 SE ) ( spare_g02_sdfh_1 SI ) ( spare_g02_hb4_0 A ) ( spare_g02_hb4_1 A ) ( spare_g02_icg CLK ) ( spare_g02_icg ENA )
      ( spare_g02_icg SE )
      + USE SIGNAL
      + ROUTED M2 ( 32481 4995 ) ( 33696 * ) ;
END NETS
END DESIGN
