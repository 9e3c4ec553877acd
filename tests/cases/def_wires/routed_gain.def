VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN def_wires_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 700000 600000 ) ;
VIAS 1 ;
    - via_case_m1m2 + VIARULE M1M2_PR + CUTSIZE 150 150  + LAYERS met1 via met2  + CUTSPACING 170 170  + ENCLOSURE 85 165 55 85  + ROWCOL 1 1  ;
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
NETS 17 ;
    - n_two ( two_drv X ) + USE SIGNAL
      + ROUTED met1 ( 5750 7310 ) ( 9890 * )
      NEW met2 ( 9890 6610 ) ( * 7310 )
      NEW met1 ( 9890 6610 ) ( 14075 * )
      NEW met1 ( 9890 7310 ) M1M2_PR
      NEW met1 ( 9890 6610 ) M1M2_PR
      NEW li1 ( 5750 7310 ) L1M1_PR
      NEW li1 ( 14075 6610 ) L1M1_PR
      NEW met2 ( 100 100 ) ( 100 900 ) ;
    - n_idle ( two_snk X ) + USE SIGNAL ;
    - n_pair ( pr_drv X ) ( pr_c A ) + USE SIGNAL
      + ROUTED met1 ( 5750 105230 ) ( 27875 * )
      NEW met1 ( 27875 105230 ) ( * 104530 )
      NEW met1 ( 16330 105230 ) ( * 107270 )
      NEW met1 ( 14075 107270 ) ( 18675 * )
      NEW met1 ( 14075 107270 ) ( * 109970 )
      NEW met1 ( 18675 107270 ) ( * 109970 )
      NEW li1 ( 5750 105230 ) L1M1_PR
      NEW li1 ( 27875 104530 ) L1M1_PR
      NEW li1 ( 14075 109970 ) L1M1_PR
      NEW li1 ( 18675 109970 ) L1M1_PR ;
    - n_mac ( u_sram addr0[2] ) ( ma_drv X ) ( ma_b A ) + USE SIGNAL
      + ROUTED met2 ( 81150 287470 ) ( * 287550 )
      NEW met3 ( 81150 287550 ) ( 100530 * )
      NEW met2 ( 86250 282170 ) ( * 291170 )
      NEW met1 ( 86250 282170 ) ( 86275 * )
      NEW met1 ( 86250 291170 ) ( 86275 * )
      NEW met1 ( 81150 287470 ) M1M2_PR
      NEW met2 ( 81150 287550 ) M2M3_PR
      NEW met2 ( 86250 287550 ) M2M3_PR
      NEW met1 ( 86250 282170 ) M1M2_PR
      NEW met1 ( 86250 291170 ) M1M2_PR
      NEW li1 ( 81150 287470 ) L1M1_PR
      NEW li1 ( 86275 282170 ) L1M1_PR
      NEW li1 ( 86275 291170 ) L1M1_PR ;
    - n_reset ( rs_drv X ) ( rs_b A ) + USE SIGNAL
      + ROUTED met1 ( 5750 88910 ) ( 27875 * )
      NEW met1 ( 27875 88910 ) ( * 88210 )
      NEW met2 ( 11270 87890 ) ( * 88910 )
      NEW met1 ( 11270 87890 ) ( 17800 * )
      NEW met1 ( 11270 88910 ) M1M2_PR
      NEW met1 ( 11270 87890 ) M1M2_PR
      NEW li1 ( 5750 88910 ) L1M1_PR
      NEW li1 ( 27875 88210 ) L1M1_PR ;
    - n_over ( ov_drv X ) ( ov_b A ) + USE SIGNAL
      + ROUTED met1 ( 5750 94350 ) ( * 93330 )
      NEW met1 ( 5750 93330 ) ( 27875 * )
      NEW met1 ( 27875 93330 ) ( * 93650 )
      NEW met1 ( 21440 93330 ) ( * 93800 )
      NEW li1 ( 5750 94350 ) L1M1_PR
      NEW li1 ( 27875 93650 ) L1M1_PR
      NEW li1 ( 21440 93800 ) L1M1_PR ;
    - n_thru ( th_drv X ) ( th_b A ) + USE SIGNAL
      + ROUTED met1 ( 5750 99790 ) ( * 98770 )
      NEW met1 ( 5750 98770 ) ( 19000 * )
      NEW met1 ( 19000 98770 ) ( 27875 * )
      NEW met1 ( 27875 98770 ) ( * 99090 )
      NEW li1 ( 5750 99790 ) L1M1_PR
      NEW li1 ( 27875 99090 ) L1M1_PR ;
    - n_feed ( PIN p_feed ) + USE SIGNAL
      + ROUTED met2 ( 46230 245 ) ( * 3890 )
      NEW met1 ( 46230 3890 ) ( 46275 * )
      NEW met1 ( 46230 3890 ) M1M2_PR
      NEW li1 ( 46275 3890 ) L1M1_PR ;
    - n_cross ( cr_drv X ) ( cr_c A ) ( cr_d A ) + USE SIGNAL
      + ROUTED met1 ( 5750 83470 ) ( 23275 * )
      NEW met1 ( 14075 82360 ) ( * 85490 )
      NEW li1 ( 5750 83470 ) L1M1_PR
      NEW li1 ( 23275 83470 ) L1M1_PR
      NEW li1 ( 14075 82360 ) L1M1_PR
      NEW li1 ( 14075 85490 ) L1M1_PR ;
    - n_tee ( tee_drv X ) ( tee_b A ) + USE SIGNAL
      + ROUTED met1 ( 5750 18190 ) ( 23275 * )
      NEW met1 ( 23275 18190 ) ( * 17490 )
      NEW met1 ( 14075 22930 ) ( * 18190 )
      NEW li1 ( 5750 18190 ) L1M1_PR
      NEW li1 ( 23275 17490 ) L1M1_PR
      NEW li1 ( 14075 22930 ) L1M1_PR ;
    - n_end ( end_drv X ) ( end_a A ) + USE SIGNAL
      + ROUTED met1 ( 5750 29070 ) ( 23275 * ) ( * 28370 )
      NEW met1 ( 14075 33810 ) ( * 29070 )
      NEW li1 ( 5750 29070 ) L1M1_PR
      NEW li1 ( 23275 28370 ) L1M1_PR
      NEW li1 ( 14075 33810 ) L1M1_PR ;
    - n_high ( hi_drv X ) ( hi_near A ) + USE SIGNAL
      + ROUTED met1 ( 5750 39950 ) ( 9475 * )
      NEW met1 ( 9475 39950 ) ( * 39250 )
      NEW met2 ( 7590 39950 ) ( * 41310 )
      NEW met3 ( 7590 41310 ) ( 8050 * )
      NEW met4 ( 8050 41310 ) ( * 44030 )
      NEW met3 ( 8050 44030 ) ( 27830 * )
      NEW met2 ( 27830 39250 ) ( * 44030 )
      NEW met1 ( 27830 39250 ) ( 27875 * )
      NEW met1 ( 7590 39950 ) M1M2_PR
      NEW met2 ( 7590 41310 ) M2M3_PR
      NEW met3 ( 8050 41310 ) M3M4_PR
      NEW met3 ( 8050 44030 ) M3M4_PR
      NEW met2 ( 27830 44030 ) M2M3_PR
      NEW met1 ( 27830 39250 ) M1M2_PR
      NEW li1 ( 5750 39950 ) L1M1_PR
      NEW li1 ( 9475 39250 ) L1M1_PR
      NEW li1 ( 27875 39250 ) L1M1_PR ;
    - n_patch ( pa_drv X ) ( pa_b A ) + USE SIGNAL
      + ROUTED met1 ( 5750 50830 0 ) ( 6670 * )
      NEW met2 ( 6670 50830 ) ( * 51510 )
      NEW met3 ( 6670 51510 ) ( 16330 * )
      NEW met2 ( 16330 50130 ) ( * 51510 )
      NEW met1 ( 14075 50130 ) ( 18675 * )
      NEW met1 ( 6670 50830 ) via_case_m1m2
      NEW met2 ( 6670 51510 ) M2M3_PR
      NEW met2 ( 16330 51510 ) M2M3_PR
      NEW met1 ( 16330 50130 ) M1M2_PR
      NEW met1 ( 14075 50130 ) RECT ( -145 -115 145 115 )
      NEW met3 ( 16330 51510 ) RECT ( -300 -150 300 150 ) 
      NEW li1 ( 5750 50830 ) L1M1_PR
      NEW li1 ( 14075 50130 ) L1M1_PR
      NEW li1 ( 18675 50130 ) L1M1_PR ;
    - n_port ( PIN p_in ) ( po_b A ) + USE SIGNAL
      + ROUTED met1 ( 27875 3890 ) ( 32430 * )
      NEW met2 ( 32430 245 ) ( * 3890 )
      NEW met3 ( 32430 245 ) ( 37075 * )
      NEW met2 ( 37075 245 ) ( * 3890 )
      NEW met1 ( 32430 3890 ) M1M2_PR
      NEW met2 ( 32430 245 ) M2M3_PR
      NEW met2 ( 37075 245 ) M2M3_PR
      NEW met1 ( 37075 3890 ) M1M2_PR
      NEW li1 ( 27875 3890 ) L1M1_PR
      NEW li1 ( 37075 3890 ) L1M1_PR ;
    - n_stub ( u_sram addr0[1] ) + USE SIGNAL
      + ROUTED met2 ( 92275 278610 ) ( * 278710 )
      NEW met3 ( 92275 278710 ) ( 100530 * )
      NEW met1 ( 92275 278610 ) M1M2_PR
      NEW met2 ( 92275 278710 ) M2M3_PR
      NEW li1 ( 92275 278610 ) L1M1_PR ;
    - n_new ( nw_drv X ) ( nw_a A ) + USE SIGNAL ;
    - n_grow ( gr_drv X ) ( gr_a A ) ( gr_b A ) + USE SIGNAL
      + ROUTED met1 ( 5750 72590 ) ( 10350 * )
      NEW met2 ( 10350 71890 ) ( * 72590 )
      NEW met1 ( 10350 71890 ) ( 14075 * )
      NEW met1 ( 10350 72590 ) M1M2_PR
      NEW met1 ( 10350 71890 ) M1M2_PR
      NEW li1 ( 5750 72590 ) L1M1_PR
      NEW li1 ( 14075 71890 ) L1M1_PR ;
END NETS
END DESIGN
