# ============================================================================
# tae_top.def
# Top floorplan with an unmirrored partition and a turned SRAM
# ============================================================================

# The north-west partition is left at R0, so its pins face the die edge, and
# the first bias SRAM of head 2 is turned by 90 degrees.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tae_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 254016 367200 ) ;

ROW ROW_0 asap7sc7p5t 97200 2160 FS DO 159 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 97200 183600 N DO 159 BY 1 STEP 54 0 ;

COMPONENTS 12 ;
    - u_head0 tae_head + FIXED ( 0 188976 ) N ;
    - u_head1 tae_head + FIXED ( 158976 188976 ) N ;
    - u_head2 tae_head + FIXED ( 0 0 ) FN ;
    - u_head3 tae_head + FIXED ( 158976 0 ) N ;
    - u_bias_store.u_bias_h0_b0.u_macro fakeram_256x128 + FIXED ( 108128 189024 ) N ;
    - u_bias_store.u_bias_h0_b1.u_macro fakeram_256x128 + FIXED ( 108128 277344 ) N ;
    - u_bias_store.u_bias_h1_b0.u_macro fakeram_256x128 + FIXED ( 129168 189024 ) FN ;
    - u_bias_store.u_bias_h1_b1.u_macro fakeram_256x128 + FIXED ( 129168 277344 ) FN ;
    - u_bias_store.u_bias_h2_b0.u_macro fakeram_256x128 + FIXED ( 108128 5904 ) W ;
    - u_bias_store.u_bias_h2_b1.u_macro fakeram_256x128 + FIXED ( 108128 94224 ) N ;
    - u_bias_store.u_bias_h3_b0.u_macro fakeram_256x128 + FIXED ( 129168 5904 ) FN ;
    - u_bias_store.u_bias_h3_b1.u_macro fakeram_256x128 + FIXED ( 129168 94224 ) FN ;
END COMPONENTS

END DESIGN
