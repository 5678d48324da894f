VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_pins ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
PINS 7 ;
    - a[0] + NET a[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 200 12 )
        + PLACED ( 0 5000 ) N ;
    - a[1] + NET a[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 200 12 )
        + PLACED ( 0 3000 ) N ;
    - a[2] + NET a[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( 0 -12 ) ( 200 12 )
        + PLACED ( 0 7000 ) N ;
    - b + NET b + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 200 )
        + PLACED ( 4000 0 ) N ;
    - c + NET c + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 0 )
        + PLACED ( 9000 10000 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 200 )
        + PLACED ( 19500 0 ) N ;
    - e + NET e + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 200 )
        + PLACED ( 1000 0 ) N ;
END PINS
NETS 7 ;
    - a[0] ( PIN a[0] ) + USE SIGNAL ;
    - a[1] ( PIN a[1] ) + USE SIGNAL ;
    - a[2] ( PIN a[2] ) + USE SIGNAL ;
    - b ( PIN b ) + USE SIGNAL ;
    - c ( PIN c ) + USE SIGNAL ;
    - d ( PIN d ) + USE SIGNAL ;
    - e ( PIN e ) + USE SIGNAL ;
END NETS
END DESIGN
