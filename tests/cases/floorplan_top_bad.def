VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lagos_dmx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 138240 40000 ) ;

TRACKS X 16 DO 2160 STEP 64 LAYER M7 ;
TRACKS Y 12 DO 833 STEP 48 LAYER M4 ;

COMPONENTS 1 ;
- u_slice0 lagos_slice + FIXED ( 0 1000 ) N ;
END COMPONENTS

PINS 1 ;
- rx_clk0 + NET rx_clk0 + DIRECTION INPUT + USE CLOCK
  + PORT
    + LAYER M4 ( 0 -12 ) ( 360 12 )
    + PLACED ( 0 4564 ) N ;
END PINS

BLOCKAGES 24 ;
- LAYER M7 RECT ( 1302 0 ) ( 3222 40000 ) ;
- LAYER M7 RECT ( 7062 0 ) ( 8982 40000 ) ;
- LAYER M7 RECT ( 12822 0 ) ( 14742 40000 ) ;
- LAYER M7 RECT ( 18582 0 ) ( 20502 40000 ) ;
- LAYER M7 RECT ( 24342 0 ) ( 26262 40000 ) ;
- LAYER M7 RECT ( 30102 0 ) ( 32022 40000 ) ;
- LAYER M7 RECT ( 35862 0 ) ( 37782 40000 ) ;
- LAYER M7 RECT ( 41622 0 ) ( 43542 40000 ) ;
- LAYER M7 RECT ( 47382 0 ) ( 49302 40000 ) ;
- LAYER M7 RECT ( 53142 0 ) ( 55062 40000 ) ;
- LAYER M7 RECT ( 58902 0 ) ( 60822 40000 ) ;
- LAYER M7 RECT ( 64662 0 ) ( 66582 40000 ) ;
- LAYER M7 RECT ( 70422 0 ) ( 72342 40000 ) ;
- LAYER M7 RECT ( 76182 0 ) ( 78102 40000 ) ;
- LAYER M7 RECT ( 81942 0 ) ( 83862 40000 ) ;
- LAYER M7 RECT ( 87702 0 ) ( 89622 40000 ) ;
- LAYER M7 RECT ( 93462 0 ) ( 95382 40000 ) ;
- LAYER M7 RECT ( 99222 0 ) ( 101142 40000 ) ;
- LAYER M7 RECT ( 104982 0 ) ( 106902 40000 ) ;
- LAYER M7 RECT ( 110742 0 ) ( 112662 40000 ) ;
- LAYER M7 RECT ( 116502 0 ) ( 118422 40000 ) ;
- LAYER M7 RECT ( 122262 0 ) ( 124182 40000 ) ;
- LAYER M7 RECT ( 128022 0 ) ( 129942 40000 ) ;
- LAYER M7 RECT ( 133782 0 ) ( 135702 40000 ) ;
END BLOCKAGES

NETS 3 ;
- rx_clk0 ( PIN rx_clk0 ) ( u_slice0 rx_clk ) + USE CLOCK ;
- corridor_wire
  + ROUTED M7 ( 5008 1000 ) ( * 38000 ) + USE SIGNAL ;
- stripe_wire
  + ROUTED M7 ( 8016 1000 ) ( * 38000 ) + USE SIGNAL ;
END NETS

END DESIGN
