VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pebble_trk ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2699520 1375920 ) ;
COMPONENTS 37 ;
    - spare_c00_tie sg13g2_tielo + FIXED ( 100320 102060 ) N ;
    - spare_c00_flop sg13g2_sdfrbpq_1 + FIXED ( 102240 102060 ) N ;
    - spare_c00_mux2 sg13g2_mux2_1 + FIXED ( 119040 102060 ) N ;
    - spare_c00_xor2 sg13g2_xor2_1 + FIXED ( 123840 102060 ) N ;
    - spare_c00_buf4 sg13g2_buf_4 + FIXED ( 127680 102060 ) N ;
    - spare_c00_inv4 sg13g2_inv_4 + FIXED ( 131520 102060 ) N ;
    - spare_c00_and2 sg13g2_and2_1 + FIXED ( 134400 102060 ) N ;
    - spare_c00_or2 sg13g2_or2_1 + FIXED ( 136800 102060 ) N ;
    - spare_c00_aoi21 sg13g2_a21oi_1 + FIXED ( 139200 102060 ) N ;
    - spare_c00_oai21 sg13g2_o21ai_1 + FIXED ( 141600 102060 ) N ;
    - spare_c00_buf2 sg13g2_buf_2 + FIXED ( 144000 102060 ) N ;
    - spare_c00_nand2 sg13g2_nand2_1 + FIXED ( 146400 102060 ) N ;
    - spare_c00_nor2 sg13g2_nor2_1 + FIXED ( 148320 102060 ) N ;
    - spare_c00_inv1 sg13g2_inv_1 + FIXED ( 150240 102060 ) N ;
    - spare_c01_tie sg13g2_tielo + FIXED ( 300000 102060 ) N ;
    - spare_c01_flop sg13g2_sdfrbpq_1 + FIXED ( 301920 102060 ) N ;
    - spare_c01_xor2 sg13g2_xor2_1 + FIXED ( 318720 102060 ) N ;
    - spare_c01_buf4 sg13g2_buf_4 + FIXED ( 322560 102060 ) N ;
    - spare_c01_inv4 sg13g2_inv_4 + FIXED ( 326400 102060 ) N ;
    - spare_c01_and2 sg13g2_and2_1 + FIXED ( 329280 102060 ) N ;
    - spare_c01_or2 sg13g2_or2_1 + FIXED ( 331680 102060 ) N ;
    - spare_c01_aoi21 sg13g2_a21oi_1 + FIXED ( 334080 102060 ) N ;
    - spare_c01_oai21 sg13g2_o21ai_1 + FIXED ( 336480 102060 ) N ;
    - spare_c01_buf2 sg13g2_buf_2 + FIXED ( 338880 102060 ) N ;
    - spare_c01_nand2 sg13g2_nand2_1 + PLACED ( 341280 102060 ) N ;
    - spare_c01_nor2 sg13g2_nor2_1 + FIXED ( 343200 102060 ) N ;
    - spare_c01_inv1 sg13g2_inv_1 + FIXED ( 345120 102060 ) N ;
    - u_predict.near sg13g2_nand2_1 + PLACED ( 120000 109620 ) N ;
    - u_predict.far sg13g2_nand2_1 + PLACED ( 1500000 800100 ) N ;
    - u_window.far sg13g2_inv_1 + PLACED ( 2400000 1200000 ) N ;
    - u_out.tie0 sg13g2_tiehi + PLACED ( 110000 109620 ) N ;
    - u_out.l0 sg13g2_nand2_1 + PLACED ( 112000 109620 ) N ;
    - u_out.l1 sg13g2_nand2_1 + PLACED ( 114000 109620 ) N ;
    - u_out.l2 sg13g2_nand2_1 + PLACED ( 116000 109620 ) N ;
    - u_out.l3 sg13g2_nand2_1 + PLACED ( 118000 109620 ) N ;
    - u_out.l4 sg13g2_nand2_1 + PLACED ( 120000 109620 ) N ;
    - u_out.fix sg13g2_inv_1 + PLACED ( 360000 102060 ) N ;
END COMPONENTS
PINS 1 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1700000 1375560 ) S ;
END PINS
NETS 6 ;
    - spare_c00_low ( spare_c00_tie L_LO ) ( spare_c00_flop CLK ) ( spare_c00_flop D ) ( spare_c00_flop RESET_B ) ( spare_c00_flop SCD ) ( spare_c00_flop SCE ) ( spare_c00_mux2 A0 ) ( spare_c00_mux2 A1 ) ( spare_c00_mux2 S ) ( spare_c00_xor2 A ) ( spare_c00_xor2 B ) ( spare_c00_buf4 A ) ( spare_c00_inv4 A ) ( spare_c00_and2 A ) ( spare_c00_and2 B ) ( spare_c00_or2 A ) ( spare_c00_or2 B ) ( spare_c00_aoi21 A1 ) ( spare_c00_aoi21 A2 ) ( spare_c00_aoi21 B1 ) ( spare_c00_oai21 A1 ) ( spare_c00_oai21 A2 ) ( spare_c00_oai21 B1 ) ( spare_c00_buf2 A ) ( spare_c00_nand2 A ) ( spare_c00_nand2 B ) ( spare_c00_nor2 A ) ( spare_c00_nor2 B ) ( spare_c00_inv1 A ) ( u_window.far A ) ;
    - spare_c01_low ( spare_c01_tie L_LO ) ( spare_c01_flop CLK ) ( spare_c01_flop D ) ( spare_c01_flop RESET_B ) ( spare_c01_flop SCE ) ( spare_c01_xor2 A ) ( spare_c01_xor2 B ) ( spare_c01_buf4 A ) ( spare_c01_inv4 A ) ( spare_c01_and2 A ) ( spare_c01_and2 B ) ( spare_c01_or2 A ) ( spare_c01_or2 B ) ( spare_c01_aoi21 A1 ) ( spare_c01_aoi21 A2 ) ( spare_c01_aoi21 B1 ) ( spare_c01_oai21 A1 ) ( spare_c01_oai21 A2 ) ( spare_c01_oai21 B1 ) ( spare_c01_nand2 A ) ( spare_c01_nand2 B ) ( spare_c01_nor2 A ) ( spare_c01_inv1 A ) ;
    - logic_net ( u_predict.near Y ) ( spare_c01_nor2 B ) ( spare_c01_buf2 A ) ( u_predict.far A ) ;
    - fix_out ( spare_c01_buf2 X ) ( u_out.fix A ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( spare_c01_flop SCD ) ;
    - u_out_hi ( u_out.tie0 L_HI ) ( u_out.l0 A ) ( u_out.l0 B ) ( u_out.l1 A ) ( u_out.l1 B ) ( u_out.l2 A ) ( u_out.l2 B ) ( u_out.l3 A ) ( u_out.l3 B ) ( u_out.l4 A ) ( u_out.l4 B ) ;
END NETS
END DESIGN
