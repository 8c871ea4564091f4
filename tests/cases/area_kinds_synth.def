VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lumi_quad ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 2 ;
    - u_clear.busy$_DFF_PN0_ sg13g2_dfrbpq_1 ;
    - _100_ sg13g2_inv_2 ;
END COMPONENTS
END DESIGN
