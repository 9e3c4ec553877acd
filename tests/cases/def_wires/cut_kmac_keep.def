VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN def_wires_extra_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 20000 ) ;
COMPONENTS 6 ;
    - km_drv sky130_fd_sc_hd__buf_1 + PLACED ( 4600 10880 ) N ;
    - km_a sky130_fd_sc_hd__buf_1 + PLACED ( 13800 15130 ) N ;
    - u_mac sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 30000 30000 ) N ;
    - pv_drv sky130_fd_sc_hd__buf_1 + PLACED ( 4600 5440 ) N ;
    - pv_a sky130_fd_sc_hd__buf_1 + PLACED ( 13800 5440 ) N ;
    - pv_b sky130_fd_sc_hd__buf_1 + PLACED ( 18400 5440 ) N ;
END COMPONENTS
NETS 2 ;
    - n_kmac ( u_mac addr0[3] ) ( km_drv X ) + USE SIGNAL
      + ROUTED met1 ( 5750 12750 ) ( 9000 * )
      NEW met2 ( 9000 12750 ) ( * 15000 )
      NEW met1 ( 9000 12750 ) M1M2_PR
      NEW li1 ( 5750 12750 ) L1M1_PR ;
    - n_pov ( pv_drv X ) ( pv_b A ) + USE SIGNAL
      + ROUTED met1 ( 5750 7310 ) ( 16330 * )
      NEW met1 ( 16330 7310 ) ( * 6610 )
      NEW met1 ( 16330 6610 ) ( 18675 * )
      NEW met1 ( 14075 6610 ) ( * 7310 )
      NEW met1 ( 16330 6610 ) RECT ( -2200 -115 145 115 )
      NEW li1 ( 5750 7310 ) L1M1_PR
      NEW li1 ( 14075 6610 ) L1M1_PR
      NEW li1 ( 18675 6610 ) L1M1_PR ;
END NETS
END DESIGN
