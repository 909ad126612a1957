VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pebble_trk ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
COMPONENTS 4 ;
    - first sg13g2_sdfrbpq_1 + PLACED ( 10000 10000 ) N ;
    - second sg13g2_sdfrbpq_1 + PLACED ( 10000 900000 ) FS ;
    - third sg13g2_sdfrbpq_1 + PLACED ( 20000 20000 ) N ;
    - repeater sg13g2_buf_2 + PLACED ( 15000 500000 ) N ;
END COMPONENTS
PINS 2 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SCD ) + USE SIGNAL ;
    - first_q ( first Q ) ( repeater A ) + USE SIGNAL ;
    - first_q_far ( repeater X ) ( second SCD ) + USE SIGNAL ;
    - second_q ( second Q ) ( third SCD ) + USE SIGNAL ;
    - scan_out[0] ( third Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
