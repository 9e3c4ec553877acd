VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN def_wires_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 700000 600000 ) ;
VIAS 2 ;
    - via_case_m1m2 + VIARULE M1M2_PR + CUTSIZE 150 150  + LAYERS met1 via met2  + CUTSPACING 170 170  + ENCLOSURE 85 165 55 85  + ROWCOL 1 1  ;
    - via_scratch_m1m2 + VIARULE M1M2_PR + CUTSIZE 150 150  + LAYERS met1 via met2  + CUTSPACING 170 170  + ENCLOSURE 85 165 55 85  + ROWCOL 2 1  ;
END VIAS
COMPONENTS 44 ;
    - two_drv sky130_fd_sc_hd__buf_1 + PLACED ( 4600 5440 ) N ;
    - two_snk sky130_fd_sc_hd__buf_1 + PLACED ( 13800 5440 ) N ;
    - tee_drv sky130_fd_sc_hd__buf_1 + PLACED ( 4600 16320 ) N ;
    - tee_b sky130_fd_sc_hd__buf_1 + PLACED ( 23000 16320 ) N ;
    - tee_a sky130_fd_sc_hd__buf_1 + PLACED ( 13800 21760 ) N ;
    - end_drv sky130_fd_sc_hd__buf_1 + PLACED ( 4600 27200 ) N ;
    - end_b sky130_fd_sc_hd__buf_1 + PLACED ( 23000 27200 ) N ;
    - end_a sky130_fd_sc_hd__buf_1 + PLACED ( 13800 32640 ) N ;
    - hi_drv sky130_fd_sc_hd__buf_1 + PLACED ( 4600 38080 ) N ;
    - hi_near sky130_fd_sc_hd__buf_1 + PLACED ( 9200 38080 ) N ;
    - hi_far sky130_fd_sc_hd__buf_1 + PLACED ( 27600 38080 ) N ;
    - pa_drv sky130_fd_sc_hd__buf_1 + PLACED ( 4600 48960 ) N ;
    - pa_a sky130_fd_sc_hd__buf_1 + PLACED ( 13800 48960 ) N ;
    - pa_b sky130_fd_sc_hd__buf_1 + PLACED ( 18400 48960 ) N ;
    - po_a sky130_fd_sc_hd__buf_1 + PLACED ( 27600 2720 ) N ;
    - po_b sky130_fd_sc_hd__buf_1 + PLACED ( 36800 2720 ) N ;
    - st_a sky130_fd_sc_hd__buf_1 + PLACED ( 92000 277440 ) N ;
    - u_sram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 100000 150000 ) N ;
    - nw_drv sky130_fd_sc_hd__buf_1 + PLACED ( 4600 59840 ) N ;
    - nw_a sky130_fd_sc_hd__buf_1 + PLACED ( 13800 59840 ) N ;
    - gr_drv sky130_fd_sc_hd__buf_1 + PLACED ( 4600 70720 ) N ;
    - gr_a sky130_fd_sc_hd__buf_1 + PLACED ( 13800 70720 ) N ;
    - gr_b sky130_fd_sc_hd__buf_1 + PLACED ( 13800 76160 ) N ;
    - cr_drv sky130_fd_sc_hd__buf_1 + PLACED ( 4600 81600 ) N ;
    - cr_a sky130_fd_sc_hd__buf_1 + PLACED ( 13800 81190 ) N ;
    - cr_c sky130_fd_sc_hd__buf_1 + PLACED ( 13800 84320 ) N ;
    - cr_d sky130_fd_sc_hd__buf_1 + PLACED ( 23000 82300 ) N ;
    - fe_a sky130_fd_sc_hd__buf_1 + PLACED ( 46000 2720 ) N ;
    - rs_drv sky130_fd_sc_hd__buf_1 + PLACED ( 4600 87040 ) N ;
    - rs_a sky130_fd_sc_hd__dfrtp_1 + PLACED ( 13800 87040 ) N ;
    - rs_b sky130_fd_sc_hd__buf_1 + PLACED ( 27600 87040 ) N ;
    - ov_drv sky130_fd_sc_hd__buf_1 + PLACED ( 4600 92480 ) N ;
    - ov_a sky130_fd_sc_hd__dfrtp_1 + PLACED ( 13800 92480 ) N ;
    - ov_b sky130_fd_sc_hd__buf_1 + PLACED ( 27600 92480 ) N ;
    - th_drv sky130_fd_sc_hd__buf_1 + PLACED ( 4600 97920 ) N ;
    - th_a sky130_fd_sc_hd__dfrtp_1 + PLACED ( 13800 97920 ) N ;
    - th_b sky130_fd_sc_hd__buf_1 + PLACED ( 27600 97920 ) N ;
    - ma_drv sky130_fd_sc_hd__buf_1 + PLACED ( 80000 285600 ) N ;
    - ma_a sky130_fd_sc_hd__buf_1 + PLACED ( 86000 281000 ) N ;
    - ma_b sky130_fd_sc_hd__buf_1 + PLACED ( 86000 290000 ) N ;
    - pr_drv sky130_fd_sc_hd__buf_1 + PLACED ( 4600 103360 ) N ;
    - pr_a sky130_fd_sc_hd__buf_1 + PLACED ( 13800 108800 ) N ;
    - pr_b sky130_fd_sc_hd__buf_1 + PLACED ( 18400 108800 ) N ;
    - pr_c sky130_fd_sc_hd__buf_1 + PLACED ( 27600 103360 ) N ;
END COMPONENTS
PINS 2 ;
    - p_in + NET n_port + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 32430 245 ) N ;
    - p_feed + NET n_feed + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 46230 245 ) N ;
END PINS
NETS 9 ;
    - n_two ( two_drv X ) + USE SIGNAL ;
    - n_new ( nw_drv X ) ( nw_a A ) + USE SIGNAL
      + ROUTED met1 ( 5750 61710 ) ( 8970 * )
      NEW met2 ( 8970 61010 ) ( * 61710 )
      NEW met1 ( 8970 61010 ) ( 14075 * )
      NEW met1 ( 8970 61710 ) M1M2_PR
      NEW met1 ( 8970 61010 ) M1M2_PR
      NEW met1 ( 8970 61010 ) RECT ( -145 -115 145 115 ) 
      NEW li1 ( 5750 61710 ) L1M1_PR
      NEW li1 ( 14075 61010 ) L1M1_PR ;
    - n_grow ( gr_drv X ) ( gr_a A ) ( gr_b A ) + USE SIGNAL ;
    - n_grow_branch ( gr_a A ) ( gr_b A ) + USE SIGNAL
      + ROUTED met1 ( 14075 71890 ) ( 14490 * )
      NEW met2 ( 14490 71890 ) ( * 77330 )
      NEW met1 ( 14075 77330 ) ( 14490 * )
      NEW met1 ( 14490 71890 ) M1M2_PR
      NEW met1 ( 14490 77330 ) M1M2_PR
      NEW met1 ( 14490 77330 ) RECT ( -145 -115 145 115 ) 
      NEW li1 ( 14075 71890 ) L1M1_PR
      NEW li1 ( 14075 77330 ) L1M1_PR ;
    - n_idle ( two_snk X ) + USE SIGNAL ;
    - n_bare ( gr_b A ) + USE SIGNAL ;
    - n_up_branch ( hi_drv X ) ( hi_near A ) + USE SIGNAL
      + ROUTED met3 ( 5750 39950 ) ( 6210 * )
      NEW met4 ( 6210 39950 ) ( * 41310 )
      NEW met3 ( 6210 39950 ) M3M4_PR ;
    - n_via_branch ( end_drv X ) ( end_a A ) + USE SIGNAL
      + ROUTED met1 ( 14075 33810 ) ( 14490 * )
      NEW met1 ( 14490 33810 ) via_scratch_m1m2 ;
    - n_foreign ( gr_b A ) ( two_snk X ) + USE SIGNAL
      + ROUTED met1 ( 14075 77330 ) ( 14490 * ) ;
END NETS
END DESIGN
