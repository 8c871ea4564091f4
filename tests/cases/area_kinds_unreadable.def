VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lumi_quad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 CoreSite 10080 10080 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 13860 FS DO 100 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_clear.busy$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 10080 10080 ) N ;
    - _100_ sg13g2_inv_4 + PLACED ( 40080 10080 ) N
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 10080 13860 ) FS ;
    - FILLER_0_0 sg13g2_fill_8 + SOURCE DIST + PLACED ( 50080 13860 ) FS ;
END COMPONENTS
END DESIGN
