# ----------------------------------------------------------------------
# tributary_pin_east.def
# Partition pins with one tap pin on the east side
# ----------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tributary ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 115560 57780 ) ;
PINS 4 ;
    - clk_fast + NET clk_fast + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 28860 ) N ;
    - tap_data[0] + NET tap_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 115548 20172 ) N ;
    - tap_data[1] + NET tap_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 20220 ) N ;
    - bin_valid + NET bin_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 115548 30012 ) N ;
END PINS
END DESIGN
