# A floorplan that breaks the rules: a mirrored SRAM, an SRAM whose pins face a neighbour
# 5 um away, the sensor at the west end without keep-out or blockages, packet data on the
# south edge, a scan input on the east edge, an unchained scan flop, a flop without scan,
# and a signal wire on M8 across the sensor.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hif ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 522180 132300 ) ;
COMPONENTS 5 ;
    - u_stage.u_buffer_b0_m0.u_macro fakeram_256x128 + FIXED ( 12811 24192 ) FS ;
    - u_stage.u_buffer_b1_m0.u_macro fakeram_256x128 + FIXED ( 34531 24192 ) N ;
    - u_sensor hif_sensor + FIXED ( 40000 65000 ) N ;
    - u_regs.status_q SDFHx1_ASAP7_75t_L + PLACED ( 300000 10000 ) N ;
    - u_regs.alarm_q DFFHQNx1_ASAP7_75t_L + PLACED ( 301080 10000 ) N ;
END COMPONENTS
PINS 3 ;
    - pkt_data[0] + NET pkt_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 1356 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 522138 66000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 66000 ) N ;
END PINS
NETS 1 ;
    - pkt_data[0] ( PIN pkt_data[0] ) ( u_regs.alarm_q D ) + USE SIGNAL
      + ROUTED M8 ( 1356 80000 ) ( 300000 80000 ) ;
END NETS
END DESIGN
