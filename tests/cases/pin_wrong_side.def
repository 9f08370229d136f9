VERSION 5.8 ;
DESIGN wenchi_rtr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 140000 ) ;
PINS 1 ;
    - link0_rx_flit[5] + NET link0_rx_flit[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -64 -16 ) ( 64 16 )
        + PLACED ( 199936 105000 ) N ;
END PINS
END DESIGN
