VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 3 ;
    - reg_a DFFHQNx1_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
    - load_slew1 BUFx2_ASAP7_75t_R + PLACED ( 3000 1000 ) N ;
    - reg_b DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 1000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( reg_a CLK ) ( reg_b CLK ) + USE SIGNAL ;
    - q_a ( reg_a QN ) ( load_slew1 A ) + USE SIGNAL ;
    - d_b ( load_slew1 Y ) ( reg_b D ) + USE SIGNAL ;
END NETS
END DESIGN
