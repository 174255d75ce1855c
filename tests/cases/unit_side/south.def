VERSION 5.8 ;
DESIGN arawana_pir ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
COMPONENTS 4 ;
    - vertex.previous_row.macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 4800 424530 ) FS ;
    - vertex.first\[0\]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 100000 300000 ) N ;
    - _000001_ sg13g2_inv_1 + PLACED ( 120000 300000 ) N ;
    - vertex.second\[0\]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 100000 700000 ) N ;
END COMPONENTS
NETS 2 ;
    - a ( vertex.first\[0\]$_DFF_P_ Q ) ( _000001_ A ) ;
    - b ( _000001_ Y ) ( vertex.second\[0\]$_DFF_P_ D ) ;
END NETS
END DESIGN
