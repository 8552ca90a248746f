VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rail_bridge ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 230400 8000 ) ;
ROW row_0 CoreSite 0 0 N DO 480 BY 1 STEP 480 0 ;

VIAS 1 ;
- rail_stack
  + RECT Metal1 ( -900 -900 ) ( 900 900 )
  + RECT Metal2 ( -900 -900 ) ( 900 900 )
  + RECT Via1 ( -710 -710 ) ( -520 -520 )
  + RECT Via1 ( -300 -710 ) ( -110 -520 )
  + RECT Via1 ( 110 -710 ) ( 300 -520 )
  + RECT Via1 ( 520 -710 ) ( 710 -520 )
  + RECT Via1 ( -710 -300 ) ( -520 -110 )
  + RECT Via1 ( -300 -300 ) ( -110 -110 )
  + RECT Via1 ( 110 -300 ) ( 300 -110 )
  + RECT Via1 ( 520 -300 ) ( 710 -110 )
  + RECT Via1 ( -710 110 ) ( -520 300 )
  + RECT Via1 ( -300 110 ) ( -110 300 )
  + RECT Via1 ( 110 110 ) ( 300 300 )
  + RECT Via1 ( 520 110 ) ( 710 300 )
  + RECT Via1 ( -710 520 ) ( -520 710 )
  + RECT Via1 ( -300 520 ) ( -110 710 )
  + RECT Via1 ( 110 520 ) ( 300 710 )
  + RECT Via1 ( 520 520 ) ( 710 710 ) ;
END VIAS

COMPONENTS 58 ;
- decap_0 sg13g2_decap_8 + PLACED ( 12000 0 ) N ;
- decap_1 sg13g2_decap_8 + PLACED ( 15360 0 ) N ;
- decap_2 sg13g2_decap_8 + PLACED ( 18720 0 ) N ;
- decap_3 sg13g2_decap_8 + PLACED ( 22080 0 ) N ;
- decap_4 sg13g2_decap_8 + PLACED ( 25440 0 ) N ;
- decap_5 sg13g2_decap_8 + PLACED ( 28800 0 ) N ;
- decap_6 sg13g2_decap_8 + PLACED ( 32160 0 ) N ;
- decap_7 sg13g2_decap_8 + PLACED ( 35520 0 ) N ;
- decap_8 sg13g2_decap_8 + PLACED ( 38880 0 ) N ;
- decap_9 sg13g2_decap_8 + PLACED ( 42240 0 ) N ;
- decap_10 sg13g2_decap_8 + PLACED ( 45600 0 ) N ;
- decap_11 sg13g2_decap_8 + PLACED ( 48960 0 ) N ;
- decap_12 sg13g2_decap_8 + PLACED ( 52320 0 ) N ;
- decap_13 sg13g2_decap_8 + PLACED ( 55680 0 ) N ;
- decap_14 sg13g2_decap_8 + PLACED ( 59040 0 ) N ;
- decap_15 sg13g2_decap_8 + PLACED ( 62400 0 ) N ;
- decap_16 sg13g2_decap_8 + PLACED ( 65760 0 ) N ;
- decap_17 sg13g2_decap_8 + PLACED ( 69120 0 ) N ;
- decap_18 sg13g2_decap_8 + PLACED ( 72480 0 ) N ;
- decap_19 sg13g2_decap_8 + PLACED ( 75840 0 ) N ;
- decap_20 sg13g2_decap_8 + PLACED ( 79200 0 ) N ;
- decap_21 sg13g2_decap_8 + PLACED ( 82560 0 ) N ;
- decap_22 sg13g2_decap_8 + PLACED ( 85920 0 ) N ;
- decap_23 sg13g2_decap_8 + PLACED ( 89280 0 ) N ;
- decap_24 sg13g2_decap_8 + PLACED ( 92640 0 ) N ;
- decap_25 sg13g2_decap_8 + PLACED ( 96000 0 ) N ;
- decap_26 sg13g2_decap_8 + PLACED ( 99360 0 ) N ;
- decap_27 sg13g2_decap_8 + PLACED ( 102720 0 ) N ;
- decap_28 sg13g2_decap_8 + PLACED ( 106080 0 ) N ;
- decap_29 sg13g2_decap_8 + PLACED ( 109440 0 ) N ;
- decap_30 sg13g2_decap_8 + PLACED ( 112800 0 ) N ;
- decap_31 sg13g2_decap_8 + PLACED ( 116160 0 ) N ;
- decap_32 sg13g2_decap_8 + PLACED ( 119520 0 ) N ;
- decap_33 sg13g2_decap_8 + PLACED ( 122880 0 ) N ;
- decap_34 sg13g2_decap_8 + PLACED ( 126240 0 ) N ;
- decap_35 sg13g2_decap_8 + PLACED ( 129600 0 ) N ;
- decap_36 sg13g2_decap_8 + PLACED ( 132960 0 ) N ;
- decap_37 sg13g2_decap_8 + PLACED ( 136320 0 ) N ;
- decap_38 sg13g2_decap_8 + PLACED ( 139680 0 ) N ;
- decap_39 sg13g2_decap_8 + PLACED ( 143040 0 ) N ;
- decap_40 sg13g2_decap_8 + PLACED ( 146400 0 ) N ;
- decap_41 sg13g2_decap_8 + PLACED ( 149760 0 ) N ;
- decap_42 sg13g2_decap_8 + PLACED ( 153120 0 ) N ;
- decap_43 sg13g2_decap_8 + PLACED ( 156480 0 ) N ;
- decap_44 sg13g2_decap_8 + PLACED ( 159840 0 ) N ;
- decap_45 sg13g2_decap_8 + PLACED ( 163200 0 ) N ;
- decap_46 sg13g2_decap_8 + PLACED ( 166560 0 ) N ;
- decap_47 sg13g2_decap_8 + PLACED ( 169920 0 ) N ;
- decap_48 sg13g2_decap_8 + PLACED ( 173280 0 ) N ;
- decap_49 sg13g2_decap_8 + PLACED ( 176640 0 ) N ;
- decap_50 sg13g2_decap_8 + PLACED ( 180000 0 ) N ;
- decap_51 sg13g2_decap_8 + PLACED ( 183360 0 ) N ;
- decap_52 sg13g2_decap_8 + PLACED ( 186720 0 ) N ;
- decap_53 sg13g2_decap_8 + PLACED ( 190080 0 ) N ;
- decap_54 sg13g2_decap_8 + PLACED ( 193440 0 ) N ;
- decap_55 sg13g2_decap_8 + PLACED ( 196800 0 ) N ;
- decap_56 sg13g2_decap_8 + PLACED ( 200160 0 ) N ;
- load sg13g2_buf_1 + PLACED ( 214080 0 ) N ;
END COMPONENTS

PINS 1 ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + PORT + LAYER Metal2 ( -500 -250 ) ( 500 250 ) + FIXED ( 1000 3780 ) N ;
END PINS

SPECIALNETS 1 ;
- VDD ( * VDD ) ( PIN VDD ) + USE POWER
  + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 3780 ) ( 230400 3780 )
    NEW Metal2 500 + SHAPE STRIPE ( 0 3780 ) ( 230400 3780 )
    NEW Metal1 0 + SHAPE STRIPE ( 10000 3780 ) rail_stack
    NEW Metal1 0 + SHAPE STRIPE ( 210000 3780 ) rail_stack ;
END SPECIALNETS

END DESIGN
